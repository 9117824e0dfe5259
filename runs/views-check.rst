.. ==========================================================================
.. views-check.rst: record of the hand-off views checked against the layout
.. ==========================================================================

=======================================
Hand-off views against the routed block
=======================================

1 Views
=======

The block is handed to the chip as an abstract LEF, a netlist with the scan
ports, parasitics for the minimum and maximum RC corners and a Liberty model
at SS, TT and FF, each model written in a session of its own without
driving cells. ``make check-views`` holds them to the routed layout. Every
figure below comes from the routed layout of commit b3a6c16 (run B of the
first sign-off record), with the views written by the scripts of commit
9395d77 and checked by those of commit 50aa8fa. The check takes about 15
minutes, most of it in the flat timing of the three corners, which run side
by side.

2 Abstract
==========

The abstract was compared with the routed DEF for size, outline, signal
pins, supply pins and obstructions. As first written, it obstructed its
whole bounding box on every layer, the notch included, so the ``lvl_`` and
``ctx_`` pins on the notch's inner edges faced an obstruction on their own
layer, and its supply pins lay on M9 only. The views step now cuts every
obstruction layer to the two rectangles of the die's L outline, leaving the
notch free, and adds the block's M8 supply stripes to the supply pins. The
chip's placer still reads the block as its bounding box, so only the chip's
wires can use the notch.

The following table gives the items before and after the change.

============================== ========================== ==========================
Item                           As first written           Now
============================== ========================== ==========================
Size                           261.144 x 224.64 um        261.144 x 224.64 um
Obstruction M1 to M9, L        56,047.8 um2, all covered  56,047.8 um2, all covered
Obstruction M1 to M9, notch    2,615.6 um2 of 2,615.6     0
Signal pins as in the DEF      not compared               642 of 642
VDD pins, M9 and M8            12 and 0 shapes            12 and 10 shapes
VSS pins, M9 and M8            12 and 0 shapes            12 and 11 shapes
============================== ========================== ==========================

The following table gives the signal pins by group, each on the edge and
layer that the floorplan gives them and with the DEF's exact shape.

================ ===== ===== ======================================
Group            Pins  Layer Edge
================ ===== ===== ======================================
``coef_``        171   M4    west
``ctx_``         70    M4    vertical inner edge of the notch
``lvl_``         140   M5    horizontal inner edge of the notch
all other ports  261   M5    south
================ ===== ===== ======================================

OpenROAD reads the abstract with the kit's technology LEF without a
warning, as a block with 40 obstruction rectangles and both supply pins on
M8 and M9.

3 Netlist and parasitics
========================

The netlist, the abstract and the three models each have the same 642 port
bits (354 inputs, 288 outputs) with the same directions, among them
``scan_in[47:0]``, ``scan_out[47:0]``, ``scan_en`` and ``test_mode``.

ASAP7 has one set of extraction rules, so ``rdoq_max.spef`` and
``rdoq_min.spef`` hold the same extraction under the names that the chip
reads at SS and FF. OpenSTA read the netlist with each of them and the
following table gives its annotation.

====== ================= =================== ==================== ========
Corner SPEF              Drivers unannotated Of them with a load  Messages
====== ================= =================== ==================== ========
SS     ``rdoq_max.spef`` 302                 0                    0
TT     ``rdoq_max.spef`` 302                 0                    0
FF     ``rdoq_min.spef`` 302                 0                    0
====== ================= =================== ==================== ========

The 302 drivers are ``CON`` and ``SN`` outputs of full and half adders that
nothing reads. Their nets have neither wire nor SPEF entry. Taps and
fillers have no Liberty view and are read as empty black boxes.

4 Models against flat timing
============================

For each corner, a top that holds the block as its Liberty model was timed
against the routed block timed flat with its SPEF, both in OpenSTA with
``constraints/func.sdc`` as sign-off reads it (clocks propagated, port
budgets, drivers and loads). The crossing exceptions find no register in
the top and are dropped there. The port budgets count from a register's
clock arrival in the flat block and from the model's clock pin in the top,
so ports are compared on figures that do not depend on them: for each input
the latest and earliest arrival that its worst setup and hold paths allow,
and for each output its latest and earliest arrival, all counted from the
clock's edge at its source. OpenSTA's JSON report gives four digits, so the
figures come to 0.1 ps below 1 ns and to 1 ps above.

