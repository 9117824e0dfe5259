.. ==========================================================================
.. clock-tree-recovery.rst: record of the clock tree and hold recovery
.. ==========================================================================

==============================
Clock tree and hold recovery
==============================

1 Diagnosis of release 1.2
==========================

The diagnosis was made on release 1.2's routed layout as release run G
rebuilt it from committed files (DEF sha256 68676e7b...), with the
parasitics extracted there, by ``scripts/clock_diagnosis.tcl``
(``make clock-diagnosis``). Register arrivals are midway between the early
and the late arrival, as sign-off's port budgets read them. The script
walks the clock net from the port, gives each register its gate and its
depth, groups the hold cells by the pins that their chains end on, and
splits typical and worst paths into launch and capture arrival, clock to
output, cell and wire delay, skew and the reconvergence credit.

1.1 Tree
--------

The tree holds 399 clock gates and 36,315 flip-flops behind them or on
the free tree (1,222). A flip-flop sits 7 to 9 clock cells below the port,
and a gate 2 to 6 buffers below it.

The following table gives the arrivals at SS.

=========================================== ==============================
Figure                                      Release 1.2, routed
=========================================== ==============================
Register arrival, all sinks                 327.0 to 378.6 ps, mean 356.5
Free registers                              327.0 to 357.7 ps, mean 344.9
Gates' mean register arrival                340.4 to 378.3 ps
Widest spread behind one gate               23.2 ps (``lane[1].core.u_gate``)
Gate to the centre of its registers         3.4 um on average, 38.8 at most
=========================================== ==============================

The skew of 51.6 ps is thus mostly between branches: the earliest gates
(the cost unit's slot gates in lane 2, the order queue of the output
merge) against the latest (lane 0's context-fill gates and the lane group
flags), and the free tree's early end. Inside a gate the spread is 3 ps on
average. The lanes' main gates, each with 3,123 registers, are the
exception at 21 to 23 ps.

1.2 SRAM clock pins
-------------------

Each SRAM's clock pin had a buffer of its own above a free leaf. The
following table gives each pin against the mean arrival of the registers
that launch its inputs.

================================ ========== ========== ============ ============
SRAM                             Pin at SS  Launch SS  Pin at FF    Launch FF
================================ ========== ========== ============ ============
lane 0 context                   361.8      353.0      217.8        205.8
lane 1 context                   364.3      350.1      220.0        206.4
lane 2 context                   359.9      355.2      215.7        206.9
lane 0 coefficient               363.5      358.3      215.6        209.0
lane 1 coefficient               362.9      360.4      214.0        207.8
lane 2 coefficient               358.8      359.5      214.5        206.4
================================ ========== ========== ============ ============

The pins come 6 to 14 ps after their launch registers at FF. With the
SRAM's 55 ps of hold (50 ps of its typical view and the 10% derate), the
10 ps uncertainty and about 33 ps of clock to output, each input then
needs about 40 ps of delay. The worst write-data paths after repair show
skews of 43 ps against a reconvergence credit of 4 to 12 ps.

1.3 Hold cells by group
-----------------------

The following table gives the 5,088 hold cells of release 1.2 by the
group of the pins that their chains end on.

=========================== ======= ======= ============================================
Group                       Cells   Pins    Kinds
=========================== ======= ======= ============================================
SRAM write data             599     456     HB1 to HB4 and BUFx2 to BUFx4, chains of
                                            up to four
SRAM address and control    13      11      HB1, BUFx2
Scan inputs                 1,631   1,571   mostly HB1xp67 (1,377)
Other register inputs       2,647   2,416   mostly HB1xp67 (2,106)
Cells inside paths          198     136     BUFx2, BUFx4, HB1
=========================== ======= ======= ============================================

Most cells are single HB1xp67 cells, which means most ends missed by a few
ps. Release 1.2's stages added them as follows: 2,740 after the tree on
estimated wires, 308 after global routing, and 2,040 in the repair on the
routed, extracted layout. That last repair reported 20 ends under its
5 ps margin and then inserted 2,040 cells, because the layout tool's hold
repair also keeps slack in hand at ends that meet the margin narrowly
unless it is told to mend only the ends that miss (``tools/README.rst``).

Typical hold paths at FF, after repair:

