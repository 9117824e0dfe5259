.. ==========================================================================
.. release-signoff.rst: record of the closure work and the release run
.. ==========================================================================

==============================
Closure and release sign-off
==============================

1 Global route
==============

Run B left 14 gcells over capacity by one track each. Twelve sat at the
upper corners of lane 1's coefficient SRAM (x 156.2 and 172.7 um, y 74 to
82 um) and two in the middle of the die, above that SRAM and to the west
of lane 0's. The congestion report gave a capacity of 6 and a usage of 7
at the SRAM corners, in the horizontal direction.

The corner gcells are nearly all over the macro, whose obstruction covers
M1 to M4, so M6 is the only horizontal layer left there. Counted from the
placed DEF, 229 nets join cells on both sides of lane 1's SRAM below its
top edge (y 88 um) and therefore cross it on M6. 97 of them join lane 1's
and lane 2's coefficient buffers (the dispatcher's shared write word and
the context loader's write bus, buffered by repair next to lane 1), and
most of the rest belong to the cost output's skid buffer and the output
merge. Global routing left a quarter of every layer's tracks to the
detailed router, on M5 to M7 as on the pin layers, although no cell pin is
reached on M5 to M7.

A first change placed the south pins only between the coefficient SRAMs,
so that the cost pins no longer stood under lane 2's SRAM. The overflow
stayed (16 gcells, at the same corners), because the crossing buses are
not the cost output's. The fix that followed keeps a quarter of M2 to M4
for pin access and vias and a tenth of M5 to M7. The global-route stage
now fails on any overflow after writing its map and database, so that
detailed routing never starts on it, and ``make picture`` draws the map.

The following table gives the figures before and after, both on 8 threads.

=================================== ================ ================
Figure                              Run B (b3a6c16)  604997a
=================================== ================ ================
Gcells over capacity                14               0
Gcells over 90% full                641              50
Setup WNS at SS after global route  +17.4 ps         +17.6 ps
Hold WNS at FF after global route   +5.2 ps          +5.1 ps
Detailed route time                 39 s             34 s
Router markers                      420              420
Nets rerouted by the ECO            1,682            1,396
=================================== ================ ================

The maps before and after are ``pictures/congestion-before.png`` and
``pictures/congestion-after.png`` (red: over capacity, yellow: over 90%
full; the notch reads as full).

.. image:: pictures/congestion-before.png
   :width: 45%

.. image:: pictures/congestion-after.png
   :width: 45%

2 Router markers at the notch
=============================

The router's 420 markers are two for each of the 210 notch pins. The
following table gives them by rule and layer.

================================ ======= ========= ===================================
Rule                             Layer   Markers   Shapes
================================ ======= ========= ===================================
``Lef58SpacingEndOfLine``        M4      70        ``ctx_`` pin and the notch obstruction
``Short``                        M4      70        ``ctx_`` pin and the notch obstruction
``Lef58SpacingEndOfLine``        M5      140       ``lvl_`` pin and the notch obstruction
``Short``                        M5      140       ``lvl_`` pin and the notch obstruction
================================ ======= ========= ===================================

Each box lies on the notch's edge, with zero width or 2 nm. The pin shapes
end exactly on the edge (``lvl_data[0]`` spans y 184.110 to 184.410 um, and
the notch starts at 184.410 um), as every pin on the outer edges does, and
those draw no marker. The router takes the area outside the die's polygon
for an obstruction on every layer. OpenROAD's checker of the detailed
router (``drt::check_drc``), run on the routed DEF over the notch area,
reports none of these markers, and sign-off's routing check, which runs the
same checker with the false markers at its tiles' edges left out, finds no
marker on the whole die. The pins are drawn as the chip's router needs
them, so the count stands as the router's. The router's message is kept in
``tools/README.rst``.

Run bare over the whole die, the same checker reports 1,822 markers of
other kinds (end-of-line keep-out, metal and corner spacing, minimum width),
none at the notch, on the layout of run B. Sign-off's routing check, which
leaves out the markers at the checker's tile edges, passed on that layout.
Whether each of the 1,822 is such a tile-edge marker was not checked, and
this stays listed as open.

3 Worst paths and clocks
========================

The figures of this section come from ``build/rdoq/final_figures.txt``,
written by the context-loop report (``flow/final_reports.tcl``) of run C on
the routed layout with extracted parasitics, 5% derates and the setup
uncertainty. Each path is split into the launch clock's insertion delay,
the launching register's clock to output, the cell and wire delay of the
data path and the capture clock's insertion delay. Skew is the capture
insertion less the launch insertion, and the timer adds its reconvergence
credit (the common part of the two clock paths, counted once) on top.

The following table gives the clock insertion delay from the clock pin to
every register's clock pin.

======== ====== ========== ========== ========== ========== ==========
Clock    Corner Registers  Least (ps) Mean (ps)  Most (ps)  Skew (ps)
======== ====== ========== ========== ========== ========== ==========
``clk``  SS     36,320     305.4      316.4      338.2      32.8
``clk``  FF     36,320     181.5      188.7      204.4      22.9
``hclk`` SS     187        144.4      151.2      155.1      10.7
``hclk`` FF     187        86.9       92.4       96.3       9.4
======== ====== ========== ========== ========== ========== ==========

