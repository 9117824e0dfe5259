.. ==========================================================================
.. eco-counter-clear.rst: record of the counter clear ECO of release 1.2
.. ==========================================================================

==============================
Counter clear ECO
==============================

1 Build
=======

Release 1.2 adds ``CTRL.CLEAR`` (specification, section 14) as a
functional ECO on release 1.1's routed database. The start is
``build/rdoq/final.odb`` as ``make`` rebuilds it from the frozen scripts.
Its DEF has SHA-256 cb1625e2a208657824219b3e537b3186d2f72501122a11cec6ce30457d930c8b,
which is the hash of release run E's DEF, so the ECO starts from the
released layout byte for byte.

``make eco-gds THREADS=8`` runs these steps into ``build/rdoq_clear``, in
about 80 seconds after the start exists, and saves a database after each
of the three layout steps.

==================== ================================================================
Step                 Work
==================== ================================================================
copy                 ``rtl``, ``tb``, ``tests``, ``constraints``, ``flow`` and the rest
                     copied to ``src/``, with the RTL, test and constraint patches of
                     ``eco/`` applied
synthesis            the patched RTL, by the frozen synthesis script, into
                     ``synth.v`` (132,850 cells), which sign-off's equiv check reads
cones                ``scripts/eco_cones.py`` compares ``synth.v`` with the start's
                     netlist: five registers are new, and their input cones hold
                     34 cells, cut at registers and ports
edit                 the five scan flip-flops and their cones; one AND gate on the
                     data input of each of the 160 counter bits, behind a buffer for
                     each counter; an OR on the enable of the ``UNITS_OUT`` gate; the
                     ``ID`` and ``STATUS`` terms ORed ahead of the ``ahb_hrdata[4]``
                     and ``[0]`` port buffers; a port buffer for ``ahb_hwdata[1]``;
                     the new flip-flops stitched into the chains behind their clock
                     neighbours; placement with every start cell locked
route                incremental global route and detailed route of the 417 nets
                     that gained or lost a pin (198 of them had wires); the slew,
                     capacitance and fanout of every net checked on extracted
                     parasitics
final                fill of every free site, supply connections, the GDS merge
==================== ================================================================

The incremental global route of the 417 nets first left an overflow of 7
and then routed them again with the nets around the congestion, in up to
three passes. It printed no final overflow, so detailed routing was
started without that figure. The detailed router ended with the start's
420 markers and no other, and sign-off's routing and DRC checks pass on the
result.

Every object is found by query: the counters by their register names, the
gate and the read-data buffers by their connections, the clock and scan
enable of each new flip-flop from its neighbour in the configuration
crossing, and the scan successor by walking the chain from that neighbour.
The chain figures that the scan shift and the layout checks read
(``scan_chains_cts.txt``) are written again by walking every chain from
its input port: chain 14 (``clk``) grew from 773 to 774 flip-flops and
chain 47 (``hclk``) from 187 to 191.

2 What failed on the way
========================

The following table gives each failure of the ECO's first runs, its cause
and the fix.

=================================== ============================================ ============================================
Failure                             Cause                                        Fix
=================================== ============================================ ============================================
No counter register found           the database keeps the brackets of           names are escaped before each query
                                    flattened names escaped
Placement error in Tcl              a sum written as a string inside ``expr``    the sum taken by ``tcl::mathop::+``
Chain walk stopped at a flop        scan hops may pass inverter pairs that       the walk follows inverters too
                                    repair put on a shared output
Chain 33 ended at ``coef_ready``    a functional output port on a scan           only ``scan_out`` ports end a chain
                                    flop's output net was taken for the
                                    chain's end
Hold -101.8 ps at FF on             the crossing lists of the constraints are    the patched constraints list the clear as
``request_clear`` to                found by register name and were read         held data, and are read again after the
``counters_clear``                  before the new registers existed             edit
420 router markers after the route  the notch-edge pins, two markers each, as    the start's own count is the bar
                                    in every run of release 1.1
