.. ==========================================================================
.. integration.rst: datasheet of the rdoq hard macro for chip integration
.. ==========================================================================

==================================
rdoq hard macro: integration notes
==================================

1 Block
=======

``rdoq`` is the rate-distortion optimized quantizer of one HEVC encoder
core, delivered as a flat ASAP7 hard macro. It is one engine of eight on
the chip, and the entropy coder's context memory stands in the notch of its
L-shaped outline. The function, the ports and the registers are given in
the block specification and the interface specification (``doc/plan.rst``,
``doc/interface.rst``). Every figure below names the run that measured it.
Run C is the release sign-off run of release 1.0
(``runs/release-signoff.rst``) and run E that of release 1.1 (commit
ffcf416, ``runs/release-1-1.rst``). Release 1.1 adds clock gates and is a drop-in
for release 1.0: section 11 lists what changed for the chip. Release 1.2
adds a software clear of the status counters as an ECO on release 1.1's
layout, with the same abstract: section 12 lists what changed.

The following table gives the outline. The origin is the die's south-west
corner, and the macro is placed in the orientation N.

=============================== =============================================
Item                            Value
=============================== =============================================
Bounding box                    261.144 x 224.640 um
Notch                           65.016 x 40.230 um at the north-east corner
Inner corner of the notch       (196.128, 184.410) um
Die area                        58,663 um2
Core                            2.16 um inside every edge, 53,968 um2
Signal routing                  M1 to M7
Supply                          M8 and M9 straps, pins on M9
=============================== =============================================

The abstract (``rdoq.lef``) gives the bounding box as its size, and its
obstructions on every layer cover the L and leave the notch free. A chip's
placer reads the block as its bounding box, so only the chip's wires can
use the notch, and the entropy coder's memory must be placed there as a
macro that is allowed to overlap the block's box. Section 9 lists how each
view was checked.

2 Pins
======

Every signal pin is a 0.3 um deep rectangle that ends on the die's edge,
placed on a routing track of its layer. The order along each edge follows
the bus order, and the exact shapes are in the LEF.

The following table gives the pins by edge, with their span along the
edge (run C).

================================== ======== ======= ===================== ================
Pins                               Edge     Layer   Span (um)             Count
================================== ======== ======= ===================== ================
``coef_*``                         west     M4      y 2.65 to 222.01      171
``lvl_*``                          notch,   M5      x 201.32 to 258.92,   140
                                   south             at y 184.41
``ctx_*``                          notch,   M4      y 189.66 to 222.40,   70
                                   west              at x 196.128
``ahb_*``, ``hclk``, ``hrst_n``    south    M5      x 2.36 to 93.90       95
``scan_in[47:0]``                  south    M5      x 94.62 to 130.14     48
``clk``, ``rst_n``, ``scan_en``    south    M5      x 130.86 to 132.40    3
``scan_out[47:0]``, ``test_mode``  south    M5      x 133.12 to 190.09    49
``cost_*``                         south    M5      x 190.86 to 239.87    66
================================== ======== ======= ===================== ================

No south pin lies under a coefficient SRAM (x 71.0 to 87.7, 156.7 to 173.4
and 242.2 to 258.9), and no pin lies within 5 um of the notch's inner
corner.

3 Notch
=======

The pins on the notch's two inner edges are reached from the notch. The
``lvl_`` pins stand on M5 at a pitch of about 0.41 um along the horizontal
edge, and the ``ctx_`` pins on M4 at about 0.47 um along the vertical edge.
The entropy coder's memory in the notch must leave a routing channel along
both edges, free of its own obstructions on M4 and M5, deep enough for the
chip's router to leave every pin in its own track and turn (140 wires north
from the horizontal edge and 70 wires east from the vertical edge). The
block itself needs no keep-out beyond its edge. The 5 um next to the inner
corner hold no pin, so the two channels meet without crossing pins.

The block's router marks every notch pin as touching an obstruction, since
it takes the notch for one. These markers are the router's and not the
layout's. Sign-off's routing and DRC checks find no fault there, and a
chip's router sees the notch as free space.

