..
   ===========================================================================
   input_register_48.rst  The packet input register of release 1.8 at 48 taps
   ===========================================================================

##################################
Packet input register record
##################################

1  The buffer that no input loaded
==================================

In release 1.7 ``pkt_rx`` took packet words into a main register with a
skid register behind it. The port rule mends of that release made
``pkt_in_ready`` rise only when no request waits, the response slot of
``pkt_tx`` is free, and no last word is in the main register or being
taken. In every cycle in which a word is taken, therefore, no request
waits, the parser can take the main register's word, and the main register
is empty or passing its word on. The skid register (33 bits), its valid
flag, the branches that load and move them and the ready term that only
they could lower took part in no functional cycle. Their lines were the
coverage lost in release 1.7 (99.5% of lines and 99.1% of branches in
record38b_160).

2  The mend
===========

``pkt_rx`` now has one input register, which loads every accepted word, and
the parser takes it in the next cycle. The ready rule keeps its terms, less
the one for the skid, so ``pkt_in_ready`` and every request keep their
cycles (interface document, sections 2.2 and 3.1). The parser's stall on a
waiting request is gone with the buffer, since a word is never held while a
request waits. An assertion in ``pkt_rx`` holds that invariant in every
bench run. The secure set loses ``skid_word`` (block specification, section
8.3): 1,665 flops in the RTL and 1,664 in the netlist. The secure watch no
longer names it. The two port rule patches that undo the ready mend now bring
back the skid buffer of release 1.6 with the old rule, since the old rule
needs it.

Runs on the RTL of 27059f7, before any layout:

===================  ===============================================================
Run                  Result
===================  ===============================================================
pr_m                 ``make port-rules``: 36 of 36 runs pass (18 tests at 7.142 and
                     6.25 ns); ``port-rules-bad``: each of the four patches fails
                     every test that it names
sw_m                 ``make secure-watch``: every test of the testbench and
                     ``secure_banks`` at both periods pass with the watch (3,196
                     entries, 293 capture edges, 11,902 held cycles);
                     ``secure-watch-bad``: 17 of 17 patches caught
===================  ===============================================================

3  The coverage check
=====================

``make unit-coverage`` builds the testbench and the directed port rule
bench with line and branch coverage, runs every test list of the design
description and every port rule test at 6.25 ns, merges the counts, and
requires every point of ``pkt_rx`` to be reached by one bench or the other.
It leaves out only the lines that the sign-off configuration's coverage
exclusions name, each with its reason. For ``pkt_rx`` that is the parser's
``default`` item.

===================  ===============================================================
Run                  Result
===================  ===============================================================
uc_before            The RTL of release 1.7 (349ba70): FAIL on five points, the
                     skid's branches at lines 77, 83 (if and else), 117 and 118,
                     the same five lines as the sign-off command's list of
                     unreached points in record38b_160
uc_m2                The RTL of 27059f7: PASS, 50 points reached, 1 excluded;
                     ``unit-coverage-bad`` (the skid buffer of release 1.7 put
                     back by patch) fails on the same five points. Both targets
                     took 1 minute 48 seconds.
===================  ===============================================================

4  Layout and sign-off
======================

The block was laid out anew from synthesis, on the outline, pins and
settings of release 1.7 (run m1, 4 minutes at 8 threads), rather than
changed by a metal-only ECO: the change removes 34 flops and their logic,
which a metal change can only leave in place, unconnected.

===================  ===============================================================
Run                  Result
===================  ===============================================================
m1                   Synthesis 36,137 cells, 7,425 registers; after the flow's
                     ECO stage: setup +0.124 ns (func, slow), hold +0.101 ns
                     (fast); no router or antenna violation
record43_160,        ``signoff run --record`` on m1 at both grades: 27 passed,
record43_140         SIGNOFF FAIL. Mutants open at 25 of 30 (the same survivors
                     as release 1.7) and the control draw 16 of 20 (17 in release
                     1.7; the draw moved with the removed lines). The gate-level
                     check failed only on its pending row: the run
                     ``reset_sw,secure_entry,secure_fill``, which failed on
                     release 1.7, passed, so the row was removed. Coverage 100%
                     of lines and 100% of branches. Power 50.84 / 50.08 mW, setup
                     +0.126 / +1.018 ns, hold +0.101 ns (fast).
