.. ==========================================================================
.. release-1-1.rst: record of the release sign-off of release 1.1
.. ==========================================================================

==============================
Release 1.1 sign-off
==============================

1 Runs
======

Release 1.1 is not signed off yet. Two release runs were started, each one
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
