.. ==========================================================================
.. scan-reorder.rst: record of the scan reorder after the clock tree
.. ==========================================================================

=============================
Scan reorder after the tree
=============================

1 Cause
=======

The chains are stitched by location after global placement, before the clock
tree exists. In the first clock-tree run most hold buffers sat on scan
inputs: each hop between two flip-flops on different clock leaves loses the
common clock path's credit and takes the derate on the unshared part, and the
worst hops crossed from a lane's gated branch to the free tree
(``runs/first-global-route.rst``).

2 Fix
=====

``flow/scan_reorder.tcl`` runs in the clock-tree stage after the tree is
built and before repair. It keeps each chain's flip-flops, orders them by a
walk of the clock tree so that consecutive flip-flops share a leaf, keeps the
flip-flops behind one clock gate together with at most one crossing between
a gated branch and the free tree, never ends a chain on a synchronizer's first
stage, and rewrites the chain record.

3 Result
========

Both runs used the same placement (commit 89715d9, 4 threads, ``make cts``),
with and without the reorder. The following table gives the figures after
repair.

==================================== ============== ==============
Figure                               Without        With
==================================== ============== ==============
Hold buffers                         8,113          803
Hold buffers on scan inputs          7,245          139
Standard-cell area                   28,686 um2     28,071 um2
Setup WNS at SS                      +15.9 ps       +33.3 ps
Hold WNS at FF                       +5.6 ps        +5.8 ps
Hops on one clock leaf               20,966         34,316
Hops between gated and free tree     4,053          43
Total scan wire                      154 mm         93 mm
==================================== ============== ==============

The chain check of the CI passes on the reordered layout (48 chains, 36,501
flip-flops, 187 to 773 a chain), and the scan shift simulation of its netlist
printed ``SCAN PASS: 48 chains, 36501 flops``.

4 Not checked
=============

Setup repair after the reorder rebuilt 863 cones, because a few long hops to
and from the scan ports load outputs that also drive logic (setup before
repair fell to -264 ps). Global routing after the reorder, the equivalence of
the netlist after the tree and shift-mode timing were not run.
