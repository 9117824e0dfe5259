.. ==========================================================================
.. second-placement.rst: record of the placement after the lane area cut
.. ==========================================================================

=========================
Second placement
=========================

1 Result
========

The lane area cut and the table store went into commit 9440d19, and the flow
was run again from an empty build folder (``make THREADS=4 place``). The
block is 13% smaller, and setup at SS still has no negative slack with ideal
clocks and estimated wires. The context loop lost 36 ps of its margin,
because the cost of C against F is now formed inside the loop.

The following table gives the figures against the first placement.

================================== ==================== ====================
Figure                             First (533a3ca)      Second (9440d19)
================================== ==================== ====================
Synthesized cells                  187,533              163,582
Registers                          41,334               36,501
Cell area at synthesis (um2)       32,170               28,979
Placed cells                       205,143              177,720
SLVT share after placement         8.1%                 6.2%
Core (L, notch 65 x 40 um)         269.9 x 233.3 um     256.8 x 220.3 um
Utilization after placement        58.8%                58.4%
Setup WNS / TNS at SS              0 ps / 0 ns          0 ps / 0 ns
Worst setup slack                  +42.6 ps             +44.5 ps
Context loop worst setup slack     +119.2 ps            +83.7 ps
Worst hclk slack                   +526 ps              +542 ps
Stage times                        28 + 6 + 78 + 65 s   29 + 7 + 53 + 38 s
================================== ==================== ====================

The worst paths after repair, from ``place_timing.txt``::

    lane[0].core.u_core.u_post.pr_up[29]$_DFF_P_/D   1185.42 1140.95   44.47 (MET)
    regs.fabric_reset_sync.stage_first$_SDFF_PP0_/D   1221.48 1152.20   69.28 (MET)

The second is the bounded crossing of ``hrst_n`` into the compute domain.

2 Picture
=========

``pictures/second-placement.png`` shows the placed layout (made by ``make
picture``).

3 Not checked
=============

The clock tree, hold, routing and every sign-off check after placement were
not run on this layout. The block is still 3.3 times the estimated size.
