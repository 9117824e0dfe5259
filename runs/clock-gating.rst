.. ==========================================================================
.. clock-gating.rst: record of the clock gating of release 1.1
.. ==========================================================================

==============================
Clock gating below the lanes
==============================

1 Measurement of release 1.0
============================

Release 1.0 gated each lane when idle and the context loader's table store,
so 68.7% of the 36,501 registers sat behind one of four gates. On the
sustained workload the lanes are open in 96.7% of cycles, and 24,446
registers with a load enable were clocked in nearly every cycle and held
their value through a feedback multiplexer.

``make power-report`` gives the workload's power on the routed layout at TT
by group, by unit and by register. The activity comes from a gate-level run
of the locked testbench's workload on the routed netlist, read with the
layout's own extraction. The load share of each register comes from a run
of the RTL in which a counter toggles on every load enable that Yosys finds
(``scripts/load_share_netlist.py``). On the layout of release 1.0, rebuilt
from commit 2f9bd92, it reads 88.8 mW against sign-off's 88.3 mW; the
difference lies in the clock tree and the other logic, which are mostly
switching power and so depend on the extraction.

The following table gives release 1.0's groups.

=========================== ========== ============
Group                       Own (mW)   Sign-off (mW)
=========================== ========== ============
Registers                   34.0       34.0
Clock tree                  12.9       12.6
Other logic                 9.7        9.5
SRAMs, Liberty and assumed  32.2       32.2
Total                       88.8       88.3
=========================== ========== ============

A register with a load enable took 0.93 to 1.0 uW whether it loaded or not.
The largest groups were ``u_fill.ctx_table`` (4,320 registers, 4.0 mW),
``u_scan.buffer_data`` (1,536, 1.5 mW), the write-back queue (1,482, 1.4
mW), the output FIFO (1,152, 1.1 mW) and ``u_fill.last_table`` (1,152, 1.1
mW). The lane gates' clock trees took 8.0 mW and the free tree 4.6 mW.

2 Gates
=======

Section 12 of the specification gives the plan and its rule, and the plan
review's findings R5-1 to R5-10 are in the design review record. The RTL
now has 395 gates more than release 1.0, 399 in all: 114 on the lanes'
buffer side, 153 in the lane cores, 87 in the cost units and 41 in the
dispatcher, the loader, the output merge and the skid buffers. Each gate's
enable is the load condition of release 1.0, with the group's reset added
where its registers have one. Synthesis gives 132,932 cells against
164,751, because 20,900 feedback multiplexers are gone, and 3,546
registers keep a load enable against 24,446.

The following checks hold the gated RTL to release 1.0.

====================================== ==========================================================
Check                                  Result
====================================== ==========================================================
``make lockstep``                      72 runs (9 cases, 8 seeds), every output in every cycle
                                       equal to release 1.0's: 216,027 coefficient beats, 324
                                       compute and 351 fabric resets, 265,937 register accesses
Testbench workload                     21,425 cycles and 2.909 coefficients per cycle, as before
``make gate-mutants``                  194 mutants of the 395 enables (stuck open, stuck closed,
                                       all entries and one entry): 181 caught at the first seed,
                                       13 equivalent (``tests/lockstep/gate_equivalents.txt``)
``make xcheck``, ``make held-checks``  pass
``make prove``                         the nine index proofs pass with the gates' clocks free
Equivalence, netlist against the RTL   proved (``make equivalence-final``)
====================================== ==========================================================

An equivalence proof of the gated netlist against release 1.0's RTL, with
each gate taken for the enable of its registers, was tried and did not
end in a proof: the checker paired no register behind 126 to 256 of the
gates and ran out of its 900 s budget (``tools/README.rst``). It is not
part of the checks, and the lockstep comparison stands in for it.

3 Layout
========

Outline, notch, pins, macro places and orientations, layers and grid are
those of release 1.0. The floorplan first sized the core from the
synthesized cells, as it did before RTL freeze, so the gated netlist got a
die of 248.3 x 213.8 um. The floorplan now takes the core and notch fixed
at RTL freeze from the settings, and the floorplan check holds the core to
them and the netlist to at most the target utilization (48.5% now). The
abstract written from the 1.1 layout is byte for byte the abstract of
release 1.0's layout (sha256 adae0eac...), so pins, outline and
obstructions are unchanged for the chip.

Global routing then failed five times before it ended clean. The following
table gives each run's overflow and the change that followed it.

===== =============== ================================================================
Run   Gcells over     Cause and change for the next run
===== =============== ================================================================
g1    51              die shrunk with the cells; outline held at the frozen one
g2    7               cells packed at density 0.60 in a 12.5% smaller cell area, in
                      lane 1's centre; density 0.53
g3    9               the output merge (2,200 cells) placed in lane 1's stripe, not
                      below the notch as in release 1.0; it starts below the notch
g4    5               lane 1's buffer logic gathered at its SRAM's upper corner in
                      the timing-driven placement; that placement is made
                      routability-driven too
g5    1               one gcell of lane 1's rate logic one horizontal track over; a
                      fixed number of router rounds changed nothing (g6), so M2 and
                      M4 keep a fifth of their tracks instead of a quarter
