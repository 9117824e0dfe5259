#!/usr/bin/env python3
# ==========================================================================
# def_net_changes.py: nets whose pins or wires differ between two DEFs
# ==========================================================================
"""List every net of the later DEF whose connections or routing differ from
the earlier DEF's, and every net that only one of them has, one name a
line. Special nets are not compared."""

import argparse
import hashlib
import sys


def read_nets(path):
    nets = {}
    inside = False
    name, digest = None, None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                digest = hashlib.sha1()
            if name is not None:
                digest.update(stripped.encode())
                if stripped.endswith(";"):
                    nets[name] = digest.hexdigest()
                    name = None
    if not nets:
        sys.exit(f"def_net_changes: no net read from {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    before, after = read_nets(args.before), read_nets(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    with open(args.out, "w") as out:
        for name in changed:
            out.write(name.replace("\\", "") + "\n")
    print(f"def_net_changes: {len(before)} and {len(after)} nets, {len(changed)} differ")


if __name__ == "__main__":
    main()
