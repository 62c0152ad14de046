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

The secure set is the 1,697 netlist flops of the block specification,
section 8.3 (``tests/cases/secure_set.txt``). ``make secure-clear`` in the
release run release_1_4, as on lay14_b before it, found all of them, and no
other flop, behind the clear gate, with the clear at the last reset pin
4.327 ns after ``scan_en`` (limit 6.25 ns), recovery slack 16.843 ns and
removal slack 1.258 ns in shift at the slow corner. It failed as it must on
a register outside the clear and on a limit of 0.5 ns.

The placement of lay14_b, whose DEF the release run rebuilt byte for byte,
stitched the chains below. Ten flops stay out of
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

The testbench diff against release 1.3 (commit d4e9969) holds only the ID
value and additions: 1,436 lines added in 27 files, and five lines removed,
each an ID value replaced. No line of an existing test is removed. The new
tests are ``smp_stop``, which catches the two mutants that kept the sample
clock running in the off sequence at 6.25 ns as well as at 7.142 ns,
``secure_entry``, ``secure_exit``, ``secure_reset``, ``scan_en_alone``,
``scan_flush`` and ``secure_fill``. Each is appended to an existing run,
because the bench may hold 12 runs. The packet monitor ignores the output
port during a test session, because a shift moves the chains through its
registers. The first gate-level run of the bench (pre_full160) failed on
that, and the monitor was mended in commit eac7140.

``secure_fill`` gives the macro hold something to hold. Through the
receive fill of a round, ``scan_en`` rises for one edge in every two, with
``scan_mode`` high, so each pulse clears the secure set and holds the
macros at its edge without setting the flag, and fill writes fall on held
edges. A test session then ends the round. The first release run of 1.4
(release_1_4a, commit 5c4933d) failed its step ``secure-watch-bad``,
because the fault ``macro_hold_removed`` was no longer caught in
``secure_entry`` at 7.142 ns: no bank access fell on an entry edge of that
run. The fault now names ``secure_fill``, which catches it at both periods
("macro enable 001 just after test entry").

``scan_flush`` is the flush that a scan test program starts with. After the
two entry edges, zeros shift in on every ``scan_in`` for 1,100 edges of
``clk_core`` or more, enough for 1,100 edges of the slower ``clk_smp``, and
every ``scan_out`` must then read 0 at each of 64 further edges. In RTL the
outputs are the chain-end ties, and in both netlists every chain flop holds
0 by then. It fails on either tie inverted (faults ``chain_end_tie_high``
and ``switched_chain_end_tie_high``).

The checks and their results are listed below. The source runs src15_160
and src15_140 ran the bench, coverage, mutants and both netlists with the
sources of commit 6dcd2d9, and src16_160 and src16_140 the bench and both
netlists again with ``secure_fill`` (commit e355be6). The secure watch ran
at e355be6 as well.

============================  =================================================
Check                         Result
============================  =================================================
Bench, both periods           16 of 16 at 6.25 and at 7.142 ns (src16_160,
                              src16_140)
Gate level, both netlists     24 of 24 at each period (src16_160, src16_140);
                              ``test=attack,secure_exit`` passes on both
                              netlists at 7.142 ns, first in pre_gs140 after
                              the monitor mend
Coverage                      11 of 11 items at each period
Secure watch                  24 of 24 runs at e355be6, 760 entries (most
                              of them the pulses of ``secure_fill``), 247
                              capture edges, 3,963 held cycles
Secure watch, broken inputs   16 patches caught at both periods: 13 faults,
                              the patch of mutant 13 (``shift_mode_inverted``)
                              and the two chain-end ties. The patch of mutant
                              24 did not build and was left out
Secure scan case, placed      two keys, 7,451 positions, none differ;
                              clear tied inactive: 535 positions differ
Scan shift, placed lay14_b    every chain, after the two entry edges
Spare check, final lay14_b    416 spares in 32 groups, all rules pass;
                              fails on a floating input and a moved spare
Gate watch and broken inputs  core stop watch catches its fault patch
============================  =================================================

4  Surviving mutants
====================

The draw of revision 0x03 is the same in every run since pre_full160, and
src15_160 and src15_140 caught 24 of 30 at both periods (bar 26), with
three others proved equivalent. This is the third attempt: the tests of the
revision, the secure watch beside the bench, and then the scan flush. Each
survivor was worked from the RTL for a state and input sequence under which
its change reaches a port, as listed below.

======  ================================  ==================================================
Mutant  Change                            Reason no port shows it
======  ================================  ==================================================
5       ``read_issued`` of polarity bank  ``dout`` reloads the macro output in idle cycles,
        6 ignores the macro enable        and that output changes only on a read. ``dout``
                                          then differs only between a secure clear and the
                                          next captured read, and ``tx_rd_data`` takes it
                                          only two cycles after a read request of the bank
                                          (``tx_select_d2``), when both have captured that
                                          read or the clear holds both at zero.