g7    0               routed, 420 router markers at the notch pins as in release 1.0
===== =============== ================================================================

The maps before (g2) and after (g7) are ``pictures/gating-congestion-before.png``
and ``pictures/gating-congestion-after.png``.

.. image:: pictures/gating-congestion-before.png
   :width: 45%

.. image:: pictures/gating-congestion-after.png
   :width: 45%

4 Clock tree
============

The tree builder takes each gate as a sink of the tree above it and builds
a subtree below it, and balances gated and free leaves. It made 2,277
clock buffers against 945 for release 1.0, and ten levels against eight.
At the clock-tree stage the registers behind no gate, one gate and two
gates (a gate in series with its lane's gate) reached their clock pins at
a median of 363.7, 363.7 and 367.5 ps at SS. The SRAMs' clock pins, each
on a buffer of its own above a free leaf, come 25 to 35 ps after the
registers' mean at SS.

The following table gives the clock figures of the routed layouts, from
the flow's own reports on extracted parasitics (``final_figures.txt``).

====================================== ===================== =====================
Figure                                 Release 1.0 (2f9bd92) Release 1.1
====================================== ===================== =====================
Clock gates                            4                     399
Registers behind a gate                25,088 of 36,501      35,093 of 36,501
                                       (68.7%)               (96.1%)
clk insertion at SS, mean (range)      316.4 (305.4-338.2)   351.6 (333.1-370.5)
clk skew at SS                         32.8                  37.4
clk insertion at FF, mean (range)      188.7 (181.5-204.4)   207.8 (194.9-225.9)
clk skew at FF                         22.9                  31.1
hclk insertion at SS, mean (skew)      151.2 (10.7)          118.0 (8.1)
Worst gate enable, setup at SS         +199.3                +67.5 (``cost_ready`` to
                                                             the cost skid's spare gate)
Worst gate enable, hold at FF          +187.7                +76.2
Hold cells after routing               1,792                 4,959
====================================== ===================== =====================

The deeper tree costs 35 ps of insertion at SS, which the port budgets
follow, since they count from the registers' mean arrival. Its wider spread
at FF between gated branches, and the later SRAM clock pins, took 3,167
more hold cells: 2,401 on data inputs, 1,640 on scan inputs and 717 on the
SRAMs' write data, against 974, 485 and 187 before.

A further share comes from the layout tool's timer, which times the inputs
of a gate that one net drives as switching together and so reads such
gates' early edges faster than sign-off does (``runs/views-check.rst``,
section 4.5). A trial on commit 70e9e66's sources, with every layout stage
timing each input alone and nothing else changed, inserted 2,370 hold
buffers at the clock-tree stage against 2,740, and held 2,507 at global
route against 3,048 (18% fewer), with setup at SS within 1.5 ps at both
stages. Its global route left one gcell one track over, so it stopped
there, and the released layout keeps the tool's default. The trial is a
lead for a later release, not a result of this one.

The worst gate enable is the cost output's ``cost_ready``, whose input
delay of 680 ps leaves the least room (specification, section 12.5). All
395 new enables meet the plan's bar of 50 ps.

5 Power
=======

The following table gives the workload's power at TT on the routed layouts
of release 1.0 and 1.1, both from ``make power-report``.

=========================== =============== ===============
Group (mW)                  Release 1.0     Release 1.1
=========================== =============== ===============
Registers                   34.0            15.3
Clock tree                  12.9            7.3
Other logic                 9.7             9.0
SRAMs, Liberty              14.2            14.2
SRAMs, assumed (4 and 2 mW) 18.0            18.0
Total                       88.8            63.8
=========================== =============== ===============

The registers fell by 18.7 mW, more than the 13 mW that the plan expected
(specification, section 12.6), because the held registers now take 0.09 to
0.15 uW each instead of 0.95 (``u_fill.ctx_table`` 4,320 registers at 0.45
mW against 4.0, with each entry's gate open in 2.6% of cycles). The clock
tree fell by 5.6 mW although it has 2,277 buffers against 945: the lane
gates' trees went from 8.0 to 4.6 mW and the free tree from 4.6 to 1.6 mW,
because most of their leaves now sit behind gates that are closed in most
cycles. The other logic lost the 20,900 feedback multiplexers and gained
3,167 hold cells (0.13 mW in all). The pipeline stages of the lane core,
written in every cycle of the lane clock, now lead the register power
(``u_post`` 2.8 mW, ``u_rates`` 2.0 mW, ``u_quant`` 1.8 mW).

6 Timing and the record
=======================

Sign-off was run on the release candidate's layout (commit 83c6c3c) with
the checks that give the recorded figures, and wrote them to
``runs/signoff.csv``::

    signoff run signoff/rdoq.toml --record --only bench,placement,routing,slack,power,size,constrained,exceptions,goals --out build/signoff/record -j 4
    PASS  slack        36 of 36 items passed, 1710 s
    PASS  power        4 of 4 items passed, 3801 s
    PASS  routing      6 of 6 items passed, 4649 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL rdoq (not signed off): 9 passed; not applicable: record

The following table gives the figures against release 1.0's run C.
Timing is sign-off's, on its extracted parasitics; the loop and the
``hclk`` slacks are the flow's own final report.

======================================== =============== ===============
Figure                                   Release 1.0 (C) Release 1.1
======================================== =============== ===============
Setup WNS at SS, ``func``                +31.0 ps        +35.9 ps
Hold WNS at FF                           +8.9 ps         +8.6 ps
Hold WNS at TT and SS                    +17.8, +30.6 ps +17.0, +26.7 ps
Shift setup WNS at SS                    +4.09 ns        +4.12 ns
``hclk`` setup and hold (own report)     +342.9, +11.7   +478.1, +12.1
Context loop at SS (own report)          +58.3 ps        +50.0 ps
Power on the workload                    88.3 mW         63.5 mW
Registers, clock tree, other logic       34.0, 12.6, 9.5 15.2, 7.2, 8.8
Synthesized cells                        164,751         132,926
Placed cells (without taps and fill)     182,741         151,807
Cell area                                27,925 um2      25,242 um2
Wire length                              1,579,265 um    1,513,280 um
======================================== =============== ===============

Two margins of release 1.0 shrank.

- The context loop lost 8.3 ps. Its worst path now runs between two leaves
  whose common clock path is shorter in the deeper tree, so the
  reconvergence credit fell from 47.7 to 40.4 ps, and the data path of
  the worst lane is 8 ps longer in the new placement (1,140.9 against
  1,133.2 ps of clock to output, cells and wires). The loop's registers
  are not gated.
- Hold at FF lost 0.3 ps, between two words of the table store's shift
  ring, whose own gate is release 1.0's. Hold repair pads every end to its
  5 ps margin, and the gated branches took 3,167 more hold cells to get
  there (section 4).

Setup at SS gained 4.9 ps. The worst path is still the rate products of
the last-position table into ``rate_q``, which review finding R5-3 named:
it now starts at ``rate_axis`` on the lane clock, and the gated
``last_zero`` and ``last_one`` do not appear among the ten worst paths.

7 Not checked
=============

The gated RTL was not proved equal to release 1.0's (section 2): the
lockstep comparison stands in for it, and three of its equivalent mutants
rest on counting arguments that were checked in simulation, not proved.
The power figures rest on a run without cell delays, so glitch power is
left out, and on the SRAMs' typical-only views. The clock gating check of
each gate at SS and FF is part of sign-off's slack check, which reports only
the worst end of each kind; the flow's own report gives the five worst
enables.

8 Release candidate
===================

The first release run, from a clean clone of commit 5603650, stopped at
sign-off's rtl check::

    ERROR rtl          0 of 1 items passed, 270 s
            error run: read_slang: these cells are in no Liberty file and no
            [[macro]]: $mem_v2; read_verilog: yosys exited with 1: ...

The check reads the RTL through Yosys, which took each unpacked array that
is written one entry at a time behind gates of its own (the queues and
FIFOs of the lanes' buffer side, the cost queues, the dispatcher's slots,
the flight records and the order queue) for a memory with write ports on
several clocks, and its memory mapping cannot make registers of such a
memory. Commit ec8e870 declares these arrays packed, which gives plain
registers and the same function (``make lockstep`` passes, 72 runs). The
run was stopped, and ``signoff run --only rtl`` on the new netlist read
the RTL without the error.

The register names of these arrays changed from two indexes to one, so
synthesis and the layout differ from g7 in detail, and the release layout
is that of commit ec8e870. Global route again ended with no overflow at
the first run. The following table gives its own figures beside g7's.

==================================== =============== ===============
Figure (flow's own final report)     g7 (175fd1a)    ec8e870
==================================== =============== ===============
Setup WNS at SS                      +25.3 ps        +20.8 ps
Hold WNS at FF                       +9.3 ps         +9.8 ps
Context loop at SS                   +50.0 ps        +34.8 ps
clk insertion at SS, mean (skew)     351.6 (37.4)    356.5 (51.7)
clk insertion at FF, mean (skew)     207.8 (31.1)    207.6 (27.9)
hclk setup and hold WNS              +478.1, +12.1   +478.1, +11.2
Worst gate enable, setup at SS       +67.5 ps        +86.4 ps
Worst gate enable, hold at FF        +76.2 ps        +62.3 ps
Clock buffers, tree levels           2,277, 10       2,227, 9
Hold cells after routing             4,959           5,090
Cells without taps and fill          151,807         151,676
SLVT share                           7.1%            8.0%
==================================== =============== ===============

The context loop lost a further 15 ps in this placement. Its worst path is
lane 1's (``state[13]`` to ``state[21]``), with 1,160.2 ps of clock to
output, cells and wires against 1,133.2 in release 1.0 (its cells take
1,028.7 ps against 1,001.7 and its first flip-flop 115.1 ps against 110.4,
for a heavier load), and a net skew of -5.1 ps against -0.6. The loop is still met at SS with no exception, 24 ps below
release 1.0's margin.
