#!/usr/bin/env python3
# ==========================================================================
# power_groups.py: workload power by group, unit and register
# ==========================================================================
"""Tables of the workload power of the routed layout.

Reads the layout tool's power reports (summary, instances, activity
annotation and the clock tree cells by root), the routed netlist for the
cell types and the load counts of the RTL run (load_share_netlist.py).
Writes power_groups.txt, power_units.txt and register_groups.txt into the
output folder. A missing file, a line that does not parse, a cell without a
unit, a register without a load count or a sum of instances that misses the
summary's group ends the script with exit 1.
"""

import argparse
import collections
import hashlib
import re
import sys

# Power that the specification assumes for each SRAM, in W
SRAM_ASSUMED = {"fakeram_256x128": 4e-3, "fakeram7_128x64": 2e-3}
SUMMARY_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
REGISTER = re.compile(r"(?P<group>.*?)(?:\[\d+\])*\$_(?P<kind>[A-Z]+)_[A-Z0-9]+_$")

# Cells of the layout without a hierarchical name, by the prefix that the
# flow gives them
FLOW_UNITS = (
    ("rebuffer", "repair buffers"),
    ("load_slew", "repair buffers"),
    ("hold", "hold buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("remap", "remapped logic"),
    ("_", "top-level logic"),
    ("FILLER_", "fill, tap and edge cells"),
    ("TAP_", "fill, tap and edge cells"),
    ("PHY_EDGE_", "fill, tap and edge cells"),
)
COLUMNS = ("register", "clock", "logic", "sram")
MAP_FIELDS = {"clock": 3, "gate": 4, "enable": 4, "load": 5, "any": 4}


def fail(message):
    sys.exit(f"power groups: {message}")


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as text:
            return text.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def read_summary(path):
    """Internal, switching, leakage and total power (W) of each group."""
    groups = {}
    for line in read_lines(path):
        fields = line.split()
        if fields and fields[0] in SUMMARY_GROUPS:
            match = re.fullmatch(rf"(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(?:\s+[\d.]+%)?", line.strip())
            if not match:
                fail(f"summary line not understood: {line!r}")
            groups[fields[0]] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in SUMMARY_GROUPS if group not in groups]
    if missing:
        fail(f"{path} gives no figure for {', '.join(missing)}")
    return groups


def read_instances(path):
    """Internal, switching, leakage and total power (W) of each instance."""
    lines = read_lines(path)
    if len(lines) < 4 or not lines[0].split()[:4] == ["Internal", "Switching", "Leakage", "Total"]:
        fail(f"{path} is not an instance power report")
    instances = {}
    for line in lines[3:]:
        match = re.fullmatch(rf"\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)", line)
        if not match:
            fail(f"instance line not understood: {line!r}")
        name = match.group(5).replace("\\", "")
        instances[name] = [float(value) for value in match.groups()[:4]]
    return instances


def read_masters(path):
    """Cell type of every instance of the flat netlist."""
    masters = {}
    for line in read_lines(path):
        match = re.match(r" (\w+) +\\?(\S+) +\(", line)
        if match:
            masters[match.group(2)] = match.group(1)
    if not masters:
        fail(f"{path} holds no instance")
    return masters


def read_annotation(path):
    counts = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "saif" not in counts:
        fail(f"{path} gives no count of pins annotated from the SAIF file")
    return counts


def read_toggles(path):
    """Toggle count of every load_toggle flop in the SAIF file of the RTL run."""
    counts = {}
    for line in read_lines(path):
        if "load_toggle_" in line:
            match = re.search(r"\((load_toggle_\d+) .*\(TC (\d+)\)", line)
            if not match:
                fail(f"SAIF line not understood: {line!r}")
            counts[match.group(1)] = int(match.group(2))
    if not counts:
        fail(f"{path} holds no load counter")
    return counts


