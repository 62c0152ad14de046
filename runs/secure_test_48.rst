..
   ===========================================================================
   secure_test_48.rst  Revision 0x03: secure test mode and spare cells
   ===========================================================================

##########################################
Secure test mode and spare cells, 48 taps
##########################################

1  Plan and review
==================

Revision 0x03 keeps every key bit and polarity word out of the scan chains
(block specification, sections 8.2 to 8.5). The plan was reviewed from the
specification and the interface document alone. Its rows T1 to T15 are in
the design review, section 6, with their coverage. The review moved test
entry to the second ``clk_core`` edge with ``scan_en`` high, put the scan
outputs behind the flag and the macro enables behind the core
synchronizer's own second stage. Two rows stay open: the correlation
results (T6) and the clamps at the rise of ``scan_mode`` (T13).

2  Secure set and chains
========================

The secure set is the 1,697 netlist flops of section 8.3
(``tests/cases/secure_set.txt``). ``make secure-clear`` on the layout
lay14_b found all of them, and no other flop, behind the clear gate, with
the clear at the last reset pin 4.327 ns after ``scan_en`` (limit 6.25 ns),
recovery slack 16.843 ns and removal slack 1.258 ns in shift at the slow
corner. It failed as it must on a register outside the clear and on a limit
of 0.5 ns.

The placement of lay14_b stitched the chains below. Ten flops stay out of
them: the sample enable synchronizer, the six reset synchronizer stages,
``u_test.armed`` and ``u_test.test_flag``.

=====  ======  ========  =====
Chain  Domain  Clock     Flops
=====  ======  ========  =====
0      PD_AON  clk_core  729
1      PD_SW   clk_smp   894
2-7    PD_SW   clk_core  971 or 972
=====  ======  ========  =====

3  Tests
========

The testbench diff against release 1.3 holds only the ID value and
additions: the test ``smp_stop``, which catches the two mutants that kept
the sample clock running in the off sequence at 6.25 ns as well as at
7.142 ns, and the tests ``secure_entry``, ``secure_exit``,
``secure_reset`` and ``scan_en_alone``, appended to existing runs, because
the bench may hold 12 runs. The packet monitor ignores the output port
during a test session, because a shift moves the chains through its
registers. The first gate-level run of the bench (pre_full160) failed on
that, and the monitor was mended.

============================  =================================================
Check                         Result
============================  =================================================
Bench, both periods           16 of 16 at 6.25 and at 7.142 ns
Secure watch                  24 of 24 runs, 20 entries, 213 capture edges
Secure watch, broken inputs   13 faults caught at both periods, and the
                              patch of mutant 13 (``shift_mode_inverted``);
                              the patch of mutant 24 did not build and was
                              left out
Secure scan case, placed      two keys, 7,451 positions, none differ;
                              clear tied inactive: 535 positions differ
Scan shift, placed lay14_b    every chain, after the two entry edges
Spare check, final lay14_b    416 spares in 32 groups, all rules pass;
                              fails on a floating input and a moved spare
Gate watch and broken inputs  core stop watch catches its fault patch
============================  =================================================

4  Sign-off figures of lay14_b
==============================

The recorded runs rec14_160 and rec14_140 judged the layout lay14_b, which
the flow of this revision built from the RTL. Both failed on mutants only,
and rec14_140 also on a gate-level run that the monitor mend after it
fixes (its rerun was not finished).

==============================  =====================  =====================
Figure                          Release 1.3 (160 MHz)  lay14_b (160 MHz)
==============================  =====================  =====================
Setup, func                     +0.193 ns              +0.192 ns
Setup at 7.142 ns               +1.085 ns              +1.084 ns
Fast hold                       +0.0812 ns             +0.1004 ns
Power                           52.32 mW               51.48 mW
Wire length                     2,690,173 um           2,745,500 um
Synthesized cells               36,546                 36,424
Mutants, 30 drawn               27                     24
==============================  =====================  =====================

The mutant survivors of the new draw are listed with their reasons in
signoff/pending. Four change no output in any reachable state, and two
(13 and 24) change only test mode inside the design, which the secure
watch checks and the bench may not reach.

5  Not run
==========

The release run of ``make signoff`` from a clean checkout was started and
stopped unfinished, for lack of time, so release 1.4 is not signed off.
The before-and-after table of the plan (gating, SRAM read and lead,
insertion and skew, IR by rail, power by group) was not compiled, and the
timing path record was not refreshed. The spare flop counts come from
lay14_b, not from a release run.
