#!/usr/bin/env python3
# ==========================================================================
# check_views.py: hand-off views held to the routed layout
# ==========================================================================
"""Hold the block's hand-off views to the routed layout.

'top' writes the wrapper that holds the block as its timing model. 'check'
compares the abstract with the DEF, the ports of the netlist, abstract and
models, the parasitics' annotation and the port timing of the models with
flat timing. Each check prints a table, and the script exits 1 on any miss.
"""

import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SIGNAL_OBSTRUCTION_LAYERS = ROUTING_LAYERS[:7]

# Edge of each pin group (floorplan, pins)
EDGES = (("coef_", "west"), ("lvl_", "notch south"), ("ctx_", "notch west"))
OTHER_EDGE = "south"

# Model against flat timing, in ps, on figures taken at the timer's own
# precision. A model may be kinder than flat timing by 0.5 ps in hold and
# 2 ps in setup, and stricter by 2% of the clk period.
KINDER_PS = {"hold": 0.5, "setup": 2.0}
STRICTER_PS = 25.0


# ==========================================================================
# Readers
# ==========================================================================

def bits(text):
    """Port names of a Verilog module header, buses expanded."""
    names = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                names[f"{name}[{index}]"] = direction
        else:
            names[name] = direction
    return names


def read_netlist_ports(path):
    """Ports of the first module of a netlist."""
    with open(path, encoding="utf-8") as netlist:
        head = []
        for line in netlist:
            if re.match(r"\s*(wire|assign|[A-Za-z_]\w*\s+[A-Za-z_\\])", line) and head and ";" in head[-1]:
                if not re.match(r"\s*(input|output|inout)\b", line):
                    break
            head.append(line)
    return bits("".join(head))


def read_lef(path):
    """Size, pins (direction, use, {layer: [rects]}) and obstructions of the macro."""
    macro = {"pins": {}, "obs": {}, "size": None}
    pin, layer, section = None, None, None
    with open(path, encoding="utf-8") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": {}}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin, section = None, None
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                if section == "pin":
                    macro["pins"][pin]["shapes"].setdefault(layer, []).append(box)
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(box)
            elif words[0] == "POLYGON":
                sys.exit(f"check_views: {path} has polygons, which this check does not read")
    return macro