The SRAM clock pins are reached 339.0 to 360.5 ps after ``clk`` at SS and
176.7 to 191.3 ps at FF.

The following table gives the ten worst setup paths of ``func`` at SS, in
ps. The five distinct start points each repeat with neighbouring end bits.

====== ======= ====== ======= ===== ======= ====== ====== ==========================================
Slack  Launch  Clk-Q  Cells   Wires Capture Skew   Credit Start and end
====== ======= ====== ======= ===== ======= ====== ====== ==========================================
22.0   335.6   104.2  1044.3  6.2   288.2   -47.4  31.8   lane 2 ``u_post.p1_dist[5]`` to
                                                          ``u_post.pr_down[29]``
22.6   343.8   69.1   1083.8  9.8   298.1   -45.7  38.5   lane 1 ``u_fill.rate_axis`` to
                                                          ``u_fill.rate_q[16]``
30.7   336.5   86.6   1060.3  5.3   289.5   -46.9  37.4   lane 2 ``u_fill.rate_shift[0]`` to
                                                          ``u_fill.rate_q[16]``
30.9   336.9   86.6   1051.4  5.0   288.2   -48.7  31.8   lane 2 ``u_post.p1_factor[2]`` to
                                                          ``u_post.pr_down[26]``
31.2   336.5   86.6   1059.3  5.1   289.5   -47.0  37.4   lane 2 ``u_fill.rate_shift[0]`` to
                                                          ``u_fill.rate_q[20]``
31.2   335.6   104.2  1036.9  5.5   289.3   -46.4  31.8   lane 2 ``u_post.p1_dist[5]`` to
                                                          ``u_post.pr_down[23]``
32.4   336.9   86.6   1049.2  5.3   288.1   -48.7  31.8   lane 2 ``u_post.p1_factor[2]`` to
                                                          ``u_post.pr_down[28]``
32.6   345.9   68.6   1062.0  12.0  297.4   -48.6  31.0   lane 1 ``u_post.p1_factor[12]`` to
                                                          ``u_post.pr_up[28]``
32.8   345.9   68.6   1062.0  12.1  298.7   -47.2  31.0   lane 1 ``u_post.p1_factor[12]`` to
                                                          ``u_post.pr_up[29]``
35.1   345.9   68.6   1057.9  11.4  297.5   -48.4  31.0   lane 1 ``u_post.p1_factor[12]`` to
                                                          ``u_post.pr_up[23]``
====== ======= ====== ======= ===== ======= ====== ====== ==========================================

Every one is limited by logic depth. The lambda-rate products of the fill
unit and the rate products of the ±1 level changes in the stage after the
loop (``pr_down``, ``pr_up``) take 1,040 to 1,085 ps of cells, 83 to 87% of
the period, against 5 to 12 ps of wire. The skew of about -47 ps is mostly
the derate: the launch clock is read 5% late and the capture clock 5%
early over some 320 ps of tree, and the credit gives 31 to 38 ps of it
back. Next to try: a shorter clock tree, which shrinks what the derate
takes, and useful skew on the ``rate_q``, ``pr_down`` and ``pr_up`` end
registers, which capture earlier than their launches. A split of these
products over two stages would gain most, but the RTL is frozen.

The following table gives the ten worst hold paths of ``func`` at FF, in
ps.

====== ======= ====== ======= ===== ======= ====== ====== ==========================================
Slack  Launch  Clk-Q  Cells   Wires Capture Skew   Credit Start and end
====== ======= ====== ======= ===== ======= ====== ====== ==========================================
9.6    175.8   30.1   0.0     0.2   201.7   25.9   -21.2  ``ctx_load.store_word[37][17]`` to
                                                          ``store_word[36][17]``
9.7    171.6   30.3   0.0     0.1   199.5   27.9   -25.0  lane 1 ``u_post.p0_sig_one[13]`` to
                                                          ``p1_sig_one[13]``, scan input
9.9    172.6   30.8   0.0     0.1   202.4   29.8   -26.2  lane 0 ``u_fill.ctx_table[869]`` to
                                                          ``ctx_table[211]``, scan input
10.1   176.3   31.6   0.0     0.2   202.5   26.2   -21.2  ``ctx_load.store_word[21][40]`` to
                                                          ``store_word[25][9]``, scan input
10.2   175.0   30.6   0.0     0.1   200.4   25.3   -20.9  ``ctx_load.store_word[3][55]`` to
                                                          ``store_word[2][55]``
10.3   172.8   30.2   0.0     0.1   200.8   28.0   -25.6  lane 1 ``u_cost.slot[210]`` to
                                                          ``u_fill.last_table[264]``, scan input
10.3   175.5   31.6   0.0     0.4   202.5   27.0   -21.2  ``ctx_load.store_word[21][28]`` to
                                                          ``store_word[20][28]``
10.3   174.9   30.9   0.0     0.1   200.4   25.5   -20.9  ``ctx_load.store_word[23][63]`` to
                                                          ``store_word[22][63]``
