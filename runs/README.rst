.. ==========================================================================
.. README.rst: table of the layout and sign-off runs
.. ==========================================================================

=====================
rdoq runs
=====================

1 Runs
======

Each row is one run of the flow from a clean build folder at the commit
given. Slacks are at SS (0.63 V, 100 C) with 5% derates and the setup
uncertainty, with ideal clocks and estimated wires before the clock tree and
with the built tree and global routes after it. Hold is at FF.
Cells count every placed instance, taps included, and area is the standard-cell area.

The following table gives the runs.

================== ======== ============== ======== ======== ========= ========= ======= ======= ======== ==================
Run                Commit   Stage reached  WNS (ps) TNS (ns) Hold (ps) Overflow  DRC     Cells   Area um2 Record
================== ======== ============== ======== ======== ========= ========= ======= ======= ======== ==================
first synthesis    1e7cebe+ scan stitching -342 *   -565 *   not run   not run   not run 186,999 32,154   first-synthesis
first placement    533a3ca  placement      0        0        not run   not run   not run 205,143 31,351   first-placement
second placement   9440d19  placement      0        0        not run   not run   not run 177,720 28,979 * second-placement
first global route ba49e1f  global route   -27.1    -0.027   +5.0 (FF) 48 gcells not run 220,048 not read first-global-route
scan reorder       89715d9  clock tree     +33.3    0        +5.8 (FF) not run   not run 186,240 28,071   scan-reorder
first sign-off A   df800a9  sign-off       +36.0 *  0        +8.9 (FF) 28 gcells 0 **    unread  27,966 * first-signoff
first sign-off B   b3a6c16  sign-off       +33.0 *  0        +8.8 (FF) 14 gcells 0 **    188,404 27,999 * first-signoff
release C          2f9bd92  sign-off       +31.0 *  0        +8.9 (FF) 0 gcells  0 **    182,741 27,925 * release-signoff
gated g1           8163b9c  global route   +5.0     0        +5.7 (FF) 51 gcells not run 155,968 not read clock-gating
gated g2           e7f2058  global route   +28.0    0        +5.4 (FF) 7 gcells  not run 156,115 not read clock-gating
gated g3           e7f2058+ global route   +27.9    0        +5.1 (FF) 9 gcells  not run unread  not read clock-gating
gated g4           e7f2058+ global route   +21.1    0        +5.3 (FF) 5 gcells  not run unread  not read clock-gating
gated g5, g6       e7f2058+ global route   +11.8    0        +5.8 (FF) 1 gcell   not run unread  not read clock-gating
gated g7           175fd1a  routed, ECO    +25.3    0        +9.3 (FF) 0 gcells  420 *** 151,807 25,242   clock-gating
record of g7       5603650  sign-off, part +35.9 *  0        +8.6 (FF) 0 gcells  0 **    151,807 25,242 * clock-gating
release D          ec8e870  sign-off, part see rec. 0        see rec.  0 gcells  0 **    151,676 25,293   release-1-1
port buffers       8e626eb  routed, ECO    +20.8    0        +9.8 (FF) 0 gcells  420 *** unread  unread   release-1-1
record of 8e626eb  ffcf416  sign-off, part +30.1 *  0        +9.3 (FF) 0 gcells  0 **    151,962 25,318 * release-1-1
release E          ffcf416  sign-off       +30.1 *  0        +9.3 (FF) 0 gcells  0 **    151,962 25,318 * release-1-1
joint-input trial  70e9e66+ global route   +16.8    0        +5.2 (FF) 1 gcell   not run unread  not read clock-gating
ECO record F       1a5ddc1+ sign-off       +30.1 *  0        +9.3 (FF) see rec.  0 **    152,180 25,338 * eco-counter-clear
release G          8a7c03c  sign-off       +30.1 *  0        +9.3 (FF) see rec.  0 **    152,180 25,338 * eco-counter-clear
tree attempt 1     53cfb58+ global route   not read not read +5.4 (FF) 1 gcell   not run unread  not read clock-tree-recovery
tree attempt 2     53cfb58+ routed, ECO    +24.4    0        +8.8 (FF) 0 gcells  420 *** unread  not read clock-tree-recovery
tree attempt 3     53cfb58+ routed, ECO    +26.6    0        +9.1 (FF) 0 gcells  420 *** 157,982 not read clock-tree-recovery
tree attempt 4     53cfb58+ routed, ECO    +26.3    0        +9.5 (FF) 0 gcells  420 *** 156,746 not read clock-tree-recovery
tree attempt 5     53cfb58+ routed, ECO    +26.2    0        +6.1 (FF) 0 gcells  420 *** 155,561 not read clock-tree-recovery
tree attempt 6     53cfb58+ routed, ECO    +23.6    0        +6.2 (FF) 0 gcells  420 *** 155,681 not read clock-tree-recovery
tree attempt 7     3067052+ routed, ECO    +30.3    0        +6.1 (FF) 0 gcells  420 *** unread  not read clock-tree-recovery
tree attempt 8     3067052+ routed, ECO    +29.1    0        +6.2 (FF) 0 gcells  420 *** 156,769 not read clock-tree-recovery
tree attempt 10    3067052+ routed, ECO    +19.2    0        +6.1 (FF) 0 gcells  420 *** unread  not read clock-tree-recovery
tree attempt 11    3067052+ routed, ECO    +17.7    0        +6.2 (FF) 0 gcells  420 *** unread  not read clock-tree-recovery
record of 1.3 cand b25a4a3  sign-off       +36.3 *  0        +5.6 (FF) 0 gcells  0 **    150,750 25,323 * clock-tree-recovery
tree attempt 13    c8ac79a  routed, ECO    +29.1    0        +6.2 (FF) 0 gcells  420 *** 156,769 not read clock-tree-recovery
record of 1.3 rel  c8ac79a  sign-off       +36.3 *  0        +5.6 (FF) 0 gcells  0 **    150,750 25,323 * clock-tree-recovery
release H          9cd4e86  sign-off       +36.3 *  0        +5.6 (FF) 0 gcells  0 **    150,750 25,323 * clock-tree-recovery
record of 1.4      e11eb08  sign-off       +36.3 *  0        +5.6 (FF) 0 gcells  0 **    150,750 25,323 * eco-counter-freeze
release I          89c5eda  sign-off       +36.3 *  0        +5.6 (FF) 0 gcells  0 **    150,750 25,323 * eco-counter-freeze
base design        02ae7a3  routed, ECO    +15.9    0        +6.2 (FF) 0 gcells  420 *** unread  not read release-1-5
1.5 layout A       1253193  routed, ECO    +24.4    0        +6.3 (FF) 0 gcells  420 *** unread  not read release-1-5
slack check of A   1253193  sign-off, part +30.6 *  0        +4.8 (FF) not run   not run unread  not read release-1-5
1.5 layout B       420dc60  routed, ECO    +24.4    0        +6.3 (FF) 0 gcells  420 *** unread  not read release-1-5
1.5 layout C       ac4557d  routed, ECO    +30.6    0        +8.1 (FF) 0 gcells  420 *** unread  not read release-1-5
record of 1.5      ac4557d  sign-off       +34.3 *  0        +6.8 (FF) 0 gcells  0 **    150,005 25,363 * release-1-5
release J          75e07c4  sign-off       +34.3 *  0        +6.8 (FF) 0 gcells  0 **    150,005 25,363 * release-1-5
release K          473c835  sign-off       +34.3 *  0        +6.8 (FF) 0 gcells  0 **    150,005 25,363 * release-1-5
================== ======== ============== ======== ======== ========= ========= ======= ======= ======== ==================

