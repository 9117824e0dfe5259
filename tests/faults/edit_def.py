#!/usr/bin/env python3
# ==========================================================================
# edit_def.py: planted layout faults in a routed DEF
# ==========================================================================
"""Turn or move a component, move a pin or drop a spare group, of a DEF in place.

Deliberate test bug: the faults of the layout checks are planted with it.
Names are given as the DEF writes them, coordinates in um.
"""

import argparse
import re
import sys


def drop_group(lines, group):
    """The DEF without the cells and tie nets of one spare group, its
    section counts lowered to match."""
    prefix = f"spare_g{int(group):03d}_"
    kept, dropped = [], {"COMPONENTS": 0, "NETS": 0}
    section, skipping, headers = "", False, {}
    for line in lines:
        header = re.match(r"^(COMPONENTS|NETS) \d+ ;", line)
        if header:
            section = header.group(1)
            headers[section] = len(kept)
        elif re.match(r"^END (COMPONENTS|NETS)\b", line):
            section = ""
        words = line.split()
        if section and len(words) > 1 and words[0] == "-" and words[1].startswith(prefix):
            dropped[section] += 1
            skipping = True
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    for section, index in headers.items():
        count = int(kept[index].split()[1]) - dropped[section]
        kept[index] = f"{section} {count} ;\n"
    return kept, dropped["COMPONENTS"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--turn", nargs=2, metavar=("COMPONENT", "ORIENT"))
    parser.add_argument("--move", nargs=3, metavar=("COMPONENT", "DX", "DY"))
    parser.add_argument("--pin", nargs=3, metavar=("PIN", "X", "Y"))
    parser.add_argument("--drop-group", metavar="GROUP", help="number of a spare group, such as 17")
    args = parser.parse_args()

    with open(args.def_file, encoding="utf-8") as source:
        lines = source.readlines()
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    section = ""
    pin = None
    edits = 0

    for index, line in enumerate(lines):
        if re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b", line):
            section = line.split()[0]
        words = line.split()

        # Components
        if section == "COMPONENTS" and len(words) > 2 and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not place:
                continue
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if args.turn and words[1] == args.turn[0]:
                orient = args.turn[1]
            elif args.move and words[1] == args.move[0]:
                x += round(float(args.move[1]) * units)
                y += round(float(args.move[2]) * units)
            else:
                continue
            lines[index] = line[:place.start()] + f"+ {place.group(1)} ( {x} {y} ) {orient}" + line[place.end():]
            edits += 1

        # Pins
        if section == "PINS" and args.pin:
            if len(words) > 1 and words[0] == "-":
                pin = words[1]
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if pin == args.pin[0] and place:
                x, y = round(float(args.pin[1]) * units), round(float(args.pin[2]) * units)
                lines[index] = line[:place.start()] + f"+ {place.group(1)} ( {x} {y} )" + line[place.end():]
                edits += 1

    # Spare group
    if args.drop_group:
        lines, cells = drop_group(lines, args.drop_group)
        edits += bool(cells)

    wanted = sum(bool(option) for option in (args.turn, args.move, args.pin, args.drop_group))
    if edits != wanted:
        sys.exit(f"edit_def: {edits} edits made, {wanted} asked for")
    with open(args.def_file, "w", encoding="utf-8") as target:
        target.writelines(lines)
    print(f"edit_def: {edits} edits in {args.def_file}")


if __name__ == "__main__":
    main()
