.. ==========================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ==========================================================================

==============================
Cayuga-RDOQ plan review
==============================

1 Scope
=======

The plan was read against the statement of work by readers who had no part in
it, each working concrete cases through it step by step. A second reading of
the plan was made later (R2-1 to R2-5), and a third reading of the changed
plan after the fixes of the second (R3-1 to R3-6). The clock gating of
release 1.1 (specification, section 12) changed the clock architecture and
was read once more before its RTL was written (R5-1 to R5-10), and so was
the counter clear of release 1.2 (specification, section 14) before its patch
was written (R6-1 to R6-7). Every finding below was shown with a failing
case. Each row names the testbench run (``+test=NAME``),
the check or the flow stage that covers it.

2 First reading
===============

The following table gives the findings of the first reading.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The remaining-level rate was formed for each Rice parameter only, so a level after a group's first 2 was charged one bin too few, and a ninth nonzero coefficient a bin that is not coded.
     - The loop selects the remaining-level cost by base level 1 to 3 and Rice parameter 0 to 4 (specification 4.6).
     - ``+test=directed`` (case a), checked against the reference model
   * - DR-2
     - serious
     - Only floor, ceiling and zero were priced, so a sign-hiding change to F+2 or F-1 had no cost.
     - The front end also forms D(F-1) and D(F+2), and the stage after the loop prices l+1 and l-1 for the fixup (specification 4.6, 4.9).
     - ``+test=directed`` (case b)
   * - DR-3
     - serious
     - About 93 finished 4x4 units wait behind a 32x32 for in-order output, which would need up to 19,000 flip-flops of records.
     - One record word per unit in the coefficient ring, written when the unit finishes (specification 8.1).
     - ``+test=directed`` (case c), ``+test=workload``
   * - DR-4
     - serious
     - Context loads and prefetch reads share one SRAM port, so either the lanes stall or loads starve.
     - A four-word write queue per lane that writes in cycles the reads leave free (specification 8.2).
     - ``+test=ctx`` (case a), ``+test=workload``
   * - DR-5
     - minor
     - With two staging rows the next row lands in a slot whose words are not written.
     - Three staging rows.
     - ``+test=directed`` (case d)
   * - DR-6
     - serious
     - ``scan_en`` held constant in both modes left the shift-to-capture switch and gated registers untimed.
     - ``shift`` holds only ``test_mode``, and ``scan_en`` is timed as an input with its own buffer tree.
     - ``signoff run --early`` in CI
   * - DR-7
     - serious
     - A synchronized ``hrst_n`` lost a write in the first cycle after reset, and a low ``ahb_hreadyout`` in reset broke AHB-Lite.
     - ``hrst_n`` resets the AHB slave directly and ``ahb_hreadyout`` is high during reset.
     - ``+test=reset_fabric``
   * - DR-8
     - serious
     - Banks switched only on a CTU's first unit, so a unit of the new CTU in another lane read a stale or half-written bank.
     - Table numbers with per-lane bank states and unfinished-unit counts, and a load waits for a bank that may be overwritten.
     - ``+test=ctx`` (cases b, c)
   * - DR-9
     - serious
     - An idle lane's clock gate stayed closed through reset, leaving valid bits unknown.
     - The gate's enable is forced on during reset.
     - ``make xcheck`` (four-state reset and traffic), ``+test=ctx``
   * - DR-10
     - serious
     - A reset in mid-unit made the next beat look like a first beat.
     - Streams framed by ``coef_first`` and ``ctx_first``, and discards up to the next first beat are counted.
     - ``+test=reset_compute``, ``+test=framing``
   * - DR-11
     - serious
     - M6 and M8 were both horizontal with no M7 straps, so the M9 pins reached nothing below.
     - Vertical M7 straps at the M8 pitch.
     - CI flow supply check, sign-off grid (not run yet)
   * - DR-12
     - minor
     - The cell estimate left out the rate products and hold buffers.
     - The planned size is the first synthesis count (specification 9).
     - ``runs/first-synthesis.rst``, ``runs/second-placement.rst``
   * - DR-13
     - minor
     - Lane 2's context SRAM could not sit above its stripe under the notch.
     - The three context SRAMs sit side by side west of the notch.
     - CI floorplan check
   * - DR-14
     - minor
     - The loop budget was about 235 ps short at SS.
     - Carry-save differences with one carry chain, and SLVT allowed in the loop.
     - Context-loop slack report at placement (+83.7 ps)
   * - DR-15
     - serious
     - A bank freed only when the last unit of its CTU ends left two lanes idle behind one long unit.
     - A 56-word table store in the loader takes each load at once and writes it into every busy lane when its bank may be overwritten. A lane takes new units only below 1,024 queued coefficients, and the order queue holds 128 units (specification 5.3, 5.4, 6).
     - ``+test=workload``, ``+test=ctx`` (case d)
   * - DR-16
     - serious
     - A last position pulled back into an earlier group changed that group's parity with no costs kept.
     - The fixup keeps two groups' change costs and redoes the last group after the decision.
     - ``+test=directed`` (case e)
   * - DR-17
     - minor
     - Sizing the core from post-repair area gave about 50% utilization.
     - The core is sized from synthesized cells and macros at 54%.
     - CI floorplan check

