# ==========================================================================
# load_share_netlist.py: RTL netlist that counts every register's loads
# ==========================================================================
"""Write the flat RTL of the block with a toggle flop beside each load enable.

Runs inside Yosys (yosys -y). Elaboration and opt_dff fold each register's
load condition into the enable of a $dffe or $sdffe cell. Every distinct
condition then gets a flop that toggles on each edge of the register's own
clock at which the condition holds, so its toggle count in a simulation is
exactly the number of loads. One more flop toggles on every edge of each
clock, gated or not. The map file names the registers behind each flop.
Inputs and outputs are named by LOAD_SHARE_FILES, LOAD_SHARE_MODELS (SRAM
and clock gate models, kept as black boxes), LOAD_SHARE_NETLIST and
LOAD_SHARE_MAP, and THREADS pins the threads of elaboration.
"""

import itertools
import os

from pyosys import libyosys as ys

TOP = "rdoq"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
BLACK_BOXES = ("fakeram_256x128", "fakeram7_128x64", CLOCK_GATE)
ENABLED = {"$dff": False, "$sdff": False, "$dffe": True, "$sdffe": True, "$sdffce": True}
SERIAL = itertools.count()


def fresh(kind):
    return ys.IdString(f"$load_share${kind}${next(SERIAL)}")


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def parameter(cell, name):
    return cell.getParam(ys.IdString("\\" + name)).as_int()


def bit_key(signal):
    bit = signal.bits()[0]
    return (bit.wire.name.str(), bit.offset) if bit.wire else ("const", str(bit.data))


def bit_name(signal):
    bit = signal.bits()[0]
    name = bit.wire.name.str().lstrip("\\")
    return name if bit.wire.width == 1 else f"{name}[{bit.offset}]"


def main():
    files = os.environ["LOAD_SHARE_FILES"].split()
    models = os.environ["LOAD_SHARE_MODELS"].split()
    design = ys.Design()

    # Elaboration that keeps every unpacked array as registers, as
    # synthesis does, so that the register names match the netlist's
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    threads = os.environ.get("THREADS", "1")
    ys.run_pass(f"read_slang --top {TOP} -j {threads} --no-implicit-memories {boxes} {' '.join(files + models)}",
                design)
    for command in (f"hierarchy -top {TOP}", "proc -norom", "flatten", "opt_clean", "opt_dff", "opt_clean"):
        ys.run_pass(command, design)
    module = design.top_module()
    conditions = {}

    def active(signal, polarity):
        if polarity:
            return signal
        inverted = ys.SigSpec(module.addWire(fresh("inverted")))
        module.addNot(fresh("not"), signal, inverted)
        return inverted

    def condition(cell, kind):
        """The cell's load condition as one signal, or None for every edge."""
        if not ENABLED[kind]:
            return None
        terms = [(port(cell, "EN"), parameter(cell, "EN_POLARITY"))]
        if kind == "$sdffe":
            # The reset of $sdffe acts without the enable, so it loads too.
            terms.append((port(cell, "SRST"), parameter(cell, "SRST_POLARITY")))
        key = tuple((bit_key(signal), polarity) for signal, polarity in terms)
        if key not in conditions:
            signals = [active(signal, polarity) for signal, polarity in terms]
            if len(signals) == 2:
                either = ys.SigSpec(module.addWire(fresh("either")))
                module.addOr(fresh("or"), signals[0], signals[1], either)
                signals = [either]
            conditions[key] = signals[0]
        return key, conditions[key]

    # Load conditions of every register, by clock
    registers = {}
    clocks = {}
    gates = []
    for cell in list(module.cells_.values()):
        kind = cell.type.str().removeprefix("\\")
        if kind == CLOCK_GATE:
            gates.append((cell.name.str().lstrip("\\").removesuffix(".icg"),
                          bit_name(port(cell, "CLK")), bit_name(port(cell, "GCLK"))))
            continue
        if kind in BLACK_BOXES:
            continue
        if kind not in ENABLED:
            # Elaboration turns some case tables into ROMs, read without a
            # clock. Every other storage cell would go uncounted.
            rom = kind == "$meminit" or kind.startswith("$memrd") and not parameter(cell, "CLK_ENABLE")
            if not rom and ("ff" in kind or "latch" in kind or kind.startswith("$mem")):
                raise SystemExit(f"load share netlist: {cell.name.str()} of type {kind} can't be counted")
            continue
        if not parameter(cell, "CLK_POLARITY"):
            raise SystemExit(f"load share netlist: {cell.name.str()} is clocked on the falling edge")

        clock = bit_name(port(cell, "CLK"))
        clocks.setdefault(clock, port(cell, "CLK"))
        load = condition(cell, kind)
        for bit in port(cell, "Q").bits():
            if bit.wire is None or not bit.wire.name.isPublic():
                raise SystemExit(f"load share netlist: {cell.name.str()} drives no named register")
            group = bit.wire.name.str().lstrip("\\")
            entry = registers.setdefault((group, clock), {"enabled": ENABLED[kind], "loads": {}})
            entry["enabled"] |= ENABLED[kind]
            key = load[0] if load else None
            bits, signal = entry["loads"].get(key, (0, load[1] if load else None))
            entry["loads"][key] = (bits + 1, signal)

    # Toggle flops, one for each clock and each distinct condition
    toggles = {}

    def toggle(clock, key, load):
        if (clock, key) not in toggles:
            name = f"load_toggle_{len(toggles)}"
            wire = module.addWire(ys.IdString("\\" + name))
            wire.set_bool_attribute(ys.IdString("\\keep"), True)
            state = ys.SigSpec(wire)
            following = ys.SigSpec(module.addWire(fresh("following")))
            if load is None:
                module.addNot(fresh("not"), state, following)
            else:
                module.addXor(fresh("xor"), state, load, following)
            module.addDff(fresh("toggle"), clocks[clock], following, state)
            toggles[(clock, key)] = name
        return toggles[(clock, key)]

    lines = [f"clock {toggle(clock, None, None)} {clock}" for clock in sorted(clocks)]
    lines += [f"gate {name} {root} {gated}" for name, root, gated in gates if gated in clocks]
    for (group, clock), entry in sorted(registers.items()):
        lines.append(f"enable {group} {clock} {'yes' if entry['enabled'] else 'no'}")
        for key, (bits, load) in entry["loads"].items():
            lines.append(f"load {group} {clock} {bits} {toggle(clock, key, load)}")

        # Cycles in which any bit of the register loads
        keys = list(entry["loads"])
        if None in keys or len(keys) == 1:
            key = None if None in keys else keys[0]
            lines.append(f"any {group} {clock} {toggle(clock, key, entry['loads'][key][1])}")
            continue
        joined = ys.SigSpec()
        for key in keys:
            joined.append(entry["loads"][key][1])
        any_load = ys.SigSpec(module.addWire(fresh("any")))
        module.addReduceOr(fresh("reduce_or"), joined, any_load)
        lines.append(f"any {group} {clock} {toggle(clock, ('any', group), any_load)}")

    # Cells that the Verilog writer can't express are mapped first.
    for command in ("memory_collect", "bmuxmap", "demuxmap", "bwmuxmap", "opt_clean"):
        ys.run_pass(command, design)
    ys.run_pass(f"write_verilog -noattr {os.environ['LOAD_SHARE_NETLIST']}", design)
    with open(os.environ["LOAD_SHARE_MAP"], "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")


main()