13      ``scan_mode`` inverted at the     ``scan_shift`` stays low, which matters only at
        shift gate                        shift edges. There the netlists shift their chains
                                          and the RTL clocks its gated registers, so no port
                                          check during a shift holds at every level, and the
                                          exit resets every domain. The secure watch catches
                                          it.
15      A ``word_last`` in DROP also      The request always carries ``req_fault``, which
        sets ``req_read``                 ``cfg_regs`` tests first, and the next request
                                          writes all four kind bits again.
17      A round starts outside IDLE       ``cmd_round_start`` follows a START accepted only
                                          with ``st_round_busy`` and ``start_pending`` low
                                          and fires only with the domain on, and the round
                                          state leaves IDLE only on ``cmd_round_start``.
19      ``u_iso_scan.q[6]`` stuck at 0    The net clamps a scan output that ``u_sw`` ties to
        at the scan output gate           0 in the RTL, so the change alters no net.
                                          ``scan_flush`` does not catch it for that reason.
24      Bank 3 macro enable ignores the   The hold acts only at the two entry edges, before
        hold                              the flag holds the core synchronizer. After an
                                          entry, the captures stay cleared and the exit
                                          clears the filled flags. After a ``scan_en`` pulse
                                          over one edge, the round goes on with a cleared key
                                          and cipher, and the bench has no reference for its
                                          results. The secure watch catches its patch in the
                                          directed test ``secure_banks`` (section 7).
======  ================================  ==================================================

The command left 5, 15, 17 and 19 open because its model takes the kit
cells and macros as free boxes: 5 and 19 came out not equivalent, 15 spread
to an output and 17 stayed undecided. Mutant 19 was first read as the tie
of bit 0 inverted, which the flush would catch. The draw changed bit 7's
input, which is already 0 in the RTL, so the flush was seen to fail on both
ties inverted and not on mutant 19. The row ``sts_top*:mutants:all`` in
signoff/pending holds the same reasons, and release 1.4 misses the mutant
bar by two.

5  Release 1.4 against release 1.3
==================================

``make signoff`` in a clean checkout of commit a628837 (run release_1_4)
rebuilt the layout from the RTL. Its DEF is byte-identical to lay14_b, so
the figures of rec14_160 and rec14_140 stand, and the run's record check
found all 19 figures equal. The sign-off command judged it under the
release bars at both grades: 28 checks passed at each, and the mutant
check failed at each, on the row of section 4, which is the only pending
item. The 25 project steps after the command passed, the secure scan case,
the secure clear, the secure watch, the spare check and their broken
inputs among them (whole sign-off record, section 9).

Release 1.3 was rebuilt the same way at commit d4e9969 (run release_1_3).
The table below compares the two runs at both grades. It was written by
``scripts/release_table.py`` from the two build folders. Rows marked with
an asterisk come from the one clock, cell or layout report of each
release, so they repeat at both periods.

================================  ====================  =====================  ====================  =====================
Figure                            release_1_3, 6.25 ns  release_1_3, 7.142 ns  release_1_4, 6.25 ns  release_1_4, 7.142 ns
================================  ====================  =====================  ====================  =====================
Worst setup, clk_core (ns)                       0.193                  1.085                 0.192                  1.084
Worst setup, clk_smp (ns)                        3.605                  3.605                 3.579                  3.579
Worst setup, asynchronous (ns)                   1.344                  2.236                 1.096                  1.988
Worst setup, path delay (ns)                     3.872                  4.764                 3.569                  4.461
Worst setup, gated clock (ns)                  no path                no path               no path                no path
Hold, fast, func (ns)                            0.081                  0.081                 0.100                  0.100
Hold, fast, shift (ns)                           0.081                  0.081                 0.100                  0.100
Clock gate setup, slow (ns)                      0.194                  1.086                 0.227                  1.119
Clock gate hold, fast (ns)                       0.120                  0.120                 0.122                  0.122
SRAM read setup, slow (ns)                       0.306                  1.198                 0.419                  1.311
SRAM read setup, fast (ns)                       3.931                  4.823                 3.965                  4.857
SRAM lead, slow, smallest (ns) *                 0.276                  0.276                 0.301                  0.301
SRAM lead, fast, smallest (ns) *                 0.131                  0.131                 0.131                  0.131
Clock insertion (ns) *                           2.297                  2.297                 2.248                  2.248
Clock skew (ns) *                                0.404                  0.404                 0.466                  0.466
Cells synthesized *                              36558                  36558                 36436                  36436
Cells routed *                                   46187                  46187  45442 (spares aside)   45442 (spares aside)
Spare cells *                               not listed             not listed                   416                    416
Spare ties *                                not listed             not listed                   128                    128
Utilization (%)                                   55.0                   55.0                  55.1                   55.1
Wire length (mm)                                2690.2                 2690.2                2745.5                 2745.5
Power, total (mW)                                52.32                  51.52                 51.48                  50.82
Power, clock (mW)                                10.34                   9.56                  9.44                   8.75
Power, registers (mW)                            27.72                  26.84                 27.89                  27.05
Power, combinational (mW)                         9.49                   9.83                  9.37                   9.73
Power, macros (mW)                                4.77                   5.29                  4.77                   5.29
IR drop, VDD_AON (%)                              0.07                   0.06                  0.07                   0.06
IR drop, VDD_SW (%)                               0.33                   0.31                  0.33                   0.31
IR drop, VSS (%)                                  0.19                   0.18                  0.20                   0.18
Mutants caught of judged                      27 of 30               29 of 30              24 of 30               24 of 30
Mutants proved equivalent                            3                      3                     3                      3
Mutants set aside                                    1                      1                     0                      0
================================  ====================  =====================  ====================  =====================