A model figure may be kinder than the flat one by 0.5 ps in hold (input hold
and the earliest clock-to-output) and by 2 ps in setup, and stricter by 25
ps (2% of the clk period).

4.1 Cause and fix
-----------------

The first models read hold kinder than flat timing at every corner, by up
to 3.2 ps for input hold (``scan_in[25]``) and 1.3 ps for the earliest
clock-to-output (``ahb_hrdata``). The top drives the model's clock pin as a
bare capacitance, while the block's clock ports have a long RC wire to the
first tree buffer. With the same driving cell and the same 8.38 fF, the
clock reached the top's model at 5.99 ps and the flat block's port at 8.49
ps (FF, ``hclk``), so every hold check in the top started 2.5 ps early::

    flat  8.38   17.74    8.49    8.49 ^ hclk (in)
    top   8.38   16.10    5.99    5.99 ^ hclk (in)

The models now get a hold guard band of 5 ps when they are written: every
hold constraint grows by 5 ps, and every early clock-to-output table (the
groups with an ``sdf_cond``) shrinks by 5 ps.

The following table gives the worst differences in ps (model against flat) before
and after the guard band. A positive figure means a model kinder than the
block.

====== ==================== ======= ======= ========= =========
Corner Figure               Kindest Kindest Strictest Strictest
                            before  after   before    after
====== ==================== ======= ======= ========= =========
SS     input setup          +1.8    +1.8    -15.3     -15.3
SS     input hold           +3.2    -1.8    -18.1     -23.1
SS     clock to output, max -0.2    -0.2    -2.3      -2.3
SS     clock to output, min +1.1    -3.6    -14.6     -19.4
TT     input setup          +1.2    +1.2    -9.4      -9.4
TT     input hold           +2.8    -2.2    -13.3     -18.3
TT     clock to output, max -0.1    -0.1    -2.3      -2.3
TT     clock to output, min +1.3    -3.4    -11.0     -15.8
FF     input setup          +1.7    +1.7    -3.2      -3.2
FF     input hold           +2.7    -2.3    -10.4     -15.4
FF     clock to output, max -0.1    -0.1    -1.8      -1.8
FF     clock to output, min +1.1    -3.6    -8.2      -12.9
====== ==================== ======= ======= ========= =========

309 inputs and 286 outputs were compared at each corner. ``scan_en`` and
``test_mode`` are held by case analysis and have no path, ``ahb_hreadyout``
and ``ahb_hresp`` are constant, and the unread inputs have none, in both
the top and the flat block. The kindest setup figures are ``hclk`` inputs
above 1 ns, where the report rounds to 1 ps.

4.2 Miss
--------

