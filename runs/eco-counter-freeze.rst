.. ==========================================================================
.. eco-counter-freeze.rst: record of the counter freeze ECO of release 1.4
.. ==========================================================================

==============================
Counter freeze ECO
==============================

1 Build
=======

Release 1.4 adds ``CTRL.FREEZE`` (specification, section 17) as a
metal-only ECO on release 1.3's routed database. The start is
``build/rdoq/final.odb`` as ``make`` rebuilds it from the frozen scripts of
commit 9cd4e86. Its DEF has SHA-256
bf69e62900874fb9d8c6375a318f35578f5b0f026028e2f3bb19657924b611d1, the hash
of release run H's DEF, so the ECO starts from the released layout byte
for byte.

``make eco-gds eco-views THREADS=8`` runs these steps into
``build/rdoq_freeze`` in about two minutes once the start exists, and a
database is saved after each layout step.

==================== ================================================================
Step                 Work
==================== ================================================================
copy                 ``rtl``, ``tb``, ``tests``, ``flow`` and the rest copied to
                     ``src/``, with ``eco/rtl.patch`` and ``eco/tests.patch`` applied
                     and ``eco/spare_used.txt`` in place of ``flow/spare_used.txt``
synthesis            the patched RTL by the frozen synthesis script into
                     ``synth.v`` (132,834 cells against 132,830), which sign-off's
                     equiv check and the equivalence proof read (13 s)
edit                 13 spares wired by query on the start's netlist, FREEZE
                     stitched into chain 47 between ``ctrl_sdh`` and
                     ``clear_pending``, the chain record written again, and every
                     start cell checked for its master, place and orientation
                     (``eco_edit``, 12 s)
route                wires taken off the 37 touched nets, incremental global route
                     (final overflow 0, database ``eco_global_route``), detailed
                     route, extraction, and a check of slew, capacitance and fanout
                     at both corners (``eco_route``, 20 s)
final                placement check and supply connections (``final``, 4 s)
GDS and views        the GDS merge, the views of the patched copy, and the abstract
                     held to release 1.3's byte for byte
==================== ================================================================

The route step's lines::

    eco route: 37 nets to route, 23 of them had wires
    eco global route: final overflow 0 gcells over capacity by 0 tracks
    eco route: 420 violations, start 420

The 420 router markers are the start's own, two at each pin on the notch's
edges (``first-signoff``, section 3). Fourteen of the 37 nets are new, and
the three nets that fed the output buffers of ``ahb_hrdata[2]``, ``[4]``
and ``[5]`` were removed with the inverters' outputs.

2 What failed on the way
========================

The following table gives what failed before the ECO was complete.

=================================== ============================================ ============================================
Failure                             Cause                                        Fix
=================================== ============================================ ============================================
edit stopped on the port buffer     the query took the buffer of                 the buffer is the load of the port net
of ``ahb_hwdata[0]``                ``ahb_hwdata[0]`` as the port net's driver
edit found no ``access_word[0]``    the database keeps the brackets of flat      names are matched without the escapes
                                    names escaped
edit found two ``ID`` selects       the query took an AND3 of the inverted word  the ``ID`` select is the AND2 of the
                                    bits 0 and 1; both matches decode other      ``CTRL`` select and the inverted word bit
                                    words, the nearer one word 4 (design         0, and bit 5 reuses the existing inverted
                                    review, R8-1)                                ``ID`` read, which saved one spare
equivalence proof ended with exit 2 the spare flip-flop that holds FREEZE keeps  the proof's copy of the netlist gives the
(no partner for the spare           its spare name, so the search that takes     spare the RTL register's name
flip-flop)                          registers as they stand found none; the full (``eco/register_names.txt``, tool notes,
                                    search spent 1,800 s with no answer          section 4.1); exit 0 in 49 s
the build folder of the first       its stage hashes were of commit c8ac79a,     the ECO runs on the build folder of
trials would have rebuilt           whose ``flow/config.tcl`` differs from       release run H, whose hashes match
release 1.3                         9cd4e86's in a comment                       9cd4e86 in every stage
=================================== ============================================ ============================================

The edit stage compares the spares that it used with ``eco/spare_used.txt``
and stops on a difference. It was seen to fail once, with one spare left
out of the list::

    Error: eco_freeze_edit.tcl, 533 eco: the spares used differ from the list in .../short_list.txt

3 Spares used
=============

The change uses 13 spares of four groups and no tie cell, and leaves 1,751
free. The following table gives them by group, with the Manhattan distance
from the spare to the farthest cell that it connects.

===== ============================== ===================================== ==========
Group Spares                         Function                              Farthest
===== ============================== ===================================== ==========
2     ``buf_0``                      port buffer of ``ahb_hwdata[2]``      41.0 um
14    ``oai22_0``, ``nor2_0``,       read data bits 2, 4 and 5             67.2 um
      ``nand2_0``
26    ``sdfh_0``, ``inv_0``,         the FREEZE register and its write     85.5 um
      ``aoi22_0``, ``nor2_0``,       logic, the ``CTRL`` read term
      ``nand2_0``, ``nand2_1``