=========================================== ====== ====== ====== ====== ======
Path                                        Launch Capture Skew  Credit Slack
=========================================== ====== ====== ====== ====== ======
``u_ctx.queue_data[107]`` to SRAM wd_in     189.5  232.8  43.3   -12.2  16.4
``u_ctx.queue_data[136]`` to a ctx_load SI  189.5  219.1  29.6   -15.7  14.8
``coef_skid.spare_data[113]`` to an SI      193.3  218.0  24.7   -11.9  16.2
``coef_data[124]`` port to its skid         192.8  214.2  21.5   0.0    22.3
``ctx_table[1383]`` to ``[1423]`` SI        193.3  224.2  30.9   -26.5  9.8
=========================================== ====== ====== ====== ====== ======

The scan hops that needed cells ran between registers of different gates:
the chains were stitched by location alone, so a chain passed through many
gates' branches, and each crossing shares only the top of the tree.

1.4 Context loop
----------------

The following table splits the worst loop path at SS in release 1.0 (run
C) and release 1.2 (run G).

================== ========= ========= ========
Part (ps)          1.0       1.2       Change
================== ========= ========= ========
Launch arrival     344.7     382.5     +37.8
Clock to output    110.4     115.2     +4.8
Cells              1,001.7   1,028.8   +27.1
Wires              21.1      16.4      -4.7
Capture arrival    296.4     331.8     +35.4
Skew               -48.3     -50.7     -2.4
Credit             47.7      45.5      -2.2
Slack              +58.3     +34.6     -23.7
================== ========= ========= ========

Both ends of the worst path sit behind the lane's main gate at depth 8.
The clock part (skew and credit) costs 5.2 ps against 0.6 ps, and the data
path is 27.2 ps slower. The loss therefore comes from placement and sizing
of the loop's logic, not from the tree. On the flow's own estimates the
loop read +89 ps after the tree and +115 to +125 ps after placement, so
estimated wires flatter it by 55 ps or more, and only the repair on the
routed layout sees its real slack.

2 Layout attempts
=================

Each attempt ran the whole flow from synthesis to the GDS with 8 threads,
on the sources of release 1.2 as folded in, and was judged on the flow's
own reports (setup at SS and hold at FF on extracted parasitics after the
routed repair, and the clock figures of the final reports). Attempts 1 to 6
were made without spare cells, in a worktree of their own.

The following table gives the attempts. Hold cells are counted after the
tree, after global routing and after the routed repair. Skew is the spread
of the flip-flops' arrival at SS, midway between early and late, with the
SRAMs left out where they are clocked early on purpose.

======= =========================================== ===================== ========= ======== ========
Attempt Change                                      Hold cells            Skew (ps) Setup    Loop
======= =========================================== ===================== ========= ======== ========
0       the folded sources on release 1.2's flow    3,195 after the tree  not run   not run  not run
1       tree bound 20 ps, SRAM pins on the net       3,390 after the tree  75 after  not run  not run
        above the leaf, inputs timed alone, loop     (stopped: one gcell   the tree
        reserve, evening of the routed tree          over at global route)
2       as 1, each SRAM on a buffer of its own two   2,788 / 2,871 / 4,464 47.9 (all +24.4    +100.1
        levels above the leaf                                              sinks)
3       tree bound 40 ps again, SRAM lead measured   2,266 / 2,376 / 3,935 about 39 +26.6    +119.2
        against its launch registers (30 ps at FF)
4       as 3, scan chains stitched by clock gate     1,968 / 2,124 / 3,318 35.7     +26.3    not run
5       as 4, routed repair pads only the ends       1,968 / 2,124 / 2,133 35.7     +26.2    +91.1
        under its margin, margin 6 ps
6       as 5, gate cells sized towards the mean      1,975 / 2,081 / 2,088 34.7     +23.6    +99.6
        arrival of the gated registers
======= =========================================== ===================== ========= ======== ========

Attempt 1 hung each SRAM's clock pin directly on the net one level above
its nearest register leaf. The pin's load slowed that net, and the leaves
below it reached their registers up to 50 ps late (worst clock slew
205 ps, at the SRAM). The tree bound of 20 ps made the builder deepen
the tree: insertion rose by 38 ps at SS and the spread after repair was no
smaller than with 40 ps. The evening of the routed tree changed five clock
cells, judged the round worse and undid it in attempts 2 and 3, so it
left the flow. Attempt 1 stopped at global routing with one gcell of
lane 2's rate logic one vertical track over.

