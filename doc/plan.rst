.. ==========================================================================
.. plan.rst: specification of the rdoq block
.. ==========================================================================

=====================================
Cayuga-RDOQ block specification
=====================================

1 Design
========

The block ``rdoq`` is the rate-distortion optimized quantizer of one HEVC
encoder core. It is one flat ASAP7 hard macro with three identical lanes
(``LANES`` = 3) and six single-port SRAMs. Transform units from 4x4 to 32x32
enter on a 128-bit stream. Each unit is written into one lane's coefficient
buffer, read back in reverse scan order and quantized at one coefficient per
cycle. For every coefficient the lane prices the floor level, the ceiling level
and zero, each as distortion plus lambda times its CABAC rate, and keeps the
cheapest. A cost unit then zeroes coded sub-blocks and chooses the last
significant position, and a fixup unit applies sign-data hiding. Levels leave
in unit order on a 128-bit stream, and one cost total for each unit leaves on a
64-bit stream. The entropy coder loads the context-cost tables over a 64-bit
stream once per CTU. Configuration and status are on 32-bit AHB-Lite in a
separate clock domain.

The following table gives the main figures of the block.

============================== ==================================================
Item                           Value
============================== ==================================================
Compute clock ``clk``          800 MHz (1.25 ns) at SS, 0.63 V, 100 C
Fabric clock ``hclk``          400 MHz (2.5 ns), asynchronous to ``clk``
Lanes                          3, one coefficient per cycle each
Peak throughput                3 coefficients per cycle
Sustained throughput           at least 2.8 coefficients per cycle (section 7)
Latency                        first level within N + 32 cycles of the last
                               coefficient of an N-coefficient unit (section 7)
SRAMs                          3 x ``fakeram_256x128``, 3 x ``fakeram7_128x64``
Costs                          40-bit unsigned
============================== ==================================================

The bit-exact behaviour is defined by sections 3 to 6. The reference model
(``model/rdoq_model.py``) implements them, and the RTL must match it bit for
bit on every output stream.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

``clk`` runs at 1.25 ns and clocks the whole datapath and all six SRAMs.
``hclk`` runs at 2.5 ns and clocks only the AHB slave and the configuration
and status registers. The two clocks are asynchronous. The configuration
crosses from ``hclk`` to ``clk`` as a snapshot moved by a toggle handshake, and
the status counters cross back in the same way. No other signal crosses.

2.2 Resets
----------

Both resets are active low and synchronous to their own clock, because the
chip's reset controller releases them on a clock edge. Every flip-flop has a
synchronous reset or is a pure data register whose contents are qualified by a
reset flip-flop.

``rst_n`` is distributed through a two-stage registered tree, which holds
every lane and unit in reset from the first ``clk`` edge that samples
``rst_n`` low. While the tree holds any lane or unit in reset,
``coef_ready``, ``ctx_ready``, ``lvl_valid`` and ``cost_valid`` are low. A
compute reset discards every unit in flight and every loaded context table,
and clears the compute-domain counters. After it the dispatcher discards
beats up to the next CTU marker (section 5.2), and the entropy coder must
send the table of the CTU that the next marker starts (or of the CTU in
progress, which is loaded and never used).

``hrst_n`` resets the AHB slave and the registers directly, so the address
phase in the first ``hclk`` cycle after ``hrst_n`` rises is accepted.
``ahb_hreadyout`` is high while ``hrst_n`` is low. A fabric reset returns
``CTRL`` to its reset value, and the compute domain receives that value by the
handshake within 16 ``hclk`` cycles. Units in flight are not dropped. A unit
that is in the cost unit when the reset value of ``SDH`` arrives may apply
sign hiding to some of its groups and not to others.

Each handshake watches a synchronized copy of the other domain's reset, so a
reset of one domain alone never leaves the other domain waiting. Each reset
must be held low for at least 16 cycles of ``hclk`` (40 ns). That length
covers the two-stage synchronizers (3 ``hclk`` cycles with the edge
uncertainty), the four-phase toggle of either handshake (at most 8 cycles of the
slower clock) and the registered ``rst_n`` tree (2 ``clk`` cycles).

A clock gate of registers with a synchronous reset is forced open while its
domain is in reset, so that they see the reset (section 12.4).

2.3 Modes
---------

The following table gives the two modes. The sign-off limits use these names.

========== ========= ============================ ================================
Mode       Name      Clocks                       Case analysis
========== ========= ============================ ================================
Functional ``func``  ``clk`` 1.25 ns,             ``scan_en`` = 0, ``test_mode`` = 0
                     ``hclk`` 2.5 ns
Scan shift ``shift`` ``clk`` and ``hclk`` 10 ns   ``test_mode`` = 1
========== ========= ============================ ================================

In ``shift`` the scan enable is not held by case analysis. It is timed as an
input, because a clock gate with its test enable held at 1 passes no edge in
the timer and its registers would go untimed.

3 Data formats
==============

3.1 Coefficient stream
----------------------

A beat carries eight signed 16-bit coefficients, coefficient i of the beat in
``coef_data[16*i+15:16*i]``. The coefficients of a unit of size N x N come in
raster order, so coefficient i of beat b has raster index r = 8b + i, column
x = r mod N and row y = r div N. A unit has N*N/8 beats. The first beat has
``coef_first`` set and carries the sideband below, and the last beat has
``coef_last`` set.

A CTU marker is a single beat with ``coef_first``, ``coef_last`` and
``coef_ctu`` set. It carries the CTU's context-table number in ``coef_table``
and no coefficients. Every CTU is preceded by its marker, also a CTU that has
no units. A beat with ``coef_ctu`` set and either of the others clear is a
framing error, and the beats after it are discarded up to the next
well-formed marker, because the CTU that follows is not known. The malformed
beat is counted in ``BEATS_DROPPED`` with the beats after it, and a unit in
progress is discarded and its beats counted.

The following table gives the sideband, which is read on the first beat only.

================ ====== =======================================================
Field            Bits   Meaning
================ ====== =======================================================
``coef_size``    2      log2(N) - 2, so 0 is 4x4 and 3 is 32x32
``coef_comp``    2      0 luma, 1 Cb, 2 Cr; 3 is taken as Cr
``coef_qp``      6      QP, 0 to 51; values above 51 are taken as 51
``coef_lambda``  16     lambda, unsigned, in distortion units per bit
``coef_scan``    2      0 diagonal, 1 horizontal, 2 vertical; 3 is taken as 0
``coef_tag``     8      returned with the unit's levels and cost
``coef_ctu``     1      the beat is a CTU marker
``coef_table``   2      markers only: the CTU's table number modulo 4
================ ====== =======================================================

A unit is accepted when its last beat is its N*N/8-th beat. A unit that ends
early, or that reaches its beat count without ``coef_last``, or that is cut by
a new first beat, is discarded. Its beats and the following beats up to the
next first beat are counted in ``BEATS_DROPPED``. A unit that arrives after a
compute reset and before the first CTU marker is discarded in the same way.
A beat outside a unit or marker is discarded and counted in
``BEATS_DROPPED``.

3.2 Level stream
----------------

A level beat carries eight signed 16-bit levels in two's complement, lane j in
``lvl_data[16*j+15:16*j]``. A unit's levels leave in word order (section 8.1):
beat w = 2g + h holds half h of the 4x4 group whose raster index is g, where
g = gy * (N/4) + gx. Level j of the beat belongs to column 4gx + (j mod 4) and
row 4gy + 2h + (j div 4). A 4x4 unit therefore leaves in the same order as it
entered. ``lvl_first`` marks a unit's first beat and ``lvl_last`` its last, and
``lvl_tag`` carries the unit's tag on every beat. The sign of a nonzero level is
the sign of its coefficient.

3.3 Cost stream
---------------

One beat leaves for each accepted unit. The following table gives its fields.

================ ======= ======================================================
Field            Bits    Meaning
================ ======= ======================================================
total            39:0    the unit's cost (section 4.9), saturated at 2^40 - 1
tag              47:40   the unit's tag
last             57:48   scan position of the last nonzero level, 0 if none
coded            58      the unit has at least one nonzero level
reserved         63:59   0
================ ======= ======================================================

3.4 Context table
-----------------

A table holds 128 contexts, of which 112 are used. Context c holds the cost of
a 0 bin in bits 15:0 and the cost of a 1 bin in bits 31:16, both unsigned in
units of 1/4096 bit. Word w of the table holds context 2w in bits 31:0 and
context 2w + 1 in bits 63:32. A load carries the 64 words in order, one a beat,
with ``ctx_first`` on word 0 (which also carries the table number in
``ctx_table``) and ``ctx_last`` on word 63. A load with any other framing is
discarded up to the next ``ctx_first``, and its beats are counted in
``LOADS_DROPPED``. Beats outside a load are discarded and counted in
``LOADS_DROPPED``. A discarded load leaves the banks that it was writing with
no table, so the units of its CTU wait for the table to be sent again.

The following table gives the context numbering.

=================================== ========== ============ ==============
Syntax element                      Luma       Chroma       Count
=================================== ========== ============ ==============
significant coefficient flag        0 - 26     27 - 41      42
greater-than-one flag               42 - 57    58 - 65      24
greater-than-two flag               66 - 69    70 - 71      6
last position x prefix              72 - 86    87 - 89      18
last position y prefix              90 - 104   105 - 107    18
coded sub-block flag                108 - 109  110 - 111    4
unused                              112 - 127               16
=================================== ========== ============ ==============

3.5 Fixed-point formats
-----------------------

Distortion is measured in units of 1/4096 of a quantization step squared.
Lambda is the cost of one bit in those units (a lambda of 4096 makes one bit
worth one step squared). Rates are in units of 1/4096 bit. Every cost is an
unsigned integer in distortion units.

4 Quantization and costs
========================

4.1 Notation
------------

N is the unit's width, n = log2(N) and the unit has N*N coefficients. The
scan (section 4.2) numbers the positions of a unit 0 to N*N - 1, and the lane
processes them from N*N - 1 down to 0. A group is a 4x4 sub-block. Group k in
scan order holds scan positions 16k to 16k + 15, and group 0 holds the DC
coefficient. Integer division and shifts round toward minus infinity, and
products of lambda and rate are ``(lambda * rate) >> 12``, which truncates
toward zero because both are unsigned. Every sum and difference of costs in
sections 4.7 to 4.9 is exact. A unit's sums reach about 2^51, so they are kept
signed in 52 bits, and only the total in the cost beat saturates.