52    ``inv_0``, ``nor2_0``,         the load enable of the copies and the 11.2 um
      ``inv_1``                      copy-loaded term
===== ============================== ===================================== ==========

The following picture shows the routed layout of release 1.4 with the
used spares marked: the flip-flop in cyan, the other spares in magenta.

.. image:: pictures/eco-counter-freeze.png

The route step read these slacks at the outputs of the used spares, on the
layout's own extraction.

=========================== ============ ============
Output                      Setup at SS  Hold at FF
=========================== ============ ============
``spare_g002_buf_0/Y``      +922.2 ps    +20.8 ps
``spare_g026_sdfh_0/QN``    +701.5 ps    +55.4 ps
``spare_g014_oai22_0/Y``    +381.0 ps    +123.9 ps
``spare_g014_nor2_0/Y``     +406.2 ps    +127.1 ps
``spare_g014_nand2_0/Y``    +407.0 ps    +126.7 ps
``spare_g052_nor2_0/Y``     +1,772.6 ps  +120.0 ps
=========================== ============ ============

The shortest hold is the path from ``ahb_hwdata[2]`` to the FREEZE data
input, as the design review, R8-3, estimated. The scan input of the new
flip-flop, fed from ``ctrl_sdh`` 7 um away on the same leaf, read +17.6 ps
at FF in the edit stage's estimate.

4 Frozen check and masks
========================

Sign-off's frozen check compares the ECO's DEF with the start's and keeps
ports, pins, pin order, outline, placement, base layers and the clock tree,
with the spare flip-flop allowed as a new sink of ``hclk`` leaf 1. It holds
the wires, vias and fill of M8, M9, V7 and V8 to the start. It passed on
the ECO's layout (``--only frozen,slack,electrical``)::

    PASS  frozen       12 of 12 items passed, 255 s
            note: clock_tree: frozen.except allows 1 changes

The following table gives its figures.

================ ======= ==================================================
Figure           Value   Note
================ ======= ==================================================
cells_added      0       goal at most 0
cells_removed    0       goal at most 0
cells_resized    0       goal at most 0
cells_moved      0       goal at most 0
nets_rerouted    40      sign-off's count of nets whose wires differ; the
                         route step routed 37, and three nets were removed
================ ======= ==================================================

A comparison of the two DEFs layer by layer found the signal wires of M1
to M7 and the vias V1 to V6 changed, and the supply nets unchanged on every
layer. The rerouted nets include ``hclk`` leaf 1, the scan enable net of
``ctrl_sdh``, the write enable of ``CTRL`` and two read-data nets, which
had wires on M6 or M7 in the start, so those layers change too. The change
therefore needs the masks of M1 to M7 and V1 to V6, and leaves the base
layers and M8, M9, V7 and V8, which sign-off holds, as they are. No attempt
was made to keep M6 and M7 by holding those nets' wires and routing only
their new branches.

5 Before and after
==================

The following table gives the main figures of release 1.3 (run H) and of
the ECO's layout (the record run of commit e11eb08, section 7, and its own
checks).

=============================== ================== ==================
Figure                          Release 1.3        Release 1.4
=============================== ================== ==================
Setup WNS at SS                 +36.3 ps           +36.3 ps
Hold at FF, TT and SS           +5.6, +12.0,       +5.6, +12.0,
                                +19.3 ps           +19.3 ps
Context loop at SS (own)        +97.9 ps           +97.9 ps
Flip-flop skew at SS (own)      31.4 ps            31.4 ps
Hold cells (own)                2,199              2,199
Power on the workload           63.29 mW           63.29 mW
IR drop, VDD and VSS            1.64%, 2.50%       1.64%, 2.50%
Sign-off clock skew             30.6 ps            30.6 ps
``hclk`` registers at SS        127.1 to 134.8 ps  127.1 to 135.3 ps
(own)
Scan chains                     47 of 772 or 773,  the same, chain 47
                                chain 47 of 191    of 192
=============================== ================== ==================

No register of ``clk`` was touched, so the compute clock's figures are
release 1.3's to the last digit. The layout's own report read the worst
hold at FF 0.5 ps lower (+5.7 against +6.2 ps, between two registers of the
context-table store), because a removed wire no longer loads the
launching flip-flop's output by coupling. Sign-off's hold figure did not
move.

6 Views
=======

The abstract of release 1.4 equals release 1.3's byte for byte (SHA-256
adae0eac...), and ``make eco-check CHECK=check-views`` passes on the ECO's
layout at every corner. ``make eco-compare-models`` compares each port
figure of the models of both releases in the views check's small top. At
SS, 76 of 1,280 figures moved by more than 0.5 ps, and all but two are on
ports that the change reaches.

- ``ahb_hwdata[2]`` has setup and hold figures for the first time.
- ``ahb_hrdata`` moved by up to 72.4 ps later and 114.6 ps earlier at SS,
  since the read terms of bits 2, 4 and 5 are new and the read qualifier
  and the selects that every bit's multiplexer takes were routed again. The
  latest read data at SS now leaves 830.4 ps after ``hclk`` (bit 2,
  757.9 ps in release 1.3), against 829.1 ps (bit 6) in release 1.3, so
  the latest figure of the bus moved by 1.3 ps.
