.. ==========================================================================
.. release-1-1.rst: record of the release sign-off of release 1.1
.. ==========================================================================

==============================
Release 1.1 sign-off
==============================

1 Runs
======

Release 1.1 is commit ffcf416, signed off in release run E (section 5):
SIGNOFF PASS at the release bars, 30 checks passed and 4 not applicable,
with all eight own checks passing. Three release runs were started before
it, each one
``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` in a clean clone with
an empty build folder, against the ``runs/signoff.csv`` that the record
run of commit 5603650's layout wrote (``runs/clock-gating.rst``, section 6).

- The run of commit 5603650 passed every own check and stopped at
  sign-off's rtl check, whose RTL reader took the arrays gated one entry at
  a time for memories with several write clocks. Commit ec8e870 declares
  them packed (``runs/clock-gating.rst``, section 8), and was stopped.
- Run D, of commit ec8e870, passed all eight own checks (context loop +34.8
  ps at SS, layout checks, scan shift, four-state check, held-data checks,
  equivalence of the routed netlist, the lockstep comparison with release
  1.0 and the gate-enable mutants). Its first sign-off start met files that
  the stopped run's last processes had written into the new build folder,
  and the sign-off command was started again in the same clone and build
  folder, with no stage rebuilt.

2 Run D
=======

The following lines are run D's verdicts up to the end of the session,
which stopped the run before its last checks (routing, goals, faults and
record)::

    PASS  size         2 of 2 items passed, 53 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  bench        16 of 16 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  lvs          7 of 7 items passed, 1132 s
    PASS  crossings    9 of 9 items passed, 1542 s
    PASS  rtl          7 of 7 items passed, 2366 s
    PASS  grid         7 of 7 items passed, 2428 s
    PASS  placement    4 of 4 items passed, 2644 s
    PASS  gatesim      24 of 24 items passed, 2763 s
    PASS  power        4 of 4 items passed, 3039 s
    FAIL  electrical   12 of 13 items passed, 3049 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_haddr[4], ahb_haddr[5]
    PASS  parasitics   3 of 3 items passed, 3056 s
    PASS  slack        36 of 36 items passed, 3062 s
    PASS  corners      11 of 11 items passed, 3062 s
    PASS  macros       11 of 11 items passed, 3073 s
    PASS  drc          3 of 3 items passed, 4222 s
    PASS  mutants      3 of 3 items passed, 4595 s
    PASS  ir           2 of 2 items passed, 5199 s
    PASS  exceptions   3 of 3 items passed, 5543 s
    PASS  constrained  19 of 19 items passed, 5544 s
    PASS  clocks       16 of 16 items passed, 5545 s
    PASS  sdc          21 of 21 items passed, 5545 s

3 Cause and fix of the electrical miss
======================================

Timing-driven global placement put a buffer (``rebuffer3``) on
``ahb_haddr[4]``, and one on ``ahb_haddr[5]``. ``buffer_ports`` in the
placement stage found a buffer on those ports and passed over them, and
the repair after it took both buffers out, so the two ports met the AND-OR
cell of the register block directly. Release 1.0's placement had put no
such buffer there. The ECO stage now runs ``buffer_ports`` once more on
the routed database (commit 8e626eb), which gave both ports a buffer
(``input26652``, ``input26653``) and left the rest of the layout as it was:
setup +20.8 ps at SS and hold +9.8 ps at FF in the flow's own final report,
420 router markers at the notch pins as before. Buffering the ports again
in the placement or clock-tree stage instead moved cells, and global route
then left one or two gcells a track over.

On that layout ``make loop-slack`` (+34.8 ps), ``layout-checks``,
``scan-shift-final`` and ``equivalence-final`` pass. Sign-off's electrical
check on it passed::

    signoff run signoff/rdoq.toml --only electrical --out build/signoff/electrical -j 4
    PASS  electrical   13 of 13 items passed, 1625 s

The views check on the layouts of ec8e870 and 8e626eb missed by 0.3 ps:
the models read the input hold of ``ahb_haddr[6]`` and ``[7]`` at SS 25.2
and 25.3 ps stricter than flat timing, against 25 ps allowed. The cause was
the layout tool's timing of gate inputs on one net as switching together;
the models are now written with each input timed alone, and the check
passes (``runs/views-check.rst``, section 4.5).

4 Record of the release layout
==============================

Before the next release run, ``runs/signoff.csv`` was written again by a
record run on the layout of commit 8e626eb, rebuilt from a clean build
folder (the final DEF is byte for byte that of the earlier build), with
sign-off 1.6d::

    signoff run signoff/rdoq.toml --record --only bench,placement,routing,slack,power,size,constrained,exceptions,goals --out build/signoff/record -j 4
    PASS  size         2 of 2 items passed, 53 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  power        4 of 4 items passed, 1869 s
    PASS  slack        36 of 36 items passed, 2166 s
    PASS  exceptions   3 of 3 items passed, 4641 s
    PASS  constrained  19 of 19 items passed, 4641 s
    PASS  routing      6 of 6 items passed, 5214 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The figures that moved against the record of commit 5603650's layout:

==================== ================ ================
Figure               5603650's layout 8e626eb's layout
==================== ================ ================
``setup_slack_ns``   0.035914         0.030127
``hold_slack_ns``    0.008574         0.009295
``power_mw``         63.486           63.613
``cell_area_um2``    25,242.2         25,317.9
``wire_length_um``   1,513,280        1,517,370
``synth_cells``      132,926          132,903
==================== ================ ================

The synthesized cells differ because the per-entry gated arrays are
declared packed since commit ec8e870.

5 Run E, the release run
========================

Run E is ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` in a fresh
clone of commit ffcf416, in a folder beside the lock, with the build link
pointing to an empty folder. It rebuilt every stage from synthesis to the
GDS and the views (the final DEF is byte for byte that of the record run),
ran the own checks from 07:20 to 07:32 and sign-off 1.6d until 09:09, 1
hour 49 minutes in all. It compared its figures with the ``runs/signoff.csv``
of section 4, committed in ffcf416.

