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

![Placed layout](runs/pictures/second-placement.png)

The block is **not signed off**. The RTL is not frozen, and the current
layout has been taken through placement only.

## Targets and results

The following table gives each target against the latest measured figure and
the run that gave it. Timing figures are at SS (0.63 V, 100 C) with 5%
derates and the setup uncertainty, with ideal clocks before the clock tree.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock `clk` | 1.25 ns at SS with OCV | WNS 0 ps, worst +44.5 ps (placement) | `runs/second-placement.rst`, 9440d19 |
| Fabric clock `hclk` | 2.5 ns | worst +542 ps (placement) | `runs/second-placement.rst`, 9440d19 |
| Context loop in one cycle | no exception, slack reported at SS | +83.7 ps (placement) | `runs/second-placement.rst`, 9440d19 |
| Hold at FF | met | not run | none |
| Sustained throughput | at least 2.8 coefficients per cycle | 2.909 | testbench `+test=workload`, 9440d19 |
| First level latency | within N*N + 32 cycles | N*N + 25 | testbench `+test=latency`, 9440d19 |
| Size | about 50,000 cells (estimate), 130,000 planned in the limits | 163,582 cells (miss) | `runs/second-placement.rst`, 9440d19 |
| SLVT share | at most 35% of cells | 6.2% | `runs/second-placement.rst`, 9440d19 |
| Starting utilization | 54% on the L core | 53.5% | `runs/second-placement.rst`, 9440d19 |
| Static IR drop | within 3% per rail | not run | none |
| Routing layers | signals M1 to M7, supply M8 and M9 | not routed yet | none |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | sign-off `--only mutants`, 9440d19 |
| Coverage | 90% of lines and of branches | 99.6% of lines, 99.4% of branches | sign-off `--only coverage`, 53d9ffb |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the rest not run | CI |

## Open items

- The block is 3.3 times the estimated size and above the planned size of
  the sign-off limits. Most of it is the lane core's rate tables and
  pipeline registers.
- Four mutants over all modules and three in control logic survive. The
  testbench's README lists them with the reason that no test catches them.
- The fixes of two review cases (a marker lost in a compute reset, and a
  malformed marker; `doc/design_review.rst`, R4-1 and R4-3) have no testbench
  case of their own yet. Reads past the end of three-entry arrays, which
  synthesis warns about in the dispatcher, the lane buffer and the core, are
  not shown unreachable.
- A clock tree and global route were run once on an earlier layout
  (`runs/first-global-route.rst`). Detailed routing, GDS and the whole
  sign-off run have not been done.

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
| `formal/` | induction proofs of the array reads' index ranges |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts |
| `scripts/` | layout checks, GDS merge, pictures and the verdict of the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs, their records and `signoff.csv` |
| `doc/` | specification, interface and plan review |
| `tools/` | tool commands, synthesis script and tool notes |
