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

![Routed layout of release 1.0](runs/pictures/release-signoff.png)

Release 1.0 is commit 2f9bd92. One `make signoff RELEASE=1`
from a clean checkout of it (run C, `runs/release-signoff.rst`) gave
**SIGNOFF PASS** (29 checks passed; lock, frozen, antenna, rebuilt and levels not applicable) under sign-off's release bars, and the project's six own
checks all passed. The RTL is frozen, and section 10 of the specification
gives the outline. `doc/integration.rst` is the datasheet for the chip
team, and `doc/release.rst` lists the release's contents and checks. The
open items below are what run C left as estimates or outside its checks.

## Targets and results

The following table gives each target against its figure from run C.
Timing figures are sign-off's, on extracted parasitics with 5% derates and
the setup uncertainty, at SS (0.63 V, 100 C) for setup and at FF for hold.

| Target | Specification | Measured in run C |
|---|---|---|
| Compute clock `clk` | 1.25 ns at SS with OCV | setup WNS +31.0 ps, TNS 0 |
| Fabric clock `hclk` | 2.5 ns | met (slack check passes in both modes) |
| Hold | met at FF | WNS +8.9 ps at FF, +17.8 ps at TT, +30.6 ps at SS |
| Scan shift | 100 MHz | setup WNS +4.09 ns at SS, hold as in `func` |
| Context loop in one cycle | no exception, slack reported at SS | +58.3 ps (own script, extracted wires) |
| Sustained throughput | at least 2.8 coefficients per cycle | 2.909 (`+test=workload`) |
| First level latency | within N + 32 cycles | N + 25 (`+test=latency`) |
| Size | about 50,000 cells (estimate), 130,000 planned in the limits | 164,751 synthesized cells (3.3 times the estimate; the check allows 1.5 times the plan) |
| SLVT share | at most 35% of cells | 6.3% of 182,741 cells (own layout check) |
| Starting utilization | 54% on the L core | 54.0% at the floorplan, 61.6% routed (own layout check) |
| Outline | fixed at RTL freeze, die area at most 58,664 um2 | 261.144 x 224.640 um with a 65.016 x 40.230 um notch, 58,663 um2 |
| Global route | no overflow before detailed routing | 0 gcells over capacity |
| Static IR drop | within 3% per rail | 1.67% on VDD, 2.54% on VSS (estimate: typical-only SRAM power) |
| Power | none given | 88.3 mW on the workload's activity, with 4 mW and 2 mW per SRAM |
| Routing layers | signals M1 to M7, supply M8 and M9 | met; sign-off routing check clean |
| DRC and LVS | no marker beyond a stock block's | both pass (DRC on 125 of 621 windows, as sign-off samples them) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 |
| Coverage | 90% of lines and of branches | 99.6% of lines, 99.4% of branches |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS with `--release`, 29 passed, 5 not applicable |

## Open items

- The block is 3.3 times the statement of work's estimate of 50,000 cells
  (164,751 synthesized, 182,741 placed cells beside the taps and fill). Most of it is
  the lane core's rate tables and pipeline registers. The sign-off size
  check, which allows 1.5 times the 130,000 cells of the limits, passes.
- The SRAMs have a typical timing view only, so every path through them,
  their power and the IR drop are estimates.
- The router reports 420 markers, two at each pin on the notch's edges,
  because it takes the notch for an obstruction. Sign-off's routing and DRC
  checks find none, and the pins must end on the edge for the chip to reach
  them (`tools/README.rst`). OpenROAD's detailed-route checker run bare on
  the routed DEF reports 1,822 other markers that sign-off's routing check,
  which leaves out the checker's tile-edge markers, does not; they were not
  traced one by one.
- The DRC deck runs on a sample of the die's windows, as sign-off draws them.
- Mutants 1, 18, 27 and 97 survive sign-off's draw. Each changes nothing
  that the specification defines at the ports (`tb/README.rst`, section 12).
  The held-data checks (`make held-checks`) catch mutant 97, but sign-off
  cannot run them, since its bench may not reach inside the design.
- The timing models time `hrst_n` against `clk` instead of `hclk`, because
  the model writer drops the exceptions that name inner pins. The model is
  stricter than the block, and `make check-views` reports it as its one
  miss (`runs/views-check.rst`).
- A release run compares with `runs/signoff.csv` and may not rewrite it, so
  the record still holds the figures of run B, which run C's record check
  found within 2%.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's self-test and its check
of the committed test cases, the sign-off command on the lock, the design
description, the testbench, coverage and mutants, a four-state reset
simulation, the held-data checks of the two clock-domain crossings on every
bench run, the induction proofs that flagged array reads stay in range, the
layout through global placement with its constraint, supply, macro,
floorplan and scan checks, the equivalence proof of that netlist against
the RTL, a scan shift simulation through every chain of it, and the early
sign-off of the constraints on the placed layout. It takes about 10 minutes.

`make THREADS=8` rebuilds every stage from synthesis to the GDS into
`build/rdoq/` (about six minutes), and `make views` writes the hand-off
views into `build/rdoq/views/`: the abstract LEF, the routed netlist, the
SPEF for both RC corners, the constraints as read and a timing model at SS,
TT and FF. Each stage reruns only when the content of its inputs changes.
The layout stages give the same result for the same thread count, and the
recorded runs use 8. `make check-views` holds the views to the routed
layout (about 15 minutes, outside CI).

    make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4

rebuilds whatever is out of date, runs the project's own checks (the context
loop's setup slack at SS on extracted parasitics, with the clock insertion
and the worst paths split into clock, cell and wire delay; the layout checks
of utilization, SLVT share, macros, keep-outs, pins, routing layers, taps
and chains; the scan shift and the equivalence of the routed netlist; the
four-state reset check; and the held-data checks), and then the whole
sign-off run in both modes at every corner, which takes about 100 minutes.
`RELEASE=1` applies the release bars, under which nothing may be open and
the slow planted faults of `tests/faults/` are run too. A miss of an own
check must stand in `signoff/pending` under a key without a colon.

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
| `doc/` | specification, interface, plan review, integration notes and release notes |
| `tools/` | tool commands, synthesis script and tool notes |