Attempt 2 gave each SRAM a buffer of its own, two levels above the leaf.
That was not enough lead: the pins came between 19 ps before and 10 ps
after their launch registers at FF, and 256 write-data pins still took 280
cells. Attempt 3 walks up the tree until the measured lead at FF is at
least 30 ps, three or four levels (36 to 61 ps), and the write-data cells
fell to 40.

The diagnosis of attempt 3 split the remaining padded register pins by
the clock relation of their launch and capture registers. Of the 1,571 scan
inputs padded, 1,324 were hops between registers behind different gates,
and 233 between leaves of one gate. Attempt 4 stitches the chains by gate:
the groups in the order of a serpentine over their centres, each group's
flip-flops along a serpentine of their own. The padded scan inputs fell to
427 (244 hops between gates).

The routed repair of attempts 2 to 4 found 3 to 7 ends under its margin
and added 1,194 to 1,593 cells, because the tool's hold repair keeps slack
in hand at ends that meet the margin narrowly. Attempt 5 pads only the ends
under the margin, which is raised to 6 ps so that sign-off, which reads
hold within about 0.5 ps of the flow, keeps its 5 ps. It added 9 cells.

Attempts 5 and 6 bound the gates' means to the mean of the gated
registers. A first try moved late gates one level up the tree and early
ones one buffer down, each move kept only if it brought that gate nearer:
at the tree stage of attempt 3 the gates' means spread from 42.3 to 54.7
ps, because a level is worth 25 to 70 ps and the loads moved the other
gates. It was not used. Attempt 6 sizes the gate cells instead (all 399
are ``ICGx1`` of RVT): a late gate takes the next size up for as long as
each step brings it nearer. At the tree stage 94 steps moved the latest
gate from 384.9 to 381.9 ps, and the routed skew fell from 35.7 to 34.7 ps.

Setup at SS moved from +26.2 to +23.6 ps in attempt 6. The loop reserve
keeps the loop at +90 ps or more in every attempt, well above its target
of +45 ps.

Attempts 7 to 12 ran in the project's own build folder with the spare
cells of specification section 16 placed at the floorplan.

======= =========================================== ===================== ========= ======== ========
Attempt Change                                      Hold cells            Skew (ps) Setup    Loop
======= =========================================== ===================== ========= ======== ========
7       attempt 6 with the spare cells              2,031 / 2,076 / 2,092 37.6      +30.3    +97.4
8       as 7, each gate moved to the centre of its  1,986 / 2,193 / 2,199 35.1      +29.1    +97.9
        registers before the tree
9       as 8, a late or early gate outside the band stopped at the tree: no gate moved a level,
        may move a level if it then lies inside     so the layout is that of attempt 8
10      as 9, band of the evening 5 ps, not 8       2,009 / 2,214 / 2,224 36.5      +19.2    +92.7
11      as 9, SRAM buffers hung after the evening,  1,919 / 2,109 / 2,116 42.2      +17.7    +114.6
        against the earliest launch register
12      as 9 (the candidate)                        see section 3
======= =========================================== ===================== ========= ======== ========

The spare cells moved the placement, and the skew of attempt 7 rose to
37.6 ps. Its latest flip-flops were lane 2's context queue registers behind
a gate that stood 81 um from their centre, because its registers lie in
two places. Attempt 8 moves every gate to the centre of its registers
before the tree is built, and the skew fell to 35.1 ps. Its latest
registers are then 32 flip-flops of one gate of lane 2's context fill, 3.6
ps later than the next gate, whose cell had been sized up at the tree stage
and sits late on the routed wires.

Attempt 9 let a gate still outside the band move a level, kept only if it
then lies inside: at the tree stage of the candidate none did, since a
level is worth 15 to 70 ps there. Attempt 10 narrowed the band to 5 ps: 163
steps of size against 81, and both skew and setup got worse on the routed
layout. Attempt 11 followed finding R7-3 of the review: it hung the SRAM
buffers after the evening and against the earliest launch register. They
went up to four levels above the leaf, onto nets that feed large parts of
the tree, and the skew rose to 42.2 ps with setup at +17.7 ps. The
candidate keeps the order of attempt 8.
