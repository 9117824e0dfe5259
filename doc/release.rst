.. ==========================================================================
.. release.rst: contents and checks of the releases of the rdoq macro
.. ==========================================================================

=====================
rdoq releases
=====================

1 Release
=========

Release 1.0 of ``rdoq`` is commit 2f9bd92. Its
sign-off is run C (``runs/release-signoff.rst``): one ``make signoff
RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` from a clean checkout of that commit,
with the release bars of the sign-off command. Later commits change only
documents and run records.

2 Contents
==========

The release holds the sources and the scripts, not built files. Every
deliverable is rebuilt from them by make into ``build/rdoq_freeze``: the
sources of ``rtl/`` with the patches of ``eco/`` in ``src/``, and the
layout of that copy.

The following table gives the deliverables and the targets that rebuild
them.

=============================== ======================= ===============================================
Deliverable                     Target                  Sources
=============================== ======================= ===============================================
RTL and testbench               ``make eco-src``        ``rtl/``, ``tb/``, ``design.json``,
                                                        ``eco/rtl.patch``, ``eco/tests.patch``
Reference model and test cases  none                    ``model/``, ``tests/cases/``
Constraints by mode             none                    ``constraints/func.sdc``, ``constraints/shift.sdc``
Synthesized netlist             ``make eco-synth``      ``tools/synth.tcl``
Routed layout and GDS           ``make eco-gds``        ``flow/``, ``scripts/gds_merge.py``
LEF, netlist, SPEF, SDC,        ``make eco-views``      ``flow/views.tcl``
Liberty at SS, TT and FF
Check of the views              ``make eco-check        ``scripts/``
                                CHECK=check-views``
Own checks and sign-off         ``make signoff``        ``signoff/rdoq_freeze.toml``, ``scripts/``,
                                                        ``tests/``
Integration notes               none                    ``doc/integration.rst``
=============================== ======================= ===============================================

3 Checks run
============

The release sign-off ran every check of the sign-off command at its release
bars, in both modes (``func``, ``shift``) at SS, TT and FF, and the
project's own checks ahead of it. The figures are in the README and in the
run's record.

The following table gives the checks of the release and where each is
recorded.

======================================== ================================================
Check                                    Record
======================================== ================================================
Sign-off command, every check            ``runs/release-signoff.rst``, ``runs/signoff.csv``
Context-loop slack at SS                 ``runs/release-signoff.rst``, section 3
Layout checks (outline, pins, macros,    ``runs/release-signoff.rst``, section 1
utilization, SLVT, layers, taps, chains)
Scan shift through every chain           ``runs/release-signoff.rst``, section 1
Four-state reset check                   ``runs/release-signoff.rst``, section 1
Equivalence of the routed netlist        ``runs/release-signoff.rst``, section 1
Faults planted for each own check        ``runs/own-check-faults.rst``
Views against the layout                 ``runs/views-check.rst``
======================================== ================================================

4 Checks not run
================

The following are not part of the release's checks.

- The DRC deck ran on the windows that sign-off samples, not on the whole
  die.
- The SRAMs have a typical timing and power view only. Every path through
  them, the power, the IR drop and the SRAM arcs of the timing models are
  estimates.
- No chip-level timing, power or IR drop was run with the block in place.
- No silicon exists. Every figure comes from the tools named in
  ``tools/README.rst`` and from the sign-off command.

5 Release 1.1
=============

Release 1.1 gates the clocks of the registers that hold their value
(specification, section 12). Its function is that of release 1.0 in every
cycle at every port, its outline, pins, macros, layers and grid are those
of release 1.0, and its abstract is the same file. Release 1.0 stays
buildable from commit 2f9bd92, whose floorplan sizes the core from its own
netlist and gives the same outline.

The following table gives what changed.

=============================== ============================================================
Item                            Change
=============================== ============================================================
RTL                             395 clock gates on register groups that hold their value,
                                each enabled by the group's load condition of release 1.0
Floorplan                       core and notch taken from the settings, as fixed at RTL
                                freeze, instead of sized from the netlist
Placement and global routing    density 0.53, the output merge started below the notch,
                                routability in both placements, M2 and M4 keep a fifth
Timing models                   setup guard band of 3 ps; ``hrst_n`` timed against ``hclk``;
                                each gate input timed alone, as sign-off times it
ECO stage                       buffers the ports again on the routed layout, where repair
                                had taken out a port's buffer
Checks                          lockstep comparison with release 1.0 and the gate-enable
                                mutants among the own checks, own power report
Sign-off goals                  power at most 75.0 mW, at most 164,751 synthesized cells,
                                exactly 21,425 bench cycles
=============================== ============================================================

Release 1.1 is commit ffcf416. Its release run E, ``make signoff
RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` from a fresh clone with an empty build
folder, gave SIGNOFF PASS at the release bars (30 checks passed; frozen,
antenna, rebuilt and levels not applicable), and all eight own checks
passed. Commits after ffcf416 change only documents and run records.