4.2 Scans
---------

The diagonal scan of a 4x4 array visits the anti-diagonals x + y = 0, 1, ... 6
in turn, each from its bottom-left element (largest y) to its top-right.
The horizontal scan visits rows top to bottom, each left to right, and the
vertical scan visits columns left to right, each top to bottom. The groups of
a unit are ordered by the same scan applied to the (N/4) x (N/4) array of
groups, and the positions inside a group by the scan of the 4x4 array, for
every size. (HEVC allows horizontal and vertical scans only for 4x4 and 8x8
units. The block applies them to any size.)

4.3 Quantizer
-------------

For coefficient c with QP q (after the clamp of section 3.1)::

    S      = (26214, 23302, 20560, 18396, 16384, 14564)[q mod 6]
    qbits  = 21 + q div 6 - n
    m      = (|c| * S) >> (qbits - 6)        magnitude in 1/64 of a step
    F      = m >> 6                          floor level
    C      = F + 1                           ceiling level

F equals the HEVC quantizer's level without rounding offset, since
``(|c| * S) >> qbits`` equals ``m >> 6``. m is below 2^20 and F at most 13,107.

4.4 Distortion
--------------

The distortion of level L is D(L) = (m - 64L)^2 for every L used below
(0, 1, F - 1, F, F + 1 and F + 2). D(0) is below 2^40.

4.5 Rates and rate costs
------------------------

For a context x and bin value b, R(x, b) is the table entry of section 3.4.
The rate cost of a bin is P(x, b) = (lambda * R(x, b)) >> 12. A bypass bit
costs lambda exactly. Each context-coded syntax element is truncated on its
own, as the formulas below show.

**Significance context** of a coefficient at column x and row y, with (xs, ys)
its group and (xp, yp) its place in the group. r and b are the loop flags
(section 4.6) of the group to the right and the group below, 0 where there is
none::

    if n == 2:       s = (0,1,4,5,2,3,4,5,6,6,8,8,7,7,8,8)[4y + x]
    elif x + y == 0: s = 0
    else:
        p = r + 2b
        if p == 0:   s = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
        elif p == 1: s = 2 if yp == 0 else 1 if yp == 1 else 0
        elif p == 2: s = 2 if xp == 0 else 1 if xp == 1 else 0
        else:        s = 2
        if luma:
            if (xs, ys) != (0, 0): s += 3
            s += (9 if scan == diagonal else 15) if n == 3 else 21
        else:
            s += 9 if n == 3 else 12
    sigctx = s if luma else 27 + s

**Greater-than-one context** is ``42 + 4*set + g`` for luma and
``58 + 4*set + g`` for chroma, and **greater-than-two context** is
``66 + set`` for luma and ``70 + set`` for chroma, with ``set`` and ``g`` from
the loop state.

**Remaining level bits** of a value v with Rice parameter k::

    if v < (3 << k): bits = (v >> k) + 1 + k
    else:
        len = k; v = v - (3 << k)
        while v >= (1 << len): v = v - (1 << len); len = len + 1
        bits = 4 + 2*len - k

**Last position cost**. (X, Y) is the column and row of the last position,
swapped for the vertical scan. For each of X and Y, with the context block
starting at 72 for X and 90 for Y::

    group_idx = (0,1,2,3,4,4,5,5,6,6,6,6,7,7,7,7,
                 8,8,8,8,8,8,8,8,9,9,9,9,9,9,9,9)
    if luma: offset = 3*(n - 2) + ((n - 1) >> 2); shift = (n + 1) >> 2
    else:    offset = 15;                      shift = n - 2
    g = group_idx[V]; gmax = group_idx[N - 1]
    rate = sum over i < g of R(block + offset + (i >> shift), 1)
    if g < gmax: rate += R(block + offset + (g >> shift), 0)
    suffix = (g >> 1) - 1 if g > 3 else 0

    Plast = (lambda*rate_X >> 12) + (lambda*rate_Y >> 12)
            + lambda*(suffix_X + suffix_Y)

**Coded sub-block flag** of group k has context ``108 + (r | b)`` for luma and
``110 + (r | b)`` for chroma, with r and b as for significance.

4.6 Level loop
--------------

The loop visits the positions in reverse scan order and carries this state.

========= =========================================================== ==========
State     Meaning                                                     At group
                                                                      start
========= =========================================================== ==========
``set``   greater-than-one context set                                see below
``g``     greater-than-one state, 0 to 3                              1
``a``     nonzero levels so far in the group, saturating at 8         0
``e``     a greater-than-one flag of 1 was coded in the group         0
``k``     Rice parameter, 0 to 4                                      0
========= =========================================================== ==========

At the start of each group, ``set`` is 2 for a luma group other than group 0
and 0 otherwise, plus 1 when the group processed just before it in the same
unit ended with g = 0.

For a position with distortions D(L), significance context ``sigctx`` and the
state above, the cost of level L is::

    cost(0) = D(0) + P(sigctx, 0)
    cost(L) = D(L) + P(sigctx, 1) + lambda + G1(L) + G2(L) + REM(L)    L >= 1

    base  = 1 if a == 8 else (2 if e else 3)
    G1(L) = P(gt1ctx, L > 1)                     if a < 8,  else 0
    G2(L) = P(gt2ctx, L > 2)                     if a < 8, not e and L >= 2, else 0
    REM(L)= lambda * bits(L - base, k)            if L >= base, else 0

The candidates are 0, F and C, or 0 and 1 when F = 0. The loop keeps the
candidate of least cost, and of equal costs the smaller level. The chosen
level l then updates the state::

    if l != 0:
        if a < 8:
            if l > 1: g = 0; e = 1
            elif g == 1 or g == 2: g = g + 1
        if l >= base and l > (3 << k): k = min(k + 1, 4)
        a = min(a + 1, 8)

with ``base`` as before the update. The loop flag of a group is set when the
loop keeps a nonzero level in it. The significance and coded sub-block contexts
of later groups use these flags, not the group's final levels.

For each position the loop hands on its chosen level l, the chosen cost
``cc = cost(l)``, the uncoded cost ``u = D(0)``, the significance cost
``P(sigctx, 1)`` and the change costs used by sign hiding,
``up = cost(l + 1) - cost(l)`` and, for l >= 1, ``down = cost(l - 1) -
cost(l)``, all evaluated with the state and contexts of that position.

4.7 Group zeroing
-----------------

For each group k other than group 0, with W the sum of ``cc`` and U the sum of
``u`` over its positions::

    Z = U + P(csbfctx, 0)
    K = W + P(csbfctx, 1)
    zeroed = (loop flag is 0) or (Z <= K)
    M = Z if zeroed else K

4.8 Last position
-----------------

A candidate last position is a position p whose loop level is nonzero, in
group kp. Its total is::

    T(p) = sum of u over positions above p
         + cc(p) - P(sigctx(p), 1) + Plast(p)
         + sum of cc over positions of group kp below p
         + sum of M over groups k with 0 < k < kp
         + (sum of cc over group 0 if kp > 0)

The unit's choice is the candidate with the least total, and of equal totals
the lowest p. The empty total is the sum of u over the unit. The unit is empty
when it has no candidate or when the empty total is at most the best T(p).

Final levels before sign hiding: every level above the last position is 0,
every level of a zeroed group k with 0 < k < kp is 0, and every other level is
the loop's. An empty unit has every level 0.

4.9 Sign-data hiding
--------------------

A change of ``CTRL.SDH`` reaches each lane's cost unit directly, so software
changes it only while no unit is in flight. When ``CTRL.SDH`` is set, each group with a nonzero final level is checked.
With f and t the lowest and highest positions (in scan order) of its nonzero
levels, the group hides a sign when t - f >= 4. The sign of the level at f is
hidden, and it must equal the parity of the sum of the group's magnitudes (odd
for negative). When it does not, one level of the group is changed by one in
magnitude. The changes allowed are:

- down on a nonzero level, except when the magnitude is 1 and the position
  is f or the unit's last position,
- up on a nonzero level,
- up on a zero level above f and not above the unit's last position, giving
  the coefficient's sign (positive for a zero coefficient),
- up on a zero level below f whose coefficient has the sign of the level at f
  (a zero coefficient counts as positive here too).

The change with the least change cost (section 4.6) is applied. The positions
are tried from the highest to the lowest and, at one position, down before up.
A later candidate replaces the best only with a strictly smaller cost.

The unit's total is T of the chosen last position plus the change costs of
the applied changes, or the empty total for an empty unit, saturated at
2^40 - 1.

5 Context tables
================

5.1 Numbering and banks
-----------------------

Each lane's context SRAM has two banks of 64 words. Table t is written into
bank t mod 2, at address 64 * (t mod 2) + w. Each lane keeps, for each bank,
the number of the table that it holds and whether it is valid, and a count of
its unfinished units of that table.

5.2 CTU markers
---------------

Each marker carries the previous marker's table number plus 1 modulo 4.
Only the first marker after a compute reset may carry any number. The
dispatcher keeps the number c of the current CTU, taken from the last
marker. After a compute reset the first marker is always accepted. A later
marker is accepted only when a load has ended since the reset and
``(c - l) mod 4`` is 0 or 3, where l is the number of the last table
loaded; otherwise the stream waits until the next load ends. The wait applies
to the marker beat after the input register, so ``coef_ready`` falls one beat
later. This keeps the dispatcher at most one CTU ahead of the loader,
so that every table number in use lies in a window of four and the numbers
modulo 4 are unambiguous.

5.3 Loading
-----------