Sign-off frozen check stopped       a new net and a new cell shared the name     every new net name ends in ``_net``
                                    ``eco_clear_access_valid``, which the
                                    netlist reader refuses
Layout checks found no              the ECO keeps release 1.1's floorplan, and   the edit step copies the start's record
floorplan record                    its folder had no record of it
Scan shift rebuilt placement in     ``-o`` does not reach a nested make, so the  the ECO's own checks call the scan shift
the ECO's folder                    scan shift's dependence on a placement       directly
                                    stage ran the base flow there
=================================== ============================================ ============================================

3 Frozen check
==============

Sign-off's frozen check compares the ECO's DEF with the start's, keeping
ports, pins, pin order, outline, placement and clock tree. It passed, with
the five new flip-flops allowed as new sinks of the clock tree. The
following lines are from the check's report::

    PASS  frozen       7 of 7 items passed, 288 s
            note: clock_tree: frozen.except allows 5 changes

The following table gives its figures.

================ ======= ==================================================
Figure           Value   Note
================ ======= ==================================================
cells_added      218     goal at most 400
cells_removed    0       goal at most 20
cells_resized    0
cells_moved      0       goal at most 0
nets_rerouted    426     sign-off's count of nets whose wires differ from
                         the start's; the route step gave 417 nets to the
                         router
================ ======= ==================================================

The check of slew, capacitance and fanout on the routed ECO found no
violation at either corner. It was seen to fail once, when a fanout limit
of 4 was set on the same database (16,015 violations).

4 Record run
============

The record run was ``make signoff THREADS=8 SIGNOFF_JOBS=4`` (``--record``)
on the ECO's layout in the working build folder, with the sources of
commit 1a5ddc1 and the Makefile changes of the next two commits. Its final
DEF has SHA-256 68676e7bda7bfff6f8829d9001ee1118d902822cfa8e08d7817315805ae49c64.
It wrote the ECO's 16 figures into ``runs/signoff.csv`` and took 2 hours
5 minutes. 29 checks passed and antenna, rebuilt, levels and record were
not applicable. The following lines are from its report::

    PASS  bench        16 of 16 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 646 s
    PASS  crossings    10 of 10 items passed, 656 s
    PASS  frozen       7 of 7 items passed, 688 s
    PASS  equiv        6 of 6 items passed, 712 s
    PASS  rtl          7 of 7 items passed, 2630 s
    ERROR gatesim      0 of 1 items passed, 2955 s
    PASS  electrical   13 of 13 items passed, 3052 s
    PASS  slack        36 of 36 items passed, 3061 s
    PASS  ir           2 of 2 items passed, 3101 s
    PASS  drc          3 of 3 items passed, 4458 s
    PASS  mutants      3 of 3 items passed, 4770 s
    PASS  routing      6 of 6 items passed, 6246 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       5 of 5 items passed, 58 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The gatesim error was made in the run itself: a check of the patched copy
started by hand during the run copied the sources again, and gatesim found
``tb/rdoq_tb.sv`` missing in that moment. The copy is now patched beside
the old one and renamed into place. The layout checks failed in the run's
own checks because the ECO's folder had no floorplan record (section 2).
Both checks were run again on the same layout (section 5).

The following table gives the figures of release 1.1 (run E) and of the
ECO's layout (the record run). Timing is sign-off's, at SS for setup and at
FF for hold, unless an own report is named.

=============================== ================== ==================
Figure                          Release 1.1, run E Release 1.2, record
=============================== ================== ==================
Setup WNS at SS                 +30.1 ps           +30.1 ps
Hold WNS at FF, TT, SS          +9.3, +17.0, +26.4 +9.3, +17.0, +26.4
Shift setup WNS at SS           +4.23 ns           +4.23 ns
Context loop at SS (own)        +34.8 ps           +34.6 ps
``hclk`` setup WNS (own)        +460.2 ps          +449.8 ps
Power on the workload (TT)      63.6 mW            63.6 mW
IR drop VDD, VSS                1.64%, 2.50%       1.64%, 2.50%
Clock skew (sign-off)           53.2 ps            53.0 ps
Hold cells (own count)          5,088              5,088
Placed cells                    151,962            152,180
Cell area                       25,318 um2         25,338 um2
Synthesized cells (sign-off)    132,903            132,824
Coverage, lines and branches    99.6%, 99.4%       99.6%, 99.4%
Mutants, all and control        27 of 30, 18 of 20 26 of 30, 19 of 20
=============================== ================== ==================

