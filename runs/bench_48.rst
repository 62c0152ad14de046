..
   ===========================================================================
   bench_48.rst  Testbench runs, coverage and mutant survivors
   ===========================================================================

##############################################
Testbench, coverage and mutants at 48 taps
##############################################

1  Runs
=======

The self-checking testbench ``sts_tb`` drives ``sts_top`` at 48 taps from
the generated round cases in tests/cases and checks every output word, every
transmit transfer and the port rules in every cycle. The sign-off command
runs it once for each entry of the bench list in design.json. It takes
twelve entries at most, so the test ``scan_entry`` runs in the same entry
as ``off_sequence`` (``+test=off_sequence,scan_entry``), after it.

Two runs are quoted. ``signoff_release2`` is the whole sign-off run of the
release at commit 9629f93. ``bench_48`` is a run of the bench, coverage and
mutant checks alone on the current RTL with the testbench of this record,
on three cores::

    signoff run signoff/sts_top.toml -j 3 --only bench,coverage,mutants --out build/bench/so

It took 232 s (bench 42 s with the build, coverage 41 s, mutants 231 s,
partly in parallel). The runs of ``bench_48`` are listed below with their
simulated length and wall time in Verilator.

==================================  ========  =====  ==========================================
Run                                 Cycles    Time   Covers
==================================  ========  =====  ==========================================
``workload``                        19,987    0.12   One segment at line rate with ready
                                                     gaps, transmit fill window, sample
                                                     acceptance
``four_seg``                        133,805   0.77   Four and three segments, stream waiting
                                                     for the transmit fill
``back_to_back``                    40,201    0.23   Writes during a round, second burst,
                                                     held readout, refused ROUND_START
``power_cycle``                     40,232    0.22   Rounds across a full off and on sequence
``reset_core``                      62,565    0.39   ``rst_n`` in mid-burst, inside input and
                                                     output packets, and in scan mode
``reset_sw``                        45,689    0.28   Power cycles with samples and packets
                                                     around them, on sequence timing
``reset_cross``                     74,061    0.52   ``rst_n`` swept over a FIFO transfer,
                                                     POWER_DOWN swept over a cycle, both
``rx_errors``                       107,382   0.56   No burst, timeout, short burst, overflow,
                                                     late bank, smallest window
``abort_overflow``                  171,537   0.95   ABORT in each phase, DISCARD, fast
                                                     sample clock
``tx_rules``                        101,027   0.56   Transmit stream rules, replay under a new
                                                     counter, DISCARD in mid-stream
``off_sequence,scan_entry``         82,348    0.53   ROUND_START at each step of the off
                                                     sequence, ``rst_n`` during it, and test
                                                     mode entered during it (section 4)
``attack``                          84,031    0.49   Attack verdict, spread flag, burst
                                                     running at power-up
==================================  ========  =====  ==========================================

Times are in seconds. Every run ends with BENCH PASS, and the simulation
time of all twelve together is 5.6 s.

2  Coverage
===========

Coverage counts lines and branches of the RTL over all runs. Both runs give
the figures below.

==========  ======================  ==================
Figure      ``signoff_release2``    ``bench_48``
==========  ======================  ==================
Lines       1,533 of 1,533          1,533 of 1,533
Branches    611 of 612 (99.8%)      611 of 612 (99.8%)
==========  ======================  ==================

The branch left open is the ``then`` arm at rtl/drbg_aes.sv line 226. Eleven
of 756 points are excluded in the sign-off configuration for the reasons
below, and six more in constant functions are not counted.

==============  ======  ===================================================================
Module          Points  Reason
==============  ======  ===================================================================
``cfg_regs``    1       A write is executed only at addresses 0x00 to 0x0B, and each has
                        its own case item (``default``)
``cfg_regs``    2       The correlator takes the FIFO head word in every cycle, so the
                        FIFO never reports a stall
``fp_check``    4       Steps beyond ``LOW_TAPS`` exist only above 64 taps
``fp_check``    1       No input leads to the two unused state codes
``pkt_rx``      1       No input leads to the fourth parser state code
``pwr_seq``     1       No input leads to the six unused sequencer codes
``round_ctrl``  1       No input leads to the four unused round state codes
==============  ======  ===================================================================

3  Mutants
==========

The mutant draw is the same in both runs, because the RTL did not change.
The results are listed below.

========================  ====================  ============
Draw                      ``signoff_release2``  ``bench_48``
========================  ====================  ============
All modules (bar 26)      28 of 30              30 of 30
Control logic (bar 14)    17 of 20              18 of 20
========================  ====================  ============