Bank b of a lane may be overwritten when it holds no table, or when the lane
has no unfinished unit of the bank's table and either the bank is marked
stale or the dispatcher has a current CTU whose table is not the bank's. A
load of table t is accepted (its first beat taken) when the table store is
free and, once a marker has been accepted, the current CTU is not t - 2
(modulo 4). The load is written at once into every lane whose bank t mod 2
may be overwritten at its first beat, and words 0 to 55 are also kept in the
table store. Before the first marker after a compute reset a load is taken
only when its bank holds no table in every lane, so that the loader is never
more than one table ahead of the dispatcher. Every other lane is owed the table and keeps its bank as it is
until the bank may be overwritten. The store then writes the 56 words into
it. A lane still owed table t when the marker of CTU t + 1 is accepted gets
no copy, and its bank is marked stale, because no later unit needs table t.
The store is free when no lane is owed its table or being written from it.
A unit enters its lane's unfinished-unit count when its last word is
written, and leaves it when the lane no longer reads its table. A marker
waits until every word of the previous CTU's units has been written, so that
every unit of a CTU is counted before the CTU stops being current. Only a
complete load ends a load and sets l; a discarded one does not. A
discarded load leaves the banks that it was writing with no table and writes
nothing from the store. ``ctx_ready`` is high when a load may start or is in
progress and every write queue has room.

Words 56 to 63 carry only unused contexts, so a bank written from the store
keeps its earlier contents there.

Without the store, a load waited until its bank could be overwritten in every
lane. One lane busy with a long unit then held back the next table while the
other lanes ran dry, and the workload ran at 2.64 coefficients per cycle. A
load written only into the lanes that were free at its first beat pinned its
CTU to those lanes and gave 1.73.

5.4 Dispatch
------------

A unit of CTU c is given only to a lane whose bank c mod 2 is valid, not
stale and holds table c, also while the table is still being written into
it. A lane that is only owed the
table gets no unit of c, because its bank still holds the older table of the
same parity. Among those lanes with room in their ring (section 8.1) and fewer
than 1,024 coefficients queued, it goes to the one with the fewest queued
coefficients, and of equal counts the lowest lane. The limit keeps a unit from
being admitted behind a long queue, where it would hold the output while the
finished units behind it fill the other rings. A unit whose table has not
been loaded yet waits at the dispatcher, and so does the stream behind it. A
lane does not start a unit while its table is still being written.

6 Order
=======

Units leave on both output streams in the order in which they were accepted.
The level beats of a unit leave together, in the order of section 3.2. The
order between the two streams is free: a unit's cost beat may leave before,
during or after its level beats. CTU markers and discarded units produce no
output. The order of accepted units is kept in a queue of 128 entries, which
covers the 128 4x4 units that two lanes process while a 32x32 unit at the
head of the order holds the output (2 x 1,024 / 16). A unit is admitted only while the queue has room.

7 Throughput and latency
========================

Each lane processes one coefficient per cycle and starts a queued unit in the
cycle after its previous unit's last coefficient, so that the only losses are
waits for input, for a table, for ring space and for the output. The sustained
workload (section 13) must show at least 2.8 coefficients per cycle, so all
losses together stay below 6.7% of the 3.0 peak.

For a unit of N*N coefficients sent to an idle block with a free output, the
first level beat leaves within N*N + 32 cycles of the unit's last coefficient
beat. The budget is the word writes after the last beat (2), the scan
read and the pipeline ahead of the loop (about 8), the unit through the loop
(N*N), the last-position decision and the fixup of group 0 (about 8), and the
output read and skid buffer (about 4).

8 Memories
==========

8.1 Coefficient buffer
----------------------

Each lane owns one ``fakeram_256x128`` as a ring of 256 words. A unit takes
N*N/8 words in the word order of section 3.2: word w = 2g + h holds the two
rows 2h and 2h + 1 of the group with raster index g, coefficient j of the word
at column j mod 4 and row 2h + j div 4 of the group. The dispatcher stages
three rows of the unit (96 coefficients at most) to assemble whole words,
because the macro has no write mask.

Each unit other than a 32x32 unit also takes one record word for its cost
total, last position and tag, written when the unit finishes. A 32x32 unit
keeps its record in one of two flip-flop entries of the lane. A unit is
admitted when the ring has room for its words and its record (or a free
entry) and the lane holds fewer than 64 units, so that two 32x32 units fit
in one ring. Each lane keeps the size of every unit in its ring in a table
of 64 entries, so the dispatcher counts the units that it has admitted to a
lane and that the lane has not yet reserved together with those that the
lane holds, as it does for words, records and entries.

The lane reads each group twice for the scan and the fixup writes the group's
levels back into the same two words once the group's zeroing and sign hiding
are decided. The group that holds the final last position is written again
after the decision. Groups after the last group in scan order are not
rewritten: the output read returns zeros for them.

8.2 Context table
-----------------

Each lane owns one ``fakeram7_128x64`` with the two banks of section 5.1. The
lane reads the words that a group needs ahead of the group. Loads reach it
through a four-word write queue that writes only in cycles that the reads
leave free, at least 4 of every 16. The loader's table store holds 56 words of
64 bits in flip-flops (3,584). It shifts as a ring behind its own clock gate,
which opens only in cycles in which a word enters or leaves.

8.3 Timing views
----------------

Neither macro has a timing view at SS or FF. The typical view gives 218 ps
clock to output and 50 ps setup and hold, so every SRAM path figure is an
estimate, and the SRAMs get a 10% derate.

9 Units
=======

The following table gives the units and their synthesized sizes at commit
9440d19 (cells of one instance, buffers and ties included).

======================================================= ======================== ===== ========
Unit                                                    Module                   Count Cells
======================================================= ======================== ===== ========
Unit parser, markers, lane choice, staging, word writes ``rdoq_dispatch``        1     5,633
Context loader, table store and bank states             ``rdoq_ctx_load``        1     4,823
In-order level and cost output                          ``rdoq_out_merge``       1     2,420
AHB slave, registers, crossings                         ``rdoq_regs``            1     1,085
Stream port skid buffers                                ``rdoq_skid``            4     689
Lane: ring, scan, write-back, output read, ctx port     ``rdoq_lane_buffer``     3     10,162
Lane: quantizer, distortion, rate products, loop        ``rdoq_lane_core``       3     26,869
Lane: zeroing, last position, sign hiding               ``rdoq_lane_cost``       3     9,388
Lane: clock gate and drain control                      ``rdoq_lane``            3     2,156
======================================================= ======================== ===== ========

The block synthesizes to 163,582 cells (36,501 registers, 28,979 um2),
which is the planned size from the first synthesis on (review finding DR-12).
With the clock gates of release 1.1 it synthesizes to 132,932 cells, since
20,900 feedback multiplexers are gone.
It is 3.3 times the statement of work's estimate of 50,000 cells and above
the 130,000 cells that the sign-off limits give as planned. Most of it is the
lane core's rate tables and pipeline registers. ``LANES`` stays at 3, because
two lanes peak at 2.0 coefficients per cycle and cannot reach 2.8.

SRAMs, clock gates and synchronizers sit behind wrapper modules
(``rdoq_sram_coef``, ``rdoq_sram_ctx``, ``rdoq_clock_gate``, ``rdoq_sync``),
so each cell or macro is named in one file.

10 Floorplan
============

The outline is an L: a rectangle with its north-east corner removed for the
entropy coder's context memory. The core is sized for 54% starting
utilization of the synthesized standard cells and the macros over the L-shaped
core area, with the notch fixed at 65 x 40 um and the outer box at the plan's
aspect ratio. The final outline is fixed at RTL freeze.

