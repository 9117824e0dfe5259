.. ==========================================================================
.. interface.rst: ports, registers and ordering rules of rdoq
.. ==========================================================================

==================================
Cayuga-RDOQ interface
==================================

1 Ports
=======

Every port belongs to one interface and carries its prefix. The stream ports
are registered at the boundary, so every ready and valid output is a
flip-flop output and no path runs from an input port to an output port. Data
formats are given in the block specification, section 3.

1.1 Clocks, resets and test
---------------------------

The following table gives the clock, reset and test ports.

=============== ===== ======== ===================================================
Port            Dir   Width    Description
=============== ===== ======== ===================================================
``clk``         in    1        compute clock, 1.25 ns
``rst_n``       in    1        compute reset, active low, synchronous to ``clk``
``hclk``        in    1        fabric clock, 2.5 ns
``hrst_n``      in    1        fabric reset, active low, synchronous to ``hclk``
``scan_en``     in    1        scan shift enable
``test_mode``   in    1        test mode, 0 in functional operation
``scan_in``     in    48       scan chain inputs
``scan_out``    out   48       scan chain outputs (0 until the chains are stitched)
=============== ===== ======== ===================================================

1.2 Coefficient input (``clk``)
-------------------------------

The following table gives the coefficient input ports.

=============== ===== ======== ===================================================
Port            Dir   Width    Description
=============== ===== ======== ===================================================
``coef_valid``  in    1        beat valid
``coef_ready``  out   1        beat taken in a cycle with both high
``coef_data``   in    128      eight signed 16-bit coefficients
``coef_first``  in    1        first beat of a unit or a CTU marker
``coef_last``   in    1        last beat of a unit or a CTU marker
``coef_ctu``    in    1        the beat is a CTU marker
``coef_table``  in    2        CTU table number modulo 4 (markers)
``coef_size``   in    2        log2 of the unit width minus 2
``coef_comp``   in    2        component
``coef_qp``     in    6        quantization parameter
``coef_lambda`` in    16       lambda
``coef_scan``   in    2        scan order
``coef_tag``    in    8        unit tag
=============== ===== ======== ===================================================

1.3 Level output (``clk``)
--------------------------

The following table gives the level output ports.

=============== ===== ======== ===================================================
Port            Dir   Width    Description
=============== ===== ======== ===================================================
``lvl_valid``   out   1        beat valid
``lvl_ready``   in    1        beat taken in a cycle with both high
``lvl_data``    out   128      eight signed 16-bit levels
``lvl_first``   out   1        first beat of a unit
``lvl_last``    out   1        last beat of a unit
``lvl_tag``     out   8        unit tag
=============== ===== ======== ===================================================

1.4 Context-table input (``clk``)
---------------------------------

The following table gives the context-table input ports.

=============== ===== ======== ===================================================
Port            Dir   Width    Description
=============== ===== ======== ===================================================
``ctx_valid``   in    1        beat valid
``ctx_ready``   out   1        beat taken in a cycle with both high
``ctx_data``    in    64       one table word
``ctx_first``   in    1        word 0 of a table
``ctx_last``    in    1        word 63 of a table
``ctx_table``   in    2        table number modulo 4 (with ``ctx_first``)
=============== ===== ======== ===================================================

1.5 Cost output (``clk``)
-------------------------

The following table gives the cost output ports.

=============== ===== ======== ===================================================
Port            Dir   Width    Description
=============== ===== ======== ===================================================
``cost_valid``  out   1        beat valid
``cost_ready``  in    1        beat taken in a cycle with both high
``cost_data``   out   64       one unit's cost beat
=============== ===== ======== ===================================================

1.6 Configuration (``hclk``)
----------------------------

