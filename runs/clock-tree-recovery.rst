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
12      as 9 (the first candidate)                  see section 3
13      as 12, late gates on the routed layout take 1,986 / 2,193 / 2,199 31.4      +29.1    +97.9
        the LVT cell of their outline (the release
        candidate)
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

The first candidate's latest flip-flops sat behind a gate that the
evening had judged on placement estimates, and on the routed wires 17
gates still ended more than 30 ps after the earliest flip-flop. Attempt 13
swaps those gates, in the routed repair and before its hold repair, to the
LVT cell of the same outline and pins, so that no wire moves. The routed
repair printed::

    late gates: lane\[2\].core.u_core.u_fill.g_last_context_axis\[1\].g_last_context_gate\[2\].u_last_context_gate.icg
        ICGx2_ASAP7_75t_R to ICGx2_ASAP7_75t_L, registers 367.1 to 368.1 ps, then 361.0 to 362.1 ps
    late gates: 17 gates in the low threshold; flip-flops at SS 333.0 to 368.1 ps before (35.1),
        333.0 to 364.4 after (31.4); window ends at 363.0 ps, missed by 1.4 ps
    late gates: worst hold at FF 2.0 ps and setup at SS 29.1 ps before the repair

The swapped gates clock 1,557 registers, which moved 6.0 to 9.6 ps at SS.
The latest flip-flop is then a free-tree register (``dispatch.units_open``
on leaf buffer ``clkbuf_leaf_83_clk``, 364.4 ps), and the free tree's own
spread of 31.3 ps is the floor of what gate steps can reach. Hold at FF
before the routed repair, the hold cells, setup and the loop came out as
in attempt 12, and the flip-flop skew at FF moved from 28.3 to 28.4 ps.

The step was then given a guard against swaps that clock any flip-flop
ahead of the earliest one (finding R7-11). On the same routed layout with
the window narrowed to 20 ps, it swapped 251 gates and undid four, among
them the main gates of lanes 0 and 1::

    late gates: ctx_load.store_gate.icg left as ICGx1_ASAP7_75t_R, a flip-flop behind it would arrive at 330.2 ps
    late gates: dispatch.g_slot_gate\[2\].u_slot_gate.icg left as ICGx1_ASAP7_75t_R, a flip-flop behind it would arrive at 331.5 ps
    late gates: lane\[0\].core.u_gate.icg left as ICGx1_ASAP7_75t_R, a flip-flop behind it would arrive at 325.4 ps
    late gates: lane\[1\].core.u_gate.icg left as ICGx1_ASAP7_75t_R, a flip-flop behind it would arrive at 326.2 ps
    late gates: 251 gates in the low threshold; flip-flops at SS 333.0 to 368.1 ps before (35.1),
        333.1 to 365.1 after (32.0); window ends at 353.0 ps, missed by 12.1 ps

The narrower window gave a wider skew than 30 ps did (32.0 against
31.4 ps) for 234 more swaps, so the window stays at 30 ps.

With the window of 30 ps the guarded step gives a routed repair DEF equal
byte for byte to attempt 13's.

3 Candidates and record runs
============================

3.1 First candidate
-------------------

The first candidate is the flow of attempt 8 as committed (``flow/`` at commit
b25a4a3), rebuilt from synthesis in the project's build folder. Its own
checks and a whole sign-off run with ``--record`` (``make signoff THREADS=8
SIGNOFF_JOBS=4``) ran on it and renewed ``runs/signoff.csv``. The rows of
release 1.2's ECO configuration, which no longer exists on the head, were
taken out of that file.

