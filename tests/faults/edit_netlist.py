#!/usr/bin/env python3
# ==========================================================================
# edit_netlist.py: planted faults in a layout netlist
# ==========================================================================
"""Swap the cell of an instance, or tie one of its pins low, in place.

Deliberate test bug: the faults of the scan and equivalence checks are
planted with it. Instances are named without the Verilog escape.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("--cell", help="the cell that replaces the instance's")
    parser.add_argument("--tie", help="a pin of the instance that is tied low")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as source:
        text = source.read()

    # Instance and its connections
    head = re.compile(r"^(\s*)(\w+)(\s+)\\?" + re.escape(args.instance) + r"(\s+\()", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        sys.exit(f"edit_netlist: {len(found)} instances named {args.instance}")
    start = found[0].start()
    end = text.index(";", start) + 1
    instance = text[start:end]

    if args.cell:
        instance = text[start:found[0].start(2)] + args.cell + text[found[0].end(2):end]
    if args.tie:
        instance, count = re.subn(r"\." + re.escape(args.tie) + r"\(([^()]*)\)", f".{args.tie}(1'b0)", instance)
        if count != 1:
            sys.exit(f"edit_netlist: {args.instance} has no pin {args.tie}")

    with open(args.netlist, "w", encoding="utf-8") as target:
        target.write(text[:start] + instance + text[end:])
    print(f"edit_netlist: {text[start:end].split(chr(10))[0].strip()} -> {instance.split(chr(10))[0].strip()}")


if __name__ == "__main__":
    main()
