#!/usr/bin/env python3
# ==========================================================================
# gds_merge.py: stream a routed DEF to GDS with the cells' own layouts
# ==========================================================================
#
# Run with a Python that has the klayout module:
#   gds_merge.py --def final.def --platform DIR --top rdoq --out final.gds
#                [--lef EXTRA.lef ...] [--allow-empty PATTERN ...]
#
# The DEF is read with the kit's technology LEF, the cell LEFs and any
# macro LEFs, through the layer map of the platform's KLayout technology.
# Each cell that a kit GDS holds takes that layout; a cell that none
# holds keeps its LEF view and is allowed only where --allow-empty names it.
# The merge fails on a missing file, an unknown cell or an empty result.

import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    extra_lefs = [os.path.abspath(path) for path in args.lef]
    for path in [args.def_file, tech_file, tech_lef] + cell_lefs + cell_gds + extra_lefs:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing {path}")
    if len(cell_lefs) != 4 or len(cell_gds) != 4:
        sys.exit("gds_merge: expected four cell LEFs and four cell GDS files")

    # The layer map and the LEF/DEF settings come from the technology; the
    # LEF paths are given here in full, so that they do not depend on the
    # folder of the DEF.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [tech_lef] + cell_lefs + extra_lefs
    config.macro_layout_files = cell_gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in the DEF")

    # Every cell under the top must come from a kit GDS, but for the macros
    # that --allow-empty names, which keep their LEF view (pins and
    # obstructions) as a black box.
    in_gds = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        in_gds.update(cell.name for cell in library.each_cell())
    macros = set()
    for path in cell_lefs + extra_lefs:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    used = set(top.called_cells())
    names = {layout.cell(index).name for index in used}
    unknown = sorted(name for name in names if name not in macros and not name.startswith("VIA_"))
    if unknown:
        sys.exit("gds_merge: cells that no LEF defines: " + " ".join(unknown))
    abstract = sorted(name for name in names if name in macros and name not in in_gds)
    refused = [name for name in abstract
               if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    for name in abstract:
        if name not in refused:
            print(f"gds_merge: {name} has no kit layout and keeps its LEF view (allowed)")
    if refused:
        sys.exit("gds_merge: cells without a kit layout: " + " ".join(refused))

    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        sys.exit("gds_merge: the top cell has no instances")

    # Cells that the DEF does not use are dropped from the output.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top {args.top}, {instances} instances, "
          f"{len(used)} cells under the top, {len(abstract)} from LEF")


if __name__ == "__main__":
    main()