The following table gives the derivation for the RTL of commit 9440d19 (cell
areas from the standard cells' LEF sizes in the synthesized netlist).

=============================== =============================================
Item                            Value
=============================== =============================================
Standard cells                  23,819 um2
Macros                          5,297 um2 (3 x 16.72 x 84.0, 3 x 16.72 x 21.6)
L core at 54%                   53,920 um2
Core box                        256.8 x 220.3 um
Notch                           65.0 x 40.2 um
Lane stripe width               85.6 um
Core margin                     2.16 um on each side
=============================== =============================================


- The three lanes are vertical stripes side by side in the full-width lower
  part, lane 0 at the west.
- Each coefficient SRAM stands upright in its stripe with its pin edge facing
  its lane's logic and a channel of at least 8 um on the pin side.
- The three context SRAMs sit side by side in the upper-left part along the
  notch's vertical inner edge, lane 2's nearest the inner corner.
- The dispatcher sits along the west edge beside the ``coef_`` pins.
- The output merge sits below the notch's horizontal inner edge, where the
  ``lvl_`` pins leave, with a macro-free zone of about 20 x 20 um at the inner
  corner.
- The AHB slave, the crossings and the cost output sit along the south edge.

The RTL was frozen with the files of commit bfaa71b for release 1.0, and
the outline below is fixed with it. Its figures are those of the routed
layout of commit b3a6c16. A later change of the RTL needs a reason from a
report, a review or a failing test, stated in its commit, and keeps the
outline: release 1.1 changed the RTL only to add the clock gates of section
12, and its floorplan takes the core and notch below from the settings
instead of sizing them from the netlist.

=============================== =============================================
Item                            Value
=============================== =============================================
Die bounding box                261.144 x 224.640 um, origin at (0, 0)
Notch                           65.016 x 40.230 um, north-east
Inner corner of the die         (196.128, 184.410) um
Die area                        58,663 um2
Core bounding box               256.824 x 220.320 um, 2.16 um inside the die
L core area                     53,968 um2
=============================== =============================================

``coef_`` pins are on the west edge, ``lvl_`` pins on the notch's horizontal
inner edge, ``ctx_`` pins on its vertical inner edge, and ``cost_``, ``ahb_``,
clocks, resets and test pins on the south edge. Pins are kept at least 5 um
from the inner corner. Signals route on M1 to M7, and M8 and M9 carry only the
supply grid.

11 Power
========

The grid has M1 and M2 rails, vertical M5 and horizontal M6 straps, vertical M7
straps at the M8 pitch joining M6 to M8, and horizontal M8 and vertical M9
straps with the block's supply pins on M9. Static drop is held within 3% of the
supply on each rail at the workload's power, with 4 mW for each coefficient
SRAM and 2 mW for each context SRAM.

12 Test and clock gating
========================

12.1 Scan
---------

Every flip-flop is a scan flip-flop. Chains never mix the two clocks, hold at
most 1,000 flip-flops each and never end on a synchronizer's first stage. The
RTL declares ``scan_en``, ``test_mode``, ``scan_in[47:0]`` and
``scan_out[47:0]`` with the outputs tied low, and the flow swaps and stitches
the flip-flops by script. After the clock tree is built the chains are
ordered along its leaves. A chain passes through every register of one gate
before it steps to the next gate, so that few shift paths cross between two
gated branches, whose common clock path is short.

12.2 Gating rule
----------------

Clock gates sit behind ``rdoq_clock_gate`` around the platform's ICG cell
(``ICGx1_ASAP7_75t_R``, a latch on the low phase and an AND). Each lane's
logic is gated when the lane is idle, as before. Below that, every group of
registers that is written under one load condition gets a gate of its own,
and the group's registers are written on every edge of the gated clock. A
group is gated when all of the following hold on the sustained workload of
release 1.0.

- It holds its value in more than half of the cycles of its clock.
- It has at least 12 registers. A gate costs about as much power as 2 to 3
  registers clocked in every cycle, and 12 is the chosen threshold that keeps
  the gate count near 400 (395 in release 1.1).
- Its load condition is decoded from flip-flops of the block or from a port
  whose input delay leaves the margin of section 12.5.

An array written one entry at a time gets one gate per entry. An array whose
entries are narrower than 12 bits is gated in blocks of consecutive entries
of at least 12 bits, with the entry select kept as a load enable inside the
block. A gate's enable is the group's load condition exactly, so that every
register loads in the same cycles as in release 1.0, and the function is
unchanged in every cycle. Gates in a lane's core and cost unit take the
lane's gated clock, so they sit in series with the lane gate, which keeps
the lane's idle behaviour as it is. The lane's buffer side, the dispatcher,
the loader and the output merge run on ``clk``, and their gates take it.

The following table gives the main gated groups, with the share of the
workload's cycles in which the group loads, counted over all its entries,
from the workload run of release 1.0.

==================================== ============ ======= ========== ===== ==========================================
Group                                Registers    Loads   Gates per  Gates Enable
                                     per lane     in      instance         
==================================== ============ ======= ========== ===== ==========================================
``u_fill.ctx_table``                 1,440        46.6%   18         54    product write of the entry
``u_fill.last_table``                384          47.5%   16         48    last-position product of the entry
``u_fill.last_zero``, ``last_one``   320          5.8%    10         30    last-position context read of the entry
``u_scan.buffer_data``               512          11.9%   4          12    capture of the half word
``u_wb_queue.entries``               494          6.2%    2          6     push into the entry
``u_out.fifo_data``                  414          11.7%   3          9     write of the entry
``u_alloc.fifo_data``                274          11.9%   2          6     word take into the entry
``u_ctx.queue_data``                 284          4.0%    4          12    push into the entry
``u_cost.group_levels``              240          5.9%    1          3     group end, stage 1
``u_cost.best_levels``               246          0.8%    1          3     new best group at its end
``u_cost.slot``                      240          5.9%    16         48    record of the position
``entry_record``                     144          0.0%    2          6     32x32 record of the entry
``u_sdh`` change searches            108          33%     2          6     step with a change candidate
``dispatch.slot``                    915 (top)    5.9%    3          3     push into the slot
``dispatch.even_row``                512 (top)    14.6%   4          4     staging row write
skid data and spare registers        878 (top)    0-36%   8          8     load of the stage
``out_merge`` level and cost beats   202 (top)    4-36%   2          2     take of the beat
==================================== ============ ======= ========== ===== ==========================================

The rest of the gated groups (unit parameters, pointers, pending records,
running and best costs of the last-position search) each hold 12 to 250
registers under one enable and load in under 15% of cycles.

12.3 Ungated registers
----------------------

The following table gives the registers that stay on an ungated clock or on
the lane's clock alone, and the reason.

========================================= ========== =====================================================
Registers                                 Count      Reason
========================================= ========== =====================================================
Pipeline stages of the quantizer, rates,  7,908      written in every cycle of the lane clock, which is
loop, post stage and cost unit                       open in 96.7% of cycles
Context loop state (``u_loop.state``)     84         loads in 64% of cycles, saves under 0.03 mW, and a
                                                     gate would take its clock edge away from the loop
                                                     that sets the block's frequency
Context prefetch list (``read_list``)     432        loads in 77% of cycles
Last-position totals and sign-hiding      1,086      load in 95% of cycles
searches that load on every step
Feed registers of the scan (``cf_*``)     84         load in 95% of cycles
Table store of the context loader         3,584      already behind its own gate, open in 9.7% of cycles
Configuration and counter crossings,      about 350  their qualified load is what the crossing check
both sides (``regs``, among them the                 reads, and the whole fabric domain is 187 registers
counter snapshot of 160 at ``clk``)
Synchronizers and the reset tree          20         never gated
Control registers under an enable shared  about 690  below the chosen threshold of 12 registers a gate
by fewer than 12 registers                           (together about 0.5 mW at most)
========================================= ========== =====================================================

12.4 Reset and test
-------------------

A gate whose registers have a synchronous reset opens while its domain is
in reset (the enable is ORed with the inverted reset of the group), so
that the registers see the reset edge, as the lane gates and the table
store's gate do. A gate of registers without a reset opens on its load
condition alone, so that these registers hold exactly the values that they
held in release 1.0 in every cycle. Every gate takes ``scan_en`` as its test
enable. In shift every gate is open and every scan flip-flop shifts, and in
capture the gates follow their functional enables.

12.5 Enable timing
------------------

A gate sits above its registers in the clock tree, so its clock pin sees the
edge about 100 ps earlier at SS than its registers do, and more behind a
buffered subtree. With the 5% derate, the smaller common-path credit and the
ICG's enable setup of about 60 ps (a flip-flop's is about 23 ps), an enable
has about 140 ps less of the cycle than a data input into the same
registers: about 1,035 ps from the clock edge at SS against 1,177 ps. In
release 1.0 each of these enables drove the select of its registers'
feedback multiplexers, which saved about 25 ps of that path. Every enable
of section 12.2 is decoded from flip-flops in a few levels of logic, but the
gating check at SS decides: an enable with less than 50 ps of setup slack
after placement is listed with its figure and fixed at its cause. Two
enables are known to be long, the last-position search's restart (a 52-bit
compare) and the scan's group emit (through the fill and the context
loader). The skid gates take ``coef_valid``, ``ctx_valid``, ``lvl_ready``
and ``cost_ready``, whose input delays are 500, 560, 500 and 680 ps, which
leaves about 355 ps at the worst.

The context loop closes in one cycle with no exception, as before. Its
state registers are not gated, and the registers that start the loop's
paths stay on the lane clock's leaves. The last-position contexts
(``last_zero``, ``last_one``) are gated but start paths into ``rate_q``
within 10 ps of release 1.0's worst setup paths, so those paths are
compared with release 1.0 after placement.

12.6 Power
----------

In release 1.0 a register with a load enable takes about 0.95 uW on the
workload whether it loads or not, most of it at its clock pin, and one
behind a closed gate about 0.2 uW. On average about 20,500 of the gated
registers hold in a cycle, so the registers are expected to fall by about
13 mW, less about 1 mW for the 370 gates. The clock tree below each gate is idle
while the gate is closed, which takes a further share of the 12.6 mW, and
removing the 23,000 feedback multiplexers lowers the other logic. The
target is 75.0 mW at most on the workload, against 88.3 mW in release 1.0.
The estimate is checked on the first gated layout before the layout is
closed. The routed layout of release 1.1 measured 63.5 mW, with 15.2 mW in
the registers and 7.2 mW in the clock tree (``runs/clock-gating.rst``).

12.7 Placement and clock tree
-----------------------------

