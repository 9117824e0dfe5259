<!-- ======================================================================= -->
<!-- README.md: the rdoq block, its status and how to build it               -->
<!-- ======================================================================= -->

# Cayuga-RDOQ

`rdoq` is the rate-distortion optimized quantizer of an HEVC encoder core,
built as an ASAP7 hard macro for an 800 MHz compute clock. Three lanes take
transform units from 4x4 to 32x32 off a 128-bit coefficient stream, choose
each level by distortion plus lambda times CABAC rate at one coefficient per
cycle each, zero sub-blocks, choose the last position and hide signs, and
return levels and per-unit costs in arrival order. Six SRAMs hold the
coefficient rings and the per-CTU context-cost tables. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout](runs/pictures/first-signoff.png)

The whole sign-off run of commit b3a6c16 (`make signoff`, run B of
`runs/first-signoff.rst`) gave **SIGNOFF PASS** with 28 checks passed, and the
project's own checks all passed. The RTL is frozen, and section 10 of the
specification gives the outline. The open items below are what that run
left as estimates or outside its checks.

## Targets and results

The following table gives each target against the latest measured figure and
the run that gave it. Timing figures are sign-off's, on extracted parasitics
with 5% derates and the setup uncertainty, at SS (0.63 V, 100 C) for setup
and at FF for hold. Run B is the second whole sign-off run
(`runs/first-signoff.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock `clk` | 1.25 ns at SS with OCV | setup WNS +33.0 ps, TNS 0 | sign-off run B, b3a6c16 |
| Fabric clock `hclk` | 2.5 ns | met (slack check passes in both modes) | sign-off run B, b3a6c16 |
| Hold | met at FF | WNS +8.8 ps at FF, +16.3 ps at TT, +31.0 ps at SS | sign-off run B, b3a6c16 |
| Scan shift | 100 MHz | setup WNS +4.34 ns at SS, hold as in `func` | sign-off run B, b3a6c16 |
| Context loop in one cycle | no exception, slack reported at SS | +59.4 ps (own script, extracted wires) | `make signoff`, b3a6c16 |
| Sustained throughput | at least 2.8 coefficients per cycle | 2.909 | testbench `+test=workload`, b3a6c16 |
| First level latency | within N*N + 32 cycles | N*N + 25 | testbench `+test=latency`, b3a6c16 |
| Size | about 50,000 cells (estimate), 130,000 planned in the limits | 164,751 synthesized cells (3.3 times the estimate, 1.27 times the limit's plan; the check allows 1.5) | sign-off run B, b3a6c16 |
| SLVT share | at most 35% of cells | 5.7% of 182,385 cells | own layout check, b3a6c16 |
| Starting utilization | 54% on the L core | 54.0% at the floorplan, 61.7% routed | own layout check, b3a6c16 |
| Static IR drop | within 3% per rail | 1.68% on VDD, 2.55% on VSS (estimate: typical-only SRAM power) | sign-off run B, b3a6c16 |
| Power | none given | 88.9 mW on the workload's activity, with 4 mW and 2 mW per SRAM | sign-off run B, b3a6c16 |
| Routing layers | signals M1 to M7, supply M8 and M9 | met; sign-off routing check clean | sign-off run B, b3a6c16 |
| DRC and LVS | no marker beyond a stock block's | both pass (DRC on 125 of 621 windows) | sign-off run B, b3a6c16 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | sign-off run B, b3a6c16 |
| Coverage | 90% of lines and of branches | 99.6% of lines, 99.4% of branches | sign-off run B, b3a6c16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | sign-off run B, b3a6c16 |

## Open items

- The block is 3.3 times the statement of work's estimate of 50,000 cells
  (164,751 synthesized, 188,404 placed with taps and buffers). Most of it is
  the lane core's rate tables and pipeline registers. The sign-off size
  check, which allows 1.5 times the 130,000 cells of the limits, passes.
- The SRAMs have a typical timing view only, so every path through them,
  their power and the IR drop are estimates.
- Global routing leaves 14 gcells over capacity by one track (the corners of
  lane 1's coefficient SRAM and the middle of the die). The detailed router
  closes them, and sign-off's routing check is clean.
- Five mutants survive because they change nothing that the specification
  defines at the ports (`tb/README.rst`, section 12 gives each reason).
- The DRC deck runs on a sample of the die's windows, as sign-off draws them.
- The hand-off timing models come from the layout tool's model writer
  without input drivers. They have not been checked against flat timing.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's self-test and its check
of the committed test cases, the sign-off command on the lock, the design
description, the testbench, coverage and mutants, a four-state reset
simulation, the induction proofs that flagged array reads stay in range,
the layout through global placement with its constraint, supply, macro,
floorplan and scan checks, the equivalence proof of that netlist against the
RTL, a scan shift simulation through every chain of it, and the early
sign-off of the constraints on the placed layout. It takes about 11 minutes.

`make` rebuilds every stage from synthesis to the GDS into `build/rdoq/`
(about six minutes on 8 threads), and `make views` writes the hand-off
views into `build/rdoq/views/`: the abstract LEF, the routed netlist, the
SPEF, the constraints as read and a timing model at SS, TT and FF. Each
stage reruns only when the content of its inputs changes.

    make signoff

rebuilds whatever is out of date, runs the project's own checks (the context
loop's setup slack at SS on extracted parasitics, the layout checks of
utilization, SLVT share, macros, keep-outs, pins, routing layers, taps and
chains, the scan shift and the equivalence of the routed netlist, and the
four-state reset check), and then the whole sign-off run in both modes at
every corner, which takes about 90 minutes. A miss of an own check must
stand in `signoff/pending` under a key without a colon.

The project needs the sign-off command `signoff` (every check of the sign-off
and its verdict), Python 3 with the KLayout module, Verilator, Yosys,
SymbiYosys, OpenROAD, and for pictures ImageMagick. Synthesis, layout,
simulation and equivalence each run on one tool. `tools/README.rst` names
them, gives their versions and which step each one runs, and `tools/tools.mk`
holds their command lines.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the model of the context SRAM |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `tests/xcheck/`, `tests/scan/` | four-state reset check and scan shift simulation |
| `tests/faults/` | faults that sign-off plants to see each own check fail |
| `formal/` | induction proofs of the array reads' index ranges |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts |
| `scripts/` | layout checks, GDS merge, pictures and the verdict of the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs, their records and `signoff.csv` |
| `doc/` | specification, interface and plan review |
| `tools/` | tool commands, synthesis script and tool notes |