The five survivors of ``signoff_release2`` are listed below with their
outcome in ``bench_48``.

======  ========================  ==============================================  =====================
Number  Place                     Mutation                                        Outcome
======  ========================  ==============================================  =====================
2       rtl/pwr_seq.sv:241        ``scan_mode`` stuck at 1 in                     Caught by
                                  ``assign clk_smp_en = smp_en_sync |             ``scan_entry``
                                  scan_mode;``
21      rtl/sync_2ff.sv:18        ``u_pwr_seq.u_sync_smp_en.stage2`` stuck at 1   Caught by
                                                                                  ``scan_entry``
91      rtl/fp_check.sv:390       The match of ``if (start) begin`` stuck at 1    Survives, section 5.1
                                  in the logic of ``last_segment``
94      rtl/sync_2ff.sv:18        ``u_smp_fifo.u_sync_end.stage2`` never reset    Caught by
                                                                                  ``scan_entry``
97      rtl/corr_window.sv:184    ``u_corr_window.segment`` never reset           Survives, section 5.2
======  ========================  ==============================================  =====================

4  Killed survivors
===================

Mutants 2 and 21 keep the sample clock gate of the switched domain open
while the domain is off. In functional operation this is not seen, because
the gate closes only in the clock stop step of the off sequence, which is
always followed by the switched reset. Words that the open gate writes into
the FIFO are cleared by that reset before the clamps open. The bench holds
the flops across power-off, so the lost supply plays no part.

Mutant 94 leaves the third stage of the burst end synchronizer without
reset. The on sequence clocks the domain for 24 cycles with the reset
asserted, which clears the stage from its reset first stage, so it survived
every power cycle of the bench.

Both become visible when test mode is entered, because ``scan_mode`` holds
the switched reset off and the clamps open. ``scan_entry`` does this twice:

* It ends one burst, runs a normal off sequence and raises ``scan_mode``
  with the domain off. The switched reset then ends before any switched
  clock edge. A round in scan mode with a 1,000-word burst must end with
  SHORT_BURST. Under mutant 94 the stale stage gives two false burst ends,
  the burst end counts no longer match, and no verdict comes.
* It times the off sequence from POWER_DOWN to the rise of ``pwr_off_req``,
  sends one sample word three ``clk_smp`` cycles after the core clock has
  stopped, and raises ``scan_mode`` one cycle before the switched reset.
  RX_WORDS must not change. Under mutants 2 and 21 the word is written and
  then read::

      [25465.801 ns] scan_entry: check failed: register 0x12 reads 000003e9, expected 000003e8
      [164791.937 ns] scan_entry: check failed: round output incomplete, 2 words missing (STATUS 00110203, RX_WORDS 1000, 1000 sent)

Both parts passed without a mutant at eight seeds from a random start
state, and failed at each of them under mutants 2 and 94.

5  Remaining survivors
======================

Neither remaining survivor can be caught by a test. The statements below
are arguments, not formal proofs.

5.1  Mutant 91
--------------

With the mutation, ``last_segment`` is loaded with ``segments - 1`` in every
IDLE cycle without ``stop``, instead of only on ``start``. It is read only
in STORE (last segment reached) and VERDICT (``flags``). The checker leaves
IDLE only on ``start``, and in that cycle both designs load the same value.
Outside IDLE neither design writes it, and ``stop`` and the unused state
codes return to IDLE. So in every state in which it is read, the mutated
register equals the original, and no input sequence shows the mutation at a
port.

A miter of ``fp_check`` against its mutant (yosys ``mutate`` on the select
of line 390, ``abc pdr`` in sby) did not finish in 15 minutes, because it
carries the whole datapath of both copies. The invariant above holds in
one step and would close a k-induction run if it were added as an
assertion.

5.2  Mutant 97
--------------

Without reset, ``segment`` keeps its old value while the switched reset is
asserted. In IDLE it is cleared at every clock edge, and the state leaves
IDLE only at an edge, so it is 0 whenever the round state is RUN or FINISH.
The old value is seen only on ``strobe_bank``, during the reset and until
the first edge after it ends. Through ``corr_taps`` it reaches ``hand_bank``,
``fold_bank`` and the ``stage_bank`` registers of ``corr_fold``, in step
with valid flags that are low, because ``strobe`` needs RUN and every valid
flag is reset. The CIR bank select ``cir_bank`` and ``hold_bank`` load only
with a valid request, so the value never reaches a CIR bank, the
verdict or a port.