The own checks::

    PASS rdoq-loop-slack context loop: 84 registers, worst setup slack 34.8 ps
    PASS rdoq-layout-checks 11 passed, 0 failed
    PASS rdoq-scan-shift-final scan_shift 114 s
    PASS rdoq-xcheck XCHECK PASS
    PASS rdoq-held-checks held-checks: 12 runs
    PASS rdoq-equivalence-final equivalence_final 44 s
    PASS rdoq-lockstep LOCKSTEP PASS
    PASS rdoq-gate-mutants GATE MUTANTS PASS

Sign-off's verdict lines, its notes shortened to those that state what a
check left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 649 s
    PASS  crossings    9 of 9 items passed, 1103 s
    PASS  rtl          7 of 7 items passed, 1894 s
            note: not a full proof: 799 of 110382 compare points rest on 20000 random cycles
    PASS  placement    4 of 4 items passed, 2173 s
    PASS  grid         7 of 7 items passed, 2237 s
    PASS  lvs          7 of 7 items passed, 2315 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 2492 s
    PASS  parasitics   3 of 3 items passed, 2499 s
    PASS  slack        36 of 36 items passed, 2505 s
    PASS  corners      11 of 11 items passed, 2505 s
    PASS  power        4 of 4 items passed, 2664 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 2823 s
    PASS  drc          3 of 3 items passed, 4047 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  mutants      3 of 3 items passed, 4357 s
    PASS  macros       11 of 11 items passed, 4459 s
    PASS  ir           2 of 2 items passed, 4733 s
    PASS  exceptions   3 of 3 items passed, 4783 s
    PASS  constrained  19 of 19 items passed, 4785 s
    PASS  clocks       16 of 16 items passed, 4785 s
    PASS  sdc          21 of 21 items passed, 4786 s
    PASS  routing      6 of 6 items passed, 5439 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 347 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks: 8 passed, 0 failed and listed as pending

The lock check ran, since the clone stood beside the lock, and found the
59 locked files unchanged. Release 1.0's run C, made in a folder without
the lock, had it not applicable.

5.1 Figures
-----------

The figures equal those of the record run (section 4) and its report. The
following table gives those of release 1.0's run C beside them, and why a
margin moved.

============================== ================= ================= =========================================
Figure                         Release 1.0 (C)   Release 1.1 (E)   Why it moved
============================== ================= ================= =========================================
Setup WNS, ``clk`` at SS       +31.0 ps          +30.1 ps          the worst path is another one (lane 1,
                                                                   ``pr_group_first`` to ``keep_total``),
                                                                   with 43 ps of skew against it in the
                                                                   deeper gated tree
Hold WNS at FF                 +8.9 ps           +9.3 ps           hold repair's margin, as before
Context loop at SS (own)       +58.3 ps          +34.8 ps          ``runs/clock-gating.rst``, section 8
Scan shift setup at SS         +4.09 ns          +4.23 ns
Power on the workload          88.3 mW           63.6 mW           the gates (registers 15.2 mW, clock
                                                                   tree 7.3 mW, other logic 8.9 mW,
                                                                   SRAMs 32.2 mW, leakage 1.0 mW)
IR drop, VDD and VSS           1.67%, 2.54%      1.64%, 2.50%
Clock skew (sign-off)          not read          53.2 ps           clk at SS, deeper gated tree
Mutants, all and control       27/30, 19/20      27/30, 18/20      ``tb/README.rst``, section 12
Coverage, lines and branches   99.6%, 99.4%      99.6%, 99.4%
Synthesized cells              164,751           132,903           feedback multiplexers gone
Cell area                      27,925 um2        25,318 um2
============================== ================= ================= =========================================

The goals of release 1.1 hold: power 63.6 mW against at most 75.0,
132,903 synthesized cells against at most 164,751, and 21,425 bench cycles
exactly. The mutant survivors are 1, 19, 27, 97 and 98 of this draw; each
is answered in ``tb/README.rst``, section 12.
