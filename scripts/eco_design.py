#!/usr/bin/env python3
# ==========================================================================
# eco_design.py: design description of the patched copy
# ==========================================================================
"""Write the patched copy's design.json with its paths taken from the
project root, so that sign-off reads the patched RTL, bench and
constraints. The bench's data and the documents stay the project's."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the patched copy, from the project root")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        target = os.path.join(args.prefix, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is missing from the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    design["flow"]["config"] = moved(design["flow"]["config"])
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