The gates are placed by the placer with the other cells, which pulls each
gate to the centre of its registers and its enable logic. The clock tree is
built through the gates: each gate is a sink of the tree above it and the
root of a subtree below it, and the tree builder balances the gated and the
ungated leaves within the skew bound of the flow. A gate that drives
registers spread over more than one leaf cluster gets a buffered subtree
below it, and a gate whose subtree misses the skew bound is split by the
flow into copies, each nearer its share of the registers. The gating check
(the ICG's enable setup and hold) is timed at SS and FF with the rest of
the design.

13 Verification
===============

The testbench is self-checking against vectors that the reference model
writes. Its runs are listed in ``tb/README.rst``. A workload sequence is 16
CTUs of 64x64 in 4:2:0 in a fixed plan of kinds: dense intra CTUs with every
transform size, sparse inter CTUs, CTUs with no units, and heavy CTUs that
end in a 32x32 unit, each followed by a light one. A table is loaded for
every CTU while the previous CTU is processed, and the outputs are never held
back. The workload run prints ``FIGURE coefficients_per_cycle``, counted from
the first coefficient beat accepted to the last level beat sent, and a
latency run prints ``FIGURE level_latency_excess_cycles``.

The sustained workload is a set of 50 sequences of that plan, fixed before
any result was seen: those that the case generator writes for the first 50
seeds from 6001 on that it accepts (it refuses a seed whose sequence falls
outside 60,000 to 90,000 coefficients, which leaves out seed 6024). Its
figure is all coefficients of the set over all cycles of the set, each
sequence run alone, and must be at least 2.8. The lowest single sequence
is reported beside it. ``make throughput`` runs the set. The committed
``workload`` case (seed 1001) is one sequence of the same plan; the
sign-off bench runs it for the cycle count, the power activity and the
specification's goal, because that bench takes twelve runs of 40 s in all.

A change that must keep the function in every cycle, such as the clock gates
of section 12, is also run against release 1.0 (commit 2f9bd92) in the
lockstep bench (``tests/lockstep``): both designs get the same inputs,
among them random stalls, register accesses and each reset alone and in
mid-traffic, and every output port is compared in every cycle of its clock.

14 Release 1.2: counter clear
=============================

Release 1.2 adds a clear of the five status counters that software can write
in traffic. Before it, only a compute reset zeroed them, which also empties
the engine. The change is delivered as a functional ECO on the routed
database of release 1.1 (commit ffcf416), so the outline, pins, macros, clock
tree and every placed cell of release 1.1 stay where they are.

14.1 Function
-------------

A write of ``CTRL`` with bit 1 (``CLEAR``) set clears ``UNITS_IN``,
``UNITS_OUT``, ``BEATS_DROPPED``, ``LOADS_DROPPED`` and ``CTUS``. The same
write sets bit 0 (``SDH``) as before, and bit 1 always reads 0. A write with
bit 1 at 0 leaves the counters alone. ``ID`` gains a revision field in bits
7:4, which reads 0 in releases 1.0 and 1.1 and 1 in release 1.2, so
software can tell whether ``CLEAR`` exists. The lane count stays in bits 3:0,
and ``ID`` reads 0x5244_0113.

14.2 Crossing
-------------

The clear reaches the compute domain in the configuration handshake of
section 2.1, so no clock, reset, port or crossing scheme is added. The
fabric side keeps a pending clear flag, which a ``CLEAR`` write sets. The
next toggle of the handshake carries the flag beside the ``SDH`` value in
its held snapshot, and the pending flag drops in the cycle that the toggle
is sent. A ``CLEAR`` write makes the handshake send, as every ``CTRL``
write does. In the compute domain, the cycle that takes a snapshot with the
flag set raises a registered clear for one cycle, and every counter is 0
after the next edge of ``clk``.

A counter's event is the amount that its register adds at an edge: one for
``UNITS_IN``, ``UNITS_OUT`` and ``CTUS``, and the beats of a dropped unit or
load for ``BEATS_DROPPED`` and ``LOADS_DROPPED``, which add them one cycle
after the drop is decided. The clear has priority, so the amount that a
counter would add at the edge of the clear is not counted.

The following list gives the priorities of the fabric side's clear state at
one ``hclk`` edge, highest first.

- Pending flag: ``hrst_n`` low clears it, a ``CLEAR`` write sets it, and
  then the compute reset seen by the fabric domain or a sent toggle clears
  it. The write wins over the compute reset, so that a clear written in the
  first cycle after ``hrst_n`` rises, while the synchronizer of the compute
  reset is still filling, survives.
- Count of awaited copies: either reset sets it to 0, a toggle sent with
  the flag sets it to 2, and a copy loaded while no toggle is in flight
  lowers it by one if it is not 0.

A compute reset zeroes the counters itself, so a clear that meets one is
dropped, and a clear never arrives after the end of a reset that it met.

14.3 Reads and ordering
-----------------------

A copy of the counters that is in flight when the clear takes effect holds
counts from before it, so ``STATUS.CFG_BUSY`` stays 1 after a ``CLEAR``
write until the configuration acknowledge has returned and two more counter
copies have been loaded. The interface, sections 2 and 3, gives that rule,
its time bound and the outcome of each case in which a clear meets another
request or a reset.

14.4 Implementation
-------------------

The ECO adds five flip-flops: the pending clear, the clear bit of the held
snapshot and a two-bit count of the copies still awaited on the fabric side,
and the registered clear on the compute side. Each counter bit gets one gate
on its data input, the gate of ``UNITS_OUT`` opens for the clear, and the
read data gets the new ``ID`` bit and the longer ``CFG_BUSY``. The new
flip-flops are scan flip-flops, stitched into chains of their own clock, and
the new cells are placed in free sites beside their loads with every cell of
release 1.1 locked. Only the changed nets are routed again. The abstract is
unchanged. The timing models differ only where the change reaches: the
setup and hold of ``ahb_hwdata[1]``, which is now read, and the output
arcs of ``ahb_hrdata[0]`` and ``ahb_hrdata[4]``, whose read logic changed.

From release 1.3 on, the sources hold this change, and the layout is built
from them (section 15).

With ``CLEAR`` never written, every output of release 1.2 equals that of
release 1.1 in every cycle, apart from the revision field of ``ID``. The
lockstep bench of section 13 checks this against commit ffcf416, with bit 1
held at 0 in every ``CTRL`` write and bits 7:4 of ``ID`` reads compared
against the revision of each design.

15 Clock tree and hold repair
=============================

Release 1.3 lays out the function of release 1.2 again with a clock tree
and a hold repair designed from the measured tree of release 1.2. This
section gives that measurement, the rules of the new tree and their
derivations. The record of the clock tree recovery gives every layout
attempt and its figures.

15.1 Measured tree of release 1.2
---------------------------------

The following table gives the figures of release 1.2's routed layout, read
on its extracted parasitics by the flow's clock diagnosis.

=================================================== ===========================
Figure                                              Release 1.2
=================================================== ===========================
Register arrival at SS (midway early and late)      327.0 to 378.6 ps, mean 356.5
Spread of the gates' mean register arrival at SS    340.4 to 378.3 ps (37.9)
Worst spread inside one gate's registers at SS      23.2 ps (a lane's main gate)
Clock cells from the port to a register             7 to 9
SRAM clock pin against its launch registers at FF   +6.2 to +13.6 ps (later)
Hold cells                                          5,088
Hold cells on SRAM write data                       599 on 456 pins
Hold cells on scan inputs                           1,631 on 1,571 pins
Hold cells on other register inputs                 2,647 on 2,416 pins
Hold cells added on the routed wires                2,040
Context loop at SS                                  +34.6 ps
=================================================== ===========================

The context loop lost 23.7 ps against release 1.0 (+58.3 ps). On its worst
path the clock part (skew with the reconvergence credit) grew from 0.6 to
5.2 ps and the data path is 27.2 ps slower. The two paths end at different
registers, whose setup times differ by 8.1 ps, which makes up the rest. The
loss therefore comes from placement and sizing, not from the tree. Both
ends of the worst loop path sit behind the lane's main gate, at the same
depth.

15.2 Clock tree
---------------

``clk`` enters at the middle of the south edge. The tree is built of LVT
``BUFx12`` cells, estimated as M5 wires (19 ohm/um), with a skew bound of
40 ps for the builder. Every clock gate is a sink of the tree above it and
the root of a subtree below it. A tighter bound of 20 ps was tried: the
builder then added 38 ps of insertion delay, the spread after repair stayed
at about 50 ps, and more insertion delay means more derated clock path that
two registers do not share.

Before the tree is built, each clock gate is moved to the centre of the
registers that it clocks and the placement is legalized. The placer puts a
gate between its registers and its enable logic, and a gate whose
registers lie in two places then stands far from both: one context queue
gate stood 81 um from its registers' centre, and its far registers were
the latest of the tree.

After the tree is built, the gates are evened towards the mean arrival at
SS of all gated registers, measured on eight registers of each gate. A gate
more than 8 ps later than that mean takes the next size of gate cell (all
gates are ``ICGx1`` of RVT from synthesis) for as long as each step brings
its registers nearer the mean. A gate still outside the band may move a
level, up the tree when late and behind a ``BUFx2`` when early, but only
if its registers then lie within the band, because a level is worth 15 to
70 ps: moving gates a level without that bound made the gates' means
spread from 42 to 55 ps.

The evening works on placement estimates, and on the routed wires a few
gated branches end later than it measured. The routed repair therefore
measures the flip-flops' arrival at SS on extracted parasitics once more.
A clock gate whose latest register arrives more than 30 ps after the
earliest flip-flop takes the same gate cell in LVT. Its outline and pins
equal those of the RVT cell, so no wire moves, and its registers arrive 6
to 10 ps earlier at SS and 3.5 to 6 ps earlier at FF. The earliest
flip-flops are registers of the free tree, which no step of the evening
moves, so the window counts from them. Its 30 ps are the target of 35 ps
less 5 ps: the repair after the step routes some hundred nets again, and
sign-off's own extraction read the skew 0.6 ps wider than the flow on the
first candidate. A swap that would clock any flip-flop, nested gates'
registers included, ahead of the earliest one is undone. The step comes
before the routed hold repair, which then sees the new arrivals.

The free tree's own registers are the floor of what gate swaps can
reach. A leaf buffer of the free ``clk`` tree whose latest flip-flop still
ends after the window therefore takes the same buffer cell in SLVT, under
the same rules: same outline and pins, and undone if any flip-flop would
then arrive ahead of the earliest one. The swap brings its registers 4 to
5 ps earlier at SS. The step prints by how much the window is missed, and
the skew check at 35 ps judges the result.

The swap changes the threshold implant, a base layer, so the step belongs
to the layout of a release. A metal-only change must leave it out of its
own stages, and sign-off's frozen check against the released layout then
counts any cell whose master changed.

The skew is the spread of the flip-flops' arrival at SS, midway between
early and late, over extracted parasitics. The SRAMs are left out of it,
since they are clocked early on purpose (section 15.3). The target is at
most 35 ps, against 51.6 ps in release 1.2.

The inputs of a gate that one net drives are timed one by one in every
layout stage, as sign-off times them. Timed as switching together, their
early edges read faster, and the hold repair of release 1.1 padded ends
that sign-off found met.

15.3 SRAM clock pins
--------------------

An SRAM needs 50 ps of hold at its inputs (its typical view's figure, which
the 10% derate of section 2 does not scale) plus the 10 ps hold
uncertainty. The registers that launch its inputs give about 33 ps of clock
to output at FF and a few ps of wire, so with equal clock arrival each
input needs about 25 ps of delay cells. Each SRAM's clock pin is therefore
driven by a clock buffer of its own beside the pin, and that buffer hangs
on the lowest net of the tree above the leaf of the SRAM's nearest
registers at which the SRAM is clocked at least 30 ps before the mean of
its launch registers at FF. The lead costs the SRAM's input paths that much
setup, from margins of about 150 ps at SS, and the read data gain it. The
lead is set against the mean, so a pin whose own launch register is early
can still need a delay cell, which hold repair adds. Set against the
earliest launch register and after the gates were evened, the buffers
hung a level higher, loaded the upper nets of the tree and widened the
skew to 42 ps.

The buffer of its own matters: the pin's load hung directly on an upper
net slowed every leaf below that net by up to 50 ps.

15.4 Scan chains
----------------

The chains are stitched after the first global placement. The clk
flip-flops are taken in groups by the clock gate that drives them, the
groups in the order of a serpentine over their centres (bands of 20 um)
and each group's flip-flops along a serpentine of their own (bands of
10 um), and that order is cut into 47 chains of equal length. Chain 47
holds the hclk flip-flops. After the tree, each chain is reordered along
the tree as before (section 12.1). A chain therefore crosses from one
gate's branch to another's about once a gate, and such a hop shares only
the top of the tree: in release 1.2, stitched by location alone, 1,324 of
the 1,571 padded scan inputs were hops between gates.

15.5 Hold repair
----------------

