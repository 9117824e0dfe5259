.. ==========================================================================
.. release-1-5.rst: record of release 1.5, repairs and a full layout
.. ==========================================================================

==============================
Release 1.5
==============================

1 Faults and repairs
====================

Two faults sat in the RTL of every release since 1.0. Both are repaired in
the base design of ``rtl/`` (commit 02ae7a3), and each has a test that
failed on release 1.4's RTL.

The first was a lane's unit table. Each lane keeps the size of every unit
in its ring in 64 entries, indexed by the low six bits of its pointers, and
the only guard against a 65th unit was the ring status reading full once
64 units were held. The lane choice booked the words, coefficients and
32x32 entries of units admitted but not yet reserved, but not the units
themselves. While a 32x32 unit held the output in one lane, a lane full of
4x4 units reserved a 65th and 66th unit, whose size overwrote the entry of
a unit still in the ring, and the output read that unit and the lane's
later units with the wrong framing. The choice now books units too and
refuses a lane whose held and booked units reach 64 (specification,
section 8.1), and the allocator asserts it at every reservation. The
``unit_table`` case (``make unit-table``, eight repeats of a CTU ending in
32x32 units, an empty CTU and 92 small units) failed on release 1.4's RTL
in both of its runs::

    BENCH FAIL: cost beat 108: seen total 27422 tag 6e last 13 coded 1 rsvd 00,
                expected total 1851 tag 6c last 0 coded 0 rsvd 00 (clk cycle 4805)
    FAIL rdoq-unit-table 2 of 2 runs failed

and passes on the repaired RTL (792 units in 21,369 and 20,988 cycles).
A probe outside the repository counted 64 held units in a lane in 7 of the
8 repeats at full rate, so the case reaches the limit.

The second was the stream handshakes at a compute reset. The four port skid
buffers took only their group's registered reset, so ``coef_ready``,
``ctx_ready``, ``lvl_valid`` and ``cost_valid`` stayed high one edge after
the reset tree held every unit in reset, and a coefficient and a context
beat taken there were lost. Their handshake flip-flops now also take
``rst_n`` itself, and each port stays a flip-flop output. The testbench's
compute-reset check now starts at the first edge that samples ``rst_n``
low. On release 1.4's RTL four runs failed::

    fail run/test=framing: BENCH FAIL: handshake output high 2 cycles into c...
    fail run/test=reset_compute,clear: BENCH FAIL: handshake output high 1 cycles
         into compute reset: coef_ready 1 ctx_ready 0 lvl_valid 0 cost_valid 0
    fail run/test=reset_both,clear: ...
    fail run/test=ahb,out_bound,clear: ...

and all twelve pass on the repaired RTL, with the workload's 21,425 cycles
unchanged. The mutant that takes the raw reset off the tree's second stage
(18 of release 1.0's draw, 19 of 1.1's) failed that check on release 1.4,
but on the repaired RTL the ports no longer depend on the tree's second
stage, and with the mutant placed by hand all twelve runs pass
(``tb/README.rst``, section 12).

The lockstep comparisons with releases 1.0 and 1.1 mismatched at the first
compute reset once the handshakes fell an edge earlier, so their release
copies now carry the two repairs (``tests/lockstep/README.rst``, section
2). ``make lockstep`` passed 72 of 72 runs and ``make gate-mutants`` caught
181 of 194 mutants with 13 listed as equivalent. The lockstep of the
design with ``FREEZE`` compares with the base design 02ae7a3 (80 of 80
runs).

2 Why a new layout
==================

The testbench in ``tb/`` checks ``ID`` revision 1, so ``rtl/`` stays the
base design and ``eco/rtl.patch`` adds ``FREEZE`` in a copy, as in release
1.4. A metal-only change of release 1.4's database could not take the unit
booking's counters and compares, and the repairs change release 1.3's
netlist, which is release 1.4's start. The FREEZE stages of release 1.4
were first run again on a layout of the repaired base design, and the edit
stage stopped at its first query::

    Error: eco_freeze_edit.tcl, 249 eco: unexpected load
           regs.counter_crossing._0826_/B of the toggle compare

