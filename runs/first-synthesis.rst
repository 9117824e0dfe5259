.. ==========================================================================
.. first-synthesis.rst: record of the first full-size synthesis
.. ==========================================================================

=========================
First synthesis
=========================

1 Result
========

The first synthesis of the whole block (three lanes, six SRAMs) ran on the
working tree after commit 1e7cebe, with the lane-latency and loader changes
of the next commits already in it. It gave 186,999 cells and 41,334 registers, 32,154 um2 of cells. The
specification's planned size was 65,000 cells and the statement of work
estimates about 50,000. The flow stopped at scan stitching, because 41,147
clk registers do not fit the 31 clk chains of at most 1,000 registers that
the 32 scan ports gave.

The following table gives the largest modules (cells of one instance).

==================== ===== ======
Module               Count Cells
==================== ===== ======
rdoq_lane_cost       3     6,751
rdoq_core_fill       3     8,699
rdoq_core_rates      3     6,727
rdoq_core_post       3     6,175
rdoq_cost_last       3     4,271
rdoq_dispatch        1     4,965
rdoq_ctx_load        1     4,879
rdoq_core_mul        21    742
==================== ===== ======

2 Cause and fix
===============

The lanes hold most of the area. The rate products of each group and the
per-candidate remaining-level products are carried through several pipeline
stages, the cost unit keeps four 256-bit write-back entries and three 256-bit
level registers, and the lane buffer has wide FIFOs. The context loader's
table store adds 3,584 flip-flops. The scan ports were raised to 48 (commit
533a3ca), which lets the flow run at this size, and the lane area is being
reduced in the RTL.

``LANES`` stays at 3: two lanes cannot reach 2.8 coefficients per cycle, and
four would move the size further from the estimate.

3 Not checked
=============

No timing was read after repair in this run, and no equivalence proof ended.