The own checks printed::

    PASS rdoq-loop-slack context loop: 84 registers, worst setup slack 97.9 ps
    PASS rdoq-layout-checks 14 passed, 0 failed
    PASS rdoq-scan-shift-final scan_shift 121 s
    PASS rdoq-xcheck XCHECK PASS
    PASS rdoq-held-checks held-checks: 12 runs
    PASS rdoq-equivalence-final equivalence_final 51 s
    PASS rdoq-lockstep LOCKSTEP PASS
    PASS rdoq-gate-mutants GATE MUTANTS PASS
    PASS rdoq-loop-margin context loop 97.9 ps at SS, at least 45.0
    FAIL rdoq-clock-skew flip-flop clock skew 35.1 ps at SS, at most 35.0
    PASS rdoq-hold-cells 2199 hold cells, at most 2500

and sign-off's verdict lines were::

    PASS  goals        8 of 8 items passed, 0 s
    ERROR faults       1 of 9 items passed, 78 s
            error turned_coefficient_sram: the project could not be copied:
            [Errno 28] No space left on device: ...
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rdoq (not signed off): 28 passed; failed: faults; not
    applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them slack, hold in both modes, power,
ir, drc, lvs, rtl, equiv, structure, crossings, clocks, electrical,
gatesim and mutants. The faults failed because the disk filled while eight
copies of the project were made, each with the build folder. Old build
folders were removed (89 GB free) and ``--only faults`` ran again: 8 of 9
faults were caught, and ``wide_clock_skew`` was reported as failing without
its fault, since the skew check itself misses by 0.1 ps. That fault then
ran the check against a bound of 40 ps, which the layout met and the
planted 99 ps did not; its result is in section 3.3. With the release
candidate's 31.4 ps the fault runs the check at its bound of 35 ps again.

The spare cells needed no entry of sign-off: structure, equiv, rtl, lvs
and placement pass with them. ``make check-views`` passes on the
candidate at every corner (``build/rdoq/views_check``), and the abstract is the same file as release
1.2's (sha256 adae0eac...).

3.2 Release candidate
---------------------

The release candidate is attempt 13, the flow of commit c8ac79a, built in
a copy of the first candidate's build folder. Every stage from the
floorplan ran again, since the flow's settings file changed, and each
stage up to detailed routing gave a DEF equal byte for byte to the first
candidate's. A whole sign-off run with ``--record`` (``make
signoff THREADS=8 SIGNOFF_JOBS=4``) ran on it and renewed
``runs/signoff.csv``, in which only the power figure moved (63.29 to
63.2916 mW). The own checks printed::

    PASS rdoq-loop-slack context loop: 84 registers, worst setup slack 97.9 ps
    PASS rdoq-layout-checks 14 passed, 0 failed
    PASS rdoq-scan-shift-final scan_shift 104 s
    PASS rdoq-xcheck XCHECK PASS
    PASS rdoq-held-checks held-checks: 12 runs
    PASS rdoq-equivalence-final equivalence_final 48 s
    PASS rdoq-lockstep LOCKSTEP PASS
    PASS rdoq-gate-mutants GATE MUTANTS PASS
    PASS rdoq-loop-margin context loop 97.9 ps at SS, at least 45.0
    PASS rdoq-clock-skew flip-flop clock skew 31.4 ps at SS, at most 35.0
    PASS rdoq-hold-cells 2199 hold cells, at most 2500

and sign-off ended with::

    PASS  slack        36 of 36 items passed, 2801 s
    PASS  drc          3 of 3 items passed, 4239 s
    PASS  routing      6 of 6 items passed, 5835 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 148 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks: 11 passed, 0 failed and listed as pending

Sign-off's own clock skew figure fell from 35.7 to 30.6 ps. Setup at SS
(+36.3 ps), hold at FF (+5.6 ps) and TT (+12.0 ps), power, IR drop, DRC
and the mutants are those of the first candidate. Hold at SS fell from
+24.4 to +19.3 ps, because the 1,557 registers behind the swapped gates
now launch earlier. ``make check-views`` passes on the layout at every
corner, and ``make views`` found the abstract equal to release 1.2's. The
layout pictures drawn from it equal those of the first candidate pixel
for pixel, since no cell or wire moved.

Commit 9cd4e86 then gave the step its guard (section 2). With it the
routed repair's DEF is the same file as the release candidate's.

