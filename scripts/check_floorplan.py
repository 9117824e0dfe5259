#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py: floorplan, pin, tap, scan and spare checks on a DEF
# ==========================================================================
"""Hold a placed design to the floorplan, pin, scan and spare targets of the flow.

Each check prints PASS or FAIL with the first few misses, and the script
exits 1 if any check fails.
"""

import argparse
import collections
import glob
import math
import os
import re
import sys

CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
SPARE = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)_(\d+)$")
Macro = collections.namedtuple("Macro", "name master x0 y0 x1 y1 orient")


# ==========================================================================
# Readers
# ==========================================================================

def tcl_list(text):
    """Words of a Tcl list, each braced word as a list of its own."""
    items, word, depth = [], "", 0
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(tcl_list(word))
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_config(path):
    """The plain 'set NAME VALUE' lines of the flow's Tcl settings. A braced
    value becomes a list."""
    values = {}
    with open(path, encoding="utf-8") as config:
        for line in config:
            match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)", line)
            if match:
                text = match.group(2)
                if text.startswith("{"):
                    values[match.group(1)] = tcl_list(text[1:-1])
                    continue
                try:
                    values[match.group(1)] = float(text)
                except ValueError:
                    values[match.group(1)] = text
    return values


def read_record(path):
    """Figures that the floorplan stage wrote, and its lane prefixes."""
    values, lanes = {}, []
    with open(path, encoding="utf-8") as record:
        for line in record:
            name, _, value = line.strip().partition(" ")
            value = value.strip()
            if name == "lane":
                lanes.append(value)
            elif name:
                values[name] = float(value)
    return values, lanes


def read_lefs(folder):
    """Size, class and pin directions of every cell and macro."""
    masters = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        with open(path, encoding="utf-8", errors="replace") as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {pin.group(1): pin.group(2)
                    for pin in re.finditer(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S)}
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def read_used(path):
    """Instance names of a list of used spares, one a line."""
    with open(path, encoding="utf-8") as listing:
        return [line.strip() for line in listing if line.strip() and not line.lstrip().startswith("#")]


