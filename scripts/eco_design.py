#!/usr/bin/env python3
# ==========================================================================
# eco_design.py: design description of the patched copy
# ==========================================================================
"""Write the patched copy's design.json with its paths taken from the
project's root, so that sign-off reads the patched RTL, bench, model and
flow. The bench's data and the specification stay the project's, because
the bench reads its cases from the root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the patched copy, from the project's root")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.design, encoding="utf-8") as source:
        design = json.load(source)

    def moved(path):
        target = os.path.join(args.prefix, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is missing from the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    with open(args.out, "w", encoding="utf-8") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
