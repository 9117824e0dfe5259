.. ==========================================================================
.. first-global-route.rst: record of the first clock tree and global route
.. ==========================================================================

============================
First clock tree and route
============================

1 Result
========

The placed layout of commit ba49e1f (the first placement's RTL) was taken
through the new clock-tree and global-route stages (``make cts
global-route``, 4 threads; the scripts are those of commit 76233c4, with the
two constraint fixes of commit 9a29724 applied). Setup at SS misses by 27 ps
on one path, hold at FF meets after 7,414 hold buffers, and 48 gcells
overflow by one track each, all in the lane stripes.

The following table gives the figures after each stage.

====================================== ============== ===================
Figure                                 Clock tree     Global route
====================================== ============== ===================
Setup WNS / TNS at SS                  -33.5 / -33.5  -27.1 / -27.1 ps
Hold WNS / TNS at FF                   +5.2 / 0       +5.0 / 0 ps
clk register arrival at SS, mean       353 ps         395 ps (376 to 425)
clk register arrival at FF, mean       213 ps         242 ps (227 to 271)
hclk register arrival at SS, mean      162 ps         174 ps
Worst register clock slew              57.4 ps        54.4 ps
Hold buffers                           6,711          7,414
Overflowing gcells                                    48 (50 tracks)
Gcells above 90%                                      3,621 of 190,848
Run time                               207 s          172 s
====================================== ============== ===================

From ``global_route_timing.txt``::

    setup at slow                          -27.1 ps  TNS      -27.1 ps
    hold at fast                             5.0 ps  TNS        0.0 ps
    clk register arrival, slow             394.5 ps mean,  375.7 to  424.9 ps, 1 of 41153 over 30 ps off

2 Causes
========

The one setup miss runs from ``hrst_n`` to the compute domain's reset
synchronizer, ``regs.fabric_reset_sync.stage_first``. Its bound of one clk
period with ``-ignore_clock_latency`` still counts the hclk latency at the
input's reference pin (about 173 ps) behind the 1 ns input delay, so no
wiring could meet it. Commit 9a29724 bounds that port path by one hclk
period instead. Before that commit the flow's hold multicycle on ``scan_en``
counted its cycles in the launching clock and asked 3,750 ps of hold on 187
SE pins of the hclk registers; the run here already had the fix.

Of the 8,811 hold endpoints below the margin before repair, 7,552 were scan
paths between neighbouring flip-flops on different clock leaves: the chains
were stitched by location before the tree, so each hop loses the common clock
path's credit. 6,232 of the final hold buffers sit on scan inputs. Ordering
each chain by clock leaf after the tree should remove most of them.

The overflow is in the lane stripes, mostly the west half of lane 1 above
its coefficient SRAM, where lane 1's own nets meet the dispatcher, output
merge and loader traffic that crosses the middle stripe. The inner corner
peaks at 70% and the channel between the context SRAMs at 60%.

3 Picture
=========

``pictures/first-global-route.png`` shows the routed layout (made by ``make
picture``).

4 Not checked
=============

Detailed routing, extraction and every sign-off check were not run. The
equivalence of the netlist after the tree and repair was not proved. This run
is of the larger RTL of the first placement; the current RTL is 13% smaller.