The edit stage finds its nets by the structure of release 1.3's netlist,
and the new synthesis had built the register block's logic differently.
The design with ``FREEZE`` is therefore laid out in full from the patched
copy, with every stage of the flow, and ``make all`` builds only that
layout. The FREEZE stages (``flow/eco_freeze_*.tcl``,
``eco/spare_used.txt``, ``eco/register_names.txt``) stay in the tree for
release 1.4 at commit 89c5eda.

3 Layout runs
=============

The first layout (A, commit 1253193) came out as follows at the flow's
final reports on extracted parasitics, with sign-off's slack check
(``signoff run signoff/rdoq_freeze.toml --only slack``) beside it::

    setup at slow                           24.4 ps  TNS        0.0 ps
    hold at fast                             6.3 ps  TNS        0.0 ps
    late gates: 30 gates in the low threshold; flip-flops at SS 326.5 to
        361.4 ps before (35.0), 326.5 to 361.6 after (35.1); window ends
        at 356.5 ps, missed by 5.1 ps
    FAIL rdoq-clock-skew flip-flop clock skew 35.1 ps at SS, at most 35.0
    figures: period_ns=1.25 setup_slack_ns=0.030564 hold_slack_ns=0.004807

Three figures missed or touched their bars: the skew (35.1 ps against 35),
hold at FF in sign-off (+4.8 ps against the goal of +5) and setup in
sign-off (+30.6 ps against +30).

The skew's ends were both free-tree registers. ``make clock-diagnosis``
gave the ungated registers 326.5 to 361.6 ps at SS, the earliest on leaf
36 near the clock entry and the latest, 27 registers from 360 to 361.6 ps,
on leaves 50, 51 and 54 of lane 1's buffer and the lane choice. The
late-gate step swaps only gates, so the free tree's spread was its floor.
The step now also gives a leaf buffer of the free ``clk`` tree whose
flip-flops end after the window the SLVT twin of its cell, same outline
and pins, under the gates' rule that undoes a swap clocking any flip-flop
ahead of the earliest (specification, section 15.2). In B (commit 420dc60)
it swapped leaves 50, 51, 52 and 54, whose registers moved 4.3 to 4.5 ps
earlier, and the skew fell to 30.8 ps with every other figure unchanged.

Sign-off read hold at FF 1.5 ps below the flow's routed repair (+4.8
against +6.3 ps, worst end ``lane[1].core.u_cost.slot[179]``), where
release 1.3 had read 0.6 ps below it. The routed repair's hold margin went
from 6 to 8 ps, and it now mends setup paths under 30 ps at SS, where it
had mended only failing ones (specification, section 15.5). C (commit
ac4557d) gave::

    setup at slow                           30.6 ps  TNS        0.0 ps
    hold at fast                             8.1 ps  TNS        0.0 ps
    eco route: 420 violations, 844 nets routed again
    late gates: 30 gates in the low threshold, 4 leaf buffers in the
        super-low threshold; ... 326.5 to 357.3 after (30.8)
    PASS rdoq-loop-margin context loop 87.8 ps at SS, at least 45.0
    PASS rdoq-clock-skew flip-flop clock skew 30.8 ps at SS, at most 35.0
    PASS rdoq-hold-cells 2019 hold cells, at most 2500

Its DEF (SHA-256 96e04592e41c...) was built twice, in a trial folder and
from the commit, with the same bytes.

The following table gives the flow's figures of the three layouts.