The routed count without spares fell by 745 cells, most of them hold
buffers (820 against 1,249) and clock tree cells (1,510 against 1,689),
and the spare cells and their ties add 544 cells and 7,490 um2. The clock
insertion fell by 0.049 ns and the skew rose by 0.062 ns, within the
0.6 ns limit. The worst asynchronous path is the switched core reset from
``u_sw.u_rst_sync_core.stage2`` to ``u_sw.cir_select_d2[1]``, with
0.248 ns less slack than release 1.3's worst reset path (+1.096 against
+1.344 ns at 6.25 ns). Power fell by 0.84 mW at 160 MHz, 0.90 mW of it in the clock
tree, and hold at the fast corner gained 0.019 ns. The causes of these
changes were not analysed beyond the reports.

6  Not run and open
===================

The survivors of section 4 are argued from the RTL; none was proved by a
formal tool, and the mutant check simulates without the RTL assertions.
The patch of mutant 24 (the bank 3 hold) is caught by the directed test
of section 7, and the mutant check, which runs without the watch, still
counts 24 as a survivor. The correlation
results of a receive before a test entry can still be unloaded (design
review, row T6), the clamps at a rise of ``scan_mode`` with ``PD_SW`` off (row T13)
have no test, and the flag's hold of the sample enable synchronizer (row
T8) has no test of its own. The simulator reports a possible race at the
testbench's ``scan_mode`` assignment and builds the fault runs in a slower
form; this was not examined further, and it may be why ``secure_entry`` met
the macro hold fault in lay14_b's runs and not in release_1_4a. Two
``--record`` runs on release_1_4a's worktree were stopped before their end
once the bench changed, and decided nothing.

7  Bank 3 macro hold
====================

Section 3 first listed the patch of mutant 24 (``bank3_hold_removed``,
the hold input of polarity bank 3 tied to 0) as a patch that did not build
in the watch, and said that the hold fault on every bank stood for it.
Applied again to main, the patch builds with the watch, and its named run
``secure_entry`` passes at 7.142 ns, so ``secure-fault-bank3_hold_removed``
reported "FAIL, the run passed". No test of the testbench requests
polarity bank 3 at a test entry or while the hold is on: under the hold the
testbench's requests reach only banks 0 and 4. The fault on every bank is
caught through bank 0 and says nothing of bank 3.

The directed bench ``tb/secure_banks_tb.sv`` (test ``secure_banks``) runs
the round of ``four_seg`` with ``scan_mode`` high and pulses ``scan_en``
over single ``clk_core`` edges while each polarity bank is filled (64
pulses from 32 cycles into each fill, with STATUS showing the bank still
unfilled afterwards), while ``tx_stream`` reads banks 4 to 7 (two trains of
24 pulses, one on each edge parity) and while the correlator reads banks 0
to 3 (eight groups of 16 pulses a segment). The watch counts, for each
bank, the edges at which the bank was requested with the hold on, and
``secure-watch`` fails unless every bank shows one. The bench draws no
random numbers, and seeds 5, 7, 9 and 123 with each random reset mode gave
the same pulse cycles and counts. Each run takes about 4 s.

The table lists the held requests by bank in run watch39, on main before
the port rule mends.

============  ====  ====  ====  ====  ====  ====  ====  ====
Period        0     1     2     3     4     5     6     7
============  ====  ====  ====  ====  ====  ====  ====  ====
7.142 ns      30    27    27    26    48    48    47    46
6.25 ns       32    25    28    27    47    46    48    47
============  ====  ====  ====  ====  ====  ====  ====  ====

The watch's broken inputs then gave 17 of 17 caught, the bank 3 patch among
them at both periods:

.. code-block:: text

   secure fault bank3_hold_removed (secure_banks at 7.142 ns): caught, ... secure watch: macro enable 008 just after test entry
   secure fault bank3_hold_removed (secure_banks at 6.25 ns): caught, ... secure watch: macro enable 008 just after test entry

On the testbench the patch still passes ``secure_entry`` and
``reset_sw,secure_entry,secure_fill`` at both periods. With its error limit
raised, ``secure_banks`` also catches the hold removed on every bank
through bank 3 alone, 21 to 23 times in its fill and 4 times in its
correlator read. The sign-off mutant check runs only the testbench, without
the watch, so mutant 24 stays a survivor there and the count stays at 24 of
30.