3 Second reading
================

The following table gives the cases of the second reading. All five held for the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - After three CTUs with no units, a unit numbered 4 mod 4 = 0 found table 0 and used a table four CTUs old.
     - A CTU marker beat starts every CTU, empty ones too, and a marker more than one CTU ahead of the loader waits (specification 5.2).
     - ``+test=ctx`` (case c)
   * - R2-2
     - serious
     - Lane-to-lane copies: a table's only copies were overwritten before a busy lane copied it, which hung the block.
     - No copies between lanes. Every table reaches every lane, from the stream or from the loader's table store, which keeps it until every lane owed it has it (specification 5.3).
     - ``+test=ctx`` (case e)
   * - R2-3
     - serious
     - A 32x32 unit takes 129 ring words, so two do not fit in 256 and large units run at about 2.6 coefficients per cycle.
     - 32x32 records in two flip-flop entries per lane, and such a unit is admitted with 128 free words.
     - ``+test=workload``, ``+test=ctx`` (case e)
   * - R2-4
     - serious
     - After ``rst_n`` alone the loader could not tell which table a load held, so a unit waited forever or used a later CTU's table.
     - The table number travels with ``ctx_first`` (``ctx_table``), and the entropy coder sends the table of the CTU that the next marker starts.
     - ``+test=reset_compute``
   * - R2-5
     - minor
     - With F >= 3 and zero kept, sign hiding had no cost for changing 0 to 1.
     - The front end forms D(1) and the fixup has the cost of 0 to 1 at every position.
     - ``+test=directed`` (case f)

4 Third reading
===============

The fixes of R2-1 to R2-4 changed the architecture: CTU markers on the
coefficient stream, a table number on the context stream, loads into every
lane without copies between lanes, and record entries for 32x32 units. An
independent reading of the changed plan found the cases below. The table
store in the loader was added after that reading for DR-15 and R3-1, and a
fourth reading of the context-table handling with the store found the cases
R4-1 to R4-7 in section 5.

