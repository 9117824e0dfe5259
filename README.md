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

![Routed layout of release 1.4](runs/pictures/release-1-4.png)

Release 1.4 adds `CTRL.FREEZE`, which holds the fabric domain's copies of
the five status counters while software reads them, and `ID` revision 2
(specification, section 17). It is a metal-only ECO on release 1.3's
routed database: 13 spare cells were connected, no cell was added, removed,
resized or moved, and sign-off's frozen check holds the base layers, M8,
M9, V7 and V8 to release 1.3, so the change needs the masks of M1 to M7
and V1 to V6 alone. The abstract equals release 1.3's byte for byte
(`runs/eco-counter-freeze.rst`). Release 1.4 is commit 89c5eda. Its release run I, `make
signoff RELEASE=1` in a clean clone of that commit, gave SIGNOFF PASS at the
release bars with `signoff/rdoq_freeze.toml`: 31 checks passed, antenna,
rebuilt and levels were not applicable, and all eleven own checks passed.

Release 1.3 (commit 9cd4e86, release run H, SIGNOFF PASS at the release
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
(commit 2f9bd92, run C), release 1.2 (commit 8a7c03c, run G), release 1.3
(commit 9cd4e86, run H) and release 1.4 (commit 89c5eda, run I). Release 1.1's
figures are in `runs/release-1-1.rst`. Timing figures are sign-off's, on
extracted parasitics with 5% derates and the setup uncertainty, at SS
(0.63 V, 100 C) for setup and at FF for hold, except where an own report
is named.

| Target | Specification | Release 1.0, run C | Release 1.2, run G | Release 1.3, run H | Release 1.4, run I |
|---|---|---|---|---|---|
| Compute clock `clk` | 1.25 ns at SS with OCV | setup WNS +31.0 ps, TNS 0 | setup WNS +30.1 ps, TNS 0 | setup WNS +36.3 ps, TNS 0 (goal of 1.3: at least +30) | setup WNS +36.3 ps, TNS 0 (goal: at least +30) |
| Hold | met at FF | +8.9 ps at FF, +17.8 at TT, +30.6 at SS | +9.3 ps at FF, +17.0 at TT, +26.4 at SS | +5.6 ps at FF, +12.0 at TT, +19.3 at SS (goal: at least +5) | +5.6 ps at FF, +12.0 at TT, +19.3 at SS (goal: at least +5) |
| Scan shift | 100 MHz | setup WNS +4.09 ns | setup WNS +4.23 ns | setup WNS +3.96 ns | setup WNS +3.95 ns |
| Context loop in one cycle | no exception, slack reported at SS | +58.3 ps (own script) | +34.6 ps (own script) | +97.9 ps (own script, at least +45.0 in 1.3) | +97.9 ps (own script, at least +45.0) |
| Clock skew | none in the specification | 32.8 ps at SS (own script) | 51.6 ps at SS (own script) | 31.4 ps over the flip-flops at SS (own script, at most 35 in 1.3); sign-off's figure 30.6 ps | 31.4 ps over the flip-flops at SS (own script, at most 35); sign-off's figure 30.6 ps |
| Hold cells | none in the specification | 1,792 | 5,088 | 2,199 (at most 2,500 in 1.3) | 2,199 (exactly release 1.3's) |
| Sustained throughput | at least 2.8 coefficients per cycle | 2.909 | 2.909, in 21,425 cycles | 2.909, in 21,425 cycles | 2.909, in 21,425 cycles (goal: exactly 21,425) |
| First level latency | within N + 32 cycles | N + 25 | N + 25 | N + 25 | N + 25 |
| Size | about 50,000 cells (estimate), 130,000 planned in the limits | 164,751 synthesized cells | 132,824 synthesized cells; 218 added by the ECO | 132,824 synthesized cells; 1,764 spare cells | 132,834 synthesized cells of the patched RTL; 0 added by the ECO, 13 spares used |
| Metal-only change | none in the specification | | | | 0 cells added, removed, resized or moved; 40 nets rerouted; masks M1 to M7 and V1 to V6 |
| SLVT share | at most 35% of cells | 6.3% of 182,741 cells | 8.2% of 152,180 cells | 7.0% of 150,750 cells | 7.0% of 150,750 cells |
| Outline | fixed at RTL freeze, die area at most 58,664 um2 | 261.144 x 224.640 um, notch 65.016 x 40.230 um | the same, and the same abstract | the same, and the same abstract (LEF equal to 1.2's) | the same, and the same abstract (LEF equal to 1.3's) |
| Global route | no overflow before detailed routing | 0 gcells over capacity | incremental, on the 417 changed nets | 0 gcells over capacity, and 0 in the routed repair's incremental route | incremental, on the 37 touched nets, 0 gcells over capacity |
| Static IR drop | within 3% per rail | 1.67% on VDD, 2.54% on VSS (estimate) | 1.64% on VDD, 2.50% on VSS (estimate) | 1.64% on VDD, 2.50% on VSS (estimate) | 1.64% on VDD, 2.50% on VSS (estimate) |
| Power (goal: at most 63.6 mW) | none in the specification | 88.3 mW on the workload | 63.6 mW on the workload | 63.3 mW on the workload | 63.3 mW on the workload |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | met | met | met |
| DRC and LVS | no marker beyond a stock block's | pass (DRC on 125 of 621 windows) | pass (DRC on 125 of 621 windows) | pass (DRC on 125 of 621 windows) | pass (DRC on 125 of 621 windows) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Coverage | 90% of lines and of branches | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

Power includes 4 mW for each coefficient SRAM and 2 mW for each context
SRAM, as the specification states.

## Open items

These are open at release 1.4. `doc/release.rst`, section 9, lists what
earlier releases left and later ones closed.

- The block is 2.7 times the statement of work's estimate of 50,000 cells
  (132,834 synthesized cells of release 1.4's RTL). Most of it is the lane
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
- Mutants 1, 19, 27 and 97 survive release 1.4's draw (run I). None
  lies in the logic of the change: they are release 1.3's 1, 20, 27 and 97
  under the new draw's numbers, and each changes nothing that the
  specification defines at the ports (`tb/README.rst`, section 12). The
  draw's mutant of `ctrl_freeze` is caught. Release 1.3's survivor 5 (the
  copy-load term of the awaited-copy count) is not in this draw, so it is
  not known whether the freeze cases would catch it.
- Hold at FF is +5.6 ps, 0.6 ps over its goal of +5 ps (run I, as in release run H).
- The flip-flops' clock skew at SS is 31.4 ps, 3.6 ps under its target of
  35 ps. Its floor is the free tree's own spread, which no step of the flow
  moves, and a metal-only change cannot win it back (specification,
  section 16.5).
- The hold-cell figure rests on the layout tool's hold repair of the ends
  under the margin alone (`tools/README.rst`).
- The gated RTL is compared with release 1.0 by the lockstep simulation
  and the gate-enable mutants, not by a proof. The lockstep comparison of
  release 1.4 with release 1.3 never writes `CTRL.CLEAR`, because the same
  bench serves the enable mutants against release 1.0, which has no clear.
- The masks of M6 and M7 change in release 1.4, because five of the
  rerouted nets had wires on them. Holding those wires and routing only the
  new branches was not tried (`runs/eco-counter-freeze.rst`, section 4).
- In release 1.4's models, `scan_in[22]` moved by up to 1.8 ps earlier at
  SS, though no net of its path changed; the cause was not traced and
  `make eco-compare-models` fails on it (`runs/eco-counter-freeze.rst`,
  section 6).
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
bench run, the induction proofs that flagged array reads stay in range, the
layout through global placement with its constraint, supply, macro,
floorplan, spare-cell and scan checks, the equivalence proof of that
netlist against the RTL, a scan shift simulation through every chain of
it, and the early sign-off of the constraints on the placed layout. A last
step applies the patches of `eco/` to a copy of the sources and runs the
lock, design and bench checks of release 1.4's configuration on it. It
takes about 8 minutes.

`make THREADS=8` builds release 1.3's layout from synthesis to the GDS into
`build/rdoq/` (about seven minutes), and then release 1.4's ECO on it into
`build/rdoq_freeze/` (about two minutes): the patched copy of the sources in
`src/`, the synthesis of the patched RTL, the three ECO stages
(`eco-edit`, `eco-route`, `eco-final`), the GDS and the views, whose
abstract must equal release 1.3's. `make eco-check CHECK=TARGET` runs an own
check in the patched copy on the ECO's layout, `make eco-pictures` marks
the used spares on it, and `make eco-compare-models` compares the port
figures of both releases' models after `make check-views` and
`make eco-check CHECK=check-views`. `make views` writes release 1.3's
hand-off views into `build/rdoq/views/`: the abstract LEF (which must equal the
abstract of releases 1.0 to 1.2, or the target stops), the routed netlist,
the SPEF for both RC corners, the constraints as read, a timing model at
SS, TT and FF, and the list of spare cells. Each stage reruns only when the
content of its inputs changes. The layout stages give the same result for
the same thread count, and the recorded runs use 8. `make check-views`
holds the views to the routed layout (about 15 minutes, outside CI).
`make clock-diagnosis` splits the routed clock tree by gate, SRAM pin and
hold-cell group, `make layout-pictures` marks the clock tree and the spare
groups on the layout, and `make find-spare SPARE_TYPE=nand2 SPARE_AT="120
80"` finds the nearest free spare of a type.

    make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4

rebuilds whatever is out of date, runs the project's own checks on release
1.4's layout in the patched copy (the
context loop's setup slack at SS on extracted parasitics, with the clock
insertion and the worst paths split into clock, cell and wire delay; the
layout checks of utilization, SLVT share, macros, keep-outs, pins, routing
layers, taps, chains and spare cells; the scan shift and the equivalence of
the routed netlist; the four-state reset check; the held-data checks; the
lockstep comparison of every output in every cycle with release 1.3, with
`CTRL.FREEZE` and `CTRL.CLEAR` never written, which needs the repository's
history; the mutants of the clock gates' enables; and the bounds on the
loop, the flip-flops' skew and the hold cells, which must equal release
1.3's 2,199), and then the whole sign-off run of `signoff/rdoq_freeze.toml`
in both modes at every corner, which takes about two hours.
`make signoff-base` runs release 1.3's own checks and the sign-off of
`signoff/rdoq.toml` on `build/rdoq/` alone.
`make power-report` gives the workload's power by group, unit and register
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
| 1.3 | 9cd4e86 | `make THREADS=8` | `make signoff RELEASE=1`, or `make signoff-base RELEASE=1` at the head |
| 1.4 | 89c5eda | `make THREADS=8` (release 1.3, then the ECO into `build/rdoq_freeze/`) | `make signoff RELEASE=1` (with `signoff/rdoq_freeze.toml`) |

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
| `tests/lockstep/` | comparison with the previous release and the clock gates' enable mutants |
| `eco/` | release 1.4's RTL and test patches, its used spares and the register names of the proof |
| `tests/faults/` | faults that sign-off plants to see each own check fail |
| `formal/` | induction proofs of the array reads' index ranges |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, spare cells, pins, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts |
| `scripts/` | layout checks, clock diagnosis, GDS merge, pictures and the verdict of the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs, their records and `signoff.csv` |
| `doc/` | specification, interface, plan review, integration notes and release notes |
| `tools/` | tool commands, synthesis script and tool notes |
