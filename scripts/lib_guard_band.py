#!/usr/bin/env python3
# ==========================================================================
# lib_guard_band.py: setup and hold guard bands on the timing models
# ==========================================================================
"""Add setup and hold guard bands to the block's Liberty models in place.

Every hold constraint grows by the hold margin and every early
clock-to-output table (the groups with an sdf_cond) shrinks by it, and
every setup constraint grows by the setup margin, so that a top reading the
model sees timing no kinder than flat timing of the routed block.
"""

import argparse
import re
import sys

MARK = "/* hold margin %g ps, setup margin %g ps */"
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")


def shift(line, amount):
    """The numbers of one values(...) line moved by amount."""
    def move(match):
        return "%.2f" % (float(match.group(0)) + amount)
    head, _, rest = line.partition("(")
    return head + "(" + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", move, rest)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--hold", type=float, required=True, help="ps")
    parser.add_argument("--setup", type=float, required=True, help="ps")
    args = parser.parse_args()

    for path in args.libraries:
        with open(path, encoding="utf-8") as library:
            lines = library.read().splitlines()
        if any(line.startswith("/* hold margin") for line in lines):
            sys.exit(f"lib_guard_band: {path} already has its margins")

        timing_type, early, table, amount = None, False, None, 0.0
        counts = {"hold": 0, "early": 0, "setup": 0}
        out = [MARK % (args.hold, args.setup)]
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("timing()"):
                timing_type, early, table = None, False, None
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                timing_type = match.group(1)
            if stripped.startswith("sdf_cond"):
                early = True
            match = re.match(r"(\w+)\s*\(", stripped)
            if match and match.group(1) in CONSTRAINT_TABLES + DELAY_TABLES:
                table = match.group(1)
                amount = 0.0
                if table in CONSTRAINT_TABLES and timing_type in ("hold_rising", "hold_falling"):
                    amount = args.hold
                    counts["hold"] += 1
                elif table in CONSTRAINT_TABLES and timing_type in ("setup_rising", "setup_falling"):
                    amount = args.setup
                    counts["setup"] += 1
                elif table in DELAY_TABLES and early and timing_type in ("rising_edge", "falling_edge"):
                    amount = -args.hold
                    counts["early"] += 1
            elif match and match.group(1) != "values":
                table = None
            if table and amount and stripped.startswith("values"):
                line = shift(line, amount)
            elif table and amount and stripped.startswith('"'):
                line = shift("(" + line, amount)[1:]
            if stripped == "}":
                table = None
            out.append(line)

        with open(path, "w", encoding="utf-8") as library:
            library.write("\n".join(out) + "\n")
        if not counts["hold"] or not counts["setup"] or not counts["early"]:
            sys.exit(f"lib_guard_band: {path} lacks hold, setup or early delay tables")
        print(f"lib_guard_band: {path}: {counts['hold']} hold tables +{args.hold:g} ps, "
              f"{counts['early']} early delay tables -{args.hold:g} ps, {counts['setup']} setup tables +{args.setup:g} ps")


if __name__ == "__main__":
    main()