The worst setup path is release 1.1's and unchanged. The ``hclk`` margin
fell by 10.4 ps because ``ahb_hrdata[0]`` now passes the OR of the
``CFG_BUSY`` term ahead of its port buffer (the worst ``hclk`` path, 741.2
ps of arrival against 1,191.0 ps required). The loop lost 0.2 ps, from the
rerouted nets beside it. The ECO added no hold cell: no path through the
new cells needed one. The synthesized count is that of the patched RTL's
own netlist, which is the reference of the equivalence check and is not
placed.

Survivors of the mutant draw were 1, 20, 27 and 97, which are release
1.1's 1, 19, 27 and 97, and a new one, 5, in the ``copy_loaded`` term of
the count of awaited copies. The ports see it only within a window of about
one ``hclk`` cycle, so the held-data build now answers it with a rule that
judges a copy load from the counter crossing's acknowledge. It was seen to
fail in three runs with the mutant placed by hand (``tb/README.rst`` of the
patched copy, section 12).

5 Views
=======

The ECO's LEF, written by the patched copy's view flow, equals release
1.1's byte for byte (``cmp`` in the views target). ``make eco-check
CHECK=check-views`` passed on the ECO's layout: the abstract against the
DEF, the ports of every view, the SPEF read with the netlist, and each
corner's model in a small top against the flat block, which it follows
within the same bounds as release 1.1's. The following lines are from
its report::

    PASS Abstract against the routed DEF
    PASS Ports of the netlist, the abstract and the models
    PASS Parasitics read by the timer with the netlist
    PASS Port figures at SS
    PASS Port figures at TT
    PASS Port figures at FF
    PASS Model against flat timing, worst difference per corner

``make eco-compare-models`` compares the port figures that the two views
checks read from the models. The change reaches a port when the worst
setup or hold path of that port, on either layout, passes one of the 426
nets whose pins or wires differ between the two DEFs, or the clock leaf
net of one of its registers. 31 ports are reached on the ECO's layout and
30 on the start: ``ahb_hwdata[1]``, ``hrst_n``, ``scan_en``, ``ahb_htrans[1]``,
``ahb_hwdata[0]``, 26 of the 32 ``ahb_hrdata`` bits, ``scan_in[16]`` and
``scan_out[14]``. The following table gives the largest moves.

============================== =================== ================ ============
Port and figure                Release 1.1 (SS)    Release 1.2 (SS) Reached
============================== =================== ================ ============
``ahb_hrdata[4]``, latest out  625.4 ps            728.8 ps         yes
``ahb_hrdata[0]``, latest out  672.3 ps            744.6 ps         yes
``ahb_hrdata[5]``, latest out  633.4 ps            676.4 ps         yes
``ahb_hrdata[31]``, latest out 602.5 ps            639.1 ps         yes
``hrst_n``, latest in          1,926.6 ps          1,917.6 ps       yes
``scan_out[14]``, latest out   781.4 ps            792.2 ps         yes
``ahb_hrdata[9]``, earliest    398.4 ps            407.7 ps         no
out
``scan_out[11]``, latest out   657.5 ps            661.8 ps         no
============================== =================== ================ ============

The read data moved most, because the new read decode and the clear's
cone hang on the outputs of the address registers (``access_word``,
``access_valid``, ``access_write``), which feed the whole read
multiplexer, and those nets were routed again with more load. Every
figure stays inside its port budget (``hclk`` setup +449.8 ps).