def sections(text):
    """The DEF's sections by name, each as its list of '- ...' statements."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1",
                             text, re.M | re.S):
        found[match.group(1)] = [item.strip() for item in re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]]
    return found


class Design:
    def __init__(self, path, masters):
        with open(path, encoding="utf-8") as def_file:
            text = def_file.read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        area = re.search(r"DIEAREA (.*?);", text).group(1)
        self.die = [(int(x) / self.scale, int(y) / self.scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        self.rows = [(int(y) / self.scale, int(x) / self.scale, int(count) * int(step) / self.scale)
                     for x, y, count, step in rows]
        self.site_width = int(rows[0][3]) / self.scale if rows else 0.0
        parts = sections(text)

        self.cells, self.macros, self.status = {}, [], {}
        for item in parts.get("COMPONENTS", []):
            fields = item.split()
            name, master = fields[0], fields[1]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            if not place:
                self.cells[name] = (master, None, None, None)
                continue
            x, y, orient = int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, place.group(4)
            self.cells[name] = (master, x, y, orient)
            self.status[name] = place.group(1)
            info = masters.get(master, {})
            if info.get("class", "").startswith("BLOCK"):
                width, height = info["width"], info["height"]
                if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
                    width, height = height, width
                self.macros.append(Macro(name, master, x, y, x + width, y + height, orient))

        self.pins = {}
        for item in parts.get("PINS", []):
            name = item.split()[0]
            layers = re.findall(r"LAYER (\w+)", item)
            place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            net_use = re.search(r"\+ USE (\w+)", item)
            self.pins[name] = {
                "layers": layers,
                "at": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
                "use": net_use.group(1) if net_use else "SIGNAL",
            }

        self.nets = {}
        for item in parts.get("NETS", []):
            name = item.split()[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(parts.get("NETS", []))))

        self.blockages = []
        for item in parts.get("BLOCKAGES", []):
            if item.startswith("PLACEMENT"):
                box = [int(value) / self.scale for value in re.findall(r"-?\d+", item.split("RECT")[1])[:4]]
                self.blockages.append(("SOFT" in item, box))


# ==========================================================================
# Checks
# ==========================================================================

class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, name, misses, note=""):
        if misses:
            self.failed += 1
            print(f"FAIL {name}: {len(misses)}")
            for miss in misses[:10]:
                print(f"     {miss}")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f" ({note})" if note else ""))


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(report, design, figures, config):
    die = design.die
    xs, ys = sorted({x for x, _ in die}), sorted({y for _, y in die})
    misses = []
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        misses.append(f"the die is not an L of six corners: {die}")
    else:
        corner = (xs[1], ys[1])
        if corner not in die or (xs[2], ys[2]) in die:
            misses.append(f"the notch is not at the north-east corner: {die}")
        width, height = xs[2] - xs[1], ys[2] - ys[1]
        if abs(width - config["notch_width"]) > 0.1 or abs(height - config["notch_height"]) > 0.3:
            misses.append(f"the notch is {width:.2f} x {height:.2f} um")
    report.check("die is an L with the north-east notch", misses)


def check_utilization(report, design, masters, figures, config):
    """The core is the outline fixed at RTL freeze, sized for release 1.0's
    cells at the target utilization, and a later netlist must fit it at no
    more than that utilization. Scan flops and repair add cells later, which
    must still leave room for the clock tree and hold buffers."""
    width = figures["core_x1"] - figures["core_x0"]
    height = figures["core_y1"] - figures["core_y0"]
    notch = (figures["core_x1"] - figures["inner_x"], figures["core_y1"] - figures["inner_y"])
    frozen = (config["core_width"], config["core_height"], config["core_notch_width"], config["core_notch_height"])
    misses = [f"{value:.3f} um against {fixed:.3f} um" for value, fixed in zip((width, height) + notch, frozen)
              if abs(value - fixed) > 0.0005]
    report.check("core as fixed at RTL freeze", misses,
                 f"{width:.3f} x {height:.3f} um, notch {notch[0]:.3f} x {notch[1]:.3f} um")

    core = width * height - notch[0] * notch[1]
    target = config["utilization"]
    sized = (figures["cell_area"] + figures["macro_area"]) / core
    misses = [] if sized <= target + 0.01 else [f"{100 * sized:.1f}% over {100 * target:.0f}%"]
    report.check("synthesized design within the target utilization", misses,
                 f"{100 * sized:.1f}% of {core:.0f} um2 on the L core")

    cells = macros = 0.0
    for master, *_ in design.cells.values():
        info = masters.get(master)
        if not info:
            continue
        area = info["width"] * info["height"]
        if info["class"].startswith("BLOCK"):
            macros += area
        elif not any(kind in info["class"] for kind in ("WELLTAP", "ENDCAP", "SPACER")):
            cells += area
    share = (cells + macros) / core
    limit = config["utilization_limit"]
    misses = [] if share <= limit else [f"{100 * share:.1f}% over {100 * limit:.0f}%"]
    report.check("utilization of this stage", misses,
                 f"{100 * share:.1f}%: cells {cells:.0f} um2, macros {macros:.0f} um2")


def check_vt(report, design, masters, config):
    """Share of SLVT cells among the standard cells, fill and taps aside."""
    counts = collections.Counter()
    for master, *_ in design.cells.values():
        info = masters.get(master, {})
        if info.get("class", "").startswith("BLOCK") or "WELLTAP" in info.get("class", "") \
                or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        counts[flavour.group(1) if flavour else "?"] += 1
    total = sum(counts.values())
    misses = [f"{counts['?']} cells of no known flavour"] if counts["?"] else []
    share = counts["SL"] / total if total else 1.0
    limit = config["slvt_limit"]
    if not total:
        misses.append("no standard cells")
    elif share > limit:
        misses.append(f"{100 * share:.1f}% SLVT over {100 * limit:.0f}%")
    report.check(f"SLVT share at most {100 * limit:.0f}% of cells", misses,
                 f"{100 * share:.1f}% SLVT, {100 * counts['L'] / max(total, 1):.1f}% LVT, "
                 f"{100 * counts['R'] / max(total, 1):.1f}% RVT of {total} cells")


def check_macros(report, design, figures, lanes, config):
    coef = sorted((m for m in design.macros if m.master == config["coef_ram"]), key=lambda m: m.name)
    ctx = sorted((m for m in design.macros if m.master == config["ctx_ram"]), key=lambda m: m.name)
    core = (figures["core_x0"], figures["core_y0"], figures["core_x1"], figures["core_y1"])
    lower = (figures["core_x0"], figures["core_y0"], figures["core_x1"], figures["inner_y"])
    upper_left = (figures["core_x0"], figures["inner_y"], figures["inner_x"], figures["core_y1"])
    misses = []

    if len(coef) != 3 or len(ctx) != 3:
        misses.append(f"{len(coef)} coefficient and {len(ctx)} context SRAMs")
    for macro in design.macros:
        box = (macro.x0, macro.y0, macro.x1, macro.y1)
        if not inside(box, core) or (macro.x1 > figures["inner_x"] and macro.y1 > figures["inner_y"]):
            misses.append(f"{macro.name} is not inside the L core")
    for first in design.macros:
        for second in design.macros:
            if first.name < second.name and overlaps(first[2:6], second[2:6]):
                misses.append(f"{first.name} overlaps {second.name}")

    # Coefficient SRAMs: upright, flush south, one per stripe, lane 0 west
    stripe = figures["stripe"]
    for index, macro in enumerate(coef):
        if macro.orient not in ("N", "FN"):
            misses.append(f"{macro.name} is not upright ({macro.orient})")
        if not inside((macro.x0, macro.y0, macro.x1, macro.y1), lower):
            misses.append(f"{macro.name} is not in the lower part")
        if abs(macro.y0 - figures["core_y0"]) > 1e-3:
            misses.append(f"{macro.name} does not stand on the south edge")
        low = figures["core_x0"] + index * stripe
        if not (low - 1e-3 <= macro.x0 and macro.x1 <= low + stripe + 1e-3):
            misses.append(f"{macro.name} is not in the stripe of lane {index}")
        if index < len(lanes) and not macro.name.startswith(lanes[index]):
            misses.append(f"{macro.name} is not the SRAM of lane {index}")

    # Context SRAMs: upright, side by side in the upper-left part, lane 2's
    # nearest the inner corner
    for macro in ctx:
        if macro.orient not in ("N", "FN"):
            misses.append(f"{macro.name} is not upright ({macro.orient})")
        if not inside((macro.x0, macro.y0, macro.x1, macro.y1), upper_left):
            misses.append(f"{macro.name} is not in the upper-left part")
    if len({round(m.y0, 3) for m in ctx}) > 1:
        misses.append("the context SRAMs do not stand side by side")
    if lanes and ctx:
        nearest = max(ctx, key=lambda m: m.x1)
        if not nearest.name.startswith(lanes[-1]):
            misses.append(f"{nearest.name}, not lane {len(lanes) - 1}'s, is nearest the inner corner")
    report.check("macro places and orientations", misses)


def check_keepouts(report, design, figures, config):
    halo, channel, zone = config["macro_halo"], config["pin_channel"], config["corner_zone"]
    misses = []
    hard = [box for soft, box in design.blockages if not soft]
    soft = [box for soft, box in design.blockages if soft]
    for macro in design.macros:
        ring = (macro.x0 - halo, macro.y0 - halo, macro.x1 + halo, macro.y1 + halo)
        if not any(inside(ring, box) for box in hard):
            misses.append(f"{macro.name} has no halo of {halo} um")
        west = macro.orient == "N"
        lane = ((macro.x0 - channel, macro.y0, macro.x0, macro.y1) if west
                else (macro.x1, macro.y0, macro.x1 + channel, macro.y1))
        for other in design.macros:
            if other.name != macro.name and overlaps(lane, other[2:6]):
                misses.append(f"{other.name} stands in the pin channel of {macro.name}")
        covered = any(overlaps(lane, box) for box in soft)
        if not covered:
            misses.append(f"the pin channel of {macro.name} has no soft blockage")
    corner = (figures["inner_x"] - zone, figures["inner_y"] - zone, figures["inner_x"], figures["inner_y"])
    for macro in design.macros:
        if overlaps(corner, macro[2:6]):
            misses.append(f"{macro.name} stands in the macro-free zone at the inner corner")
    report.check("halos, pin channels and the corner zone", misses)


def check_pins(report, design, config):
    xs, ys = sorted({x for x, _ in design.die}), sorted({y for _, y in design.die})
    west, south = xs[0], ys[0]
    inner_x, inner_y, east, north = xs[1], ys[1], xs[2], ys[2]
    gap, depth = config["pin_corner_gap"], config["pin_depth"]
    top = int(str(config["top_signal_layer"]).lstrip("M"))
    misses = []
    for name, pin in sorted(design.pins.items()):
        if not pin["at"]:
            misses.append(f"{name} is not placed")
            continue
        x, y = pin["at"]
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {config["supply_pin_layer"]}:
                misses.append(f"{name} is on {sorted(set(pin['layers']))}, not {config['supply_pin_layer']}")
            continue
        if any(int(layer.lstrip("M")) > top for layer in pin["layers"] if layer.startswith("M")):
            misses.append(f"{name} is on {pin['layers']}, above {config['top_signal_layer']}")
        if name.startswith("coef_"):
            side, ok = "west", abs(x - west) <= depth
        elif name.startswith("lvl_"):
            side, ok = "notch's horizontal edge", abs(y - inner_y) <= depth and x >= inner_x + gap - 1e-3
        elif name.startswith("ctx_"):
            side, ok = "notch's vertical edge", abs(x - inner_x) <= depth and y >= inner_y + gap - 1e-3
        else:
            side, ok = "south", abs(y - south) <= depth
        if not ok:
            misses.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {side}")
    report.check("pin sides and layers", misses, f"{len(design.pins)} pins")


def check_layers(report, design, config):
    top = int(str(config["top_signal_layer"]).lstrip("M"))
    above = sorted(layer for layer in design.routed_layers if int(layer.lstrip("M")) > top)
    low, high = str(config["signal_layers"]).split("-")
    misses = [f"signal wires on {layer}" for layer in above]
    if int(high.lstrip("M")) > top:
        misses.append(f"the flow routes signals up to {high}")
    report.check("signal routing within M1 to " + config["top_signal_layer"], misses,
                 "no signal wires yet" if not design.routed_layers else "")


def check_taps(report, design, masters, config):
    """Every place in every row, and so every cell that the rows can hold,
    must lie within reach of a tap along both of its wells."""
    reach = config["tap_reach"]
    taps = collections.defaultdict(list)
    for master, x, y, _ in design.cells.values():
        if x is not None and "WELLTAP" in masters.get(master, {}).get("class", ""):
            taps[round(y, 3)].append(x + masters[master]["width"] / 2)
    heights = sorted({round(y, 3) for y, _, _ in design.rows})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0.27
    misses = []
    for y, x0, width in design.rows:
        row = round(y, 3)
        steps = max(1, int(width / 0.5))
        for step in range(steps + 1):
            x = x0 + width * step / steps
            for neighbour in (round(row - pitch, 3), round(row + pitch, 3)):
                near = [abs(tap - x) for tap in taps[row] + taps[neighbour]]
                if not near or min(near) > reach:
                    misses.append(f"row at y {y:.2f}, x {x:.2f} is {min(near, default=math.inf):.1f} um from a tap")
                    break
            else:
                continue
            break
    report.check(f"every row place within {reach:g} um of a tap along both wells", misses,
                 f"{sum(len(v) for v in taps.values())} taps")


def clock_root(design, drivers, inputs, net, memo):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    path, root = [], None
    while net is not None:
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        port = next((pin for inst, pin in design.nets.get(net, []) if inst == "PIN"), None)
        if port:
            root = port
            break
        driver = drivers.get(net)
        master = design.cells[driver[0]][0] if driver else ""
        if not CLOCK_CELLS.match(master):
            break
        nets = inputs[driver[0]].get("CLK" if master.startswith("ICG") else "A", [])
        net = nets[0] if nets else None
    for name in path:
        memo[name] = root
    return root


def check_chains(report, design, masters, config, used):
    pins_of = collections.defaultdict(dict)
    drivers, inputs = {}, collections.defaultdict(dict)
    loads = collections.defaultdict(list)
    port_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
                continue
            pins_of[inst][pin] = net
            direction = masters.get(design.cells.get(inst, ("",))[0], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                inputs[inst].setdefault(pin, []).append(net)
                loads[net].append((inst, pin))
    ports_on = collections.defaultdict(list)
    for port, net in port_net.items():
        ports_on[net].append(port)

    def successors(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("port", port) for port in ports_on[current]]
            for inst, pin in loads[current]:
                master = design.cells[inst][0]
                if pin == "SI":
                    found.append(("flop", inst))
                elif pin == "A" and re.match(r"^(BUF|INV|CKINV|HB)", master) and "Y" in pins_of[inst]:
                    todo.append(pins_of[inst]["Y"])
        return found

    flops = {name for name, (master, *_) in design.cells.items()
             if master.startswith("SDFH") and (not name.startswith(SPARE) or name in used)}
    count, limit = int(config["scan_chains"]), int(config["scan_chain_limit"])
    memo, chains, misses = {}, [], []
    for chain in range(count):
        members, clocks = [], set()
        net = port_net.get(f"scan_in[{chain}]")
        reached = False
        while net:
            ahead = successors(net)
            flops_ahead = [name for kind, name in ahead if kind == "flop"]
            if f"scan_out[{chain}]" in [name for kind, name in ahead if kind == "port"] and not flops_ahead:
                reached = True
                break
            if len(flops_ahead) != 1:
                if members or flops_ahead:
                    misses.append(f"chain {chain} has {len(flops_ahead)} next flops after net {net}")
                break
            inst = flops_ahead[0]
            if inst in members:
                misses.append(f"chain {chain} loops at {inst}")
                break
            members.append(inst)
            clocks.add(clock_root(design, drivers, inputs, pins_of[inst].get("CLK"), memo))
            net = pins_of[inst].get("QN")
        if members:
            if not reached:
                misses.append(f"chain {chain} does not reach scan_out[{chain}]")
            if len(members) > limit:
                misses.append(f"chain {chain} holds {len(members)} flops, over {limit}")
            if len(clocks) != 1 or None in clocks:
                misses.append(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
            if "stage_first" in members[-1]:
                misses.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        chains.append(members)
    covered = {inst for members in chains for inst in members}
    if not any(chains):
        report.check("scan chains", [], "not stitched yet")
        return covered
    if len(covered & flops) != len(flops):
        misses.append(f"{len(flops - covered)} of {len(flops)} scan flops are on no chain")
    if sum(1 for members in chains if members) != count:
        misses.append(f"{sum(1 for members in chains if members)} chains are stitched, not {count}")
    lengths = [len(members) for members in chains]
    report.check(f"{count} scan chains of at most {limit} flops, one clock each", misses,
                 f"{len(flops)} flops, {min(lengths)} to {max(lengths)} a chain")
    return covered


def spare_grid(figures, pitch):
    """Centres of the grid boxes that overlap the L core, as the floorplan
    lays its spare groups: each axis cut into the fewest equal steps no
    longer than the pitch."""
    x0, y0, x1, y1 = figures["core_x0"], figures["core_y0"], figures["core_x1"], figures["core_y1"]
    columns = math.ceil((x1 - x0) / pitch - 1e-9)
    lines = math.ceil((y1 - y0) / pitch - 1e-9)
    step_x, step_y = (x1 - x0) / columns, (y1 - y0) / lines
    points = []
    for line in range(lines):
        for column in range(columns):
            left, bottom = x0 + column * step_x, y0 + line * step_y
            if left < figures["inner_x"] - 1e-6 or bottom < figures["inner_y"] - 1e-6:
                points.append((left + step_x / 2, bottom + step_y / 2))
    return points


def check_spares(report, design, masters, figures, config, chained, used):
    """Spare groups as the configuration lays them, every cell within reach
    of one, and every unused spare tied off, with open outputs and off the
    chains."""
    names = ("spare_pitch", "spare_reach", "spare_cells", "spare_flavour", "spare_tie_high")
    missing = [name for name in names if name not in config]
    if missing:
        report.check("spare cells", [f"no {name} in the configuration" for name in missing])
        return
    mix = {row[0]: (row[1] + config["spare_flavour"], int(row[2]))
           for row in zip(*[iter(config["spare_cells"])] * 3)}
    high = set(config["spare_tie_high"])
    reach = config["spare_reach"]

    # Groups and their cells
    misses = []
    groups = collections.defaultdict(dict)
    for name, (master, x, y, _) in sorted(design.cells.items()):
        if not name.startswith(SPARE):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in mix:
            misses.append(f"{name} is named as no spare type")
            continue
        group, kind, index = match.groups()
        groups[group][(kind, int(index))] = name
        if master != mix[kind][0]:
            misses.append(f"{name} is a {master}, not a {mix[kind][0]}")
        if x is None or design.status.get(name) not in ("FIXED", "FIRM", "COVER"):
            misses.append(f"{name} is not fixed in place")
    expected = len(spare_grid(figures, config["spare_pitch"]))
    if len(groups) != expected:
        misses.append(f"{len(groups)} spare groups, where the {config['spare_pitch']:g} um grid over the core "
                      f"has {expected}")
    for group, members in sorted(groups.items()):
        for kind, (_, count) in mix.items():
            have = sorted(index for member_kind, index in members if member_kind == kind)
            if have != list(range(count)):
                misses.append(f"group g{group} holds {len(have)} {kind}, not {count}")

    keepouts = [box for _, box in design.blockages]
    keepouts += [[float(value) for value in box] for box in config.get("spare_keepouts", [])]
    rows = collections.defaultdict(list)
    for y, x0, width in design.rows:
        rows[round(y, 3)].append((x0, x0 + width))
    site = design.site_width
    for name, (master, x, y, _) in design.cells.items():
        if name.startswith(SPARE) and x is not None and master in masters:
            box = (x, y, x + masters[master]["width"], y + masters[master]["height"])
            if any(overlaps(box, keepout) for keepout in keepouts):
                misses.append(f"{name} stands in a blockage or keep-out")
            if not any(x0 - 1e-6 <= x and box[2] <= x1 + 1e-6 and abs((x - x0) / site - round((x - x0) / site)) < 1e-3
                       for x0, x1 in rows[round(y, 3)]):
                misses.append(f"{name} at ({x:.3f}, {y:.3f}) is off the rows' sites")
    cells = sum(len(members) for members in groups.values())
    report.check("spare groups and cells as configured", misses,
                 f"{len(groups)} groups, {cells} cells")

    # Reach
    centres = []
    for members in groups.values():
        boxes = [(design.cells[name][1], design.cells[name][2],
                  design.cells[name][1] + masters[design.cells[name][0]]["width"],
                  design.cells[name][2] + masters[design.cells[name][0]]["height"])
                 for name in members.values()
                 if design.cells[name][1] is not None and design.cells[name][0] in masters]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    buckets = collections.defaultdict(list)
    for centre in centres:
        buckets[(int(centre[0] // reach), int(centre[1] // reach))].append(centre)
    misses, counted, farthest = [], 0, 0.0
    for name, (master, x, y, _) in design.cells.items():
        info = masters.get(master, {})
        if x is None or name.startswith(SPARE) or info.get("class", "").startswith("BLOCK") \
                or any(kind in info.get("class", "") for kind in ("WELLTAP", "ENDCAP", "SPACER")) \
                or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        counted += 1
        cx, cy = x + info.get("width", 0.0) / 2, y + info.get("height", 0.0) / 2
        column, line = int(cx // reach), int(cy // reach)
        near = [abs(cx - gx) + abs(cy - gy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for gx, gy in buckets[(column + dx, line + dy)]]
        if near and min(near) <= reach:
            farthest = max(farthest, min(near))
            continue
        nearest = min((abs(cx - gx) + abs(cy - gy) for gx, gy in centres), default=math.inf)
        misses.append(f"{name} at ({cx:.2f}, {cy:.2f}) is {nearest:.1f} um from the nearest spare group")
    report.check(f"every cell within {reach:g} um of a spare group's centre", misses,
                 f"{counted} cells, farthest {farthest:.1f} um" if counted else "no placed cells yet")

    # Ties, outputs and chains
    misses = []
    spares = {name for members in groups.values() for name in members.values()}
    for name in sorted(set(used) - spares):
        if name in design.cells:
            misses.append(f"{name} is listed as used but is no spare")
        else:
            misses.append(f"{name} is listed as used but is not in the design")
    pins_of = collections.defaultdict(dict)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pins_of[inst][pin] = net
    for group, members in sorted(groups.items()):
        ties = {"lo": f"spare_g{group}_tie_lo", "hi": f"spare_g{group}_tie_hi"}
        for level, net in ties.items():
            if members.get((f"tie{level}", 0)) in used:
                continue
            strangers = [inst for inst, _ in design.nets.get(net, [])
                         if not inst.startswith(f"spare_g{group}_")]
            if strangers:
                misses.append(f"{net} reaches {strangers[0]}, outside its group")
        for (kind, _), name in members.items():
            if name in used:
                if kind == "sdfh" and name not in chained:
                    misses.append(f"{name} is used but on no scan chain")
                continue
            pins = masters.get(design.cells[name][0], {}).get("pins", {})
            for pin, direction in pins.items():
                net = pins_of[name].get(pin)
                if pin in ("VDD", "VSS"):
                    continue
                if kind in ("tielo", "tiehi"):
                    want = ties[kind[3:]]
                    if net != want:
                        misses.append(f"{name}/{pin} drives {net or 'nothing'}, not {want}")
                elif direction == "OUTPUT":
                    if net:
                        misses.append(f"{name}/{pin} drives {net}")
                else:
                    want = ties["hi" if kind in high else "lo"]
                    if net != want:
                        misses.append(f"{name}/{pin} is on {net or 'no net'}, not {want}")
        for name in members.values():
            if name in chained and name not in used:
                misses.append(f"{name} is on a scan chain")
    report.check("spares tied off, with open outputs and on no chain, or listed as used", misses,
                 f"{len(used)} listed as used")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.tcl")
    parser.add_argument("--record", required=True, help="floorplan.txt of the floorplan stage")
    parser.add_argument("--spare-used", help="list of the spare instances that a change has used")
    args = parser.parse_args()

    config = read_config(args.config)
    figures, lanes = read_record(args.record)
    masters = read_lefs(args.lef_dir)
    design = Design(args.def_file, masters)

    report = Report()
    used = set()
    if args.spare_used:
        try:
            used = set(read_used(args.spare_used))
        except OSError as error:
            report.check("list of used spares", [str(error)])
    check_outline(report, design, figures, config)
    check_utilization(report, design, masters, figures, config)
    check_vt(report, design, masters, config)
    check_macros(report, design, figures, lanes, config)
    check_keepouts(report, design, figures, config)
    check_pins(report, design, config)
    check_layers(report, design, config)
    check_taps(report, design, masters, config)
    chained = check_chains(report, design, masters, config, used)
    check_spares(report, design, masters, figures, config, chained, used)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