def load_shares(map_path, saif_path):
    """Bits, loads, cycles, cycles with any load and gate share of each register."""
    toggles = read_toggles(saif_path)

    def count(name):
        if name not in toggles:
            fail(f"load counter {name} is missing from {saif_path}")
        return toggles[name]

    edges, roots, gates, parts = {}, {}, {}, {}
    for line in read_lines(map_path):
        fields = line.split()
        if not fields or len(fields) != MAP_FIELDS.get(fields[0]):
            fail(f"map line not understood: {line!r}")
        if fields[0] == "clock":
            edges[fields[2]] = count(fields[1])
        elif fields[0] == "gate":
            gates[fields[3]] = fields[1]
            roots[fields[3]] = fields[2]
        elif fields[0] == "enable":
            parts[(fields[1], fields[2])] = {"enabled": fields[3] == "yes", "bits": 0, "loads": 0}
        elif (fields[1], fields[2]) not in parts:
            fail(f"map line before the register's enable line: {line!r}")
        elif fields[0] == "load":
            parts[(fields[1], fields[2])]["bits"] += int(fields[3])
            parts[(fields[1], fields[2])]["loads"] += int(fields[3]) * count(fields[4])
        else:
            parts[(fields[1], fields[2])]["any"] = count(fields[3])

    # A register of several entries may sit behind several gates, and gates
    # behind a lane's gate. Its shares count the cycles of the root clock.
    def root(clock):
        while clock in roots:
            clock = roots[clock]
        return clock

    registers = {}
    for (name, clock), part in parts.items():
        if "any" not in part or clock not in edges or root(clock) not in edges:
            fail(f"map gives no count of loads or clock edges for {name}")
        register = registers.setdefault(name, {"clock": clock, "enabled": False, "bits": 0, "loads": 0,
                                               "any": 0, "open": 0.0, "gates": set(), "root": root(clock)})
        if register["root"] != root(clock):
            fail(f"register {name} has bits on two clocks")
        register["enabled"] |= part["enabled"]
        register["bits"] += part["bits"]
        register["loads"] += part["loads"]
        register["any"] = max(register["any"], part["any"])
        register["open"] += part["bits"] * edges[clock]
        if clock in gates:
            register["gates"].add(gates[clock])
    for name, register in registers.items():
        register["cycles"] = edges[register["root"]]
        register["open"] /= max(register["bits"], 1) * register["cycles"]
        register["gate"] = " ".join(sorted(register["gates"])) if len(register["gates"]) < 2 \
            else f"{len(register['gates'])} gates"
    return registers


def read_clock_tree(path):
    """Clock tree unit of every buffer and clock gate, named by its root."""
    units = {}
    for line in read_lines(path):
        match = re.fullmatch(r"(\S+) (clk|hclk|(\S+)\.icg/GCLK)", line)
        if not match or match.group(1) in units:
            fail(f"clock tree line not understood: {line!r}")
        root = match.group(3) or match.group(2)
        units[match.group(1)] = f"{root} clock tree"
        if match.group(3):
            units[f"{root}.icg"] = f"{root} clock tree"
    return units


def unit_of(name, clock_tree):
    """The unit of an instance: its clock tree, lane submodule, top module or flow prefix."""
    if name in clock_tree:
        return clock_tree[name]
    parts = name.split(".")
    if len(parts) == 1:
        for prefix, unit in FLOW_UNITS:
            if name.startswith(prefix):
                return unit
        fail(f"instance {name} belongs to no unit")
    if parts[0].startswith("lane["):
        depth = 2
        while depth < 4 and len(parts) > depth + 1 and parts[depth].startswith("u_"):
            depth += 1
        return ".".join(parts[:depth])
    return parts[0]


def column_of(name, master, clock_tree):
    if master in SRAM_ASSUMED:
        return "sram"
    if master.startswith(("DFF", "SDF")):
        return "register"
    if name in clock_tree:
        return "clock"
    return "logic"


