.. ==========================================================================
.. own-check-faults.rst: record of the faults planted for the own checks
.. ==========================================================================

==============================
Faults of the own checks
==============================

1 Faults
========

Each of the six own checks that ``make signoff`` runs ahead of the
sign-off command has at least one fault in ``signoff/rdoq.toml``. Sign-off
plants each fault in a copy of the project and its build folder, runs the
fault's command there, and counts the fault as caught when the command
fails and prints the expected text. The same command must pass on a clean
copy.

The following table gives the faults.

=========================== ===================== ================================================ ========
Fault                       Check                 Planted                                          Release
=========================== ===================== ================================================ ========
``turned_coefficient_sram`` layout-checks         lane 1's coefficient SRAM turned to S in the     no
                                                  routed DEF
``lifted_coefficient_sram`` layout-checks         the same SRAM moved 10 um north, off the south   no
                                                  edge
``pin_on_west_edge``        layout-checks         ``ahb_haddr[1]`` moved from the south edge to    no
                                                  the west edge
``unreset_level_head``      xcheck                RTL patch: the output merge's ``level_active``   no
                                                  left without reset
``reloaded_config_value``   held-checks           RTL patch: the configuration value reloaded      no
                                                  while its crossing is busy (mutant 97)
``broken_scan_chain``       scan-shift-final      ``SI`` of ``coef_skid.in_ready`` tied low in the yes
                                                  routed netlist
``swapped_gate``            equivalence-final     ``coef_skid._0532_`` made an OR2 instead of an   yes
                                                  AND2 in the routed netlist (``_0827_`` before
                                                  release 1.1, whose synthesis renamed it)
``slow_context_loop``       loop-slack            every LVT and SLVT cell on the loop's worst path yes
                                                  at SS swapped for RVT in the routed database
=========================== ===================== ================================================ ========

The DEF and netlist faults are written by ``tests/faults/edit_def.py`` and
``tests/faults/edit_netlist.py``, and the database fault by
``tests/faults/slow_loop.tcl`` through ``make layout-script``. Faults marked
for release take one and a half to four minutes each and are planted only in
a release run.

2 Commands
==========

The copy holds the small files and the routed views that the faults list in
``needs``, but none of the earlier stages, because the project is over 3 GB.
The stage targets would then rehash their inputs and rebuild the flow, so
each command runs the own check's make target with ``-o`` on its DEF
prerequisite. ``scan-shift-final`` calls ``scan-shift`` in a sub-make that
``-o`` does not reach, so its fault calls ``scan-shift`` directly with the
same netlist and chain file. The tool commands run on 2 threads.

The loop fault swaps thresholds, which keeps each cell's footprint and pins.
A first version inserted six delay cells before the endpoint, and extraction
then refused the layout, because the new cells had no wires and overlapped
routed metal.

3 Results
=========

The run took the configuration of commit 87de60f with its three ``release``
keys taken out, since sign-off refuses ``--only`` together with
``--release``::

    signoff run signoff/rdoq.toml --only faults --out build/signoff/faults-all -j 2

Every fault was caught (``PASS faults 7 of 7 items passed, 433 s``). The
following table gives the time of each fault's build and command, and the
line that its command printed.

=========================== ======== ========== =====================================================
Fault                       Build    Command    Printed
=========================== ======== ========== =====================================================
``turned_coefficient_sram`` 8 s      30 s       ``lane\[1\].core.u_buffer.u_sram.u_macro is not
                                                upright (S)``
``lifted_coefficient_sram`` 10 s     29 s       ``lane\[1\].core.u_buffer.u_sram.u_macro does not
                                                stand on the south edge``
``pin_on_west_edge``        9 s      27 s       ``ahb_haddr[1] at (0.15, 60.00) is not on the south``
``unreset_level_head``      0 s      1 s        ``XCHECK FAIL in traffic: compute control output
                                                unknown (... lvl_valid=x ...)``
``broken_scan_chain``       2 s      104 s      ``SCAN FAIL: 47 of 48 chains pass``
``swapped_gate``            2 s      215 s      ``equivalence_final failed``, with the first
                                                difference at ``coef_ready``
``slow_context_loop``       46 s     50 s       ``context loop: 84 registers, worst setup slack
                                                -302.5 ps``
=========================== ======== ========== =====================================================

The clean copies passed every command. The loop report gave 59.4 ps, the
scan shift ``SCAN PASS: 48 chains, 36501 flops`` in 100 s and the
equivalence check a pass in 94 s. The committed configuration, run in the
same way into ``build/signoff/faults``, planted the four faults that are not
for release and caught all of them in 110 s.

The held-data checks were added after that run. Their fault was planted
by hand once in a copy of commit 4c7a3d5 (``make held-checks THREADS=2``):
eleven runs passed and ``+test=ahb +out_bound`` failed with
``configuration value: held value changed while the handshake was busy``.
The fault is in the configuration, so every later sign-off run plants it.

4 Not checked
=============

The unreset flag keeps the outputs known through the 200 cycles after
reset, because ``lvl_valid`` only turns unknown once a level beat reaches
the merge, so the check catches it in the traffic phase. No release run was
made, so the three release faults have been seen caught only in the run
above.

4 Checks of release 1.1
=======================

Release 1.1 adds two own checks to ``make signoff``, ``lockstep`` and
``gate-mutants``. They compare with release 1.0 through git, and the copy
that sign-off plants its faults in is not known to hold the repository's
history, so they have no ``[[fault]]`` entry. Each was seen to fail by hand
instead. ``tests/faults/wide_skid_enable.patch`` (the skid buffers' output
register loading in every free cycle) made ``make lockstep
LOCKSTEP_SEEDS=1`` fail all nine runs with ``LOCKSTEP FAIL`` in a worktree of
commit 94c1e30. ``gate-mutants`` failed on five bad inputs (no gate found, a
survivor not on the list, a copy that does not build, a bench that does not
build, and a caught mutant listed as equivalent), each with exit 1.

