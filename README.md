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

![Routed layout of release 1.3](runs/pictures/release-1-3.png)

Release 1.3 lays out release 1.2's function again with a clock tree and a
hold repair designed from the measured tree of release 1.2, and with 126
groups of spare cells for later metal-only changes (specification,
sections 15 and 16). It is a drop-in for release 1.2: the same RTL, the same
function at every port in every cycle, and an abstract equal to release
1.2's byte for byte. Against release 1.2 it needs 2,199 hold cells instead
of 5,088, the context loop has +97.9 ps instead of +34.6 ps, and the
flip-flops' clock skew at SS is 31.4 ps instead of 51.6 ps
(`runs/clock-tree-recovery.rst`). Release 1.3 is commit 9cd4e86. Its
release run H gave SIGNOFF PASS at the release bars: 30 checks passed and
frozen, antenna, rebuilt and levels were not applicable, with all eleven
own checks passing.

Release 1.2 (commit 8a7c03c) added a software clear of the status counters
(`CTRL.CLEAR`) and a revision field in `ID` (specification, section 14) as
a functional ECO on release 1.1's routed database. Its release run G gave
SIGNOFF PASS at the release bars with its own configuration: 31 checks
passed and 3 not applicable, with all nine own checks passing
(`runs/eco-counter-clear.rst`). From release 1.3 on, its patches are part
of the sources.

Release 1.1 (commit ffcf416, release run E) added clock gates to every
register group that holds its value (specification, section 12), at the
same function and abstract as release 1.0 and 63.6 mW on the workload
against 88.3 mW (`runs/release-1-1.rst`). Release 1.0 is commit 2f9bd92,
signed off in run C (`runs/release-signoff.rst`). `doc/integration.rst` is
the datasheet for the chip team, and `doc/release.rst` lists each
release's contents and checks. The outline was fixed at RTL freeze and
section 10 of the specification gives it.

## Targets and results

The following table gives each target against its figure in release 1.0
(run C), release 1.2 (run G) and release 1.3 (run H,
`runs/clock-tree-recovery.rst`). Release 1.1's figures are in
`runs/release-1-1.rst`. Timing figures are sign-off's, on extracted
parasitics with 5% derates and the setup uncertainty, at SS (0.63 V,
100 C) for setup and at FF for hold, except where an own report is named.

| Target | Specification | Release 1.0, run C | Release 1.2, run G | Release 1.3, run H |
|---|---|---|---|---|
| Compute clock `clk` | 1.25 ns at SS with OCV | setup WNS +31.0 ps, TNS 0 | setup WNS +30.1 ps, TNS 0 | setup WNS +36.3 ps, TNS 0 (goal of 1.3: at least +30) |
| Hold | met at FF | +8.9 ps at FF, +17.8 at TT, +30.6 at SS | +9.3 ps at FF, +17.0 at TT, +26.4 at SS | +5.6 ps at FF, +12.0 at TT, +19.3 at SS (goal: at least +5) |
| Scan shift | 100 MHz | setup WNS +4.09 ns | setup WNS +4.23 ns | setup WNS +3.96 ns |
| Context loop in one cycle | no exception, slack reported at SS | +58.3 ps (own script) | +34.6 ps (own script) | +97.9 ps (own script, at least +45.0 in 1.3) |
| Clock skew | none in the specification | 32.8 ps at SS (own script) | 51.6 ps at SS (own script) | 31.4 ps over the flip-flops at SS (own script, at most 35 in 1.3); sign-off's figure 30.6 ps |
| Hold cells | none in the specification | 1,792 | 5,088 | 2,199 (at most 2,500 in 1.3) |
| Sustained throughput | at least 2.8 coefficients per cycle | 2.909 | 2.909, in 21,425 cycles | 2.909, in 21,425 cycles |
| First level latency | within N + 32 cycles | N + 25 | N + 25 | N + 25 |
| Size | about 50,000 cells (estimate), 130,000 planned in the limits | 164,751 synthesized cells | 132,824 synthesized cells; 218 added by the ECO | 132,824 synthesized cells; 1,764 spare cells |
| SLVT share | at most 35% of cells | 6.3% of 182,741 cells | 8.2% of 152,180 cells | 7.0% of 150,750 cells |
| Outline | fixed at RTL freeze, die area at most 58,664 um2 | 261.144 x 224.640 um, notch 65.016 x 40.230 um | the same, and the same abstract | the same, and the same abstract (LEF equal to 1.2's) |
| Global route | no overflow before detailed routing | 0 gcells over capacity | incremental, on the 417 changed nets | 0 gcells over capacity, and 0 in the routed repair's incremental route |
| Static IR drop | within 3% per rail | 1.67% on VDD, 2.54% on VSS (estimate) | 1.64% on VDD, 2.50% on VSS (estimate) | 1.64% on VDD, 2.50% on VSS (estimate) |
| Power (goal of 1.3: at most 63.6 mW) | none in the specification | 88.3 mW on the workload | 63.6 mW on the workload | 63.3 mW on the workload |
| Routing layers | signals M1 to M7, supply M8 and M9 | met | met | met |
| DRC and LVS | no marker beyond a stock block's | pass (DRC on 125 of 621 windows) | pass (DRC on 125 of 621 windows) | pass (DRC on 125 of 621 windows) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| Coverage | 90% of lines and of branches | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed |

Power includes 4 mW for each coefficient SRAM and 2 mW for each context
SRAM, as the specification states.

## Open items

- The block is 2.7 times the statement of work's estimate of 50,000 cells
  (132,903 synthesized in release 1.1, run E). Most of it is the lane core's rate
  tables and pipeline registers. The sign-off size check, which allows 1.5
  times the 130,000 cells of the limits, passes.
- The SRAMs have a typical timing view only, so every path through them,
  their power and the IR drop are estimates.
- The router reports 420 markers, two at each pin on the notch's edges,
  because it takes the notch for an obstruction. Sign-off's routing and DRC
  checks find none, and the pins must end on the edge for the chip to reach
  them (`tools/README.rst`).
- The DRC deck runs on a sample of the die's windows, as sign-off draws them.
- Mutants 1, 18, 27 and 97 survived sign-off's draw in release 1.0 (each
  changes nothing that the specification defines at the ports,
  `tb/README.rst`, section 12).