Sign-off asks for at least 5 ps of hold slack at FF. Hold is repaired
three times, each with the delay cells ``HB1xp67`` to ``HB4xp67`` freed for
that step alone:

- after the tree, on estimated wires, to a margin of 5 ps;
- after global routing, only at the ends that miss 5 ps;
- on the routed layout with extracted parasitics, only at the ends that
  miss 8 ps.

Sign-off's own extraction read hold at FF up to 1.5 ps below the third
repair (+4.8 against +6.3 ps on the first layout of release 1.5, with a
margin of 6 ps), so the margin is 8 ps. The same routed repair mends setup
paths under 30 ps at SS, the goal of section 15.8, since the flow's routed
report then read +24.4 ps. The last two repairs pad only the ends under the margin: release
1.2's routed repair found 20 ends under its margin and added 2,040 cells,
because its hold repair also kept slack in hand at ends that met the margin
narrowly. The target is at most 2,500 hold cells. It rests on the layout
tool's option that pads only the ends under the margin: without it the
flow falls back on plain hold repair, which took 3,318 to 4,464 cells in
the record's attempts 2 to 4.

15.6 Context loop
-----------------

The loop's target is +45 ps at SS on extracted parasitics. While setup is
repaired in every stage, the loop registers' clock pins carry the clock's
setup uncertainty plus a reserve of 50 ps, so that repair works on every
loop path with less than the reserve, and the routed repair on extracted
parasitics works on those that routing has slowed. The reserve is removed
before any report and never reaches sign-off's constraints. The loop is
not given a placement region of its own, because its clock part grew by
only 4.6 ps, and a region closes its area to the repair buffers that the
loop's paths need. The spare cells need no keep-out for it.

15.7 Global routing
-------------------

Every detailed route starts from a global route whose final overflow, as
printed by the flow, is 0. The global-route stage and the incremental
global route of the routed repair count the gcells over capacity on the
signal layers and stop on any.

15.8 Targets and figures
------------------------

The following table gives the targets of release 1.3 with the figures of
the release candidate's layout. Setup, hold and power are sign-off's, from
the record run. The loop, skew and hold cells come from the flow's final
reports on extracted parasitics. Sign-off read setup 7.2 ps better than the
flow's routed report (+36.3 against +29.1 ps) and hold 0.6 ps worse (+5.6
against +6.2 ps), and its own clock skew figure is 30.6 ps. Release 1.2's
power was 63.62 mW, so the goal of at most 63.6 mW asked release 1.3 to
save at least 0.03 mW.

=============================== ================= ================= ================
Figure                          Target            Release 1.2       Release 1.3
=============================== ================= ================= ================
Setup slack at SS               at least +30 ps   +30.1 ps          +36.3 ps
Hold slack at FF                at least +5 ps    +9.3 ps           +5.6 ps
Power on the workload           at most 63.6 mW   63.62 mW          63.29 mW
Bench cycles of the workload    exactly 21,425    21,425            21,425
Context loop at SS              at least +45 ps   +34.6 ps          +97.9 ps
Flip-flop clock skew at SS      at most 35 ps     51.6 ps           31.4 ps
Hold cells                      at most 2,500     5,088             2,199
=============================== ================= ================= ================

Without the late-gate step of section 15.2 the skew was 35.1 ps, and every
other figure of the table was the same.

16 Spare cells
==============

The block carries groups of unused LVT cells, so that a later logic change
can be made in the metal layers alone. The groups are placed at the
floorplan, before any other standard cell, on a regular grid over the L
core. Each group holds simple gates, complex gates, a buffer, one scan
flip-flop and its own tie cells. Every logic input is tied to the group's
TIELO or TIEHI and every output is left open. The cells are locked in place
and marked do-not-touch, as are their tie nets, so neither placement nor
repair moves, sizes or removes them. Every instance name begins with
``spare_`` (``spare_gNNN_<type>_<k>``, for example ``spare_g017_nand2_0``),
and the tie nets are ``spare_gNNN_tie_lo`` and ``spare_gNNN_tie_hi``.

16.1 Grid
---------

The pitch in the settings is an upper bound. Each axis of the core box is
cut into the fewest equal steps no longer than the pitch, and a grid point
stands at the centre of every grid box that holds rows or a macro. Boxes
wholly in the notch get no point. A point that falls on a macro, its 2 um
halo, a pin channel, a placement region or a keep-out box of the settings
(none at present) is moved to the nearest place where the group fits on
free sites. Every other point takes the nearest free place too, which
differs from the point by the site and row grid and by the taps.

The following table gives the grid of the fixed outline.

=============================== =============================================
Item                            Value
=============================== =============================================
Pitch bound                     22.0 um
Core box                        256.824 x 220.320 um
Grid                            12 columns x 11 lines
Steps                           21.402 x 20.029 um
Boxes                           132, of which 6 lie wholly in the notch
Groups                          126 (``spare_g000`` to ``spare_g125``)
Points moved off keep-outs      16
Group footprint                 3.078 x 0.540 um on two adjacent rows
Cells in a group                14
=============================== =============================================

Of the 16 moved points, 12 fall on the coefficient SRAMs, 3 on the context
SRAMs and 1 in the pin channel of lane 0's context SRAM. Groups are numbered
by line from the south and by column from the west. The cells of a group
are shared between its two rows, widest first, each onto the row with less
width so far, and they abut. Each cell takes the orientation of its row.

16.2 Pitch and reach
--------------------

The spare cells are to make up 1 to 1.5% of the placed standard cells of
the routed layout, about 145,000 without fill and taps. With g cells in a
group, C placed cells, a share s and the L core's area A, the grid needs
about s C / g groups, one for every p squared of core, so

    p = sqrt(A g / (s C)),    A = 53,968 um2,  g = 14,  C = 145,000.

The following table gives the pitch for the ends and the middle of the
range.

=============================== ============== ===========================
Share s                         Pitch p         Groups
=============================== ============== ===========================
1.0%                            22.8 um         104
1.2%                            20.8 um         124
1.5%                            18.6 um         155
=============================== ============== ===========================

A pitch of 22 um is chosen. The equal steps round the grid up to 12 x 11
boxes, so the block holds 126 groups and 1,764 spare cells, 1.2% of
145,000. The spare cells take 204 um2, 0.4% of the L core.

The reach is the bound on the Manhattan distance from the centre of any
standard cell to the centre of the nearest group's bounding box. Every
point of the core lies within half a step of its box's grid point in x
and in y, and the group of that point stands at most the largest shift d
from it, so

    R = (step_x + step_y) / 2 + d = 10.701 + 10.015 + 15.75 = 36.46 um.

The largest shift belongs to the four groups whose points fall on lane 2's
coefficient SRAM. That SRAM stands against the east edge, so they move west
past its halo and pin channel. The settings state a reach of 36.5 um
(``spare_reach``), and the floorplan stops if its grid guarantees less.

16.3 Group contents
-------------------

Every group holds the same cells, all LVT. The following table gives them
with the reason for each.

====== ============= ===== ==============================================
Type   Cell          Count Reason
====== ============= ===== ==============================================
nand2  NAND2x1       2     A missing or wrong AND or OR term, and with
                           the second gate a two-level function
nor2   NOR2x1        2     The same for terms of the other polarity, with
                           no added inverter
inv    INVx2         2     A polarity fix, and the select inverter of a
                           multiplexer made from AO22
buf    BUFx4         1     A strong driver to split a load, mend a slew
                           or add delay on a hold path
aoi22  AOI22x1       1     An AND-OR of two pairs with inverted output in
                           one cell, such as a compare or a merge
oai22  OAI22x1       1     The OR-AND of two pairs, from the OA library
ao22   AO22x1        1     A 2:1 multiplexer with one inverter on the
                           select, since the kit has no MUX2 cell
xor2   XOR2x1        1     A parity, a compare bit or a conditional
                           inversion, which takes three gates otherwise
sdfh   SDFHx1        1     A missing pipeline stage or state bit, as a
                           scan flip-flop like every other register
tiehi  TIEHIx1       1     The group's logic 1, and a constant for the
                           change
tielo  TIELOx1       1     The group's logic 0, and a constant for the
                           change
====== ============= ===== ==============================================

16.4 Tie rules
--------------

Every logic input of a group is tied to one of the group's own tie cells,
never to the supply rails and never to another group's tie net. A cell
whose inputs sit at a rail draws no current but its leakage, so the level
is chosen by the leakage of the all-low and all-high input states. An input
goes to TIEHI where the all-high state leaks at least a fifth less than the
all-low state, and to TIELO otherwise.

The following table gives the leakage of each cell in these two states,
from the LVT library at TT.

=============== ================== ================== =========
Cell            All inputs low     All inputs high    Tie
=============== ================== ================== =========
NAND2x1         378 pW             975 pW             TIELO
NOR2x1          1,042 pW           287 pW             TIEHI
INVx2           1,041 pW           971 pW             TIELO
BUFx4           2,290 pW           2,406 pW           TIELO
AOI22x1         758 pW             581 pW             TIEHI
OAI22x1         758 pW             581 pW             TIEHI
AO22x1          738 pW             714 pW             TIELO
XOR2x1          2,015 pW           1,970 pW           TIELO
=============== ================== ================== =========

Every input of the spare flip-flop (CLK, D, SE and SI) is tied low, and QN
is left open. With CLK low and no clock, the master latch passes D and the
slave holds its power-up value, which reaches nothing. SE is low because
that is the state ``scan_en`` holds in mission mode, so a change that
connects only CLK and D gets a working functional register. A group leaks
about 12.5 nW at TT without its tie cells, 1.6 uW for the block.

The spare flip-flops are on no scan chain. Chain stitching and the reorder
along the clock tree leave out every ``spare_`` instance. The flip-flop
count of the scan simulation and the chain check of the layout leave out
every spare flip-flop that is not listed as used (section 16.5). With its
clock pin tied low, each spare flip-flop counts for the timer as an
unclocked register, and the flow's constraint check after global placement
leaves the 126 spare clock pins out of its unclocked registers.

16.5 Use of a spare flip-flop
-----------------------------

A change that uses a spare flip-flop must do the following in the routed
database.

- Clear do-not-touch on the flip-flop and on its group's tie nets, since
  the database refuses to disconnect a pin of a do-not-touch net.