gc_m                 ``make glitch-case`` on m1: the four checks on ``_0097_``,
                     again the buffered ``scan_mode``, fail (152 edges during the
                     toggles), the pin and clamp output checks pass;
                     ``glitch-root-case`` passes
===================  ===============================================================

The first release run failed two of the project's steps, both mended
before the release commit:

===================  ===============================================================
Run                  Result
===================  ===============================================================
release_1_8          ``make signoff`` in a clean worktree of 2f6855b (52 min): DEF
                     byte for byte that of m1; the command SIGNOFF FAIL at both
                     grades, 29 passed, the mutant row the only failure. Steps 28
                     of 32: ``glitch-case`` (listed), ``clock-report`` (SRAM lead
                     of CIR banks 2 and 3 at 0.106 ns fast, floor 0.12: the ECO
                     stage's two lead rounds had taken the channel from 0.024 ns
                     only to 0.106 ns) and ``gate-watch-bad`` (the widened word
                     gate of ``pkt_rx`` survived, 43 of 44: the watch's bind named
                     ``word_load``, which the new RTL lacks, and made a floating
                     net of it)
gw_try               The gate watch with its binds under ``default_nettype none``
                     and the stale name: fails to build, "word_load is not
                     declared"
gw_m                 The gate watch bound to ``accept``: 12 tests at both periods,
                     44 gates; fault runs caught; 44 of 44 widened gates caught
m2                   The layout from the ECO stage with up to four lead rounds
                     (3.5 min): the channel reaches 0.151 ns fast in the fourth
                     round; clock report passes (insertion 2.119 ns, skew 0.411
                     ns, lead 0.140 to 0.157 ns fast); flow timing as m1
record43b_160,       ``signoff run --record`` on m2: SIGNOFF OPEN at both grades, 28
record43b_140        passed, the mutant row the only open item. Power 50.84 /
                     50.08 mW, setup +0.126 / +1.018 ns, hold +0.101 ns, cell
                     area 840,356 um2
release_1_8b         ``make signoff`` in a clean worktree of ae5f1cf, the release
                     commit (49 min): DEF byte for byte that of m2; the command
                     SIGNOFF FAIL at both grades, 29 passed, record 19 of 19,
                     goals 8 of 8, the mutant row the only failure. Steps 30 of
                     32: ``commands`` on that row, and ``glitch-case``, the listed
                     miss (152 edges on ``_0097_``), whose stand-in passes; every
                     broken input fails as it must. Clock report: insertion 2.119
                     ns, skew 0.411 ns; worst setup and gate enable +0.126 ns,
                     SRAM read +0.355 ns (CIR bank 1) at 6.25 ns
===================  ===============================================================

Against release 1.7 the power at 160 MHz is 0.20 mW higher (the clock
network 9.02 mW against 8.80), and setup at 6.25 ns is +0.126 ns against
+0.364 ns, on the same path from ``pkt_out_ready`` to the read gate of
``pkt_tx``. Both stay within the goals and targets. No setting was changed
to win them back.

5  Not done
===========

* No formal proof that the new ``pkt_rx`` is equal, cycle for cycle, to the
  one of release 1.7. The argument of section 1, the assertion and the
  benches stand for it. A trial of such a proof with the clock gate modeled
  as a latch did not run to an answer and was dropped.
* The gate-level run passes on this layout's chain order. Its cause in
  release 1.7, a shift that leaves ``pkt_tx`` inside a readout packet, is
  not removed: any order and shift that bring a one into
  ``u_pkt_tx.in_rd_packet`` can cause it again. In this layout that flop
  stands 19 places after ``u_pkt_tx.rd_main_valid`` on chain 0; in release
  1.7 it stood next to it.