- The gated RTL is compared with release 1.0 by the lockstep simulation
  and the gate-enable mutants, not by a proof: the equivalence checker gave
  no answer on the gated netlist against release 1.0's RTL. Three of the 13
  equivalent gate mutants rest on counting arguments checked in simulation.
- Release 1.3: hold at FF has 0.6 ps over its goal, and the flip-flops'
  clock skew 3.6 ps under its target. The skew's floor is the free tree's
  own spread of 31.4 ps, which no step of the flow moves. Seventeen clock
  gates are LVT cells, swapped on the routed layout, and a later metal-only
  change must leave that step out (specification, section 16.5).
- The hold-cell figure of release 1.3 rests on the layout tool's hold
  repair of the ends under the margin alone (`tools/README.rst`).
- The models carry a setup guard band of 3 ps for the clock port's wire,
  which the model's clock pin does not see. They are written with each gate
  input timed alone, as sign-off times them; with the layout tool's default
  the views check had missed by 0.3 ps on the layout of 8e626eb, and it now
  passes with the models at most 8.5 ps stricter than flat timing
  (`runs/views-check.rst`, section 4.5).
- Mutants 1, 19, 27, 97 and 98 survived release 1.1's draw; 97 is an
  equivalent gate-enable mutant and the others are release 1.0's 1, 18, 27
  and 97 under new numbers (`tb/README.rst`, section 12).
- Release 1.2's ECO moved the models' port figures beyond the ports that
  the change reaches: the other `ahb_hrdata` bits by up to 43 ps later at
  SS, `hrst_n` by up to 9 ps and the outputs of scan chains 11 and 14 by up
  to 11 ps. The new read decode hangs on the address registers' outputs,
  which feed the whole read multiplexer, and those nets were routed again.
  Every figure stays within its budget and the views check passes
  (`runs/eco-counter-clear.rst`, section 5).
- In release 1.2's draw, mutant 5 (the copy-load term of the clear's count
  of awaited copies) survives the port-level bench, which sees it only in a
  window of about one `hclk` cycle. The held-data build catches it.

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
it, and the early sign-off of the constraints on the placed layout. It
takes about 10 minutes.

`make THREADS=8` builds release 1.3's layout from synthesis to the GDS into
`build/rdoq/` (about seven minutes). `make views` writes the hand-off
views into `build/rdoq/views/`: the abstract LEF (which must equal the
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

rebuilds whatever is out of date, runs the project's own checks (the
context loop's setup slack at SS on extracted parasitics, with the clock
insertion and the worst paths split into clock, cell and wire delay; the
layout checks of utilization, SLVT share, macros, keep-outs, pins, routing
layers, taps, chains and spare cells; the scan shift and the equivalence of
the routed netlist; the four-state reset check; the held-data checks; the
lockstep comparison of every output in every cycle with release 1.1, with
`CTRL.CLEAR` never written, which needs the repository's history; the
mutants of the clock gates' enables; and the bounds of release 1.3 on the
loop, the flip-flops' skew and the hold cells), and then the whole sign-off
run in both modes at every corner, which takes about two hours.
`make power-report` gives the workload's power by group, unit and register
(about 30 minutes). `RELEASE=1` applies the release bars, under which
nothing may be open and the slow planted faults of `tests/faults/` are run
too. A miss of an own check must stand in `signoff/pending` under a key
without a colon. Without `RELEASE=1` the run renews `runs/signoff.csv`.

Earlier releases build from their own commits, each with `make` and the
same sign-off target, in a clone of that commit:

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 2f9bd92 | `make THREADS=8` | `make signoff RELEASE=1` |
| 1.1 | ffcf416 | `make THREADS=8` | `make signoff RELEASE=1` |
| 1.2 | 8a7c03c | `make THREADS=8` (release 1.1, then the ECO into `build/rdoq_clear/`) | `make signoff RELEASE=1` (with `signoff/rdoq_clear.toml`) |
| 1.3 | 9cd4e86 | `make THREADS=8` | `make signoff RELEASE=1` |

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
| `tests/lockstep/` | comparison with release 1.1 and the clock gates' enable mutants |
| `tests/faults/` | faults that sign-off plants to see each own check fail |
| `formal/` | induction proofs of the array reads' index ranges |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, spare cells, pins, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts |
| `scripts/` | layout checks, clock diagnosis, GDS merge, pictures and the verdict of the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs, their records and `signoff.csv` |
| `doc/` | specification, interface, plan review, integration notes and release notes |
| `tools/` | tool commands, synthesis script and tool notes |