4 Supply
========

The block's supply pins are the vertical M9 straps of its own grid, 1.6 um
wide at a pitch of 21.6 um, and the horizontal M8 straps below them (10
shapes of VDD and 11 of VSS). VDD straps stand at x = 14.96 + 21.6 k um and
VSS straps 10.8 um to the west of each, k from 0 to 11. They run from
y = 2.15 um to 222.49 um, and those under the notch's width stop at
183.41 um.

The following table gives the grid of the block.

======= ============ ========== ========== ===================================
Layer   Direction    Width (um) Pitch (um) Use
======= ============ ========== ========== ===================================
M1, M2  horizontal   0.018      0.27       cell rails
M5      vertical     0.12       5.4        straps, and across each SRAM
M6      horizontal   0.288      5.4        straps
M7      vertical     0.544      21.6       joins M6 to M8
M8      horizontal   1.6        21.6       straps
M9      vertical     1.6        21.6       straps and supply pins
======= ============ ========== ========== ===================================

The chip's grid must join every M9 strap along its length, from above or
by abutting M9 straps of its own, with vias at the cut pitch that the deck
needs. The block was judged with every M9 strap fed along its whole length,
so a grid that feeds the straps only at a few points sees more drop than
section 8 gives.

5 Clocks
========

``clk`` (1.25 ns) and ``hclk`` (2.5 ns) are asynchronous, and each enters
at its south pin. The following table gives the insertion delay from the
clock pin to every register's clock pin, and the spread of those arrivals,
from the project's own report (``build/rdoq/final_figures.txt``) of the
release 1.1 layout on extracted parasitics. SS is 0.63 V and 100 C, FF is
0.77 V and 0 C. 96.1% of the registers sit behind one of the block's 399
clock gates (specification, section 12).

======== ====== ========== ========== ========== ========== ==========
Clock    Corner Registers  Least (ps) Mean (ps)  Most (ps)  Skew (ps)
======== ====== ========== ========== ========== ========== ==========
``clk``  SS     36,320     333.1      351.6      370.5      37.4
``clk``  FF     36,320     194.9      207.8      225.9      31.1
``hclk`` SS     187        112.3      118.0      120.4      8.1
``hclk`` FF     187        64.0       69.3       71.9       7.8
======== ====== ========== ========== ========== ========== ==========

The SRAMs' clock pins are reached 381 to 389 ps after ``clk`` at SS and
200 to 205 ps at FF.

Every port budget in section 6 counts from the mean arrival of its clock at
the block's registers, and the Liberty views carry the insertion delay in
their arcs. The chip must therefore balance its clock at the block's
``clk`` pin about 352 ps (SS) and 208 ps (FF) ahead of the registers that
face the block across its ports, and ``hclk`` about 118 ps and 69 ps ahead.
The Liberty model gives the exact figure of each port at each corner.

6 Port budgets
==============

Each budget is the share of the period that the block leaves to the logic
outside it, given as an external input or output delay. The block meets
its timing with these delays, the drivers and the loads below.

The following table gives the budgets of the functional mode ``func``.

=================================== ======== ================ ============
Ports                               Clock    Outside (ps)     Load (fF)
=================================== ======== ================ ============
``coef_*`` in, ``coef_ready`` out   ``clk``  500              5
``lvl_*`` out, ``lvl_ready`` in     ``clk``  500              5
``ctx_*`` in, ``ctx_ready`` out     ``clk``  560              5
``cost_*`` out, ``cost_ready`` in   ``clk``  680              10
``rst_n``, ``scan_in[46:0]``,       ``clk``  500              5
``scan_out[46:0]``
``ahb_*``                           ``hclk`` 1,350            10
``hrst_n``, ``scan_in[47]``,        ``hclk`` 1,000            5
``scan_out[47]``
=================================== ======== ================ ============

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the block's own timing,
and the hold budget of every port is 0 ps (minimum external delay). In the
scan shift mode ``shift`` both clocks run at 10 ns and every port has 40%
of the period (4 ns). ``test_mode`` is 0 in ``func`` and 1 in ``shift``.
``scan_en`` is 0 in ``func``, and in ``shift`` it is timed as an input with
the same 40% budget.