================================ ============= ============= =============
Figure (flow's final reports)    A             B             C
================================ ============= ============= =============
Setup at SS                      +24.4 ps      +24.4 ps      +30.6 ps
Hold at FF                       +6.3 ps       +6.3 ps       +8.1 ps
Flip-flop skew at SS             35.1 ps       30.8 ps       30.8 ps
Context loop at SS               +71.3 ps      +71.3 ps      +87.8 ps
Hold cells                       1,939         1,939         2,019
Nets routed by the repair        607           607           844
================================ ============= ============= =============

The base design alone (``rtl/`` without ``FREEZE``, commit 02ae7a3) was
also laid out once, before the choice above was made: setup +15.9 ps, hold
+6.2 ps at FF, skew 30.2 ps, 1,999 hold cells. It is not a release and was
not signed off.

4 Throughput set
================

The specification's sustained workload is now the set of 50 sequences of
section 13 (seeds 6001 to 6051, without 6024, which the generator
refuses). ``make throughput`` on the repaired RTL gave::

    PASS rdoq-throughput 2.809 coefficients per cycle over 50 sequences
         (lowest 2.697, seed 6002), at least 2.8

that is 3,152,752 coefficients in 1,122,461 cycles. The sequences range
from 2.697 (seed 6002) to 2.904 (seed 6017), and 20 of the 50 are below
2.8 alone. The committed workload case, seed 1001 of the same plan, gives
2.909 and is the highest of the 51. The check was seen to fail with a bar
of 3.0 and with one digit changed in a sequence's expected levels. Why the
low sequences lose more was not traced. Their stall counts do not separate
them, and the count of 32x32 units explains little (correlation +0.27
with the lost cycles).

5 Record run
============

``make signoff THREADS=8 SIGNOFF_JOBS=4`` on commit ac4557d, with layout C
in the build folder, ran the thirteen own checks in the patched copy and
then sign-off of ``signoff/rdoq_freeze.toml`` (2 h 7 min in all). Every
own check passed::

    PASS rdoq_freeze-loop-slack context loop: 84 registers, worst setup slack 87.8 ps
    PASS rdoq_freeze-layout-checks 14 passed, 0 failed
    PASS rdoq_freeze-lockstep LOCKSTEP PASS
    PASS rdoq_freeze-gate-mutants GATE MUTANTS PASS
    PASS rdoq_freeze-clock-skew flip-flop clock skew 30.8 ps at SS, at most 35.0
    PASS rdoq_freeze-hold-cells 2019 hold cells, at most 2500
    PASS rdoq_freeze-unit-table 2 runs of 792 units, 21369 and 20988 cycles
    PASS rdoq_freeze-throughput 2.809 coefficients per cycle over 50 sequences
         (lowest 2.697, seed 6002), at least 2.8

and sign-off's verdict and goals read::

    PASS  slack        36 of 36 items passed, 3491 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 157 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdoq_freeze: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks: 13 passed, 0 failed and listed as pending

The worst setup path at SS runs from ``lane[0].core.u_core.u_post.p0_m[8]``
to ``p1_factor[16]`` (+34.3 ps), and the worst hold at FF from
``ctx_load.store_word[50][35]`` to ``store_word[49][35]`` (+6.8 ps). The
mutant check caught 27 of 30 and 19 of 20, with survivors 1, 19, 27 and 97
and one mutant of each draw proved equivalent. Coverage was 99.5% of lines
and 99.4% of branches. The record renewed ``runs/signoff.csv``, committed
as 75e07c4. ``make eco-check CHECK=check-views`` passed on the same layout
at every corner, with the models at most 0.5 ps kinder in hold and 2 ps in
setup than flat timing.

The following table gives release 1.4 (run I) against release 1.5's
record run.

================================ ===================== =====================
Figure                           Release 1.4, run I    Release 1.5, record
================================ ===================== =====================
Setup at SS                      +36.3 ps              +34.3 ps
Hold at FF, TT, SS               +5.6, +12.0, +19.3 ps +6.8, +13.6, +24.7 ps
Scan shift setup at SS           +3.95 ns              +4.27 ns
Power on the workload            63.29 mW              63.17 mW
IR drop VDD, VSS                 1.64%, 2.50%          1.63%, 2.49%
Context loop at SS (flow)        +97.9 ps              +87.8 ps
Flip-flop skew at SS (flow)      31.4 ps               30.8 ps
Hold cells                       2,199                 2,019
Synthesized cells                132,834               132,370
Bench cycles                     21,425                21,425
Mutants                          27 of 30, 19 of 20    27 of 30, 19 of 20
Coverage, lines and branches     99.6%, 99.4%          99.5%, 99.4%
================================ ===================== =====================

6 Release runs
==============

Release run J was ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` in a
fresh clone of 75e07c4 with an empty build folder. It took 2 h 37 min. Its
DEF has the record run's SHA-256 (96e04592e41c...), and all thirteen own
checks passed with the record run's figures. Sign-off's verdict read::

    ERROR faults       11 of 12 items passed, 336 s
        error broken_scan_chain: the fault's build failed, which is no catch
        ... edit_netlist: 0 instances named coef_skid.in_ready$_DFF_P_
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rdoq_freeze (not signed off): 29 passed; failed: faults;
        not applicable: frozen, antenna, rebuilt, levels

The repair gave the coefficient skid's ``in_ready`` a synchronous reset of
its own, so synthesis names it ``coef_skid.in_ready$_SDFF_PP0_``, and the
release-only fault, which breaks the scan chain at that flip-flop, still
named the old register. The record run does not plant release-only faults,
so it did not see this. Commit 050f0e3 names the new register in both
configurations. Sign-off refuses ``--only`` with ``--release``, so the
fault was first planted by hand in run J's build with the corrected name,
as the configuration plants it. Its build applied, and the scan shift
failed as it must (``SCAN FAIL: 47 of 48 chains pass``, exit 2).

Release run K was the same command in a fresh clone of 473c835, which
holds 050f0e3, with an empty build folder. It took 2 h 42 min. The DEF
again has SHA-256 96e04592e41c..., and the layout picture drawn from it
equals ``runs/pictures/release-1-5.png`` pixel for pixel. All thirteen own
checks passed with the record run's figures, among them::

    PASS rdoq_freeze-loop-margin context loop 87.8 ps at SS, at least 45.0
    PASS rdoq_freeze-clock-skew flip-flop clock skew 30.8 ps at SS, at most 35.0
    PASS rdoq_freeze-hold-cells 2019 hold cells, at most 2500
    PASS rdoq_freeze-throughput 2.809 coefficients per cycle over 50 sequences
         (lowest 2.697, seed 6002), at least 2.8

and sign-off's verdict read::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 449 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdoq_freeze: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks: 13 passed, 0 failed and listed as pending

The lock check passed 2 of 2 (no locked file missing or changed, no
pending row). The fault ``broken_scan_chain`` was caught by ``SCAN FAIL``.
Every figure equals the record run's, as the following table gives.

================================ =====================
Figure                           Release run K
================================ =====================
Setup at SS                      +34.3 ps
Hold at FF, TT, SS               +6.8, +13.6, +24.7 ps
Scan shift setup at SS           +4.27 ns
Power on the workload            63.17 mW
IR drop VDD, VSS                 1.63%, 2.49%
Bench cycles                     21,425
Mutants                          27 of 30, 19 of 20
Coverage, lines and branches     99.5%, 99.4%
================================ =====================

The mutant survivors are the record run's (1, 19, 27 and 97).

7 Not checked
=============

- The lockstep runs do not bring a lane to 64 units against releases 1.0
  and 1.1. With only the handshake repair in their copies the lockstep
  still passed 72 of 72 runs before the ``unit_table`` case joined the
  cases. The unit-count repair is checked by the testbench, the model and
  the allocator's assertion.
- The throughput set was measured on the repaired RTL alone. Release 1.4's
  RTL was not run on it.
- The mutant of the reset tree's second stage (19 of this draw) survives,
  and no port test can tell it from the design (``tb/README.rst``,
  section 12).
- The layout of the base design without ``FREEZE`` (row "base design" of
  the runs table) was built once to judge the choice of section 2 and was
  not signed off.
- ``make power-report`` was not run on the new layout. Sign-off's power
  check gave 63.17 mW.
- Sign-off's own skew figure (``clock_skew_ns`` of its report) is 32.0 ps
  in the record run and in run K, 1.2 ps above the own check's 30.8 ps
  over the flip-flops. Sign-off's report does not name the pins that set
  it, and the difference was not traced.