The record of the work is ``runs/clock-gating.rst``, and the record of
the release run is ``runs/release-1-1.rst``.


6 Release 1.2
=============

Release 1.2 adds a software clear of the five status counters
(``CTRL.CLEAR``) and a revision field in ``ID`` (specification, section
14). It is a functional ECO on release 1.1's routed database: the files of
release 1.1 are unchanged, so ``make`` still rebuilds release 1.1's layout
(its DEF equals release run E's byte for byte) and then applies the ECO to
it. Release 1.1 stays buildable from commit ffcf416.

The following table gives what changed.

=============================== ============================================================
Item                            Change
=============================== ============================================================
RTL, testbench, constraints     patches in ``eco/``, applied by make to a copy in
                                ``build/rdoq_clear/src``
Layout                          ``flow/eco_clear_*.tcl`` on release 1.1's routed database:
                                218 cells added (five scan flip-flops), none removed,
                                resized or moved, 426 nets with new wires
Abstract                        unchanged, the same LEF file
Timing models                   ``ahb_hwdata[1]`` gains setup and hold arcs, and the read
                                data and the ports whose paths pass the changed nets moved
                                (``runs/eco-counter-clear.rst``, section 5)
Sign-off                        its own configuration, ``signoff/rdoq_clear.toml``, with a
                                ``[frozen]`` table against release 1.1's DEF and goals of
                                at most 400 added, 20 removed and 0 moved cells, setup of
                                at least +25 ps and hold of at least +5 ps
Own checks                      those of release 1.1 on the ECO's layout and patched
                                sources, the lockstep comparison against release 1.1, and
                                the context loop's margin of at least +30.0 ps
=============================== ============================================================

Release 1.2 is commit 8a7c03c. Its release run G, ``make signoff
RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` from a fresh clone with an empty
build folder, gave SIGNOFF PASS at the release bars with
``signoff/rdoq_clear.toml`` (31 checks passed; antenna, rebuilt and levels
not applicable), and all nine own checks passed. Commits after 8a7c03c add
the comparison of the models' port figures (``make eco-compare-models``)
and change documents and run records. The record is
``runs/eco-counter-clear.rst``.

7 Release 1.3
=============

Release 1.3 lays out release 1.2's function again with a clock tree and a
hold repair designed from release 1.2's measured tree, and with 126 groups
of spare cells for metal-only changes (specification, sections 15 and 16).
Release 1.2's patches are now part of ``rtl/``, ``tb/``, ``constraints/``,
``design.json`` and ``tests/lockstep/``, equal file for file to the copy
that release 1.2's ``make`` patched, and its ECO targets left the head.
Releases 1.0, 1.1 and 1.2 build from their commits (README).

The following table gives what changed.

=============================== ============================================================
Item                            Change
=============================== ============================================================
RTL, testbench, constraints     release 1.2's, folded in; no other change
Floorplan                       1,764 spare cells in 126 groups, locked before placement
Scan                            chains stitched by clock gate, 47 ``clk`` chains of 772 or
                                773 flip-flops and the ``hclk`` chain of 191
Clock tree                      gates at the centre of their registers, SRAMs on buffers of
                                their own that lead their launch registers, late gates sized
                                up, every stage timing gate inputs alone; on the routed
                                layout, 17 late gates in the LVT cell of their outline
Hold repair                     the routed repair pads only the ends under its 6 ps margin
Context loop                    a setup reserve of 50 ps on its registers while repair runs
Abstract                        unchanged, the same LEF file
Timing models, netlist, SPEF    new, from the new layout
Hand-off views                  the list of spare cells added
Own checks                      the loop at least +45 ps, the flip-flop skew at most 35 ps,
                                at most 2,500 hold cells; the lockstep comparison with
                                release 1.1 and the layout checks of the spare cells
=============================== ============================================================

Release 1.3 is commit 9cd4e86. Release run H, ``make signoff RELEASE=1``
in a clean clone of that commit, gave SIGNOFF PASS at the release bars:
30 checks passed, frozen, antenna, rebuilt and levels were not applicable,
every goal was met and all eleven own checks passed, among them the
flip-flop skew of 31.4 ps against at most 35 ps (the record of the clock
tree recovery, section 6). Its figures equal those of the record run,
which renewed ``runs/signoff.csv``.

8 Release 1.4
=============

Release 1.4 adds ``CTRL.FREEZE``, which holds the counter copies while
software reads them, and ``ID`` revision 2 (specification, section 17). It
is a metal-only ECO on release 1.3's routed database: the files of release
1.3 are unchanged, so ``make`` still rebuilds release 1.3's layout (its DEF
equals release run H's byte for byte) and then wires 13 of its spare cells
into it. Release 1.3 stays buildable from commit 9cd4e86.

The following table gives what changed.

=============================== ============================================================
Item                            Change
=============================== ============================================================
RTL and tests                   patches in ``eco/``, applied by make to a copy in
                                ``build/rdoq_freeze/src``: FREEZE in the fabric domain and
                                ``ID`` revision 2; six FREEZE cases in three bench runs, the
                                held-data checks of the freeze and the lockstep comparison
                                against release 1.3
Layout                          ``flow/eco_freeze_*.tcl`` on release 1.3's routed database:
                                13 spares connected, no cell added, removed, resized or
                                moved, 40 nets with new wires on M1 to M7
Masks                           M1 to M7 and V1 to V6 change; the base layers, M8, M9, V7
                                and V8 are held to release 1.3 by sign-off's frozen check
Abstract                        unchanged, the same LEF file
Timing models                   ``ahb_hwdata[2]`` gains setup and hold arcs; the read data
                                and the address-phase inputs moved
                                (``runs/eco-counter-freeze.rst``, section 6)
Sign-off                        its own configuration, ``signoff/rdoq_freeze.toml``, with a
                                ``[frozen]`` table against release 1.3's DEF and goals of
                                no added, removed, resized or moved cell, release 1.3's
                                timing and power bars and exactly 21,425 bench cycles
Own checks                      release 1.3's on the ECO's layout and the patched sources,
                                with the hold cells held to exactly 2,199 and the
                                equivalence proof given the spare flip-flop's RTL name
=============================== ============================================================

Release 1.4 is commit 89c5eda. Its record run, ``make signoff`` on
commit e11eb08, gave SIGNOFF PASS with ``signoff/rdoq_freeze.toml`` (30
checks passed; antenna, rebuilt, levels and record not applicable), every
goal met and all eleven own checks passing, and renewed
``runs/signoff.csv``. Release run I, ``make signoff RELEASE=1
THREADS=8 SIGNOFF_JOBS=4`` in a fresh clone of 89c5eda beside the lock,
with an empty build folder, rebuilt release 1.3's DEF and the ECO's DEF
byte for byte and gave SIGNOFF PASS at the release bars: 31 checks passed,
antenna, rebuilt and levels were not applicable, the lock check ran, every
goal was met, 13 of 13 planted faults were caught and all eleven own
checks passed. Commits after 89c5eda change only documents and run
records. The record
of the work is ``runs/eco-counter-freeze.rst``.

9 Release 1.5
=============

Release 1.5 repairs two faults that every earlier release holds, the unit
table of a lane and the stream handshakes at a compute reset
(specification, section 18), and lays the design with ``FREEZE`` out in
full. The sources in ``rtl/`` are the base design with the repairs, and
``eco/rtl.patch`` adds ``FREEZE`` in the copy that is laid out.

The following table gives what changed.

=============================== ============================================================
Item                            Change
=============================== ============================================================
RTL                             the lane choice books admitted units and a lane takes
                                none once 64 are held or booked; the port skid buffers'
                                handshake flip-flops take ``rst_n`` directly
Tests                           the testbench's compute-reset check from the first edge
                                that samples ``rst_n`` low; the ``unit_table`` case
                                (``make unit-table``); the throughput set of 50 sequences
                                (``make throughput``); the lockstep release copies carry
                                the repairs
Layout                          every stage again from synthesis, on the patched copy;
                                leaf buffers of the free tree in the late-gate step; the
                                routed repair's margins of 8 ps hold and 30 ps setup
Masks                           all new
Abstract                        unchanged, the same LEF file
Timing models, netlist, SPEF    new
Sign-off                        ``signoff/rdoq_freeze.toml`` without the frozen table
                                and the metal-only goals; release 1.3's timing and power
                                bars and exactly 21,425 bench cycles
Own checks                      release 1.4's, with at most 2,500 hold cells, the
                                unit-table case and the throughput set
=============================== ============================================================

Release 1.5 is commit 473c835. Its release run K, ``make signoff
RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` in a fresh clone with an empty
build folder, gave SIGNOFF PASS at the release bars with
``signoff/rdoq_freeze.toml`` (30 checks passed; frozen, antenna, rebuilt
and levels not applicable; lock 2 of 2, faults 12 of 12, record 18 of 18,
goals 8 of 8), and all thirteen own checks passed. Its figures are those of the record run in ``runs/signoff.csv``,
and the DEF is the same byte for byte. The record of the work is
``runs/release-1-5.rst``.

10 Items closed by later releases
=================================

The following table gives what an earlier release left open and the
release that closed it. What is still open stands in the README.

=================================== =========== ================================================
Item                                Left by     Closed by
=================================== =========== ================================================
Hold cells about 5,100 (1,792 in    1.1, 1.2    1.3: 2,199, from a tree and hold repair
1.0)                                            designed from the measured tree
Context loop margin +34.8 ps        1.1, 1.2    1.3: +97.9 ps
Setup +30.1 ps at SS                1.1, 1.2    1.3: +36.3 ps
Clock skew 51.6 ps at SS            1.2         1.3: 31.4 ps over the flip-flops
Models moved beyond the reached     1.2         1.3 laid the block out again; in 1.4 only
ports (up to 43 ps)                             ``scan_in[22]`` moves outside them, by 1.8 ps
Mutant survivors of release 1.1's   1.1         each release's own draw replaces them; the
draw (1, 19, 27, 97, 98)                        newest stands in the README
A later change's cell masters are   1.3         1.4's frozen check holds placement and base
compared by nothing                             layers against release 1.3 and passes
A metal-only change must leave out  1.3         1.4's ECO has no such step, and its frozen
the swap of late clock gates                    check finds no resized cell
Masks M6 and M7 changed by the      1.4         1.5 is laid out in full, so every mask is
metal-only change                               new
``scan_in[22]``'s model moved 1.8   1.4         1.5's models are written from a new layout
ps, untraced
=================================== =========== ================================================