``hrst_n`` fails at every corner. The model times it to ``clk`` (latest
1,215.4 ps, earliest 97.3 ps at FF), where the flat block times it to
``hclk`` (2,192.0 and 45.0 ps), because the model leaves out the
exceptions that name inner pins (``set_max_delay`` and ``set_false_path
-hold`` to the synchronizer's first stage). The model is stricter, so it
is safe, but it binds a chip to a one-cycle ``clk`` path that the block
does not have. The check keeps it as a miss.

4.3 Release layout
------------------

The check was run again on the routed layout of run C (commit 2f9bd92,
``runs/release-signoff.rst``), with the three flat corners one after the
other beside the sign-off run. The abstract, the ports, the parasitics and
the SRAM listing passed as above (288 unannotated drivers, none with a
load). The following table gives the worst differences in ps, model against
flat, as the check prints them.

====== ==================== ===== ============= ============== ========= ==============
Corner Figure               Ports Worst         Port           Kindest   Kindest port
====== ==================== ===== ============= ============== ========= ==============
SS     input setup          309   -13.8         ``coef_data``  +1.2      ``ahb_hsize``
SS     input hold           309   +24.5         ``coef_data``  -3.7      ``rst_n``
SS     clock to output, max 286   +2.8          ``ahb_hrdata`` +0.1      ``lvl_valid``
SS     clock to output, min 286   -19.0         ``ahb_hrdata`` -3.7      ``ahb_hrdata``
TT     input setup          309   -7.1          ``coef_data``  +2.1      ``ahb_haddr``
TT     input hold           309   +18.4         ``coef_data``  -3.5      ``rst_n``
TT     clock to output, max 286   +2.4          ``ahb_hrdata`` +0.1      ``scan_out``
TT     clock to output, min 286   -15.2         ``ahb_hrdata`` -3.5      ``ahb_hrdata``
FF     input setup          309   -4.9          ``cost_ready`` +1.5      ``ahb_hsize``
FF     input hold           309   +14.8         ``coef_data``  -4.0      ``rst_n``
FF     clock to output, max 286   +1.9          ``ahb_hrdata`` -0.0      ``scan_out``
FF     clock to output, min 286   -13.1         ``ahb_hrdata`` -3.8      ``ahb_hrdata``
====== ==================== ===== ============= ============== ========= ==============

Two misses were reported. ``hrst_n`` misses at every corner, as in section
4.2. ``ahb_haddr[1]`` at TT reads an input setup limit of 2,452.0 ps in the
model against 2,449.9 ps flat, 0.1 ps beyond the 2 ps allowed. That figure
lies above 1 ns, where the report rounds to 1 ps, so the miss is within the
report's resolution, but it stands as reported. ``make check-views`` exits
with a failure on the release layout.

4.4 Release 1.1
---------------

Both misses of section 4.3 were fixed at their cause before the check was
run on the layout of release 1.1.

- ``ahb_haddr[1]``: the check took its figures from the timer's JSON report,
  which gives four digits, so figures above 1 ns came to 1 ps. It now reads
  the timer's path objects at full precision. On the release 1.0 layout the
  exact figures are 2,451.27 ps in the model against 2,449.94 ps flat, 1.33
  ps kinder, within the tolerance.
- ``hrst_n``: the model writer leaves out every exception that ends at an
  inner pin, and no statement of the exception that it keeps removes only
  the ``clk`` arc (a false path from the port removes the ``hclk`` arcs too,
  and beats the bound into the synchronizer in flat timing). The views step
  now removes ``hrst_n``'s ``clk`` arcs from the models
  (``scripts/lib_drop_arcs.py``), and the constraints state the exception
  from the port to ``clk``. The models then time ``hrst_n`` against
  ``hclk``: on the release 1.0 layout at SS, 1,998.1 ps latest and 65.6 ps
  earliest in the model against 1,997.3 and 59.3 flat.

On the gated layout the models read the input setup of eleven ``hclk``
inputs 2.00 to 2.17 ps kinder than flat timing at SS, TT and FF
(``ahb_hwdata[0]`` at SS: 2,352.48 ps against 2,350.32). The cause is the
one of section 4.1, the clock port's RC wire, which the model's clock pin
does not see: its ``hclk`` tree is 33 ps shorter than release 1.0's and
starts further from the port. The models now carry a setup guard band of 3
ps beside the hold band, and the check passed every table with it. The
following table gives the worst differences in ps, model against flat.

====== ==================== ===== ======= ================ ======= ================
Corner Figure               Ports Worst   Port             Kindest Kindest port
====== ==================== ===== ======= ================ ======= ================
SS     input setup          310   -10.99  ``ahb_haddr``    -0.83   ``ahb_hwdata``
SS     input hold           310   +24.60  ``ahb_haddr``    -3.67   ``coef_data``
SS     clock to output, max 286   +19.34  ``ahb_hrdata``   -0.04   ``scan_out``
SS     clock to output, min 286   -5.44   ``scan_out``     -2.80   ``ahb_hrdata``
TT     input setup          310   -7.74   ``ahb_haddr``    -0.97   ``ahb_haddr``
TT     input hold           310   +19.12  ``ahb_haddr``    -3.97   ``coef_data``
TT     clock to output, max 286   +13.93  ``ahb_hrdata``   -0.17   ``cost_data``
TT     clock to output, min 286   -9.27   ``ahb_hrdata``   -2.73   ``ahb_hrdata``
FF     input setup          310   -3.85   ``ahb_haddr``    -0.97   ``ahb_hwdata``
FF     input hold           310   +16.16  ``ahb_haddr``    -4.08   ``coef_data``
FF     clock to output, max 286   +11.28  ``ahb_hrdata``   -0.03   ``scan_out``
FF     clock to output, min 286   -10.50  ``ahb_hrdata``   -2.73   ``ahb_hrdata``
====== ==================== ===== ======= ================ ======= ================

The abstract written from the release 1.1 layout is the same file, byte for
byte, as the one written from release 1.0's (sha256 adae0eac...), and the
abstract, port, parasitics and SRAM tables passed as before. ``make
check-views`` exits with success on the release 1.1 layout.

4.5 Release 1.1, layout of commit 8e626eb
------------------------------------------

On the layouts of commits ec8e870 and 8e626eb the check missed at SS by
0.3 ps: the models read the input hold of ``ahb_haddr[6]`` and ``[7]``
25.2 and 25.3 ps stricter than flat timing (41.50 ps against 16.32 for
``[6]``), against 25 ps allowed.

Cause. The worst hold path of ``ahb_haddr[6]`` runs through the port buffer
and ``regs._053_`` (AO32x1), whose inputs A2 and A3 are on the same net.
The layout tool that writes the models times inputs that carry one signal
as switching together, and gave that gate's falling edge 32.2 ps where its
Liberty table gives 58.1 ps at the same slew and load (its ``report_dcalc``
of the arc names the cut). OpenSTA, which this check and sign-off run,
takes each input's arc alone and gave 48.9 ps. With every other figure of
the path within 0.2 ps in the two timers, the model's hold constraint came
out 16.7 ps higher, and the rest of the 25.3 ps is the 5 ps guard band and
the clock port's wire of section 4.1.

Fix. The session that writes the models now times each input alone
(``tools/view_settings.tcl``, read by ``flow/views.tcl``). In that session
the gate takes 48.9 ps, as in OpenSTA. The layout stages keep the tool's
default. The following table gives the worst differences in ps, model
against flat, on the layout of commit 8e626eb (rebuilt from a clean build
folder, the same DEF byte for byte), before and after.

====== ==================== ===== ========================= ======================
Corner Figure               Ports Worst before              Worst after
====== ==================== ===== ========================= ======================
SS     input setup          310   -9.82 ``ahb_haddr[7]``    -0.99 ``ctx_data[62]``
SS     input hold           310   +25.32 ``ahb_haddr[7]``   +8.54 ``ahb_haddr[0]``
SS     clock to output, max 286   +19.27 ``ahb_hrdata[6]``  +4.00 ``lvl_data[70]``
SS     clock to output, min 286   -18.25 ``ahb_hrdata[30]`` -3.06 ``scan_out[32]``
TT     input setup          310   -6.84 ``ahb_haddr[6]``    -1.06 ``cost_ready``
TT     input hold           310   +20.15 ``ahb_haddr[7]``   +8.34 ``scan_in[34]``
TT     clock to output, max 286   +13.67 ``ahb_hrdata[6]``  +3.81 ``scan_out[35]``
TT     clock to output, min 286   -14.48 ``ahb_hrdata[29]`` -2.80 ``scan_out[33]``
FF     input setup          310   -2.70 ``ahb_haddr[6]``    -1.06 ``cost_ready``
FF     input hold           310   +17.29 ``ahb_haddr[7]``   +8.21 ``cost_ready``
FF     clock to output, max 286   +10.78 ``ahb_hrdata[9]``  +3.70 ``lvl_tag[0]``
FF     clock to output, min 286   -11.48 ``ahb_hrdata[30]`` -2.51 ``scan_out[46]``
====== ==================== ===== ========================= ======================

The kindest figures did not move: -7.50 ps in input hold (``ctx_data[62]``)
and +0.12 ps in input setup at SS (``ahb_haddr[3]``), within the 0.5 ps and
2 ps allowed. Every table of the check passed and ``make check-views``
exits with success. The check took 14 minutes beside a sign-off run.

5 SRAM timing
=============

The SRAMs have a typical view only, read at every corner with a 10%
derate. Every port of the block is registered on the block's side. The
following table gives the ports whose timing paths end or start at an SRAM
pin, found by tracing each port's fan-out to its endpoints and each
output's fan-in to its startpoints.

========= ===== =====
Direction Ports SRAMs
========= ===== =====
input     0     0
output    0     0
========= ===== =====

No port figure of the three models therefore passes an SRAM.
What rests on the typical view is the flat timing that the chip's sign-off
reads from the netlist and the SPEF (every path into and out of the six
SRAMs), and the models' internal figures of each clock pin
(``minimum_period`` and the clock-tree arcs). These are estimates.

6 Not checked
=============

The models were compared in the functional mode only. The shift mode, and
with it ``scan_en``, was not timed against its model. The chip's real clock
drive was not modelled: the guard band covers the 2.5 ps seen with the
SDC's driving cell, not a weaker chip driver. Pin access from the notch was
not routed in a chip, the abstract has no antenna figures, and
``rdoq_func.sdc`` was not compared. The two SPEF files are equal, so the
minimum and maximum RC corners are not told apart.