7 Resets
========

Both resets are active low and synchronous to their own clock: ``rst_n``
to ``clk`` and ``hrst_n`` to ``hclk``. The chip's reset controller must
release each on an edge of its clock, inside the budget of section 6. Each
reset must be held low for at least 16 ``hclk`` cycles (40 ns), whether
alone or together. The two may be asserted and released in any order.

``coef_ready``, ``ctx_ready``, ``lvl_valid`` and ``cost_valid`` are low
from the first ``clk`` edge that samples ``rst_n`` low until two ``clk``
cycles after it rises. A beat taken at that first edge is dropped with the
work in flight. A compute reset drops every unit in flight and every loaded
context table. The entropy coder must then send the table of
the CTU that the next CTU marker starts.

``ahb_hreadyout`` is high while ``hrst_n`` is low, and a transfer in the
first ``hclk`` cycle after ``hrst_n`` rises is accepted and completes with
zero wait states.

8 Power and IR drop
===================

The following table gives the block's power and its own static IR drop,
from the release sign-off runs at TT (0.7 V, 25 C) on the sustained
workload's activity, with 4 mW for each coefficient SRAM and 2 mW for each
context SRAM added as the specification states. The SRAM figures are
estimates.

=============================== ================= =================
Item                            Release 1.0 (C)   Release 1.1 (E)
=============================== ================= =================
Power on the workload           88.3 mW           63.6 mW
Static drop on VDD              1.67%             1.64%
Static drop on VSS              2.54%             2.50%
=============================== ================= =================

The drop of the chip's grid down to the M9 straps adds to these figures.
Within the specification's 3% per rail, the chip's own grid and bumps may
therefore drop at most 1.36% on VDD and 0.50% on VSS at the straps with
release 1.1 at this power (1.33% and 0.46% with release 1.0).

9 Hand-off views
================

Every view is rebuilt from the committed sources by make, into
``build/rdoq`` (the routed layout) and ``build/rdoq/views``.

The following table gives the views and their make targets.

=============================== ================== =======================================
View                            Target             File
=============================== ================== =======================================
GDS, SRAMs' layout kept by name ``make gds``       ``build/rdoq/final.gds``
Abstract                        ``make views``     ``views/rdoq.lef``
Netlist with scan ports         ``make views``     ``views/rdoq.v``
Parasitics, maximum RC          ``make views``     ``views/rdoq_max.spef``
Parasitics, minimum RC          ``make views``     ``views/rdoq_min.spef``
Constraints of ``func``         ``make views``     ``views/rdoq_func.sdc``
Constraints of ``shift``        none               ``constraints/shift.sdc``
Timing models at SS, TT, FF     ``make views``     ``views/rdoq_ss.lib``, ``rdoq_tt.lib``,
                                                   ``rdoq_ff.lib``
=============================== ================== =======================================

Each timing model is written in a session of its own corner, from
constraints without input drivers, because a model would otherwise count
the driver into every arc. A chip drives the model's clock pin as a bare
capacitance, where the block's clock port has a wire to its first tree
buffer, so the clock reaches a model about 2.5 ps early. Every model
therefore carries a hold guard band of 5 ps and a setup guard band of 3 ps
(the setup band from release 1.1 on). From release 1.1 the models are
written with each gate input timed alone, as OpenSTA and sign-off time
them; inputs of one gate on one net are not taken as switching together.
ASAP7 has one set of
extraction rules, so the two SPEF files hold the same extraction under the
names that a chip reads at SS and FF.

``make check-views`` holds the views to the routed layout. The abstract's
size, outline, 642 signal pins and supply pins match the DEF. The netlist,
the abstract and the three models have the same port bits. Each model,
timed in a small top with the block's constraints, is no kinder than the
routed block timed flat with its SPEF, by more than 0.5 ps in hold and 2 ps
in setup, at any port and corner, nor stricter by more than 25 ps. On the
release 1.1 layout the models are at most 8.5 ps stricter and 0.12 ps
kinder in setup. The figures are in
``runs/views-check.rst``.