The following table gives the findings of the third reading.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - serious
     - A table written only into the lanes free at its first beat pinned each dense CTU to one or two lanes, about 1.5 coefficients per cycle.
     - Every table reaches every lane, from the stream or from the table store (specification 5.3).
     - ``+test=workload``
   * - R3-2
     - serious
     - The loader could run two tables ahead of the dispatcher and shift every later CTU onto the table four earlier.
     - A load of table t waits while the current CTU is t - 2.
     - ``+test=ctx``
   * - R3-3
     - serious
     - After a compute reset the number of the last load was undefined, so empty CTUs could shift the tables.
     - Markers after the first wait until a load has ended since the reset (specification 5.2).
     - ``+test=reset_compute``
   * - R3-4
     - serious
     - A discarded load left a half-written bank marked valid, and its resend was refused.
     - A discarded load leaves its banks with no table (specification 3.4).
     - ``+test=ctx +cut`` (loads cut and sent again)
   * - R3-5
     - serious
     - With 40-bit wrapping sums a unit whose empty total passes 2^40 was emptied.
     - Sums are exact, kept in 52 bits (specification 4.1).
     - ``+test=random`` (extreme coefficients)
   * - R3-6
     - minor
     - The down-change exception, a zero coefficient below f, a marker beat without ``coef_last`` and the time a change of ``CTRL.SDH`` applies had two readings each.
     - Readings fixed in the specification (4.9, 3.1), and ``CTRL.SDH`` is changed only while idle.
     - ``+test=directed``, ``+test=framing``

5 Fourth reading
================

The following table gives the findings of the fourth reading.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - serious
     - After a compute reset, a marker taken at the port is lost and the coder resends an older table. The marker rule also accepted (c - l) mod 4 = 2, so the dispatcher could run two CTUs ahead of the loader, and a later CTU was priced with a table four CTUs old, or the block stopped with both readies low.
     - A later marker is accepted only when (c - l) mod 4 is 0 or 3, and before the first marker after a reset a load goes only into banks that hold no table, so the loader is at most one table ahead (specification 5.2, 5.3).
     - ``+test=marker_reset`` (three markers lost in compute resets, tables sent again), ``+test=latency``, ``+test=reset_compute``
   * - R4-2
     - serious
     - A bank marked stale keeps a table four CTUs old under a live number, and the dispatch rule read literally would give it units.
     - The RTL gives units only to current banks. The specification now says valid, not stale and numbered c (5.4).
     - ``+test=ctx`` (cases c, e)
   * - R4-3
     - serious
     - A malformed marker (``coef_ctu`` without ``coef_last``) was dropped as one stray beat, and the units of its CTU were then accepted under the previous CTU's table.
     - After a malformed marker the dispatcher drops and counts beats up to the next well-formed marker, which still waits for the marker rule (specification 3.1). The model does the same.
     - ``+test=marker_malformed`` (four malformed markers, dropped units, counters read while the next marker waits)
   * - R4-4
     - minor
     - The interface's row for a load into a bank in use contradicted the two-ahead rule and the busy store.
     - Row corrected (interface, section 3).
     - Document only
   * - R4-5
     - minor
     - The specification did not say when a unit enters or leaves the unfinished-unit count, and a cut unit counted at its first beat would never leave it.
     - Stated: counted at its last word, released when its table is no longer read, and a marker waits for every word of the previous CTU (5.3).
     - ``+test=framing``, ``+test=random +stray``
   * - R4-6
     - minor
     - It was undefined whether a discarded load ends a load for the marker rule.
     - Only a complete load ends a load and sets l (5.3).
     - ``+test=ctx +cut``
   * - R4-7
     - minor
     - The sizing argument of the 128-entry order queue counted ring capacity wrongly.
     - Restated as the 4x4 units that two lanes process behind one 32x32 unit (6).
     - ``+test=workload``

6 Reading of the clock gating plan
==================================