10.4   174.7   30.6   0.0     0.0   200.2   25.5   -21.2  ``ctx_load.store_word[41][54]`` to
                                                          ``store_word[40][54]``
10.4   173.7   30.8   0.0     0.1   198.8   25.1   -20.5  ``ctx_load.store_word[19][45]`` to
                                                          ``store_word[18][45]``
====== ======= ====== ======= ===== ======= ====== ====== ==========================================

Each is a register straight into the next, either a word of the context
loader's store ring or a scan link, with no cell between. The clock to
output of 30 ps stands against a capture clock 25 to 30 ps later (the
derate again, 5% on each side of some 190 ps of tree, less the credit).
The repair stages add delay only where the hold slack falls under their
margin of 5 ps, so these links are left a little above it. Next to try, if
a corner tightens: a larger hold margin in the ECO stage, which costs a
delay cell on each of a few thousand such links.

The following table gives the context loop's worst path at SS, in ps.

====== ======= ====== ======= ===== ======= ====== ====== ==========================================
Slack  Launch  Clk-Q  Cells   Wires Capture Skew   Credit Start and end
====== ======= ====== ======= ===== ======= ====== ====== ==========================================
58.3   344.7   110.4  1001.7  21.1  296.4   -48.3  47.7   lane 1 ``u_loop.state[21]`` to
                                                          ``u_loop.state[20]``
====== ======= ====== ======= ===== ======= ====== ====== ==========================================

The loop has 58 ps to spare. Its cells (cost select, carry-save
differences and their carry chains, level select and next state) take
1,002 ps. The loop's registers sit close together, so its credit is larger
than that of the paths above.

4 Release sign-off, run C
=========================

Run C is ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` in a clean
clone, with an empty build folder. Its first start, at 9d7f65c, built the
flow and passed the own checks, and sign-off then stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because the target gave ``--record`` together with ``--release``. Commit
2f9bd92 changes only that line of the Makefile, so that a release run
compares with ``runs/signoff.csv`` and leaves it as it is. The clone was
brought to 2f9bd92 and the target started again on the same build, which
reran the own checks and the whole sign-off. The lock check compares the
checkout with the locked copy of the limits and testbench beside it, which
the clone did not have, so the check was not applicable there. The
committed limits equal the locked ones.

The six own checks passed again before sign-off:

- context-loop slack at SS +58.3 ps
- layout checks 10 of 10 (utilization 54.0% of the 53,968 um2 L core at the
  floorplan, 61.6% routed, SLVT 6.3% of 182,741 cells, 48 chains)
- scan shift of all 48 chains of the routed netlist (101 s)
- four-state reset check
- held-data checks on the twelve bench runs
- equivalence of the routed netlist with the RTL (60 s)

The following table gives the main figures of run C beside run B. Slacks
are sign-off's, on its own extraction, with 5% derates.

==================================== ================ ================
Figure                               Run B (b3a6c16)  Run C (2f9bd92)
==================================== ================ ================
Setup WNS, func at SS                +33.0 ps         +31.0 ps
Hold WNS, func at FF                 +8.8 ps          +8.9 ps
Hold WNS, func at TT                 +16.3 ps         +17.8 ps
Setup WNS, shift at SS               +4.34 ns         +4.09 ns
Context loop at SS (own script)      +59.4 ps         +58.3 ps
Global route overflow                14 gcells        0
Router markers (notch pins)          420              420
Sign-off DRC and routing markers     0                0
Power (workload, TT)                 88.9 mW          88.3 mW
Static IR drop, VDD and VSS          1.68%, 2.55%     1.67%, 2.54%
Die area                             58,663 um2       58,663 um2
Mutants caught, all and control      26/30, 17/20     27/30, 19/20
Coefficients per cycle (workload)    2.909            2.909
==================================== ================ ================

The verdict line read::

    SIGNOFF PASS rdoq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The following lines are from the report of run C::

    PASS  slack        36 of 36 items passed, 3806 s
    PASS  electrical   13 of 13 items passed, 3791 s
    PASS  ir           2 of 2 items passed, 3534 s
    PASS  drc          3 of 3 items passed, 5281 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 7312 s
    PASS  mutants      3 of 3 items passed, 5365 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 394 s
    PASS  record       18 of 18 items passed, 0 s

The record check compared run C with ``runs/signoff.csv`` of run B and
found every main figure within 2%, among them wire length (1,579,265 um
against 1,590,999 um), cell area (27,925 um2 against 27,999 um2) and power
(88.3 mW against 88.9 mW). A release run may not rewrite the record, so the
file still holds run B's figures. The faults check planted all eight
faults, the three release faults among them, and each was caught.

5 Not checked
=============

The DRC deck ran on 125 of the die's 621 windows. The SRAMs have a typical
view only, so every path through them, their power and the IR drop are
estimates. The lock was not compared inside the release clone. The 1,822
markers of the bare detailed-route checker (section 2) were not traced one
by one. ``make check-views`` on the release layout reports two misses
(``runs/views-check.rst``, section 4.3).