``hrst_n`` reaches the ``clk`` domain only at a reset synchronizer's first
stage. The model writer leaves out exceptions that end at inner pins, so it
wrote a one-cycle ``clk`` arc for ``hrst_n`` that the block does not have.
The views step removes those arcs, and the models time ``hrst_n`` against
``hclk`` alone, as the block does. The block's constraints state the
exception from the port to ``clk`` (a maximum delay of one ``hclk`` period
and no hold check), so a chip that reads them finds it at the port.

No port of the block reaches an SRAM without a register between, so no
port figure of the models rests on the SRAMs' typical-only view. The
figures that do are the SRAM paths inside the block, which a chip's flat
sign-off reads from the netlist and SPEF, and the models' clock-pin
figures (minimum period and tree arcs). These are estimates.

10 Scan
=======

Every flip-flop is a scan flip-flop, stitched into 48 chains of 187 to 773
flip-flops after the clock tree. Chains 0 to 46 hold ``clk`` registers and
chain 47 the ``hclk`` ones, so no chain mixes clocks. The scan flip-flop
has only an inverted output, so each chain inverts at every stage. The
chain order, with each flip-flop's place, is ``build/rdoq/scan_chains_cts.txt``.

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) data enters at
``scan_in[k]`` and leaves at ``scan_out[k]`` on the rising edge of the
chain's clock, at up to 100 MHz. Clock gates open under ``scan_en``. The
project's scan simulation shifts a pattern through every chain of the
routed netlist (``make scan-shift-final``).

11 Changes in release 1.1
=========================

Release 1.1 gates the clocks of the registers that hold their value
(specification, section 12). The function is that of release 1.0 in every
cycle at every port, and the abstract is byte for byte the same, so the
block drops into a chip floorplanned for release 1.0.

The following table gives what changed for the chip. Figures of release 1.0
are from run C and its layout, those of release 1.1 from run E and its
layout.

=============================== ======================= =======================
Item                            Release 1.0             Release 1.1
=============================== ======================= =======================
Abstract, pins and outline      as in section 1 and 2   unchanged (same LEF)
Clock gates                     4                       399
Power on the workload (TT)      88.3 mW                 63.6 mW (section 8)
``clk`` insertion, SS and FF    316 and 189 ps          352 and 208 ps
``hclk`` insertion, SS and FF   151 and 92 ps           118 and 69 ps
Model guard bands               hold 5 ps               hold 5 ps, setup 3 ps
``hrst_n`` in the models        timed against ``clk``   timed against ``hclk``
Gate inputs on one net          as switching together   each timed alone
(in the models)
=============================== ======================= =======================

A chip balanced to release 1.0 must move its ``clk`` balance point at the
block 36 ps earlier at SS and 19 ps at FF, and its ``hclk`` point 33 ps and
23 ps later, or take the difference into its own port budgets. The models
carry the new insertion in their arcs.


12 Changes in release 1.2
=========================

Release 1.2 adds ``CTRL.CLEAR``, which clears the five status counters in
traffic, and a revision field in ``ID`` (interface, section 2). It was made
as an ECO on release 1.1's routed database: 218 cells were added in free
sites and no cell of release 1.1 moved, so the abstract is the same file.

For software, the following changes. ``ID`` reads 0x5244_0113, and a
revision of 1 or more in bits 7:4 means that ``CLEAR`` exists. A ``CTRL``
write with bit 1 set clears the counters, and bit 1 reads 0. ``STATUS``
bit 0 (``CFG_BUSY``) stays 1 after a ``CLEAR`` write until the counter
copies have caught up, so software that polls it and then reads the
counters sees counts from after the clear, within 80 ``hclk`` cycles of the
write. A clear that meets a compute reset is dropped, since the reset
clears the counters too, and one that meets a fabric reset while crossing
may or may not take effect (interface, section 3). Software that never
writes bit 1 sees release 1.1's behaviour, apart from ``ID``.

