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

![Routed layout of release 1.5](runs/pictures/release-1-5.png)

Release 1.5 repairs two faults that every earlier release holds. A lane
could take a 65th unit into its 64-entry unit table and misframe the output
of a unit still in its ring, and the stream handshakes stayed high one
`clk` edge into a compute reset (specification, section 18). The sources in
`rtl/` are the base design with the repairs, whose `ID` revision 1 the
testbench checks, and the patches of `eco/` add release 1.4's
`CTRL.FREEZE` in a copy, which is synthesized and laid out in full. The
abstract equals release 1.4's byte for byte, and every mask is new
(`runs/release-1-5.rst`). Release 1.5 is commit 473c835. Its release
run K, `make signoff RELEASE=1` in a clean clone, gave SIGNOFF PASS at the
release bars with `signoff/rdoq_freeze.toml`. 30 checks passed, and
frozen, antenna, rebuilt and levels were not applicable. The lock check,
all twelve planted faults (the release-only ones included), the record
and the goals passed, and so did all thirteen own checks.

Release 1.4 (commit 89c5eda, release run I, SIGNOFF PASS at the release
bars) added `CTRL.FREEZE` as a metal-only ECO on release 1.3's routed
database (`runs/eco-counter-freeze.rst`). Its FREEZE stages
(`flow/eco_freeze_*.tcl`, `eco/spare_used.txt`, `eco/register_names.txt`)
stay in the tree and run at that commit only. Release 1.3 (commit 9cd4e86, release run H, SIGNOFF PASS at the release
bars) laid out release 1.2's function again with a clock tree and a hold
repair designed from the measured tree of release 1.2, and with 126
groups of spare cells for later metal-only changes (specification,
sections 15 and 16, `runs/clock-tree-recovery.rst`). Release 1.2 (commit
8a7c03c, release run G) added `CTRL.CLEAR` as a functional ECO on release
1.1's routed database (`runs/eco-counter-clear.rst`), and its patches are
part of the sources from release 1.3 on. Release 1.1 (commit ffcf416,
release run E) added clock gates (`runs/release-1-1.rst`), and release
1.0 is commit 2f9bd92, signed off in run C (`runs/release-signoff.rst`).
`doc/integration.rst` is the datasheet for the chip team, and
`doc/release.rst` lists each release's contents, checks and the items that
later releases closed. The outline was fixed at RTL freeze and section 10
of the specification gives it.

## Targets and results

The following table gives each target against its figure in release 1.0
(commit 2f9bd92, run C), release 1.4 (commit 89c5eda, run I) and release
1.5 (commit 473c835, run K). Releases 1.1 to 1.3 are in `doc/release.rst`
and their run records. Timing figures are sign-off's, on extracted
parasitics with 5% derates and the setup uncertainty, at SS (0.63 V,
100 C) for setup and at FF for hold, except where an own report is named.

