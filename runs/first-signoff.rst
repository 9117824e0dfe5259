.. ==========================================================================
.. first-signoff.rst: record of the first routed layout and sign-off
.. ==========================================================================

================================
First routed layout and sign-off
================================

1 Flow
======

The placed layout was taken through every stage to GDS for the first time:
clock trees, global route, detailed route on M2 to M7, an ECO of timing on
the extracted routed wires, fill, the GDS merge and the hand-off views.
``make signoff`` then ran the project's own checks and the whole sign-off
command in both modes at SS, TT and FF. Two runs were made, each rebuilding
the stages whose inputs had changed, with 8 layout threads and 4 sign-off
jobs.

====== ======== =================================================================
Run    Commit   Change
====== ======== =================================================================
A      df800a9  first whole run
B      b3a6c16  scan ports keep their buffers; structure and crossing entries
====== ======== =================================================================

The layout stages take about six minutes together and the sign-off run
about 90 minutes, of which the router's own check takes 87 (run A).

2 Global route
==============

On the scripts of the clock-tree stage, 47 gcells overflowed by one track
each, most of them in the middle of the die where the three lanes' outputs
meet the output merge (``global_route_map.txt``). The first global placement
now spreads cells where routes would crowd, which left 10 gcells. Run A,
with the port buffers of section 4, had 28 and run B 14, each over by one
track. They lie at the corners of lane 1's coefficient SRAM (x = 156 and
173 um, y = 71 to 86 um), where the macro's obstruction halves the
horizontal capacity of a gcell, and in the middle of the die.

The detailed router closed all of them in its fifth round. Detailed routing
was started with this overflow left, because it is one track in under 0.02%
of the gcells and the router's check had no marker on it.

3 Detailed route
================

The router reports 420 violations, every one of them between a pin on the
notch's inner edges and the notch, which it takes for an obstruction
(``ctx_data`` on M4, ``lvl_data`` on M5). Sign-off's routing check reads the
die's outline and passed (6 of 6 items), so the count is not a fault of the
layout. The router's message is kept in ``tools/README.rst``.

4 Timing on the routed wires
============================

The first reports after routing showed a hold miss of 34 ps at the context
SRAMs' data inputs, which sign-off did not see. Those reports had no wire
parasitics at all: the timer took none from the extraction (191,168
unannotated drivers). Extraction now reaches the timer through a SPEF file,
and its figures then came within 1 ps of sign-off's at FF (+1.7 against
+0.9 ps on the same layout).

The ECO stage repairs setup and hold on those extracted wires with a hold
margin of 5 ps, reroutes only the nets of changed or moved cells, and
leaves the rest of the routing as it was.

================================ ============== ==============
Figure (run B)                   Before ECO     After ECO
================================ ============== ==============
Setup WNS at SS                  +26.2 ps       +26.2 ps
Hold WNS at FF                   -1.0 ps        +9.0 ps
Nets routed again                               1,682
Router violations (notch pins)   420            420
================================ ============== ==============

5 Sign-off, run A
=================

Run A passed 25 checks and failed three. The verdict line read::

    SIGNOFF FAIL rdoq (not signed off): 25 passed; failed: structure,
    crossings, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The failures and their fixes:

- ``electrical``: ``port_buffers`` first named 145 ports that meet logic with
  no buffer between. Each port now meets a buffer of its own before
  placement repair (308 input and 286 output buffers). In run A the check
  still named ``scan_out[0]``, because the scan reorder after the tree had
  joined the port straight to its new last flip-flop. The reorder now ends
  each chain at the output's buffer and starts it behind the input's.
- ``structure``: ``ahb_hreadyout`` and ``ahb_hresp`` are constant, since every
  transfer completes with zero wait states and an OKAY response, and 41
  inputs are unread (``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize[2]``,
  ``ahb_htrans[0]``, ``ahb_hwdata[31:1]`` and ``test_mode``). Both are what the
  interface specifies, and they are listed under ``[[allow]]`` with the
  reason.
- ``crossings``: 167 crossings had no entry. The register block's toggle
  handshakes, both resets, the counter snapshot and the configuration value
  are now listed under ``[[crossing]]``.

The following lines are from the report of run A::

    PASS  slack        36 of 36 items passed, 2323 s
    PASS  clocks       16 of 16 items passed, 4606 s
    PASS  routing      6 of 6 items passed, 5193 s
    PASS  drc          3 of 3 items passed, 3173 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 1075 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  ir           2 of 2 items passed, 2254 s
    PASS  rtl          7 of 7 items passed, 1836 s
            note: not a full proof: 805 of 110382 compare points rest on 20000 random cycles
    PASS  mutants      3 of 3 items passed, 3671 s

The project's own checks all passed in run A: context-loop slack at SS
+59.4 ps, the ten layout checks, the scan shift of the routed netlist, the
four-state reset check and the equivalence of the routed netlist.

6 Sign-off, run B
=================

Run B passed the three checks that run A failed: structure (7 of 7, with
the two constant outputs and 41 unread inputs listed), crossings (9 of 9)
and electrical (13 of 13). Its verdict line read::

    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The following table gives the main figures of both runs. Slacks are
sign-off's, on its own extraction, with 5% derates.

==================================== ================ ================
Figure                               Run A (df800a9)  Run B (b3a6c16)
==================================== ================ ================
Setup WNS, func at SS                +36.0 ps         +33.0 ps
Setup TNS, func at SS                0                0
Hold WNS, func at FF                 +8.9 ps          +8.8 ps
Hold WNS, func at TT                 not read         +16.3 ps
Setup WNS, shift at SS               not read         +4.34 ns
Context loop at SS (own script)      +59.4 ps         +59.4 ps
Global route overflow                28 gcells        14 gcells
Sign-off DRC and routing markers     0                0
Standard-cell area                   27,966 um2       27,999 um2
Synthesized cells                    164,751          164,751
Power (workload, TT)                 89.4 mW          88.9 mW
Static IR drop, VDD and VSS          not kept         1.68%, 2.55%
Coefficients per cycle (workload)    2.909            2.909
==================================== ================ ================

The project's own checks passed again in run B: context-loop slack +59.4 ps,
the ten layout checks (SLVT 5.7% of 182,385 cells, utilization 61.7% of the
L core), the scan shift of all 48 chains of the routed netlist, the
four-state reset check and the equivalence of the routed netlist.

The following lines are from the report of run B::

    PASS  slack        36 of 36 items passed, 2675 s
    PASS  electrical   13 of 13 items passed, 2659 s
    PASS  crossings    9 of 9 items passed, 370 s
    PASS  structure    7 of 7 items passed, 119 s
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 41
    PASS  ir           2 of 2 items passed, 2458 s
    PASS  drc          3 of 3 items passed, 3593 s
    PASS  routing      6 of 6 items passed, 5896 s
    figures: ... power_mw=88.929 period_ns=1.25 setup_slack_ns=0.033037
    hold_slack_ns=0.008755 ...

7 Not checked
=============

The DRC deck ran on a sample of 125 of the die's 621 windows, as sign-off
draws them. The SRAMs have a typical view only, so every path through them
and their power are estimates. Glitch power is not counted. The residual
global-route overflow was not removed before detailed routing (section 2).