3.3 Faults of the first candidate
---------------------------------

The rerun of the first candidate's faults after the disk was freed gave::

    PASS  faults       9 of 9 items passed, 158 s
            note: 3 faults are planted only at a release

4 Before and after
==================

The following table compares release 1.2 (release run G) with the first
candidate (attempt 12) and the release candidate (attempt 13), each from
its record run. Timing, power, IR drop and DRC are sign-off's. The loop,
skew, insertion and hold cells come from the flow's final reports and the
clock diagnosis.

================================= ===================== ===================== =====================
Figure                            Release 1.2           First candidate       Release candidate
================================= ===================== ===================== =====================
Setup WNS at SS, TNS              +30.1 ps, 0           +36.3 ps, 0           +36.3 ps, 0
Hold at FF, TT, SS                +9.3, +17.0, +26.4 ps +5.6, +12.0, +24.4 ps +5.6, +12.0, +19.3 ps
Context loop at SS                +34.6 ps              +97.9 ps              +97.9 ps
Flip-flop skew at SS (own)        51.6 ps               35.1 ps               31.4 ps
Flip-flop skew at FF (own)        not read              28.3 ps               28.4 ps
Clock skew (sign-off's figure)    53.0 ps               35.7 ps               30.6 ps
clk insertion at SS, mean         356.5 ps              350.8 ps              350.4 ps
Spread of the gates' means at SS  37.9 ps               31.1 ps               25.8 ps
Hold cells                        5,088                 2,199                 2,199
- on SRAM write data              599                   135                   135
- on SRAM address and control     13                    0                     0
- on scan inputs                  1,631                 182                   182
- on other register inputs        2,647                 1,697                 1,697
- inside paths                    198                   185                   185
Clock power                       7.27 mW               7.16 mW               7.16 mW
Total power on the workload       63.62 mW              63.29 mW              63.29 mW
IR drop, VDD and VSS              1.64%, 2.50%          1.64%, 2.50%          1.64%, 2.50%
Placed cells                      152,180               150,750               150,750
Gate cells in LVT                 none                  none                  17 of 399
Spare cells                       none                  1,764 in 126 groups   1,764 in 126 groups
DRC, sign-off                     0                     0                     0
Router markers at the notch pins  420                   420                   420
Mutants caught                    26 of 30, 19 of 20    26 of 30, 19 of 20    26 of 30, 19 of 20
================================= ===================== ===================== =====================

Hold at FF is +5.6 ps against the flow's +6.2 ps, 0.6 ps less than the
flow read and 0.6 ps above the goal. The setup WNS is 7.2 ps better than
the flow's +29.1 ps, as release 1.2's was 9.3 ps better. The SRAM
write-data pins that still take cells are those whose own launch register
is early against the mean that the lead is set from (finding R7-3). The
release candidate's skew is set by the free tree, whose own registers
spread over 31.4 ps (333.0 to 364.4 ps), so the gated branches now all end
inside the free tree's window.

5 Review
========

A fresh reading of the specification's sections 15 and 16 found R7-1 to
R7-8 (the design review, section 8). Two were serious: the setup
goal had no step that worked towards it, and a later change that used a
spare flip-flop could not pass the layout checks and the scan simulation
without editing them. The first is answered by the record run's +36.3 ps.
The second is fixed by the list ``flow/spare_used.txt``, which the checks
read. Finding R7-3's proposal, the SRAM buffers hung after the evening and
against the earliest launch register, was tried as attempt 11 and not kept.

A second fresh reading took the late-gate step of attempt 13 and found
R7-9 to R7-12 (the design review, section 9). The serious one,
R7-9, was that the step had emptied the pending list on the flow's own
figure alone: the record run of section 3.2 answers it. The step gained
its guard from R7-11, and section 16.5 of the specification keeps the
step out of a later metal-only change (R7-12).

6 Release run H
===============

Release 1.3 is commit 9cd4e86. Release run H was ``make signoff RELEASE=1
THREADS=8 SIGNOFF_JOBS=4`` in a fresh clone of that commit beside the
lock, with an empty build folder, and took 2 hours 1 minute. The layout
was rebuilt from the committed files: its final DEF has the SHA-256 of the
record run's (bf69e629...), the routed repair swapped the same 17 gates,
and ``make views`` found the abstract equal to release 1.2's (adae0eac...).
All eleven own checks passed::

    PASS rdoq-loop-slack context loop: 84 registers, worst setup slack 97.9 ps
    PASS rdoq-layout-checks 14 passed, 0 failed
    PASS rdoq-scan-shift-final scan_shift 105 s
    PASS rdoq-xcheck XCHECK PASS
    PASS rdoq-held-checks held-checks: 12 runs
    PASS rdoq-equivalence-final equivalence_final 52 s
    PASS rdoq-lockstep LOCKSTEP PASS
    PASS rdoq-gate-mutants GATE MUTANTS PASS
    PASS rdoq-loop-margin context loop 97.9 ps at SS, at least 45.0
    PASS rdoq-clock-skew flip-flop clock skew 31.4 ps at SS, at most 35.0
    PASS rdoq-hold-cells 2199 hold cells, at most 2500

The sign-off command gave SIGNOFF PASS at the release bars, with its lock
check run against the locked limits and testbench. Its verdict lines
are::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  bench        16 of 16 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  grid         7 of 7 items passed, 540 s
    PASS  lvs          7 of 7 items passed, 756 s
    PASS  coverage     3 of 3 items passed, 1634 s
    PASS  crossings    10 of 10 items passed, 1862 s
    PASS  placement    4 of 4 items passed, 2372 s
    PASS  rtl          7 of 7 items passed, 2514 s
    PASS  macros       11 of 11 items passed, 2868 s
    PASS  gatesim      24 of 24 items passed, 2929 s
    PASS  power        4 of 4 items passed, 3034 s
    PASS  ir           2 of 2 items passed, 3322 s
    PASS  electrical   13 of 13 items passed, 3355 s
    PASS  parasitics   3 of 3 items passed, 3358 s
    PASS  slack        36 of 36 items passed, 3364 s
    PASS  corners      11 of 11 items passed, 3364 s
    PASS  drc          3 of 3 items passed, 4142 s
    PASS  mutants      3 of 3 items passed, 4444 s
    PASS  exceptions   3 of 3 items passed, 5512 s
    PASS  constrained  19 of 19 items passed, 5513 s
    PASS  clocks       16 of 16 items passed, 5513 s
    PASS  sdc          21 of 21 items passed, 5514 s
    PASS  routing      6 of 6 items passed, 6045 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 283 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks: 11 passed, 0 failed and listed as pending

Every figure of the run's report equals the record run's of section 3.2,
except the RTL simulation's wall time (4.3 to 6.6 s). The goals were met
as follows: setup +36.3 ps at SS (at least +30), hold +5.6 ps at FF (at
least +5), power 63.29 mW (at most 63.6) and 21,425 bench cycles
(exactly). The faults check ran the three faults planted only at a
release as well, and caught all twelve. The mutant survivors of the draw
are 1, 5, 20, 27 and 97, as in the record run.

7 Open and not checked
======================

- The evening of the gates and the late-gate step both work on late gates
  alone, because every gate starts as the smallest RVT cell (finding
  R7-2). The skew floor is the free tree's own spread of 31.4 ps, which no
  step moves.
- The skew has 3.6 ps left to its target, about what one spare flip-flop
  hung on a leaf takes (finding R7-12).
- The hold-cell figure rests on the layout tool's repair of the ends under
  the margin (finding R7-6).
- Hold at FF has 0.6 ps over the goal.
- The SRAMs have typical views only, so the SRAM paths, the power and the
  IR drop are estimates. DRC ran on 125 of 621 windows.