The plan of section 12 of the specification was read with the statement of
work and the rest of the specification by a reader who had no part in it.
The reader found no case in which a port would change, and reported the
following.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5-1
     - serious
     - The plan showed no power figure. Registers and clock tree must fall from 46.6 to 33.3 mW, about 0.68 uW for every held register, against about 1.08 uW that gating can save.
     - Expected savings stated from the measured 0.95 uW and 0.2 uW per register, and checked on the first gated layout (12.6).
     - Power record of release 1.1 (``runs/clock-gating.rst``)
   * - R5-2
     - serious
     - The enable budget lost 142 ps against a data input, not 100, so an enable with 110 ps of slack at its 1.0 multiplexer ends near -7 ps.
     - Budget restated (about 1,035 ps at SS). The gating check after placement decides, and an enable under 50 ps of slack is listed and fixed at its cause (12.5).
     - Gating check at SS in the flow's reports and sign-off's timing
   * - R5-3
     - minor
     - ``last_zero`` and ``last_one`` start paths into ``rate_q`` within 10 ps of the worst setup path of release 1.0, and a gate takes common-path credit from them.
     - Those paths are compared with release 1.0 after placement (12.5).
     - ``runs/clock-gating.rst``, worst setup paths
   * - R5-4
     - minor
     - Shift links between registers of two gates (``u_cost.slot`` to ``last_table``, +10.3 ps in 1.0) lose about 6 ps of common-path credit at FF.
     - Chains pass through every register of one gate before the next (12.1).
     - Scan reorder report and hold at FF in sign-off
   * - R5-5
     - minor
     - ``cost_ready`` was given a 500 ps input delay in the enable budget, where the constraints give 680 ps.
     - Corrected, about 355 ps left (12.5).
     - Gating check of the cost skid's gate
   * - R5-6
     - minor
     - Section 2.2 forced every gate open in reset, 12.4 only those of registers with a reset. Read by 2.2, ``ctx_table`` would load in every reset cycle.
     - Section 2.2 now refers to 12.4.
     - ``make lockstep`` (resets alone and in mid-traffic)
   * - R5-7
     - minor
     - The reason given for leaving groups under 12 registers ungated was wrong: an 8-register group held 90% of the time saves more than its gate costs.
     - 12 is stated as a chosen threshold, and the power it leaves (about 0.5 mW) is given (12.2, 12.3).
     - Document only
   * - R5-8
     - minor
     - The counter snapshot (160 registers at ``clk``) met the rule and was in neither table.
     - Listed with the crossings as ungated (12.3).
     - Sign-off ``crossings``
   * - R5-9
     - minor
     - The interface gave ``scan_in`` and ``scan_out`` as 32 bits, where the RTL and the constraints have 48.
     - Interface corrected.
     - Document only
   * - R5-10
     - minor
     - Nothing tied the gated RTL to release 1.0: equivalence proves the netlist equal to the new RTL, not to release 1.0.
     - Lockstep bench against release 1.0 (section 13), and the gated netlist checked for equivalence against release 1.0's RTL where the checker can take it.
     - ``make lockstep``, ``runs/clock-gating.rst``


7 Reading of the counter clear
==============================