6  Not checked
==============

The new test was run only in RTL in Verilator. The gate-level check
(gatesim) was not run on the synthesized or routed netlist with the new
entry. Test mode in mid-sequence is outside functional operation, where
``scan_mode`` must be low, so the catch of mutants 2, 21 and 94 rests on
it. Neither remaining survivor has a formal proof.

7  Release 1.1
==============

Release 1.1 adds the clock gates of the block specification, section
10.1, and leaves the testbench as it stood at release 1.0. The locked
testbench passed all 12 runs unchanged in signoff_gated1 (commit 747958f)
and in every later run, with the same 19,712 cycles and sample acceptance
of 1,000 per thousand. The coverage and mutant figures of that run are
listed below; the release run signoff_release4 at commit eb65c97 gave the
same figures and the same four survivors (15, 91, 97 and 111).

=======================  ====================  ==================
Figure                   ``signoff_release3``  ``signoff_gated1``
=======================  ====================  ==================
Lines                    100%                  100%
Branches                 99.84%                99.84%
All modules (bar 85%)    30 of 30              29 of 30
Control logic (bar 70%)  18 of 20              17 of 20
=======================  ====================  ==================

The RTL changed, so the draw changed too. Three mutants of it were proved
equivalent and ten set aside by the command's rule. Survivors 91 and 97
are those of section 5, now at fp_check.sv:432 and corr_window.sv:204. The
two new survivors are argued below, without a formal proof.

* Mutant 15 (round_ctrl.sv:74) drops ``state == IDLE`` from
  ``round_start``, which is also the enable of the configuration gate of
  ``round_ctrl``. ``cmd_round_start`` is a single pulse of ``pwr_seq`` for
  a ROUND_START that ``cfg_regs`` accepted only with ``st_round_busy`` low
  and no start pending, and ``round_ctrl`` leaves IDLE only through
  ``round_start`` itself. So the pulse always finds the state in IDLE, and
  the mutant computes the same enable in every cycle.
* Mutant 111 (drbg_aes.sv:230) starts a transmit fill at phase 27 instead
  of the spare phase 31. The first four cycles then run the cipher on
  values that no pair end takes, the spare phase loads the transmit key as
  before, and every block, bank word and filled flag comes out four cycles
  later and unchanged. The interface document bounds the fill latency from
  above with 32 cycles in hand (section 7.2 there), so the delay is
  allowed, and the testbench, which checks the order and content of the
  banks, can't tell the two apart.

The mutant check simulates the RTL without its assertions. Each gate of
the RTL carries an assertion of when its enable may be high, which a mutant
of the enable expression meets in simulation, but a gate can also be
widened at the gate itself, so that its group is clocked in cycles it does
not load. Where the group's registers keep their hold selection, that
changes power and no register value, and the locked testbench can't see it.
``make gate-widen-bench`` forces the enable of each of the 44 gates (the
42 of section 10.1 of the block specification and the two domain gates)
high at the gate in turn, and runs the 12 tests of the locked testbench on
the RTL in the project's simulator. It caught 20 and left 24 (run
gating_widen_bench at commit c7f7dad, whose RTL is that of 92273fd):

=================================================  =====  ========================
Gates widened                                      Gates  Locked testbench
=================================================  =====  ========================
configuration, packet word and read, packet        20     caught, by the checks of
output, CIR queue, transmit queue, ``round_ctrl``         ``workload``,
configuration, cipher output, round key, transmit         ``four_seg``,
copy, check results, FIFO entries, ``clk_smp``            ``back_to_back``,
domain gate                                               ``abort_overflow`` or
                                                          ``scan_entry``
``clk_core`` domain gate, packet request, packet   24     survived: the groups
response, tap accumulators (6), polarity window,          hold their values
cipher state, ``fp_check`` datapath, SRAM capture
registers (12)
=================================================  =====  ========================

These 24 survivors are the expected kind: a gate that opens too
often costs power and changes nothing at the ports. They get a check of
their own, outside the locked testbench, in tests/gating/gate_watch.sv. It
is bound into the design beside the locked testbench and fails a run when a
gated clock rises in a cycle whose enable, as the gate's unit computes it,
was low with test mode off. It also counts the clock gate wrappers of the
elaborated design and fails unless each has exactly one watch.

* ``make gate-watch`` passed all 12 tests with 44 gates and 44 watches
  (run gating_watch, commit c7f7dad).