def table(rows, heads, align, total=False):
    """Aligned text table, with a rule under the heads and above a total row."""
    widths = [max(len(row[index]) for row in [heads] + rows) for index in range(len(heads))]
    lines = []
    for row in [heads] + rows:
        cells = [f"{cell:<{width}}" if side == "l" else f"{cell:>{width}}"
                 for cell, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    rule = "-" * max(len(line) for line in lines)
    lines.insert(1, rule)
    if total:
        lines.insert(len(lines) - 1, rule)
    return lines


def mw(value):
    return f"{value * 1e3:.3f}"


def share(value):
    return f"{value * 100:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--annotation", required=True)
    parser.add_argument("--clock-tree", required=True, help="clock tree cells by root")
    parser.add_argument("--saif", required=True, help="activity of the gate-level run")
    parser.add_argument("--load-map", required=True)
    parser.add_argument("--load-saif", required=True, help="activity of the RTL run with load counters")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        with open(args.layout, "rb") as layout:
            digest = hashlib.file_digest(layout, "sha256").hexdigest()[:12]
    except OSError as error:
        fail(f"can't read {args.layout}: {error.strerror}")
    summary = read_summary(args.summary)
    instances = read_instances(args.instances)
    masters = read_masters(args.netlist)
    annotation = read_annotation(args.annotation)
    clock_tree = read_clock_tree(args.clock_tree)
    registers = load_shares(args.load_map, args.load_saif)
    annotated = annotation["saif"] / sum(annotation.values())
    if annotated < 0.99:
        # The gate-level run names every pin, so a gap means a scope or
        # name that the layout tool did not match.
        fail(f"only {share(annotated)} of the pins have activity from {args.saif}")
    head = [f"Layout    {args.layout} (sha256 {digest})",
            f"Activity  gate-level run of +test=workload at 1.25 ns, {args.saif} "
            f"({annotation['saif']:,} pins, {share(annotated)} of all, from the SAIF file)"]

    missing = len(set(masters) - set(instances))
    if missing:
        fail(f"{missing:,} instances of {args.netlist} are missing from {args.instances}")

    # Instances by column and unit
    columns = collections.defaultdict(lambda: [0.0] * 4)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.Counter()
    sram_assumed = collections.Counter()
    for name, power in instances.items():
        if name not in masters:
            fail(f"instance {name} of the power report is not in {args.netlist}")
        column = column_of(name, masters[name], clock_tree)
        columns[column] = [total + value for total, value in zip(columns[column], power)]
        unit = unit_of(name, clock_tree)
        units[unit][column] += power[3]
        cells[unit] += 1
        if column == "sram":
            sram_assumed[masters[name]] += 1

    # The summary's groups, met by the sums of the instances
    for column, group in (("register", "Sequential"), ("clock", "Clock"), ("logic", "Combinational"),
                          ("sram", "Macro")):
        if abs(columns[column][3] - summary[group][3]) > 1e-4 * summary["Total"][3]:
            fail(f"instances classed {column} give {mw(columns[column][3])} mW, "
                 f"the summary's {group} group {mw(summary[group][3])} mW")
    if summary["Pad"][3] != 0.0:
        fail("the summary holds pad power, which no table shows")

    # Group table
    assumed = sum(SRAM_ASSUMED[master] * number for master, number in sram_assumed.items())
    rows = [[label] + [mw(value) for value in summary[group]] for label, group in (
        ("Registers (sequential)", "Sequential"), ("Clock tree", "Clock"),
        ("Other logic (combinational)", "Combinational"), ("SRAMs, Liberty", "Macro"))]
    rows.append(["SRAMs, assumed", "", "", "", mw(assumed)])
    rows.append(["Total", mw(summary["Total"][0]), mw(summary["Total"][1]), mw(summary["Total"][2]),
                 mw(summary["Total"][3] + assumed)])
    detail = " and ".join(f"{SRAM_ASSUMED[master] * 1e3:g} mW for each of the {number} {master}"
                          for master, number in sorted(sram_assumed.items(), key=lambda item: -SRAM_ASSUMED[item[0]]))
    lines = head + ["", "Power at TT (0.7 V, 25 C) in mW, with leakage given for each group. The assumed SRAM",
                    f"power is {detail} (specification, section 11)."] + \
        table(rows, ["Group", "Internal", "Switching", "Leakage", "Total"], "lrrrr", total=True)
    with open(f"{args.out}/power_groups.txt", "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")

    # Unit table, lanes summed and one by one
    merged = collections.defaultdict(lambda: collections.defaultdict(float))
    for unit, power in units.items():
        lane = re.match(r"lane\[(\d+)\]", unit)
        name = re.sub(r"^lane\[\d+\]", "lane[*]", unit)
        for column in COLUMNS:
            merged[name][column] += power[column]
            if lane:
                merged[name][f"lane[{lane.group(1)}]"] += power[column]
        merged[name]["cells"] += cells[unit]
    rows = []
    for name, power in sorted(merged.items(), key=lambda item: -sum(item[1][column] for column in COLUMNS)):
        total = sum(power[column] for column in COLUMNS)
        lanes = [mw(power[f"lane[{lane}]"]) if name.startswith("lane[") else "" for lane in range(3)]
        rows.append([name, f"{int(power['cells']):,}"] + [mw(power[column]) for column in COLUMNS] +
                    [mw(total), share(total / summary["Total"][3])] + lanes)
    lines = head + ["", "Power at TT in mW by unit, the three lanes summed and one by one. The SRAM column",
                    "holds Liberty's figure only, and Share is of the layout's total without the assumed SRAM power."] + \
        table(rows, ["Unit", "Cells", "Registers", "Clock", "Logic", "SRAM", "Total", "Share",
                     "lane[0]", "lane[1]", "lane[2]"], "lrrrrrrrrrr")
    with open(f"{args.out}/power_units.txt", "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")

    # Register groups, lanes summed
    groups = collections.defaultdict(lambda: {"bits": 0, "power": 0.0, "kinds": set(), "lanes": []})
    for name, power in instances.items():
        if column_of(name, masters[name], clock_tree) != "register":
            continue
        match = REGISTER.fullmatch(name)
        if not match:
            fail(f"register {name} has no RTL name")
        rtl = match.group("group")
        if rtl not in registers:
            fail(f"register {rtl} has no load count in {args.load_map}")
        group = groups[re.sub(r"^lane\[\d+\]", "lane[*]", rtl)]
        group["bits"] += 1
        group["power"] += power[3]
        group["kinds"].add("E" in match.group("kind"))
        if rtl not in group["lanes"]:
            group["lanes"].append(rtl)
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        counts = [registers[rtl] for rtl in group["lanes"]]
        enabled = {True: "yes", False: "no"}[next(iter(group["kinds"]))] if len(group["kinds"]) == 1 else "part"
        if any(count["enabled"] != (enabled != "no") for count in counts):
            enabled += "*"
        loads = sum(count["loads"] for count in counts) / sum(count["bits"] * count["cycles"] for count in counts)
        any_load = sum(count["any"] / count["cycles"] for count in counts) / len(counts)
        gate = counts[0]["gate"]
        gate_open = share(sum(count["open"] for count in counts) / len(counts)) if gate else ""
        rows.append([name, f"{group['bits']:,}", enabled, mw(group["power"]), share(loads), share(any_load),
                     re.sub(r"^lane\[\d+\]", "lane[*]", gate) or counts[0]["clock"], gate_open])
    lines = head + [
        "Loads    RTL run of +test=workload with a counter on every load enable (Yosys opt_dff enables)",
        "",
        "Register groups by power at TT, the three lanes summed. Load is the share of clock cycles in which",
        "a bit loads, Any the share in which any bit of the register loads (of a register behind several",
        "gates, the largest gate's), Open the share in which the register's clock gates are open, by bits.",
        "An asterisk marks a register whose enable synthesis and the RTL view judge differently."] + \
        table(rows, ["Register", "Bits", "Enable", "Power mW", "Load", "Any", "Clock or gate", "Open"],
              "lrlrrrll")
    with open(f"{args.out}/register_groups.txt", "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