The clear of release 1.2 adds a register bit and a message on the
configuration crossing. The specification and interface changes were read
with the rest of the specification and the crossing RTL of release 1.1, and
the first two findings were reproduced in a simulation of that RTL with the
planned clear logic beside it. The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R6-1
     - serious
     - A ``CLEAR`` written in the first ``hclk`` cycle after ``hrst_n`` rises was dropped, because the fabric's view of the compute reset is itself reset by ``hrst_n`` and reads "in reset" for two more cycles. The interface said that such a clear takes effect.
     - A write wins over the drop of the pending flag, and a real compute reset still drops it one cycle later (14.2). The interface row for a write during a compute reset now says that the clear is dropped if ``COMPUTE_RESET`` still reads 1 in the cycle after the write.
     - ``clear_after_fabric_reset`` and ``clear_after_compute_reset`` in the testbench
   * - R6-2
     - serious
     - The plan gave no priority between events on one edge. A pipelined ``CLEAR`` write on the edge that sends the previous toggle was lost if the send won. A second clear's toggle on the edge of a counter copy left one copy awaited if the decrement won. A decrement at 0 wrapped to 3 with ``CLEAR`` never written, so ``CFG_BUSY`` read 1 most of the time.
     - Priorities written in 14.2: the write sets the flag over the send, a toggle with the clear sets the count to 2 over a decrement, and the count is lowered only when it is not 0.
     - ``clear_twice`` and ``clear_in_crossing``; held-data checks on the count; ``make lockstep`` against release 1.1
   * - R6-3
     - minor
     - The read rule said that every read after ``CFG_BUSY`` falls holds only counts after the clear, but a clear dropped by a compute reset leaves drops counted between the end of that reset and the write.
     - The rule now says after the clear, or after the end of the compute reset that dropped it (interface, section 2).
     - ``clear_after_compute_reset``
   * - R6-4
     - minor
     - The 72-cycle bound on ``CFG_BUSY`` did not cover a clear written behind a crossing already in flight (80 cycles), and did not say from which write it ran.
     - 2 x 8 + 2 x 32 = 80 ``hclk`` cycles from the last ``CTRL`` write (interface, section 2).
     - ``clear_read``, bound checked in the testbench
   * - R6-5
     - minor
     - The counted event was not defined. A dropped 32x32 unit adds all its beats when it is dropped, and the drop counters add one cycle after the drop is decided, so a bench could not tell which event the clear may lose.
     - A counter's event is the amount that its register adds at one edge (14.2, interface section 2).
     - ``clear_count`` (assertion inside the design) and ``clear_read``
   * - R6-6
     - minor
     - Several rules can't be seen at the ports: the counters at 0 after the clear's edge, the one-cycle clear, the two copies awaited.
     - Checked by assertions bound inside the design in the held-data build, and at the ports by windows between the write and the fall of ``CFG_BUSY``, an exact 0 after a clear with no traffic, and either outcome where the rule allows two.
     - ``make held-checks``; the clear cases of the testbench
   * - R6-7
     - minor
     - The claim that release 1.2 equals 1.1 with ``CLEAR`` never written held only if the lockstep bench kept ``ahb_hwdata[1]`` at 0 in ``CTRL`` writes and allowed the revision of ``ID``. The timing models also change at ``ahb_hrdata[0]`` and ``ahb_hrdata[4]``.
     - Both stated in 14.4.
     - ``make lockstep`` against commit ffcf416; the views check on the ECO's layout

8 Reading of the clock tree and the spare cells
===============================================