* ``make gate-watch-bad`` is its broken input: each of the 44 gates
  widened in turn. The watch failed all 44 in the workload test, and the
  target passes only if every one fails on the watch (run gating_widen,
  commit c7f7dad).

The watch runs on the RTL only, in the project's simulator and not in
Verilator. Since release 1.2 it is part of ``make test``. It judges the gate against
its unit's enable net, so a mutant of the enable expression itself is left
to the gate's own assertion, which the mutant check does not run. None of
the mutants drawn in signoff_gated1 widens a gate enable except mutant 15,
whose widening is unreachable.

Narrowing an enable changes the function. Leaving the inactive state out of
the accumulator gates failed six runs on CIR words, because partial sums of
an aborted round then survive into the next one. A first version of the
``fp_check`` datapath gate stayed open until its pipeline had drained after
a stop. Those loads are never read, since the next check reloads every
stage before use, and a mutant that removed the term survived, so the gate
was reduced to the plan's enable (check running or starting).

8  Release 1.3
==============

Release 1.3 runs the locked testbench of revision 0x02 at both grades. The
160 MHz configuration reads a copy of ``design.json`` with the core clock
at 6.25 ns, so the sign-off command runs its bench at ``+period_ns=6.25``,
and ``sts_top`` keeps 7.142 ns. All 12 runs passed at both periods in the
recorded runs record_160 and record_140, with sample acceptance of 1,000
per thousand at both. The workload run took 22,463 cycles at 6.25 ns and
19,712 at 7.142 ns, since the sample rate sets the round and the core
waits longer in cycles. The figures are listed below.

=======================  ==============  ==============
Figure                   ``record_160``  ``record_140``
=======================  ==============  ==============
Lines                    100%            100%
Branches                 99.84%          99.84%
All modules (bar 85%)    27 of 30        29 of 30
Control logic (bar 70%)  17 of 20        17 of 20
=======================  ==============  ==============

The draw is that of release 1.2, and the survivors of the control draw
(91, 97 and 111) and mutant 15 stay as argued above. Two mutants of the
draw survive at 6.25 ns and are caught at 7.142 ns:

======  ========================  ==============================================  =================================
Number  Place                     Mutation                                        At 7.142 ns
======  ========================  ==============================================  =================================
0       rtl/pwr_seq.sv:241        ``scan_mode`` stuck at 1 in ``smp_en_sync |     ``scan_entry``: register 0x12
                                  scan_mode``, the logic of ``clk_smp_en``        reads 0x3E9, expected 0x3E8
21      rtl/sync_2ff.sv:18        ``u_pwr_seq.u_sync_smp_en.stage2`` stuck at 1   As above
======  ========================  ==============================================  =================================

They are mutants 2 and 21 of release 1.0 (section 4). Both keep the
switched sample clock running when the sequencer has stopped it. At
7.142 ns the scan_entry test sends its last sample after the clock should
have stopped, and the extra sample is counted. At 6.25 ns the clock stop of
the off sequence is shorter in time, and with the phase of the two clocks
that sample lands where it is not counted even with the fault. The
domain-gate watch compares the switched sample clock with ``clk_smp_en``,
so it sees no fault where the enable itself is wrong.

The better test is a watch of its own in tests/gating/gate_watch.sv. It
takes the stop from the sequencer's state (CLOCK_STOP, RESET_ASSERT,
OFF_WAIT, OFF and POWER_WAIT) and the top-level ``scan_mode``, and fails a
rise of the switched sample clock once the stop has lasted three sample
clock edges, the time the enable needs to cross its synchronizer and the
gate's latch. On the RTL the last rise after a stop came at the second
edge. ``make gate-watch`` now runs every test at 7.142 and 6.25 ns, 24 of
24 passing with 44 gate watches and the stop watch in each run.
``make gate-watch-bad`` applies each fault as a patch to a copy of the RTL
(tests/gating/faults) and runs ``off_sequence,scan_entry`` at both
periods: all four runs failed on the new watch with ``switched sample
clock rose with the sequencer stopped``, while the locked testbench itself
passed at 6.25 ns. The widening of the 44 gates follows and caught 44 of
44. The sign-off command's mutant check runs its bench without the
project's bound checks, so it still lists mutants 0 and 21 for
``sts_top_160``; the check passes its bar at 27 of 30.

The watch of the configuration gate of ``cfg_regs`` took the write alone as
the gate's enable until revision 0x02 became main's design. Every accepted
POWER_DOWN then failed it in six runs (run gate_watch_rev2 before the
change). It now takes the unit's enable, write or key clear.
