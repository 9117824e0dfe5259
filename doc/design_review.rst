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
the plan was made later, and its cases are listed as R2-1 to R2-5. Every
finding below was shown with a failing case. Each row names the testbench run
(``+test=NAME``) or the flow stage that covers it. A run marked *planned* is
not in place yet.

2 Findings
==========

The following table gives the findings of the first reading.

===== ======== ======================================== ============================================ ======================================
ID    Severity Failing case                             Fix                                          Covered by
===== ======== ======================================== ============================================ ======================================
DR-1  serious  The remaining-level rate was formed for   The loop selects one of 15 products for each  ``+test=directed`` (case a), checked
               each Rice parameter only, so a level      nonzero candidate, by base level 1 to 3 and   against the reference model
               after a group's first 2 was charged one   Rice parameter 0 to 4 (specification 4.6).
               bin too few, and a ninth nonzero
               coefficient a bin that is not coded.
DR-2  serious  Only floor, ceiling and zero were         The front end also forms D(F-1) and D(F+2),   ``+test=directed`` (case b)
               priced, so a sign-hiding change to F+2    and the stage after the loop prices l+1 and
               or F-1 had no cost.                       l-1 for the fixup (specification 4.6, 4.9).
DR-3  serious  About 93 finished 4x4 units wait behind   One record word per unit in the coefficient   ``+test=directed`` (case c),
               a 32x32 for in-order output, which would  ring, written when the unit finishes          ``+test=workload``
               need up to 19,000 flip-flops of records.  (specification 8.1).
DR-4  serious  Context loads and prefetch reads share    A four-word write queue per lane that writes  ``+test=ctx`` (case a),
               one SRAM port, so either the lanes stall  in cycles the reads leave free              ``+test=workload``
               or loads starve.                          (specification 8.2).
DR-5  minor    With two staging rows the next row lands  Three staging rows.                          ``+test=directed`` (case d)
               in a slot whose words are not written.
DR-6  serious  ``scan_en`` held constant in both modes   ``shift`` holds only ``test_mode``;           ``signoff run --early`` in CI
               left the shift-to-capture switch and      ``scan_en`` is timed as an input with its
               gated registers untimed.                  own buffer tree.
DR-7  serious  A synchronized ``hrst_n`` lost a write    ``hrst_n`` resets the AHB slave directly and  ``+test=reset_fabric``
               in the first cycle after reset, and a low ``ahb_hreadyout`` is high during reset.
               ``ahb_hreadyout`` in reset broke
               AHB-Lite.
DR-8  serious  Banks switched only on a CTU's first      Table numbers with per-lane bank states and   ``+test=ctx`` (cases b, c)
               unit, so a unit of the new CTU in another unfinished-unit counts; a load waits for a
               lane read a stale or half-written bank.   bank that may be overwritten.
DR-9  serious  An idle lane's clock gate stayed closed   The gate's enable is forced on during reset.  Four-state reset simulation
               through reset, leaving valid bits                                                      (*planned*), ``+test=ctx``
               unknown.
DR-10 serious  A reset in mid-unit made the next beat    Streams framed by ``coef_first`` and          ``+test=reset_compute``,
               look like a first beat.                   ``ctx_first``; discards up to the next first  ``+test=framing``
                                                         beat are counted.
DR-11 serious  M6 and M8 were both horizontal with no    Vertical M7 straps at the M8 pitch.           CI flow supply check, sign-off grid
               M7 straps, so the M9 pins reached
               nothing below.
DR-12 minor    The cell estimate left out the rate       Estimates recounted; the planned size is      First synthesis count (runs/)
               products and hold buffers.                taken from the first synthesis.
DR-13 minor    Lane 2's context SRAM could not sit       The three context SRAMs sit along the         CI floorplan check
               above its stripe under the notch.         notch's vertical edge.
DR-14 minor    The loop budget was about 235 ps short    Carry-save differences with one carry chain;  Context-loop slack script at SS
               at SS.                                    SLVT allowed in the loop.
DR-15 serious  A bank freed only when the last unit of   A 56-word table store in the loader takes     ``+test=workload``, ``+test=ctx``
               its CTU ends left two lanes idle behind   each load at once and writes it into every    (case d)
               one long unit.                            busy lane when its bank may be overwritten.
                                                         A lane takes new units only below 1,024
                                                         queued coefficients, and the order queue
                                                         holds 128 units (specification 5.3, 5.4, 6).