Release 1.3 rebuilds the layout with a new clock tree, hold repair and
spare cells (specification, sections 15 and 16). One fresh reading took
those sections with the rest of the specification and the flow scripts
that implement them, timed the SRAM paths of attempt 6's routed layout one
corner at a time, and worked one metal-only change with a spare group
through the checks. The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R7-1
     - serious
     - Sign-off's goal asks for at least +30 ps of setup at SS, and no step aimed at it: only the loop registers carried a reserve. Attempt 6 ended at +23.6 ps on the flow's own report, with 7 of its 10 worst paths under +30 ps.
     - The setup goal and the relation between the flow's report and sign-off's figure are stated in section 15.8, from a sign-off run of the slack check on the candidate layout.
     - ``signoff run --only slack`` on the candidate; the record run
   * - R7-2
     - minor
     - The evening of the gates only works one way: every gate starts as the smallest cell, so an early gate can never be slowed by sizing, and the level move was tested only on the gate that moved.
     - Section 15.2 says so. A level move is kept only if the moved gate then lies inside the band, and none was kept in the candidate's run. The skew target is listed as missed where it is (section 15.8).
     - ``make clock-skew``; the record of the clock tree recovery, section 2
   * - R7-3
     - minor
     - The SRAM lead was set against the mean of the launch registers and before the gates were evened, so one routed write-data pin of lane 0's context SRAM saw its SRAM clock 4.8 ps after its own launch register. The specification gave 55 ps of SRAM hold, where the derate scales delays and the check is 50 ps, and "several hundred ps" of input setup margin, where it is about 150 ps.
     - Figures corrected (section 15.3). Hanging the buffers after the evening, against the earliest launch register, was tried (attempt 11 of the record): the buffers went a level higher, loaded the upper nets, and skew rose to 42.2 ps with 11 ps less setup, so the order stands and hold repair mends the pins that the mean leaves short. Section 15.3 says so.
     - hold at FF in sign-off's slack check; the clock diagnosis of the candidate
   * - R7-4
     - serious
     - A metal-only change that uses a spare flip-flop as section 16.5 said failed ``layout-checks`` (a used spare is not free) and the scan simulation (the flop count left out every ``spare_`` name), and could only pass by editing frozen scripts. Leaving the flip-flop off the chains made an unscanned register that no check saw.
     - A change lists its used spares in ``flow/spare_used.txt``. The layout checks exempt the listed spares from the free rules and require each listed flip-flop on a chain, and the scan simulation counts the listed flip-flops (section 16.5 and 16.7). The option of leaving a flip-flop off the chains is struck.
     - ``make layout-checks`` with an empty list and with a listed spare (section 16.7)
   * - R7-5
     - minor
     - Hanging a spare flip-flop's clock on a leaf up to 36 um away adds about 7 fF to that leaf and moves its registers by about 3.5 ps at SS, while section 16.5 asked to time only the new paths.
     - Section 16.5 asks for the whole design to be timed at both corners in both modes, and for the skew check to be run, after any clock connection.
     - the own checks and sign-off of the later change
   * - R7-6
     - minor
     - The hold-cell target of 2,500 rests on the layout tool's option that pads only the ends under the margin. The fallback is plain hold repair, which took 3,318 to 4,464 cells.
     - Section 15.5 says so, and ``tools/README.rst`` names the option.
     - ``make hold-cells``
   * - R7-7
     - minor
     - The power goal of at most 63.6 mW is below release 1.2's 63.62 mW, so a layout at release 1.2's power fails it.
     - Kept as asked: release 1.3 must save at least 0.03 mW, which the removal of about 2,900 hold cells is expected to give. Section 15.8 gives the measured figure.
     - sign-off's power check and goal
   * - R7-8
     - minor
     - Sums in sections 15.1 and 15.6 did not add up: the loop's loss, the SRAM row and the hold cells of other register inputs.
     - Corrected from the record, with the capture registers' setup times (8.1 ps) named as the rest of the loop's loss.
     - the record of the clock tree recovery, section 1

9 Reading of the late-gate step
===============================

The routed repair of release 1.3 swaps clock gates whose registers end
late to the LVT cell of the same outline (specification, section 15.2).
One fresh reading took that paragraph with sections 15 and 16, the routed
repair's scripts and the reports of the layout before the step, and read
the gate cells' tables at each corner. Nothing was run on a layout for it.
The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R7-9
     - serious
     - The step took the skew row out of the pending list on the flow's own figure alone. Section 15.8 and the record still gave the sign-off figures of the layout without the step, and the 1,557 registers that now launch earlier (2.5 to 6 ps at FF and TT by the tables) had not been timed by sign-off, with hold at FF 0.6 ps over its goal.
     - A whole sign-off run with ``--record`` on the layout with the step renewed ``runs/signoff.csv``, section 15.8 and the record, and ``make check-views`` ran on it.
     - the record run of the clock tree recovery, section 3
   * - R7-10
     - minor
     - The 30 ps window cannot be met: the free tree's registers alone spread over 31.3 ps at SS, and after the step the latest flip-flop (364.4 ps) is one of them. The margin to the target is 3.6 ps, not 5, and the step printed nothing when the window was missed.
     - Section 15.2 states the free tree's spread as the floor and the margin of 3.6 ps. The step prints by how much the window is missed, and the skew check judges the result.
     - ``make clock-skew``; the routed repair's log
   * - R7-11
     - minor
     - The step neither checked that a swap kept the earliest flip-flop in place nor undid one. A lane's main gate spreads 17 to 23 ps over its own registers and carries nested gates, so swapping it could clock registers ahead of the free tree and widen the skew at the low end. A gate already in LVT was reported as having no twin.
     - A swap that would clock any flip-flop ahead of the earliest one is undone, with every flip-flop timed again so that nested gates' registers count. A gate that is not of RVT is reported as such. With a window of 20 ps on the routed layout, four swaps were undone, among them the main gates of lanes 0 and 1, which would have clocked flip-flops at 325.4 and 326.2 ps.
     - the routed repair's log; the run with a 20 ps window in the record, section 2
   * - R7-12
     - minor
     - The swap changes the threshold implant, a base layer. A later change that reused the routed repair would swap any gate that it made late, and a metal-only change cannot win skew back this way.
     - Section 16.5 asks a metal-only change to leave the step out and keep within the 3.6 ps left to the target. Sign-off's frozen check against the released layout, as release 1.2's change used it, counts a cell whose master changed.
     - sign-off's frozen check of a later change