- Connect CLK to a leaf net of the clock tree of the right clock, behind
  the same clock gate as the registers that the new logic works with, and
  near the spare.
- Connect D to the new logic, through other spares of the group where
  needed.
- Take the flip-flop into a scan chain of its clock, because every
  functional register must be scanned. SE is connected to ``scan_en``, SI
  to the QN of the flip-flop before it in the chain, and QN to the SI of
  the one after it.
- Enter the new length of that chain in the chain record.
- List every spare that the change uses, tie cells included, in
  ``flow/spare_used.txt``, one instance name a line.
- Time the whole design at SS and FF in both modes, and run the clock
  skew and hold cell checks, since the new clock pin and its wire load the
  leaf and move the registers already on it (about 3.5 ps at SS for a
  36 um wire on a leaf of 19 registers). Mend a hold miss with spare
  buffers or inverter pairs, since no new cell can be placed.
- Set do-not-touch again on what stays unused, route only the changed
  nets, extract and sign off the layout.
- Leave out the routed repair's swap of late clock gates (section 15.2),
  which changes a base layer, and keep the skew within the 3.6 ps that
  release 1.3 leaves to its target.

The list holds only its header comment (``#``) until a change uses a
spare. The layout checks and the scan simulation read it, or the file that
the make variable ``SPARE_USED`` names, so a change only has to list its
spares and needs no edit to the checks (section 16.7). A used spare keeps
its name and its place.

16.6 Spare list and finder
--------------------------

The hand-off views include the list of spare cells, written from the
routed database after the timing models (``views/rdoq_spares.txt``). A
spare is free while no output is connected and every input is still on its
group's tie nets. A tie cell is free while its net reaches only its own
group. The following table gives the list's columns, one line a cell after
a header line.

=========== ===============================================================
Column      Content
=========== ===============================================================
instance    Instance name, such as ``spare_g017_nand2_0``
master      Cell, such as ``NAND2x1_ASAP7_75t_L``
type        Type of section 16.3
group       Group number
x_um        Lower-left x of the cell in um
y_um        Lower-left y of the cell in um
orient      Orientation in the database (R0 or MX)
state       ``free`` or ``used``
=========== ===============================================================

``make find-spare SPARE_TYPE=nand2 SPARE_AT="120 80"`` prints the nearest
free spare of a type to a place in um, with the centre of the cell, its
orientation and its Manhattan distance. It reads the routed database unless
``SPARE_ODB`` names another. An unknown type or a type with no free spare
left stops it with a message.

16.7 Checks and measured figures
--------------------------------

The floorplan stops if a configured cell is missing from the libraries, if
a group finds no free place, or if the grid guarantees less than the stated
reach. The layout checks, on the placed DEF in CI and on the routed DEF in
sign-off, add three checks. The first counts the groups against the grid of
the settings and each group's cells against the mix, and holds every spare
to its cell, a fixed status, the row sites and clear of the keep-outs. The second holds every placed
standard cell but taps, fill and spares within the reach of a group's
centre. The third holds every spare input on its group's tie net of the
right level, every output open and every spare off the chains. The planted
fault ``dropped_spare_group`` deletes group 17 from the routed DEF, and the
first check then fails with ``125 spare groups, where the 22 um grid over
the core has 126``.

The spares in the list of used spares are exempt from the third check, and
still count in the first. A listed spare flip-flop must be on a scan
chain, and the chain check counts it among the scan flip-flops. The net of
a listed tie cell may reach cells outside its group. A listed name that is
missing from the layout or is not a spare fails the third check, and a
list that cannot be read fails the run. The scan simulation compares the
chain record with the netlist's scan flip-flops less the unlisted spares,
so a listed flip-flop that the chain record leaves out fails it.

The following table gives the figures measured on a layout of commit
53cfb58 with the spare cells added, run through the clock tree.

=============================== ============ ============ ============
Figure                          Global place Legal place  Clock tree
=============================== ============ ============ ============
Groups                          126          126          126
Spare cells                     1,764        1,764        1,764
Other placed standard cells     143,833      144,454      151,266
Share of spare cells            1.21%        1.21%        1.15%
Farthest cell from a group      34.1 um      23.2 um      23.2 um
=============================== ============ ============ ============

Global placement still leaves some cells in the notch and on halos, which
is why its farthest cell lies further out than after legalization. At the
floorplan the spares are 1.33% of the 132,824 synthesized cells. No spare
moved between the floorplan and the clock tree, and the scan simulation
passed on 48 chains of 36,506 flip-flops, after global placement and after
the clock tree. The netlist after global placement was proved equivalent to
the RTL. The routed figures remain to be measured.

17 Release 1.4: counter freeze
==============================

Software reads the five counters one AHB read at a time, and the counter
crossing can load a new copy between two reads, so a set of reads can mix
two copies (``UNITS_OUT`` above ``UNITS_IN``, for example). Release 1.4
adds ``CTRL.FREEZE``, which holds the fabric domain's copies while software
reads them. Release 1.3 (commit 9cd4e86) is taken as taped out, so the
change is made in the metal layers alone, with the spare cells of section 16,
on the routed database that ``make`` rebuilds from that commit. From
release 1.5 on the design with ``FREEZE`` is laid out in full (section
18), and sections 17.3 to 17.8 describe release 1.4's layout alone.

17.1 Function
-------------

``CTRL`` bit 2 (``FREEZE``) is read and written like ``SDH`` and is 0 after
``hrst_n``. While it is 1, the five copies hold and every read returns the
counts of one copy. Counting in the compute domain goes on, and the counter
handshake keeps running, so each copy that arrives while ``FREEZE`` is 1 is
dropped. The first copy that arrives after ``FREEZE`` returns to 0 loads, and
its counts are at most one handshake (32 ``hclk`` cycles) old. ``ID`` reads
0x5244_0123: the revision field is 2, so software can tell whether
``FREEZE`` exists.

``FREEZE`` is a register of the fabric domain and acts on the load enable
of the copies, which already exists. No clock, reset, port, crossing or
crossing scheme is added, and the compute domain is unchanged.

17.2 Rules at one hclk edge
---------------------------

The following list gives what the copies do at an ``hclk`` edge, highest
priority first.

- ``hrst_n`` low: the copies and ``FREEZE`` are 0.
- The compute reset seen by the fabric domain: the copies are 0, whatever
  ``FREEZE`` is, so the counters read 0 while the compute domain is in
  reset. After the reset ends they stay 0 while ``FREEZE`` is 1.
- A copy arrives and ``FREEZE`` is 0: the copies load it.
- Otherwise the copies hold.

``FREEZE`` takes the value written at the edge that ends the write's data
phase. A copy that arrives at that same edge is judged by the old value, so
a write of ``FREEZE`` = 1 in the cycle in which a copy loads holds that
copy. Reads take their data from registers in the data phase, so a read in
the first cycle after the write returns the held copy, and a read of
``CTRL`` returns the new bit.

The count of copies awaited after a ``CLEAR`` (section 14.2) counts only
copies that load. While ``FREEZE`` is 1 no copy loads, so ``CFG_BUSY``
stays 1 after a ``CLEAR`` until ``FREEZE`` has returned to 0 and two copies
have loaded, and the rule that every read after ``CFG_BUSY`` falls returns
counts from after the clear still holds. A write with both ``FREEZE`` and
``CLEAR`` set holds the counts from before the clear, and the cleared counts
are read only once ``FREEZE`` is written 0 and ``CFG_BUSY`` has fallen.

17.3 Netlist change
-------------------

The change was planned on the routed database of release 1.3, whose DEF has
the sha256 bf69e629 (first eight digits). The following table gives each
function of the change, the nets of that netlist that it touches, and the
logic that it adds. Nets are named by what they carry, since the synthesized
names mean nothing to a reader. The ECO script finds each of them by query
from the registers and ports named here and stops if a cell on the way is
not of the type given.

=========================== ======================================== ==========================================
Function                    Nets of release 1.3 that change          New logic
=========================== ======================================== ==========================================
``FREEZE`` register         ``hclk`` leaf 1, the ``SE`` net of        spare flip-flop ``f`` with
                            ``ctrl_sdh``, the ``CTRL`` write enable   D = (we AND hw2) OR (NOT we AND f), AND
                            and its inverse, the inverted buffered    ``hrst_n``, built as a NOR2 of an AOI22
                            ``hrst_n``, and ``ahb_hwdata[2]``, which  and the inverted reset; an inverter gives
                            gets a spare buffer as its port buffer    ``f`` from the flip-flop's QN
Copies' load enable         the load term (AND3 of the copies' data   g = NOR2(NOT differ, f) replaces differ at
                            multiplexer) and the hold term (AND3      the load term, and NOT g (an inverter)
                            taking NOT differ), where differ is the   replaces NOT differ at the hold term
                            XOR of the synchronized request and the
                            acknowledge
Clear's count of copies     the AND4 that forms the copy-loaded       g replaces differ
                            term of the awaited-copy count
``CTRL`` read of bit 2      the input of ``ahb_hrdata[2]``'s output   OAI22(u, v, r2, r2), with
                            buffer; the upper-word select of          u = NAND2(sel_hi, read) and
                            ``CTRL``, the read qualifier, word bit 0  v = NAND2(word0, f), where r2 is the
                            and the inverted read data r2 each gain   inverted read data that fed the old
                            a load                                    inverter
``ID`` bit 4                the input of ``ahb_hrdata[4]``'s output   NOR2(r4, id_sel): the ``ID`` term drops
                            buffer; the ``ID`` select (the ``CTRL``   out of bit 4
                            upper-word select with word bit 0 low)
                            gains a load
``ID`` bit 5                the input of ``ahb_hrdata[5]``'s output   NAND2(r5, id_read_low): the ``ID`` term
                            buffer; the inverted ``ID`` read (the     joins bit 5
                            NAND2 of the ``ID`` select and the read
                            qualifier, which bit 4 already uses)
                            gains a load
Scan                        the QN of ``ctrl_sdh`` and the SI of      ``f`` joins chain 47 between ``ctrl_sdh``
                            ``clear_pending``                         and ``clear_pending``
=========================== ======================================== ==========================================