def read_def(path):
    """Die polygon, pins with their shapes, and the supply nets' M8 stripes, in microns."""
    design = {"die": None, "pins": {}, "stripes": {}}
    units = 1000
    section = None
    pin = None
    net = None
    with open(path, encoding="utf-8") as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [(int(x) / units, int(y) / units)
                                     for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", line)
                if match:
                    pin = {"special": "SPECIAL" in match.group(3), "shapes": [], "place": None,
                           "direction": None}
                    direction = re.search(r"DIRECTION (\w+)", match.group(3))
                    pin["direction"] = direction.group(1).lower() if direction else None
                    design["pins"][match.group(1)] = pin
                    continue
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    pin["shapes"].append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    pin["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "special":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                    continue
                stripe = re.search(r"(?:NEW|ROUTED) M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if stripe and "VIA" not in line.split(")")[-1]:
                    width, x0, y0 = (int(value) for value in stripe.groups()[:3])
                    x1 = x0 if stripe.group(4) == "*" else int(stripe.group(4))
                    y1 = y0 if stripe.group(5) == "*" else int(stripe.group(5))
                    half = width // 2
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    design["stripes"].setdefault(net, []).append(tuple(round(value / units, 4) for value in box))
    for pin in design["pins"].values():
        if pin["place"] is None:
            continue
        x, y, orient = pin["place"]
        if orient != "N":
            sys.exit(f"check_views: pin orientation {orient} is not read")
        pin["boxes"] = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            box = tuple(round(value / units, 4) for value in (x + x0, y + y0, x + x1, y + y1))
            pin["boxes"].setdefault(layer, []).append(box)
    return design


def read_liberty_pins(path):
    """Pin names and directions of the one cell of a Liberty model."""
    pins = {}
    current = None
    with open(path, encoding="utf-8") as liberty:
        for line in liberty:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and current:
                pins[current] = match.group(1)
                current = None
    return pins


def read_timing(path):
    """{(port, figure): (clock, ps or None)} from a views_timing.tcl table."""
    figures = {}
    with open(path, encoding="utf-8") as table:
        next(table)
        for line in table:
            port, direction, figure, clock, value = line.split()
            figures[(port, figure)] = (direction, clock, None if value == "-" else float(value))
    return figures


# ==========================================================================
# Geometry
# ==========================================================================

def slabs(polygon):
    """A rectilinear polygon as horizontal slabs (x0, y0, x1, y1)."""
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        return [(x0, y0, x1, y1)]
    edges = list(zip(polygon, polygon[1:] + polygon[:1]))
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    levels = sorted({y for _, y in polygon})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in verticals if y0 < middle < y1)
        boxes.extend((left, low, right, high) for left, right in zip(crossings[0::2], crossings[1::2]))
    return boxes


def union_area(boxes, clip):
    """Area of the union of boxes inside the box clip."""
    inside = []
    for x0, y0, x1, y1 in boxes:
        x0, y0 = max(x0, clip[0]), max(y0, clip[1])
        x1, y1 = min(x1, clip[2]), min(y1, clip[3])
        if x1 > x0 and y1 > y0:
            inside.append((x0, y0, x1, y1))
    xs = sorted({x for box in inside for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in inside if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(box, width, height, inner):
    """The die edge that a pin's box touches."""
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west"
    if y0 == 0:
        return "south"
    if x1 == width:
        return "east"
    if y1 == height:
        return "north"
    if y1 == inner[1] and x0 >= inner[0]:
        return "notch south"
    if x1 == inner[0] and y0 >= inner[1]:
        return "notch west"
    return "inside"


# ==========================================================================
# Checks
# ==========================================================================

class Table:
    """Rows of one check and its misses."""

    def __init__(self, title, columns):
        self.title, self.columns, self.rows, self.misses = title, columns, [], []

    def add(self, *row, miss=None):
        self.rows.append([str(value) for value in row])
        if miss:
            self.misses.append(miss)

    def print(self):
        widths = [max(len(column), *(len(row[index]) for row in self.rows)) if self.rows else len(column)
                  for index, column in enumerate(self.columns)]
        rule = " ".join("=" * width for width in widths)
        print(f"\n{self.title}\n{rule}")
        print(" ".join(column.ljust(width) for column, width in zip(self.columns, widths)))
        print(rule)
        for row in self.rows:
            print(" ".join(value.ljust(width) for value, width in zip(row, widths)))
        print(rule)
        for miss in self.misses[:20]:
            print(f"MISS {miss}")
        if len(self.misses) > 20:
            print(f"MISS ... and {len(self.misses) - 20} more")
        print(f"{'PASS' if not self.misses else 'FAIL'} {self.title}")


def check_lef(lef, design):
    table = Table("Abstract against the routed DEF", ["Item", "Abstract", "DEF", "Result"])
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    size_ok = lef["size"] == (round(width, 4), round(height, 4)) and min(xs) == 0 and min(ys) == 0
    table.add("size (um)", "%g x %g" % lef["size"], "%g x %g" % (width, height), "PASS" if size_ok else "FAIL",
              miss=None if size_ok else "size differs from the die")

    # Outline
    outline = slabs(design["die"]) if len(design["die"]) > 2 else slabs(design["die"])
    l_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in outline)
    corners = [point for point in design["die"] if 0 < point[0] < width and 0 < point[1] < height]
    inner = corners[0] if corners else (width, height)
    notch = (inner[0], inner[1], width, height)
    for layer in ROUTING_LAYERS:
        boxes = lef["obs"].get(layer, [])
        covered = sum(union_area(boxes, box) for box in outline)
        in_notch = union_area(boxes, notch)
        whole = abs(covered - l_area) < 1e-3
        needed = layer in SIGNAL_OBSTRUCTION_LAYERS
        ok = in_notch < 1e-6 and (whole or not needed)
        table.add(f"obstruction {layer}", f"{covered:.1f} um2 of the L, {in_notch:.1f} in the notch",
                  f"L {l_area:.1f} um2", "PASS" if ok else "FAIL",
                  miss=None if ok else f"{layer}: {covered:.1f} of {l_area:.1f} um2 covered, {in_notch:.1f} in the notch")

    # Signal pins
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}
    groups = {}
    misses = []
    for name, pin in sorted(signal.items()):
        expected = next((edge for prefix, edge in EDGES if name.startswith(prefix)), OTHER_EDGE)
        group = next((prefix for prefix, _ in EDGES if name.startswith(prefix)), "other")
        record = groups.setdefault(group, {"count": 0, "layers": set(), "edges": set(), "misses": 0})
        record["count"] += 1
        abstract = lef_signal.get(name)
        problem = None
        if abstract is None:
            problem = "missing from the abstract"
        elif abstract["shapes"] != pin["boxes"]:
            problem = f"shape {abstract['shapes']} against {pin['boxes']}"
        elif abstract["direction"] != pin["direction"]:
            problem = f"direction {abstract['direction']} against {pin['direction']}"
        else:
            edges = {edge_of(box, width, height, inner) for boxes in pin["boxes"].values() for box in boxes}
            record["edges"] |= edges
            record["layers"] |= set(pin["boxes"])
            if edges != {expected}:
                problem = f"on {sorted(edges)}, not {expected}"
        if problem:
            record["misses"] += 1
            misses.append(f"{name}: {problem}")
    for group, record in groups.items():
        table.add(f"pins {group}* ({record['count']})", f"{'/'.join(sorted(record['layers']))} on "
                  f"{'/'.join(sorted(record['edges']))}", "same shapes" if not record["misses"] else
                  f"{record['misses']} differ", "PASS" if not record["misses"] else "FAIL")
    extra = sorted(set(lef_signal) - set(signal))
    table.add("pins only in the abstract", len(extra), 0, "PASS" if not extra else "FAIL")
    misses.extend(f"{name}: only in the abstract" for name in extra)
    table.misses.extend(misses)

    # Supply pins
    for supply in ("VDD", "VSS"):
        abstract = lef["pins"].get(supply, {"shapes": {}})["shapes"]
        placed = design["pins"].get(supply)
        for layer, wanted in (("M9", placed["boxes"].get("M9", []) if placed else []),
                              ("M8", design["stripes"].get(supply, []))):
            have = sorted(abstract.get(layer, []))
            ok = bool(wanted) and have == sorted(wanted)
            table.add(f"{supply} on {layer}", f"{len(have)} shapes", f"{len(wanted)} shapes",
                      "PASS" if ok else "FAIL",
                      miss=None if ok else f"{supply} on {layer}: {len(have)} shapes against {len(wanted)}")
    return table


def check_ports(netlist, lef, liberties):
    table = Table("Ports of the netlist, the abstract and the models", ["View", "Ports", "Inputs", "Outputs", "Result"])
    reference = netlist
    table.add("netlist", len(netlist), sum(1 for d in netlist.values() if d == "input"),
              sum(1 for d in netlist.values() if d == "output"), "reference")
    views = [("abstract", {name: pin["direction"] for name, pin in lef["pins"].items()
                           if pin["use"] not in ("power", "ground")})]
    views += [(os.path.basename(path), pins) for path, pins in liberties]
    for label, pins in views:
        differ = sorted(set(pins) ^ set(reference)) + sorted(
            name for name in set(pins) & set(reference) if pins[name] != reference[name])
        table.add(label, len(pins), sum(1 for d in pins.values() if d == "input"),
                  sum(1 for d in pins.values() if d == "output"), "PASS" if not differ else "FAIL",
                  miss=f"{label}: {len(differ)} ports differ, first {differ[:3]}" if differ else None)
    scan = [f"scan_in[{index}]" for index in range(48)] + [f"scan_out[{index}]" for index in range(48)] + [
        "scan_en", "test_mode"]
    absent = [name for name in scan if name not in netlist]
    table.add("scan ports in the netlist", len(scan) - len(absent), "", "", "PASS" if not absent else "FAIL",
              miss=f"scan ports missing: {absent[:3]}" if absent else None)
    return table


def check_parasitics(folder, views):
    table = Table("Parasitics read by the timer with the netlist",
                  ["Corner", "SPEF", "Unannotated drivers", "Of them with a load", "Messages", "Result"])
    for corner in CORNERS:
        spef = "rdoq_min.spef" if corner == "FF" else "rdoq_max.spef"
        log = os.path.join(folder, f"flat_{corner}.log")
        if not os.path.exists(log):
            table.add(corner, spef, "-", "-", "-", "FAIL", miss=f"{log} is missing")
            continue
        text = open(log, encoding="utf-8", errors="replace").read()
        unannotated = re.search(r"Found (\d+) unannotated drivers", text)
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        loaded = re.search(r"views_timing: \S+ leaves (\d+) drivers with a load unannotated", text)
        # Taps and other cells without a Liberty view are black boxes (warning 198).
        messages = [line for line in text.splitlines()
                    if re.match(r"(Warning|Error)", line) and "spef" in line.lower()]
        with open(os.path.join(views, spef), encoding="utf-8") as parasitics:
            header = parasitics.read(4000)
        ok = (unannotated and partial and loaded and loaded.group(1) == "0" and partial.group(1) == "0"
              and not messages and '*DESIGN "rdoq"' in header)
        table.add(corner, spef, unannotated.group(1) if unannotated else "-",
                  loaded.group(1) if loaded else "-", len(messages), "PASS" if ok else "FAIL",
                  miss=None if ok else f"{corner}: {spef} not read cleanly")
    return table


def check_sram_ports(folder):
    table = Table("Ports whose model figures pass an SRAM (typical view only)", ["Direction", "Ports", "SRAMs"])
    path = os.path.join(folder, "sram_ports.txt")
    if not os.path.exists(path):
        table.add("-", "-", "-", miss=f"{path} is missing")
        return table
    with open(path, encoding="utf-8") as ports:
        rows = [line.split() for line in list(ports)[1:] if line.strip()]
    for direction in ("input", "output"):
        found = [row for row in rows if row[1] == direction]
        table.add(direction, len(found), len({row[2] for row in found}))
    return table


# Sign of model minus flat that makes the model kinder than the block
KINDER = {"latest_in": 1, "earliest_in": -1, "latest_out": -1, "earliest_out": 1}
SIDE = {"latest_in": "setup", "earliest_in": "hold", "latest_out": "setup", "earliest_out": "hold"}
LABELS = {"latest_in": "input setup", "earliest_in": "input hold",
          "latest_out": "clock to output, max", "earliest_out": "clock to output, min"}


def picoseconds(value):
    return "-" if value is None else f"{value:.2f}"


def check_timing(folder):
    tables = []
    summary = Table("Model against flat timing, worst difference per corner (kinder by at most "
                    f"{KINDER_PS['hold']:g} ps in hold and {KINDER_PS['setup']:g} ps in setup, "
                    f"stricter by at most {STRICTER_PS:g} ps)",
                    ["Corner", "Figure", "Ports", "Worst model - flat (ps)", "Port", "Kindest (ps)",
                     "Kindest port", "Result"])
    for corner in CORNERS:
        flat_path = os.path.join(folder, f"flat_{corner}.txt")
        model_path = os.path.join(folder, f"model_{corner}.txt")
        if not (os.path.exists(flat_path) and os.path.exists(model_path)):
            summary.add(corner, "all", "-", "-", "-", "-", "-", "FAIL", miss=f"{corner}: timing tables missing")
            continue
        flat, model = read_timing(flat_path), read_timing(model_path)
        detail = Table(f"Port figures at {corner}", ["Port", "Figure", "Clock", "Flat (ps)", "Model (ps)",
                                                     "Model - flat", "Result"])
        for figure in KINDER:
            keys = sorted(key for key in flat if key[1] == figure)
            worst, worst_port, kindest, kindest_port, compared = 0.0, "-", None, "-", 0
            misses = []
            for key in keys:
                direction, clock, flat_value = flat[key]
                _, model_clock, model_value = model.get(key, (direction, "none", None))
                if flat_value is None and model_value is None and "error" not in (clock, model_clock):
                    continue
                if flat_value is None or model_value is None or clock != model_clock:
                    misses.append(f"{corner} {key[0]} {figure}: flat {clock} {picoseconds(flat_value)}, "
                                  f"model {model_clock} {picoseconds(model_value)}")
                    detail.add(key[0], figure, f"{clock}/{model_clock}", picoseconds(flat_value),
                               picoseconds(model_value), "-", "FAIL")
                    continue
                compared += 1
                difference = model_value - flat_value
                kind = KINDER[figure] * difference
                bad = kind > KINDER_PS[SIDE[figure]] or -kind > STRICTER_PS
                if abs(difference) > abs(worst):
                    worst, worst_port = difference, key[0]
                if kindest is None or kind > kindest:
                    kindest, kindest_port = kind, key[0]
                if bad:
                    misses.append(f"{corner} {key[0]} {LABELS[figure]}: model {model_value:.2f}, "
                                  f"flat {flat_value:.2f} ps")
                if bad or kind > 0.5:
                    detail.add(key[0], figure, clock, f"{flat_value:.2f}", f"{model_value:.2f}",
                               f"{difference:+.2f}", "FAIL" if bad else "PASS")
            summary.add(corner, LABELS[figure], compared, f"{worst:+.2f}", worst_port,
                        "-" if kindest is None else f"{kindest:+.2f}", kindest_port,
                        "PASS" if not misses else "FAIL")
            summary.misses.extend(misses)
        tables.append(detail)
    return tables, summary


# ==========================================================================
# Main
# ==========================================================================

def write_top(netlist, out):
    ports = read_netlist_ports(netlist)
    with open(netlist, encoding="utf-8") as text:
        head = text.read(200000)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", head, re.M)
    names = [name for _, _, name in declarations]
    lines = ["module rdoq_top (" + ", ".join(names) + ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  rdoq u_rdoq (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(out, "w", encoding="utf-8") as top:
        top.write("\n".join(lines) + "\n")
    print(f"check_views: {out} holds rdoq with {len(ports)} port bits")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["top", "check"])
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--work", required=True, help="folder of the timing tables and logs")
    args = parser.parse_args()

    netlist = os.path.join(args.views, "rdoq.v")
    if args.action == "top":
        write_top(netlist, os.path.join(args.work, "rdoq_top.v"))
        return

    lef = read_lef(os.path.join(args.views, "rdoq.lef"))
    design = read_def(args.def_path)
    liberties = [(path, read_liberty_pins(path)) for path in
                 (os.path.join(args.views, f"rdoq_{corner.lower()}.lib") for corner in CORNERS)]
    tables = [check_lef(lef, design), check_ports(read_netlist_ports(netlist), lef, liberties),
              check_parasitics(args.work, args.views), check_sram_ports(args.work)]
    details, summary = check_timing(args.work)
    tables += details + [summary]
    for table in tables:
        table.print()
    failed = [table.title for table in tables if table.misses]
    print()
    for table in tables:
        print(f"{'FAIL' if table.misses else 'PASS'} {table.title}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