| Target | Specification | Release 1.0, run C | Release 1.4, run I | Release 1.5, run K |
|---|---|---|---|---|
| Compute clock `clk` | 1.25 ns at SS with OCV | setup WNS +31.0 ps, TNS 0 | setup WNS +36.3 ps, TNS 0 (goal: at least +30) | setup WNS +34.3 ps, TNS 0 (goal: at least +30) |
| Hold | met at FF | +8.9 ps at FF, +17.8 at TT, +30.6 at SS | +5.6 ps at FF, +12.0 at TT, +19.3 at SS (goal: at least +5) | +6.8 ps at FF, +13.6 at TT, +24.7 at SS (goal: at least +5) |
| Scan shift | 100 MHz | setup WNS +4.09 ns | setup WNS +3.95 ns | setup WNS +4.27 ns |
| Context loop in one cycle | no exception, slack reported at SS | +58.3 ps (own script) | +97.9 ps (own script, at least +45.0) | +87.8 ps (own script, at least +45.0) |
| Clock skew | none in the specification | 32.8 ps at SS (own script) | 31.4 ps over the flip-flops at SS (own script, at most 35); sign-off's figure 30.6 ps | 30.8 ps over the flip-flops at SS (own script, at most 35); sign-off's figure 32.0 ps |
| Hold cells | none in the specification | 1,792 | 2,199 (exactly release 1.3's) | 2,019 (at most 2,500) |
| Sustained throughput | at least 2.8 coefficients per cycle | 2.909 on one sequence | 2.909 on one sequence, in 21,425 cycles | 2.809 over the set of 50 sequences (own check), lowest sequence 2.697; sign-off's goal on the committed sequence 2.909, in 21,425 cycles (goal: exactly 21,425) |
| First level latency | within N + 32 cycles | N + 25 | N + 25 | N + 25 |
| Size | about 50,000 cells (estimate), 130,000 planned in the limits | 164,751 synthesized cells | 132,834 synthesized cells of the patched RTL; 0 added by the ECO, 13 spares used | 132,370 synthesized cells of the patched RTL; 1,764 spare cells, all free |
| SLVT share | at most 35% of cells | 6.3% of 182,741 cells | 7.0% of 150,750 cells | 6.2% of 150,005 cells |
| Outline | fixed at RTL freeze, die area at most 58,664 um2 | 261.144 x 224.640 um, notch 65.016 x 40.230 um | the same, and the same abstract (LEF equal to 1.3's) | the same, and the same abstract (LEF equal to 1.4's) |
| Global route | no overflow before detailed routing | 0 gcells over capacity | incremental, on the 37 touched nets, 0 gcells over capacity | 0 gcells over capacity, and 0 in the routed repair's incremental route |
| Static IR drop | within 3% per rail | 1.67% on VDD, 2.54% on VSS (estimate) | 1.64% on VDD, 2.50% on VSS (estimate) | 1.63% on VDD, 2.49% on VSS (estimate) |
| Power (goal: at most 63.6 mW) | none in the specification | 88.3 mW on the workload | 63.3 mW on the workload | 63.2 mW on the workload |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | met | met |
| DRC and LVS | no marker beyond a stock block's | pass (DRC on 125 of 621 windows) | pass (DRC on 125 of 621 windows) | pass (DRC on 125 of 621 windows) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Coverage | 90% of lines and of branches | 99.6%, 99.4% | 99.6%, 99.4% | 99.5%, 99.4% |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed |

The throughput set is fixed in section 13 of the specification. Sign-off's
goal `bench_coefficients_per_cycle` reads the testbench's workload run,
which is the committed sequence alone, because the sign-off bench takes at
most twelve runs of 40 s in all. The set's figure is held to the same bar
of 2.8 by the own check `throughput` of `make signoff`, and it passes with
0.009 to spare.

Power includes 4 mW for each coefficient SRAM and 2 mW for each context
SRAM, as the specification states.

## Open items

These are open at release 1.5. `doc/release.rst`, section 10, lists what
earlier releases left and later ones closed.

- The block is 2.7 times the statement of work's estimate of 50,000 cells
  (132,370 synthesized cells of release 1.5's RTL). Most of it is the lane
  core's rate tables and pipeline registers. The sign-off size check, which
  allows 1.5 times the 130,000 cells of the limits, passes.
- The SRAMs have a typical timing view only, so every path through them,
  their power and the IR drop are estimates.
- The router reports 420 markers, two at each pin on the notch's edges,
  because it takes the notch for an obstruction. Sign-off's routing and DRC
  checks find none, and the pins must end on the edge for the chip to reach
  them (`tools/README.rst`).
- The DRC deck runs on a sample of 125 of the die's 621 windows, as
  sign-off draws them.
- The throughput set passes with 2.809 against 2.8, and 20 of its 50
  sequences are below 2.8 alone (lowest 2.697, seed 6002). Why the low
  sequences lose more cycles was not traced (`runs/release-1-5.rst`,
  section 4). Sign-off's own throughput goal reads the committed sequence
  alone.
- Mutants 1, 19, 27 and 97 survive release 1.5's draw. 1, 27 and 97 are
  release 1.4's survivors, and each changes nothing that the specification
  defines at the ports (`tb/README.rst`, section 12). 19 is the mutant of
  the reset tree in the next item.
- The mutant that takes `rst_n` off the reset tree's second stage shows at
  no port of the repaired design, since the port flip-flops take `rst_n`
  directly. It survived all twelve runs with the mutant placed by hand
  (`tb/README.rst`, section 12).
- The flip-flops' clock skew at SS is 30.8 ps, 4.2 ps under its target of
  35 ps, after the late-gate step sped four leaf buffers of the free tree
  (specification, section 15.2).
- The hold-cell figure rests on the layout tool's hold repair of the ends
  under the margin alone (`tools/README.rst`).
- The gated RTL is compared with releases 1.0 and 1.1 by the lockstep
  simulation and the gate-enable mutants, not by a proof, and the release
  copies carry this release's two repairs. The lockstep of the design with
  `FREEZE` against the base design never writes `CTRL.CLEAR` or
  `CTRL.FREEZE`.
- The FREEZE stages of release 1.4 find their nets by the structure of
  release 1.3's netlist, and they stopped on release 1.5's, so they serve
  release 1.4 at commit 89c5eda alone (`runs/release-1-5.rst`, section 2).
- The models carry a setup guard band of 3 ps for the clock port's wire,
  which the model's clock pin does not see (`runs/views-check.rst`,
  section 4.5).

## Building and testing

The test command is

    make ci

which `.ci/run` calls with `-k -j 3`, printing the count of the steps that
passed and failed. It runs the reference model's self-test and its check
of the committed test cases, the sign-off command on the lock, the design
description, the testbench, coverage and mutants, a four-state reset
simulation, the held-data checks of the two clock-domain crossings on every
bench run, the unit-table case, the throughput set, the induction proofs that flagged array reads stay in range, the
layout through global placement with its constraint, supply, macro,
floorplan, spare-cell and scan checks, the equivalence proof of that
netlist against the RTL, a scan shift simulation through every chain of
it, and the early sign-off of the constraints on the placed layout. A last
step applies the patches of `eco/` to a copy of the sources and runs the
lock, design and bench checks of the released design's configuration on
it. It takes about 10 minutes.

`make THREADS=8` builds the released design into `build/rdoq_freeze/`
(about seven minutes): the patched copy of the sources in `src/`, then every
stage of the flow run by make in that copy, from synthesis to the GDS and
the views. The views are the abstract LEF (which must equal the abstract of
every release since 1.0, or the target stops), the routed netlist, the SPEF
for both RC corners, the constraints as read, a timing model at SS, TT and
FF, and the list of spare cells. `make eco-check CHECK=TARGET` runs any
target of the copy, such as an own check, on that layout. The targets of
the root (`make gds views`, `make check-views` and the others) build and
check the base design of `rtl/`, without `FREEZE`, into `build/rdoq/`,
which is not a release. Each stage reruns only when the content of its
inputs changes. The layout stages give the same result for the same thread
count, and the recorded runs use 8. `make check-views` holds the views to
the routed layout (about 15 minutes, outside CI). `make clock-diagnosis`
splits the routed clock tree by gate, SRAM pin and hold-cell group, `make
layout-pictures` marks the clock tree and the spare groups on the layout,
and `make find-spare SPARE_TYPE=nand2 SPARE_AT="120 80"` finds the nearest
free spare of a type. Each of these runs on the released layout as `make
eco-check CHECK=...`.

    make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4

rebuilds whatever is out of date, runs the project's own checks on the
released layout in the patched copy (the context loop's setup slack at SS
on extracted parasitics, with the clock insertion and the worst paths
split into clock, cell and wire delay; the layout checks of utilization,
SLVT share, macros, keep-outs, pins, routing layers, taps, chains and spare
cells; the scan shift and the equivalence of the routed netlist; the
four-state reset check; the held-data checks; the lockstep comparison of
every output in every cycle with the base design, with `CTRL.FREEZE` and
`CTRL.CLEAR` never written, which needs the repository's history; the
mutants of the clock gates' enables; the bounds on the loop, the
flip-flops' skew and the hold cells; the unit-table case; and the
throughput set), and then the whole sign-off run of
`signoff/rdoq_freeze.toml` in both modes at every corner, which takes about
two hours. `make signoff-base` runs the own checks and the sign-off of
`signoff/rdoq.toml` on the base design in `build/rdoq/`, which no release
uses. `make power-report` gives the workload's power by group, unit and register
(about 30 minutes). `RELEASE=1` applies the release bars, under which
nothing may be open and the slow planted faults of `tests/faults/` are run
too. A miss of an own check must stand in `signoff/pending` under a key
without a colon. Without `RELEASE=1` the run renews `runs/signoff.csv`.

Each release builds from its own commit, with `make` and the same
sign-off target, in a clone of that commit:

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 2f9bd92 | `make THREADS=8` | `make signoff RELEASE=1` |
| 1.1 | ffcf416 | `make THREADS=8` | `make signoff RELEASE=1` |
| 1.2 | 8a7c03c | `make THREADS=8` (release 1.1, then the ECO into `build/rdoq_clear/`) | `make signoff RELEASE=1` (with `signoff/rdoq_clear.toml`) |
| 1.3 | 9cd4e86 | `make THREADS=8` | `make signoff RELEASE=1` |
| 1.4 | 89c5eda | `make THREADS=8` (release 1.3, then the ECO into `build/rdoq_freeze/`) | `make signoff RELEASE=1` (with `signoff/rdoq_freeze.toml`) |
| 1.5 | 473c835 | `make THREADS=8` (into `build/rdoq_freeze/`) | `make signoff RELEASE=1` (with `signoff/rdoq_freeze.toml`) |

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
| `tests/lockstep/` | comparison with an earlier release and the clock gates' enable mutants, and the repairs that the release copies carry |
| `tests/throughput/` | the throughput set's script |
| `eco/` | the RTL and test patches that add `CTRL.FREEZE`, and release 1.4's used spares and register names of its proof |
| `tests/faults/` | faults that sign-off plants to see each own check fail |
| `formal/` | induction proofs of the array reads' index ranges |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, spare cells, pins, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts |
| `scripts/` | layout checks, clock diagnosis, GDS merge, pictures and the verdict of the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs, their records and `signoff.csv` |
| `doc/` | specification, interface, plan review, integration notes and release notes |
| `tools/` | tool commands, synthesis script and tool notes |