DR-16 serious  A last position pulled back into an       The fixup keeps two groups' change costs and  ``+test=directed`` (case e)
               earlier group changed that group's        redoes the last group after the decision.
               parity with no costs kept.
DR-17 minor    Sizing the core from post-repair area     The core is sized from synthesized cells and  CI floorplan check
               gave about 50% utilization.               macros at 54%.
===== ======== ======================================== ============================================ ======================================

The following table gives the cases of the second reading. All five held for
the plan as it stood.

===== ======== ======================================== ============================================ ======================================
ID    Severity Failing case                             Fix                                          Covered by
===== ======== ======================================== ============================================ ======================================
R2-1  serious  After three CTUs with no units, a unit    A CTU marker beat starts every CTU, empty     ``+test=ctx`` (case c)
               numbered 4 mod 4 = 0 found table 0 and    ones too, and a marker more than one CTU
               used a table four CTUs old.               ahead of the loader waits (specification
                                                         5.2).
R2-2  serious  Lane-to-lane copies: a table's only       No copies. Every table reaches every lane,    ``+test=ctx`` (case e)
               copies were overwritten before a busy     from the stream or from the loader's table
               lane copied it, which hung the block.     store, which keeps it until every lane owed
                                                         it has it (specification 5.3).
R2-3  serious  A 32x32 unit takes 129 ring words, so     32x32 records in two flip-flop entries per    ``+test=workload``, ``+test=ctx``
               two do not fit in 256 and large units     lane; such a unit is admitted with 128 free   (case e)
               run at about 2.6 coefficients per cycle.  words.
R2-4  serious  After ``rst_n`` alone the loader could    The table number travels with ``ctx_first``   ``+test=reset_compute``
               not tell which table a load held, so a    (``ctx_table``), and the entropy coder sends
               unit waited forever or used a later CTU's the table of the CTU that the next marker
               table.                                    starts.
R2-5  minor    With F >= 3 and zero kept, sign hiding    The front end forms D(1) and the fixup has    ``+test=directed`` (case f)
               had no cost for changing 0 to 1.          the cost of 0 to 1 at every position.
===== ======== ======================================== ============================================ ======================================

3 Changes to the plan
=====================

The fixes of R2-1 to R2-4 change the architecture: CTU markers on the
coefficient stream, a table number on the context stream, loads into every
lane without copies between lanes, and record entries for 32x32 units. A
table store in the loader was added later for DR-15 and has not had an
independent reading. An independent
reading of the changed plan found the cases R3-1 to R3-6 below.

The following table gives the findings of that reading.

===== ======== ======================================== ============================================ ======================================
ID    Severity Failing case                             Fix                                          Covered by
===== ======== ======================================== ============================================ ======================================
R3-1  serious  A table written only into the lanes free  Every table reaches every lane, from the      ``+test=workload``
               at its first beat pinned each dense CTU   stream or from the table store
               to one or two lanes, about 1.5            (specification 5.3).
               coefficients per cycle.
R3-2  serious  The loader could run two tables ahead of  A load of table t waits while the current     ``+test=ctx``
               the dispatcher and shift every later CTU  CTU is t - 2.
               onto the table four earlier.
R3-3  serious  After a compute reset the number of the   Markers after the first wait until a load     ``+test=reset_compute``
               last load was undefined, so empty CTUs    has ended since the reset (specification
               could shift the tables.                   5.2).
R3-4  serious  A discarded load left a half-written bank A discarded load leaves its banks with no     Loader unit tests; no case in the
               marked valid, and its resend was refused. table (specification 3.4).                  bench yet
R3-5  serious  With 40-bit wrapping sums a unit whose    Sums are exact, kept in 52 bits (specification ``+test=random`` (extreme
               empty total passes 2^40 was emptied.      4.1).                                        coefficients)
R3-6  minor    The down-change exception, a zero         Readings fixed in the specification (4.9);   ``+test=directed``
               coefficient below f, a marker beat        ``CTRL.SDH`` is changed only while idle.
               without ``coef_last`` and the time a
               change of ``CTRL.SDH`` applies had two
               readings each.
===== ======== ======================================== ============================================ ======================================