10 Reading of the counter freeze
================================

Release 1.4 adds ``CTRL.FREEZE`` as a metal-only change with spare cells
(specification, section 17). One fresh reading took sections 17.1 to 17.7
with sections 2, 14, 15.4 and 16, the interface rows of release 1.4, the
RTL patch and the ECO's edit script. It checked the planned gates against
the routed netlist of release 1.3 by evaluating their cones, with the
access word, the read qualifier and ``FREEZE`` enumerated and 20,000 random
states of the other inputs. The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R8-1
     - serious
     - The edit script took the ``ID`` select as an AND3 of the inverted word bits 0 and 1. Two cells match, and neither decodes word 0: the nearer one decodes word 4 (``UNITS_IN``). Narrowed to it, every ``UNITS_IN`` read would return bit 4 at 0 and bit 5 at 1, and ``ID`` would still read 0x5244_0113.
     - The ``ID`` select is the AND2 of the ``CTRL`` upper-word select and the inverted word bit 0, and bit 5 takes the existing NAND2 of that select and the read qualifier as the inverted ``ID`` read, which frees one spare (13 in all). Sections 17.3 and 17.4 and the list of used spares follow.
     - sign-off's equiv and rtl checks and the equivalence proof of the ECO's netlist; ``freeze_registers`` reads ``ID`` and every counter
   * - R8-2
     - minor
     - A ``CLEAR`` with ``FREEZE`` at 0, then ``FREEZE`` = 1 written while ``CFG_BUSY`` is still 1: the awaited copies are dropped, so ``CFG_BUSY`` stays 1. The interface's bounds (``CFG_BUSY`` within 80 cycles of the last ``CTRL`` write, reads at most 32 cycles old) did not say that they hold for ``FREEZE`` at 0, and the ordering table had no row for the case.
     - The interface, section 2, states both bounds for ``FREEZE`` at 0, and section 3 gains the row, with ``CFG_BUSY`` falling within 2 x 32 cycles of the write that returns ``FREEZE`` to 0.
     - ``freeze_clear``
   * - R8-3
     - minor
     - The hold estimate of ``ahb_hwdata[2]`` to the ``FREEZE`` data input was +60 ps. The model path's two gates take 51.2 ps at FF and the new path's three gates and wire about 50 ps, so about +25 ps is left.
     - Section 17.6 gives about +25 ps and names the path. The routed ECO reads +20.8 ps on it at FF with the layout's own extraction.
     - the route stage's report of the spares' pins; sign-off's slack check
   * - R8-4
     - minor
     - Section 17.4 said that each gate takes the nearest free spare of its type, but group 2 holds nearer spares for the read gates of bits 2, 4 and 5 (49 to 61 um against 66 to 67 um).
     - Section 17.4 states the real rule: groups are chosen by function so that gates that feed each other share one, and the read terms stay in group 14 at a cost of a few picoseconds against 400 ps of slack.
     - the route stage's report of the spares' pins