The AHB-Lite slave has the usual signals with the ``ahb_`` prefix:
``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` as inputs and ``ahb_hreadyout``,
``ahb_hrdata[31:0]`` and ``ahb_hresp`` as outputs. ``ahb_hburst`` and
``ahb_hprot`` are ignored. Every transfer completes with zero wait states and
an OKAY response. Byte lanes are little-endian, so ``CTRL`` byte 0 is on
``ahb_hwdata[7:0]``. Byte and halfword writes update only the addressed bytes.
Reads and writes of unmapped addresses read 0 and are ignored.

2 Registers
===========

The following table gives the register map. Offsets are byte addresses.

====== ================= ==== =========== ==========================================
Offset Name              Type Reset       Description
====== ================= ==== =========== ==========================================
0x000  ``ID``            RO   0x5244_0123 block identifier, revision (bits 7:4) and
                                          lane count (bits 3:0)
0x004  ``CTRL``          RW   0x0000_0001 bit 0 ``SDH``: sign-data hiding enable;
                                          bit 1 ``CLEAR``: write 1 to clear the counters;
                                          bit 2 ``FREEZE``: hold the counter copies
0x008  ``STATUS``        RO   see below   crossing and reset state
0x010  ``UNITS_IN``      RO   0           units accepted
0x014  ``UNITS_OUT``     RO   0           cost beats sent
0x018  ``BEATS_DROPPED`` RO   0           coefficient beats discarded
0x01C  ``LOADS_DROPPED`` RO   0           context beats discarded
0x020  ``CTUS``          RO   0           CTU markers accepted
====== ================= ==== =========== ==========================================

The revision field of ``ID`` is 0 in releases 1.0 and 1.1 (``ID`` =
0x5244_0103), 1 in releases 1.2 and 1.3, which add ``CLEAR``, and 2 in
release 1.4, which adds ``FREEZE``. ``CLEAR`` always reads 0, and a write with
bit 1 set clears the five counters in the same write that sets ``SDH`` and
``FREEZE``. Bits 31:3 of ``CTRL`` read 0 and are ignored when written. A
write updates ``CTRL`` only if it includes byte 0 (a word write, a halfword
write at 0x004 or a byte write at 0x004), as for every register bit.

While ``FREEZE`` is 1 the fabric domain's copies of the five counters hold,
so a set of counter reads returns the counts of one copy. Counting goes on
in the compute domain. Copies that arrive while ``FREEZE`` is 1 are dropped,
and the first copy after ``FREEZE`` returns to 0 loads. A copy that arrives
in the cycle that ends the write of ``FREEZE`` = 1 is loaded, and is the one
held. A compute reset zeroes the copies even while ``FREEZE`` is 1, and they
read 0 until the first copy after ``FREEZE`` returns to 0. ``hrst_n`` clears
``FREEZE``.

``STATUS`` bit 0 (``CFG_BUSY``) is 1 while a configuration change is crossing
to the compute domain, and bit 1 (``COMPUTE_RESET``) is 1 while the fabric
domain sees the compute domain in reset. Bits 31:2 of ``STATUS`` read 0.
The counters count in the compute
domain, wrap at 2^32 and are cleared by a compute reset and by ``CLEAR``.
They are copied to the fabric domain by the handshake at least every 32
``hclk`` cycles, so with ``FREEZE`` at 0 a read returns a value at most that
old.

After a ``CLEAR`` write, ``CFG_BUSY`` stays 1 until the configuration
handshake has been acknowledged and two more counter copies have been
loaded, because a copy in flight when the clear takes effect holds older
counts. Copies dropped while ``FREEZE`` is 1 do not count, so after a
``CLEAR`` with ``FREEZE`` at 1 ``CFG_BUSY`` stays 1 until ``FREEZE`` is 0
again. From the first read of ``CFG_BUSY`` = 0 on, every counter read
returns a count of events after the clear, or after the end of the compute
reset that dropped it. With no reset and ``FREEZE`` at 0, ``CFG_BUSY`` falls within
2 x 8 + 2 x 32 = 80 ``hclk`` cycles of the last ``CTRL`` write: a crossing
already in flight, the clear's own crossing and two counter copies. A
counter's event is the amount that its register adds in one cycle (block
specification, section 14.2), so a dropped unit counts all its beats in the
cycle in which it is dropped.

3 Ordering and conflicts
========================

The following table gives the outcome wherever two requests meet on one
resource or address. The rows from ``CLEAR`` on apply from release 1.2 on,
the rows from ``FREEZE`` on to release 1.4, and each names its testbench
case.

============================================== ===============================================
Case                                           Outcome
============================================== ===============================================
A context load and a context prefetch read in  The read goes first. The load's word waits in
the same lane                                  the lane's write queue, and ``ctx_ready`` falls
                                               when a queue that the load writes is full.
A load while a lane is still owed the          The load waits (``ctx_ready`` low) until that
previous table                                 lane has the table or the dispatcher has passed
                                               its CTU.
A load whose bank holds a table still in use   The load is taken at once, unless the table in
in some lanes                                  use is the current CTU's or the table store is
                                               busy, and those lanes get it from the table
                                               store when their bank may be overwritten.
A unit of a CTU whose table has not been       The unit and the stream behind it wait at the
loaded                                         dispatcher (``coef_ready`` low).
A CTU marker more than one CTU ahead of the    The marker waits until the next load ends.
last loaded table
A unit whose lane's bank is still being        The unit waits in its lane until the write ends.
written
Output back-pressure and units finished out    Finished units wait in their lane's ring, and
of order                                       each stream leaves in arrival order.
Small units while a 32x32 unit in another     A lane takes no unit once it holds or has
lane holds the output                          been given 64 units (block specification,
                                               section 8.1). The stream waits (``coef_ready``
                                               low) until a lane has room (``unit_table``).
The level and cost streams of one unit         Independent: the order between the two streams
                                               is free.
AHB write to ``CTRL`` while a change is        The value is held and sent when the current
crossing                                       crossing ends. The last value written always
                                               reaches the compute domain.
AHB write and read of ``CTRL`` back to back    The read returns the new value.
``rst_n`` alone during traffic                 The compute domain empties. ``CTRL`` keeps its
                                               value and is sent again after the reset.
                                               Counters restart from 0.
``hrst_n`` alone during traffic                Units in flight are not dropped. ``CTRL``
                                               returns to its reset value, which reaches the
                                               compute domain within 16 ``hclk`` cycles
                                               (block specification, section 2.2).
An AHB access in the first cycle after         It is taken and completes normally.
``hrst_n`` rises
A clear and a counted event on the same        The counter reads 0 after that cycle, and the
counter in the same ``clk`` cycle              event is not counted (``clear_count``).
``CLEAR`` written while a ``CTRL`` change is   The clear is held with the latest ``SDH`` value,
crossing                                       and both arrive in the next toggle after the
                                               current one is acknowledged
                                               (``clear_in_crossing``).
Two ``CLEAR`` writes back to back              The second joins the first if that has not been
                                               sent, or goes in the next toggle. The last
                                               clear takes effect after the last write, and
                                               ``CFG_BUSY`` covers it (``clear_twice``).
A counter read after ``CFG_BUSY`` falls        It returns a count of events after the clear
following a ``CLEAR`` write                    (``clear_read``).
``rst_n`` asserted while a clear is pending    The reset zeroes the counters and the clear is
or crossing                                    dropped. The counters count from the end of the
                                               reset (``clear_reset_compute``).
``CLEAR`` written while the fabric domain      The clear is dropped if ``COMPUTE_RESET`` is
sees the compute reset, among them a write     still 1 in the cycle after the write. The
in the first ``hclk`` cycle after              counters count from the end of the compute
``rst_n`` rises                                reset, which the fabric domain sees up to 3
                                               ``hclk`` cycles late
                                               (``clear_after_compute_reset``).
``hrst_n`` asserted while a clear is pending   The clear is dropped (``clear_reset_fabric``).
``hrst_n`` asserted while a clear's toggle is  The clear takes effect if the compute domain
in flight                                      took the toggle before it saw the fabric reset,
                                               and is dropped otherwise. It never takes effect
                                               after ``hrst_n`` rises (``clear_reset_fabric``).
Both resets asserted with a clear pending or   The counters are zeroed and the clear is
in flight                                      dropped (``clear_reset_both``).
``CLEAR`` written in the first ``hclk`` cycle  It is taken and takes effect, and ``CFG_BUSY``
after ``hrst_n`` rises                         covers it (``clear_after_fabric_reset``).
Counter reads while ``FREEZE`` is 1, in        Every read returns the counts of one copy, and
traffic                                        a read after ``FREEZE`` is written 0 and 32
                                               ``hclk`` cycles have passed returns newer counts
                                               (``freeze_hold``).
``FREEZE`` = 1 written in the cycle in which   The copy loaded at the edge that ends the write
a copy loads, and a read in the first cycle    is held, and the read returns it. A read of
after the write                                ``CTRL`` there returns bit 2 set
                                               (``freeze_at_copy``).
``FREEZE`` and ``CLEAR`` in one write          The counts from before the clear are held and
                                               ``CFG_BUSY`` stays 1. Once ``FREEZE`` is written
                                               0, ``CFG_BUSY`` falls after two copies, and reads
                                               return counts from after the clear
                                               (``freeze_clear``).
``CLEAR`` written while ``FREEZE`` is 1        As above: the held counts stay, ``CFG_BUSY`` stays
                                               1 until ``FREEZE`` is 0 and two copies have
                                               loaded (``freeze_clear``).
``FREEZE`` = 1 written while a clear's copies  The copies still awaited are not loaded, so
are still awaited                              ``CFG_BUSY`` stays 1 while ``FREEZE`` is 1 and
                                               falls within 2 x 32 ``hclk`` cycles of the write
                                               that returns ``FREEZE`` to 0 (``freeze_clear``).
``rst_n`` asserted while ``FREEZE`` is 1       The counters read 0 from the cycle after the
                                               first that reads ``COMPUTE_RESET`` = 1, and stay
                                               0 after the reset until ``FREEZE`` is 0. A read
                                               in the first ``hclk`` cycle after ``rst_n`` rises
                                               returns 0 (``freeze_reset_compute``).
``hrst_n`` asserted while ``FREEZE`` is 1      ``FREEZE`` reads 0 after the reset, and the copies
                                               load again once the compute domain is seen out of
                                               reset. A write of ``FREEZE`` = 1 in the first
                                               ``hclk`` cycle after ``hrst_n`` rises is taken
                                               (``freeze_reset_fabric``).
Byte and halfword writes of ``CTRL``           Writes that include byte 0 set ``SDH``,
                                               ``CLEAR`` and ``FREEZE``; writes of bytes 1 to 3
                                               alone change nothing and start no crossing
                                               (``freeze_registers``).
============================================== ===============================================