48 figures at 19 ports moved by more than 0.5 ps without a changed net on
their worst paths, so the comparison fails. All but six moved by 2.9 ps
or less, and the largest are ``ahb_hrdata[9]`` (+9.3 ps at SS),
``scan_out[11]`` (+4.3 ps) and ``ahb_hrdata[18]`` (+2.9 ps at FF). Their
paths were not traced net by net. The likely cause is the coupling
capacitance to neighbouring wires that the router moved, which extraction
counts, but that was not shown. Hanging the new logic on the address
registers through a buffer placed at each register would keep those nets'
load, and was not tried.

6 Release run G
===============

Release 1.2 is commit 8a7c03c. Release run G was ``make signoff RELEASE=1
THREADS=8 SIGNOFF_JOBS=4`` in a fresh clone of that commit beside the
lock, with an empty build folder, and took 2 hours 8 minutes. Both layouts
were rebuilt from the committed files: release 1.1's final DEF has the
SHA-256 of run E's (cb1625e2...) and the ECO's that of the record run
(68676e7b...), and the ECO's LEF equals release 1.1's. All nine own checks
passed::

    PASS rdoq_clear-loop-slack context loop: 84 registers, worst setup slack 34.6 ps
    PASS rdoq_clear-layout-checks 11 passed, 0 failed
    PASS rdoq_clear-scan-shift-final scan_shift 119 s
    PASS rdoq_clear-xcheck XCHECK PASS
    PASS rdoq_clear-held-checks held-checks: 12 runs
    PASS rdoq_clear-equivalence-final equivalence_final 50 s
    PASS rdoq_clear-lockstep LOCKSTEP PASS
    PASS rdoq_clear-gate-mutants GATE MUTANTS PASS
    PASS rdoq_clear-loop-margin context loop 34.6 ps, at least 30.0 ps

The sign-off command gave SIGNOFF PASS at the release bars, with its lock
check run against the locked limits. Its verdict lines are::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 131 s
    PASS  bench        16 of 16 items passed, 298 s
    PASS  placement    4 of 4 items passed, 331 s
    PASS  design       14 of 14 items passed, 395 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  crossings    10 of 10 items passed, 581 s
    PASS  coverage     3 of 3 items passed, 601 s
    PASS  frozen       7 of 7 items passed, 672 s
    PASS  lvs          7 of 7 items passed, 1084 s
    PASS  grid         7 of 7 items passed, 2432 s
    PASS  rtl          7 of 7 items passed, 2547 s
    PASS  power        4 of 4 items passed, 2830 s
    PASS  gatesim      24 of 24 items passed, 2840 s
    PASS  electrical   13 of 13 items passed, 2957 s
    PASS  parasitics   3 of 3 items passed, 2959 s
    PASS  slack        36 of 36 items passed, 2968 s
    PASS  corners      11 of 11 items passed, 2968 s
    PASS  macros       11 of 11 items passed, 3021 s
    PASS  drc          3 of 3 items passed, 4534 s
    PASS  mutants      3 of 3 items passed, 4789 s
    PASS  ir           2 of 2 items passed, 5384 s
    PASS  exceptions   3 of 3 items passed, 5549 s
    PASS  constrained  19 of 19 items passed, 5551 s
    PASS  clocks       16 of 16 items passed, 5551 s
    PASS  sdc          21 of 21 items passed, 5552 s
    PASS  routing      6 of 6 items passed, 6329 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 336 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdoq_clear: 31 passed; not applicable: antenna, rebuilt, levels

The record check found all 18 recorded figures within 2% of the record
run's, and every figure of section 4 came out the same. The eight planted
faults, the three release-only ones among them, were all caught. The goals
read 218 cells added, 0 removed, 0 moved, setup +30.1 ps, hold +9.3 ps,
63.6 mW, 132,824 synthesized cells and 21,425 bench cycles.

7 Open
======

The following items are open after the release run.

- The models' port figures moved at 19 ports that no changed net reaches
  by the worst paths, by up to 9.3 ps (section 5). Not traced.
- Mutant 5 survives sign-off's port-level bench and is caught by the
  held-data build (section 4).
- The incremental global route printed no final overflow (section 1).
- From release 1.1: the SRAM figures are estimates, DRC runs on a sample
  of windows, and the size is 2.7 times the statement of work's estimate.