For the chip, the following table gives what changed between the views of
release 1.1 (run E's layout) and release 1.2 (the ECO's layout, views in
``build/rdoq_clear/views``).

=============================== ======================= =======================
Item                            Release 1.1             Release 1.2
=============================== ======================= =======================
Abstract, pins and outline      as in section 1 and 2   unchanged (same LEF)
``ahb_hwdata[1]``               not read                read, with setup and
                                                        hold arcs to ``hclk``
``clk`` insertion, SS and FF    356.5 and 207.6 ps      356.5 and 207.6 ps
``hclk`` insertion, SS and FF   115.2 and 66.6 ps       115.6 and 66.8 ps
Scan chains                     187 to 773 flip-flops   chain 14 holds 774,
                                                        chain 47 191
=============================== ======================= =======================

The insertion figures are the mean at the register clock pins from the own
path report of each layout. Five flip-flops joined leaf nets of the
register block's clock trees, so the ``hclk`` arrivals there moved by up to
0.6 ps.

The timing models changed at the ports whose paths pass the rerouted nets.
The read data moved most: ``ahb_hrdata[0]`` and ``ahb_hrdata[4]`` now pass
the new terms, and every bit's read multiplexer hangs on the address
registers, whose output nets now also feed the new decode. At SS the
latest ``ahb_hrdata`` output is 744.6 ps after ``hclk`` against 722.6 ps in
release 1.1, still 449.8 ps inside the port budget. ``hrst_n`` moved by up
to 9 ps and the outputs of scan chains 11 and 14 by up to 11 ps. A chip
that timed release 1.1's models must read release 1.2's again. The port
figures of both releases are compared in ``runs/eco-counter-clear.rst``,
section 5, and ``make eco-check CHECK=check-views`` passes on release 1.2.

13 Changes in release 1.3
=========================

Release 1.3 lays out release 1.2's function again with a new clock tree
and hold repair, and adds 126 groups of spare cells (specification,
sections 15 and 16). The RTL is release 1.2's, so software sees no change,
and ``ID`` still reads 0x5244_0113.

For the chip, the abstract is the same file as in releases 1.0 to 1.2
(sha256 adae0eac...), which ``make views`` checks: outline, pins, pin order,
layers and obstructions are unchanged. Every other view is new, because
every cell was placed and routed again.

The following table gives what changed between the views of release 1.2
and release 1.3, from the flow's own path reports of each routed layout.

=============================== ======================= =======================
Item                            Release 1.2             Release 1.3
=============================== ======================= =======================
Abstract, pins and outline      as in sections 1 and 2  unchanged (same LEF)
``clk`` insertion, SS and FF    356.5 and 207.6 ps      350.4 and 202.2 ps
``clk`` flip-flop skew at SS    51.6 ps                 31.4 ps
``hclk`` insertion, SS and FF   115.6 and 66.8 ps       131.9 and 78.6 ps
SRAM clock pins at SS           359 to 364 ps           299 to 335 ps, clocked
                                                        early on purpose
Scan chains                     187 to 774 flip-flops   47 ``clk`` chains of
                                                        772 or 773, chain 47 of
                                                        191 ``hclk`` flip-flops
Spare cells                     none                    1,764 in 126 groups,
                                                        ``views/rdoq_spares.txt``
Clock gate cells                all RVT                 17 of 399 in LVT, of
                                                        the same outline
=============================== ======================= =======================

The timing models are written again for every corner, so a chip that
timed release 1.2's models must read release 1.3's. The port budgets still
count from the registers' mean arrival, so a port's figure moves with the
new insertion delay. The order of the flip-flops in the scan chains
changed, because the chains are now stitched by clock gate, and the test
patterns of the chip must be generated again from the new chain record.

The spare-cell list gives every spare's instance, cell, type, group, place
and orientation, and whether it is free. A later metal-only change finds
the nearest free spare of a type with ``make find-spare`` and follows
section 16.5 of the specification. The spare cells leak about 1.6 uW at
TT in all, and nothing drives them, so they add no switching power.

