#!/usr/bin/env python3
# ==========================================================================
# cell_counts.py: cells of a flat netlist by instance and module
# ==========================================================================
"""Count the cells of a flat netlist under each RTL instance.

Cell names carry the instance path of the logic that they were built from,
with a dot between levels. The module of each instance is found in the RTL
sources by its instantiations.
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_modules(files):
    """Each module's instances, as {module: {instance: module}}."""
    texts = {}
    for name in files:
        with open(name, encoding="utf-8", errors="replace") as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        for match in MODULE.finditer(text):
            texts[match.group(1)] = match.group(2)
    modules = {}
    for module, body in texts.items():
        modules[module] = {
            match.group(2): match.group(1)
            for match in INSTANCE.finditer(body)
            if match.group(1) in texts
        }
    return modules


def owner(name, top, modules):
    """The instance path and module that a cell name belongs to."""
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))[:-1]
    module, path, depth = top, [], 0
    for index, part in enumerate(parts):
        child = modules.get(module, {}).get(re.sub(r"\[.*", "", part))
        if child:
            module, depth = child, index + 1
        path.append(part)
    return ".".join(path[:depth]), module


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--slvt", default="_SL", help="ending of the SLVT cell names")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = read_modules(args.rtl)
    if args.top not in modules:
        sys.exit(f"cell_counts: top module {args.top} is not in the RTL")

    with open(args.netlist, encoding="utf-8") as netlist:
        text = netlist.read()
    by_instance = collections.Counter()
    module_of = {}
    slvt = total = 0
    for match in CELL.finditer(text):
        cell, name = match.groups()
        if cell in KEYWORDS:
            continue
        path, module = owner(name, args.top, modules)
        by_instance[path] += 1
        module_of[path] = module
        total += 1
        slvt += cell.endswith(args.slvt)

    by_module = collections.Counter()
    instances = collections.Counter()
    for path, count in by_instance.items():
        by_module[module_of[path]] += count
        instances[module_of[path]] += 1

    with open(args.output, "w", encoding="utf-8") as report:
        report.write(f"{'Instance':<44} {'Module':<20} {'Cells':>8}\n")
        for path in sorted(by_instance):
            report.write(f"{path or '(top)':<44} {module_of[path]:<20} {by_instance[path]:>8}\n")
        report.write(f"\n{'Module':<20} {'Count':>5} {'Cells':>8} {'Each':>8}\n")
        for module in sorted(by_module):
            each = by_module[module] / instances[module]
            report.write(f"{module:<20} {instances[module]:>5} {by_module[module]:>8} {each:>8.0f}\n")
        report.write(f"\n{'Total cells':<26} {total:>8}\n")
        report.write(f"{'SLVT cells':<26} {slvt:>8} ({100.0 * slvt / max(total, 1):.1f}%)\n")


if __name__ == "__main__":
    main()