- The address-phase inputs (``ahb_haddr``, ``ahb_hsize``, ``ahb_htrans``,
  ``ahb_hwrite``, ``ahb_hsel``, ``ahb_hready``) moved by up to 9.2 ps,
  because their registers sit on ``hclk`` leaf 1, which was routed again
  with the new flip-flop.
- ``scan_in[22]`` moved by up to 1.8 ps earlier at SS. No net of its path
  was changed, and the cause, most likely coupling to a rerouted wire, was
  not traced. The comparison therefore ends with exit 1, which is listed as
  open.

The comparison's lines at SS for the unreached port::

    SS UNEXPECTED scan_in[22] earliest_in clk: 206.5 to 205.0 ps (-1.5)
    SS UNEXPECTED scan_in[22] latest_in clk: 1296.5 to 1294.7 ps (-1.8)

7 Record run
============

``make signoff THREADS=8 SIGNOFF_JOBS=4`` at commit e11eb08 on the build
folder of release run H, with the ECO's stages built from it, ran the
eleven own checks on the ECO's layout and then sign-off of
``signoff/rdoq_freeze.toml`` with ``--record``. It took 2 h 5 min, and
renewed the figures of ``rdoq_freeze`` in ``runs/signoff.csv`` (commit
89c5eda). Its last lines::

    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       10 of 10 items passed, 250 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdoq_freeze: 30 passed; not applicable: antenna, rebuilt, levels, record
    own checks: 11 passed, 0 failed and listed as pending

The own checks read::

    PASS rdoq_freeze-loop-slack context loop: 84 registers, worst setup slack 97.9 ps
    PASS rdoq_freeze-layout-checks 14 passed, 0 failed
    PASS rdoq_freeze-scan-shift-final scan_shift 94 s
    PASS rdoq_freeze-xcheck XCHECK PASS
    PASS rdoq_freeze-held-checks held-checks: 12 runs
    PASS rdoq_freeze-equivalence-final equivalence_final 44 s
    PASS rdoq_freeze-lockstep LOCKSTEP PASS
    PASS rdoq_freeze-gate-mutants GATE MUTANTS PASS
    PASS rdoq_freeze-loop-margin context loop 97.9 ps at SS, at least 45.0
    PASS rdoq_freeze-clock-skew flip-flop clock skew 31.4 ps at SS, at most 35.0
    PASS rdoq_freeze-hold-cells 2199 hold cells, exactly 2199

Sign-off's equiv check proved the ECO's netlist against the synthesized
patched RTL and its rtl check against the patched RTL (6 of 6 and 7 of 7
items). The goals read cells added, removed, resized and moved 0 each,
setup +0.036279 ns, hold +0.005561 ns, power 63.294 mW and 21,425 bench
cycles. The mutants check caught 27 of 30 (90%) and 19 of 20 in control
(95%), the mutant of ``ctrl_freeze`` among them, and coverage was 99.6%
of lines and 99.4% of branches. The survivors are 1, 19, 27 and 97,
release 1.3's 1, 20, 27 and 97 under the new numbers, none in the logic of
the change. The static drop was 1.64% on VDD and 2.50% on VSS, and the
DRC deck found no marker beyond a stock block's on its 125 windows.

8 Release run I
===============

Release run I is ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` in a
fresh clone of commit 89c5eda, placed beside the lock, with an empty build
folder. It rebuilt release 1.3's layout, whose DEF equals run H's
(bf69e629...), and the ECO's, whose DEF equals the record run's
(083203f5...). It took 2 h 1 min. All eleven own checks passed with the
record run's figures, and sign-off's last lines read::

    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       13 of 13 items passed, 330 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdoq_freeze: 31 passed; not applicable: antenna, rebuilt, levels
    own checks: 11 passed, 0 failed and listed as pending

The lock check ran (2 of 2), and the three faults planted only at a
release (a broken scan chain, a swapped gate, a slow context loop) were
caught on the ECO's layout. Every figure equals the record run's: setup
+36.3 ps at SS, hold +5.6, +12.0 and +19.3 ps at FF, TT and SS, 63.29 mW,
21,425 cycles, drop 1.64% and 2.50%, no DRC marker, mutants 27 of 30 and
19 of 20 with the same survivors, coverage 99.6% and 99.4%. The index
proofs, which sign-off does not run, passed in the patched copy
(``make eco-check CHECK=prove``).

9 Not checked
=============

- No attempt was made to keep M6 and M7 unchanged (section 4).
- The move of ``scan_in[22]``'s figures was not traced (section 6).
- The lockstep comparison with release 1.3 never writes ``CLEAR``, because
  the same bench compares the clock gates' enable mutants against release
  1.0, which has no ``CLEAR``.
- The check of slew, capacitance and fanout in the route step was seen to
  fail in release 1.2 and was not made to fail again here.