A commit with a plus sign (1e7cebe+, 3067052+) names a working tree whose
changes were never committed as they stood, so those rows cannot be rebuilt
from the repository. They are kept as the record of what the run decided,
and a later row of the same work gives a committed state that can. In the tree attempt rows, slacks are the flow's own reports
after the routed repair, except attempt 1, which stopped at global routing
and gives the tree stage's hold; cells there are the stage report's
instances before fill, taps and spare cells included. A figure marked * is the synthesis tool's own estimate with ideal clocks and
wires by fan-out, before any repair, or an area at synthesis. In the
sign-off rows, * marks sign-off's own figure (setup at SS and hold at FF on
its extracted parasitics, cell area without fill and taps), and ** the
sign-off DRC and routing checks, which allow no marker; the router's 420
markers between the notch and its pins are not faults of the layout
(``first-signoff``, section 3). In the rows of release 1.4 the overflow is
that of the ECO's incremental global route of the 37 touched nets. In the
rows of release 1.5 the layouts A to C are the design with ``FREEZE``
built in full, with the flow's final reports on extracted parasitics, and
the base design row is ``rtl/`` alone, which no release uses.

In the gated rows, slacks up to global route are those of the clock-tree
stage's report, and the g7 row gives the flow's own final report on
extracted parasitics. *** is the router's count, all 420 at the notch pins
as in release 1.0, and cells are counted by the layout check, without taps
and fill. The record of 8e626eb ran on that layout, rebuilt from a clean
build folder at commit ffcf416, whose record it is; the joint-input trial
timed every gate input alone in every layout stage (``clock-gating``,
section 4) and stopped at its global route's one gcell.