The inverters that drove the three output buffers (r2, r4 and r5 inverted)
lose their load, and their output pins are left open, as a spare's are.
The inverter that forms NOT differ keeps its place and feeds the new NOR2.
Every input of a used spare leaves its group's tie net, and no tie cell is
used.

17.4 Spares
-----------

The groups are chosen by function, so that gates that feed each other
share a group. The register and its write logic take group 26, 4.4 um from
the buffer of ``hclk`` leaf 1 and 6.9 um from ``ctrl_sdh``. The load enable
takes group 52, 6.7 um from the counter crossing's load and hold terms. The
port buffer takes group 2, the nearest to the ``ahb_hwdata[2]`` pin
(18.8 um). The read terms that end at the output buffers on the south edge
take group 14, which lies on the way from the read multiplexer to them.
Group 2 holds nearer free spares for these three gates (49 to 61 um against
66 to 67 um), and keeping them in group 14 costs no path more than a few
picoseconds of its 400 ps of slack. Within a group the first free spare of
the type is taken. The following table gives the choice, with the Manhattan
distance from the spare to the farthest cell that it connects.

======================= ======= ===== ============================= ===========
Spare                   Type    Group Function                      Distance
======================= ======= ===== ============================= ===========
``spare_g002_buf_0``    buf     2     port buffer of hw2            41.0 um
``spare_g026_sdfh_0``   sdfh    26    ``FREEZE`` register           85.5 um
``spare_g026_inv_0``    inv     26    f from QN                     2.5 um
``spare_g026_aoi22_0``  aoi22   26    D: next value, inverted       41.0 um
``spare_g026_nor2_0``   nor2    26    D: with the reset             2.2 um
``spare_g026_nand2_0``  nand2   26    u: ``CTRL`` read              20.4 um
``spare_g026_nand2_1``  nand2   26    v: word bit 0 and f           20.9 um
``spare_g014_oai22_0``  oai22   14    read data bit 2               67.2 um
``spare_g014_nor2_0``   nor2    14    read data bit 4               66.2 um
``spare_g014_nand2_0``  nand2   14    read data bit 5               65.9 um
``spare_g052_inv_0``    inv     52    f at the crossing             85.5 um
``spare_g052_nor2_0``   nor2    52    g                             11.2 um
``spare_g052_inv_1``    inv     52    NOT g                         6.7 um
======================= ======= ===== ============================= ===========

The change uses 13 spares of groups 2, 14, 26 and 52, and leaves 1,751. The
longest wires are the QN of the flip-flop to group 52 (85.5 um) and the read
data from group 14 to the output buffers on the south edge (about 66 um),
which replace wires of about 77 um from the old inverters. For a change
delivered as an ECO, the list of used spares is the ECO's own
(``eco/spare_used.txt``), and ``make`` puts it in place of
``flow/spare_used.txt`` in the patched copy, so that the layout checks and
the scan simulation read it there.

17.5 Clock and scan
-------------------

The spare flip-flop takes its clock from ``hclk`` leaf 1
(``clknet_leaf_1_hclk``), which clocks ``ctrl_sdh`` and 13 other registers
of the AHB slave from a buffer 4.4 um away, and its ``SE`` from the scan
enable net of ``ctrl_sdh``. Leaf 1 is not behind a clock gate, like every
register of the slave. The flip-flop joins chain 47, the ``hclk`` chain,
between ``ctrl_sdh`` and ``clear_pending``, which makes the chain 192 long.
The chain record of the ECO gives the new length, and the scan simulation
shifts through every chain with it.

17.6 Timing estimate
--------------------

The added wire is estimated with the platform's signal wire values
(32 ohm and 0.173 fF a micrometre), which give an Elmore delay of about
0.0028 L^2 ps for a wire of L um, 20 ps for the longest wire, and a gate of
the spare groups is taken at 35 ps at SS and 15 ps at FF. The following
table gives the slack of release 1.3 on the extracted routed layout at each
place that the change reaches, and the estimate of what is left.

================================= =========== ========= =============== ==============
Path                              1.3 setup   1.3 hold  Added at SS     Estimate
                                  at SS       at FF
================================= =========== ========= =============== ==============
hw2 to ``FREEZE`` D (new; 1.3's   +899.3 ps   +27.8 ps  buffer, 60 um,  setup +790 ps,
hw0 to ``SDH`` D as the model)                          two gates       hold +25 ps
Write enable to ``FREEZE`` D      +1,922 ps   +88.8 ps  21 um, two      setup > +1.8 ns
                                                        gates
``FREEZE`` to the copies' terms   new                   85 um, three    setup > +1 ns
and the awaited-copy count                              gates
differ to the load and hold       +955.4 ps   +90.6 ps  two gates       setup +880 ps,
terms                                                                   hold > +90 ps
Read data bit 2                   +451.1 ps   +185.1 ps OAI22 for INV   setup +420 ps
Read data bit 4                   +457.0 ps   +161.6 ps NOR2 for INV    setup +430 ps
Read data bit 5                   +448.1 ps   +159.3 ps NAND2 for INV   setup +420 ps
``ctrl_sdh`` to ``FREEZE`` SI     new                   7 um, one leaf  hold +10 to
(shift)                                                                 +20 ps at FF
================================= =========== ========= =============== ==============

Every path of the change keeps at least 0.4 ns of setup slack, because
the AHB slave runs at half the compute clock. Hold is shortest at the scan
input of the new flip-flop, whose source sits on the same leaf 7 um away,
and on the path from ``ahb_hwdata[2]``, whose three gates at FF replace the
two of the model path (23.1 and 28.1 ps) with about 45 ps and add about
5 ps of wire. The new clock pin and its 4.4 um of wire add
about 1 fF to leaf 1, which moves its registers by well under 1 ps, and no
register of ``clk`` is touched, so the flip-flop skew of ``clk``
(section 15.2) and the context loop keep their release 1.3 figures. A hold
miss that the change causes is mended with a spare buffer or inverter pair,
or with a longer route, never with a new cell.

17.7 Layout rules
-----------------

The ECO stage follows section 16.5. No cell is added, removed, resized or
moved, fill and taps included, and the routed repair's swap of late clock
gates is left out. Only the nets that the change touches lose their wires,
incremental global routing must end with an overflow of 0 before detailed
routing, and a database is saved after each step. The outline, the pins
and the abstract stay as they are, so the LEF of release 1.4 must equal
that of release 1.3 byte for byte. The timing models change only at
``ahb_hwdata[2]``, which gains setup and hold arcs, and at the read data
bits and counter copies that the change reaches. Every layer that the
change leaves alone, at least M8, M9 and the vias between M7 and M9, is
held to the start by sign-off's frozen check.

17.8 Measured figures
---------------------

The following table gives the plan's estimates of section 17.6 beside the
figures of the routed ECO, from the route stage's own extraction and from
the record run of commit e11eb08 (``runs/eco-counter-freeze.rst``).

================================= ===================== =====================
Figure                            Estimate              Routed ECO
================================= ===================== =====================
Spares used                       13                    13
Nets routed again                 touched nets only     37 routed, 40 with new
                                                        wires by sign-off's
                                                        count
Hold, ``ahb_hwdata[2]`` to D      +25 ps at FF          +20.8 ps at FF
Hold, scan input of FREEZE        +10 to +20 ps at FF   +17.6 ps (estimate of
                                                        the edit stage)
Setup, read data bit 2            +420 ps at SS         +381.0 ps at SS
Setup, read data bits 4 and 5     +430 and +420 ps      +406.2 and +407.0 ps
Setup and hold of ``clk``         release 1.3's         +36.3 ps and +5.6 ps,
                                                        release 1.3's
Flip-flop skew of ``clk``         release 1.3's         31.4 ps, release 1.3's
================================= ===================== =====================

The read data kept 13 to 39 ps less setup slack than estimated, which was
not traced path by path. Every figure keeps its bar.

18 Release 1.5: repairs and a full layout
=========================================

Release 1.5 repairs two faults that every earlier release holds, and lays
out the design with ``FREEZE`` in full. The sources in ``rtl/`` are the
base design, release 1.3's function with the repairs and ``ID`` revision 1,
which the testbench checks. ``eco/rtl.patch`` adds ``FREEZE`` (section
17.1) in a copy of the sources, and that copy is synthesized, laid out and
signed off. ``ID`` reads 0x5244_0123 as in release 1.4.

18.1 Repairs
------------

The stream handshakes fall at the first ``clk`` edge that samples
``rst_n`` low, because the handshake flip-flops of the four port skid
buffers take ``rst_n`` as well as their group's reset (section 2.2). A lane
takes no unit once its held and booked units reach the 64 entries of its
unit table (section 8.1). Neither repair changes a cycle of the workload,
which still takes 21,425 cycles.

18.2 Layout
-----------

The floorplan, the pins, the power grid and the stages of sections 10, 15
and 16 are those of release 1.3, so the abstract is unchanged. Two steps
changed on the routed layout. The late-gate step also speeds leaf buffers
of the free tree (section 15.2), because the first layout's free tree alone
spread over 35.1 ps. The routed repair pads hold ends under 8 ps and mends
setup paths under 30 ps (section 15.5), because sign-off read the first
layout's hold at FF +4.8 ps, under the goal of +5 ps.

18.3 Measured figures
---------------------

The following table gives the goals of release 1.5 with the figures of
release 1.4 and of release 1.5's record run on commit ac4557d
(``runs/release-1-5.rst``). Setup, hold and power are sign-off's. The
loop, skew and hold cells come from the flow's final reports, and the
throughput from ``make throughput``.

=============================== ================= ================= ================
Figure                          Goal              Release 1.4       Release 1.5
=============================== ================= ================= ================
Setup slack at SS               at least +30 ps   +36.3 ps          +34.3 ps
Hold slack at FF                at least +5 ps    +5.6 ps           +6.8 ps
Power on the workload           at most 63.6 mW   63.29 mW          63.17 mW
Bench cycles of the workload    exactly 21,425    21,425            21,425
Context loop at SS              at least +45 ps   +97.9 ps          +87.8 ps
Flip-flop clock skew at SS      at most 35 ps     31.4 ps           30.8 ps
Hold cells                      at most 2,500     2,199             2,019
Throughput of the set           at least 2.8      not measured      2.809
=============================== ================= ================= ================