14 Changes in release 1.4
=========================

Release 1.4 adds ``CTRL.FREEZE``, which holds the counter copies of the
fabric domain while software reads them, and ``ID`` revision 2
(interface, sections 2 and 3). It is a metal-only ECO on release 1.3's
routed database: 13 spare cells were connected, and no cell was added,
removed, resized or moved, so the base layers are release 1.3's.

For software, the following changes. ``ID`` reads 0x5244_0123, and a
revision of 2 or more means that ``FREEZE`` exists. Software that wants a
consistent set of counters writes ``CTRL`` with bit 2 set (keeping ``SDH``
in bit 0), reads the five counters, and writes bit 2 back to 0. While
``FREEZE`` is 1 the counters do not move, a compute reset still zeroes
them, and ``CFG_BUSY`` does not fall after a ``CLEAR``. Software that never
writes bit 2 sees release 1.3's behaviour in every cycle, apart from
``ID``, which the lockstep bench checks against commit 9cd4e86.

For the chip, the following table gives what changed between the views of
release 1.3 and release 1.4 (views in ``build/rdoq_freeze/views``).

=============================== ======================= =======================
Item                            Release 1.3             Release 1.4
=============================== ======================= =======================
Abstract, pins and outline      as in sections 1 and 2  unchanged (same LEF)
Base layers, M8, M9, V7, V8     release 1.3's masks     unchanged, held by
                                                        sign-off's frozen check
M1 to M7, V1 to V6              release 1.3's masks     40 nets routed again
``ahb_hwdata[2]``               not read                read, with setup and
                                                        hold arcs to ``hclk``
``ahb_hrdata`` at SS, latest    829.1 ps after ``hclk`` 830.4 ps after ``hclk``
``clk`` insertion and skew      unchanged               unchanged
``hclk`` registers at SS        127.1 to 134.8 ps       127.1 to 135.3 ps
Scan chain 47                   191 flip-flops          192, the FREEZE
                                                        flip-flop after
                                                        ``ctrl_sdh``
Spare cells                     1,764 free              1,751 free, 13 used
=============================== ======================= =======================

The timing models are written again. Their figures moved at the ports
that the change reaches: ``ahb_hwdata[2]``, every ``ahb_hrdata`` bit and
the address-phase inputs, whose registers share the rerouted ``hclk`` leaf
with the new flip-flop. The only other port that moved is ``scan_in[22]``,
by at most 1.8 ps earlier (``runs/eco-counter-freeze.rst``, section 6). A
chip that timed release 1.3's models must read release 1.4's. The test
patterns of the chip must be generated again for chain 47, and the
spare-cell list (``views/rdoq_spares.txt``) marks the 13 used spares, so a
later change starts from the 1,751 that are free.

15 Changes in release 1.5
=========================

Release 1.5 repairs two faults of every earlier release and is laid out
again in full. ``ID`` still reads 0x5244_0123 and the register map is
unchanged.

For the entropy coder and the transform block, the following changes.
``coef_ready``, ``ctx_ready``, ``lvl_valid`` and ``cost_valid`` now fall at
the first ``clk`` edge that samples ``rst_n`` low (section 7). Earlier
releases kept them high one edge longer, and a coefficient or context beat
taken at that edge was lost without being counted. A lane no longer takes
more than 64 units, so a long run of small units behind a 32x32 unit that
holds the output waits at ``coef_ready`` instead of corrupting the output
of a unit still in the ring. Earlier releases could send such a unit with
the wrong beat count, tag, levels and cost.

For the chip, every mask is new, because every cell was placed and routed
again. The abstract equals release 1.4's byte for byte, so the pins,
outline and obstructions are unchanged. The timing models, netlist,
parasitics and scan chains are new, so a chip that timed release 1.4's
models must read release 1.5's, and the test patterns must be generated
again for every chain. The ``CTRL.FREEZE`` flip-flop is an ordinary
register of the fabric domain, and all 1,764 spare cells are free.
