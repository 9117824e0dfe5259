.. ==========================================================================
.. first-placement.rst: record of the first placed full-size layout
.. ==========================================================================

=========================
First placement
=========================

1 Result
========

The whole block was synthesized, floorplanned on the L-shaped outline,
swapped to scan flip-flops, stitched into 48 chains and placed with repair at
commit 533a3ca (``make THREADS=8 place``, from an empty build folder). Setup
timing at SS, with scan flip-flops, clock gates, 5% derates and the setup
uncertainty, has no negative slack with ideal clocks and estimated wires.
The context loop meets with 119 ps to spare.

The following table gives the figures of the run.

================================== ============================================
Figure                             Value
================================== ============================================
Synthesized cells                  187,533 (41,334 registers, 32,170 um2)
SLVT share after placement         8.1% of 205,143 cells
Core                               L, 269.9 x 233.3 um with a 65 x 40 um notch
Utilization                        53.5% at synthesis on the L core, 58.8%
                                   after placement
Setup WNS / TNS at SS              0 ps / 0 ns, worst slack +42.6 ps
Context loop worst setup slack     +119.2 ps (87 loop state registers)
Scan chains                        48, 187 to 876 registers each
Stage times (8 threads)            synthesis 28 s, floorplan 6 s, global
                                   placement 78 s, placement 65 s
================================== ============================================

The worst paths after repair, from ``place_timing.txt``::

    lane[2].core.u_core.u_fill.rate_q[15]$_DFF_P_/D   1180.64 1138.05   42.59 (MET)
    lane[0].core.u_core.u_post.p1_rem[20]$_DFF_P_/D   1190.96 1146.10   44.87 (MET)

and of the context loop, from ``place_loop.txt``::

    lane[1].core.u_core.u_loop.state[24]$_SDFFE_PP1P_/D  1178.40 1059.16  119.25 (MET)

The CI flow's checks (constraints that match objects, no unconstrained
endpoint, supplies, macros, the L outline, pins, taps, chains) passed on the
globally placed layout of the same commit.

2 Picture
=========

``pictures/first-placement.png`` shows the placed layout (made by ``make
picture``). The three coefficient SRAMs stand at the foot of the three lane
stripes and the three context SRAMs along the north edge beside the notch.

3 Not checked
=============

The clock tree, hold, routing, extraction and every sign-off check after
placement were not run. The block is nearly three times the specification's
planned size, so the layout will be repeated after the lane area is reduced.
