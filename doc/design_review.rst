..
   ===========================================================================
   design_review.rst  Review findings of the Crabapple-STS plan
   ===========================================================================

###########################
Crabapple-STS design review
###########################

1  Findings
===========

The findings below came from a review of the plan against the block
specification. Concrete cases were worked through the plan step by step and
its budgets were recomputed, and only faults with a failing case were kept.
Rows R1 to R12 are from the first review of the plan, and rows S1 to S4 from
a second review of the revised plan. Every fix is part of the block
specification and the interface document.

The findings, their fixes and their coverage are listed in the following
table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
R1    High      At 72 taps, taps 64 to 71 had no CIR  20-bit I and Q fields. Tap 64+k       ``make taps`` (rounds at 48, 64 and
                storage and the window had no lags    keeps I and Q in bits [59:40] of      72 taps against the reference model),
                64 to 71, because one tap filled a    words 2k and 2k+1. Window, tap array  first synthesis, which sets
                64-bit word.                          and fold select follow ``NUM_TAPS``.  ``NUM_TAPS``

R2    High      A round whose burst never came,       ABORT, receive timeout, end on a      ``test=rx_errors`` (no burst,
                ended early or stopped short waited   falling ``smp_valid`` and on          short burst),
                forever. Power-down was refused and   overflow, each with a verdict         ``test=abort_overflow`` (ABORT
                only ``rst_n``, which clears the      status. The burst must cover the      in reception, in a transmit fill
                key, recovered.                       last window.                          and in the first-path check,
                                                                                            overflow), each followed by a
                                                                                            clean round

R3    Medium    A burst that started before the       Words count from the burst start      ``test=rx_errors`` (late bank,
                receive banks were full lost its      once the round has started. Segment   smallest legal window with the
                first word, so the window start lost  s needs only bank s by its first      burst at round start)
                its reference.                        strobe. The interface gives the fill
                                                      latency, and a late bank ends the
                                                      round with LATE_BANK.

R4    High      A following round start could refill  Filled flag per bank. ``tx_valid``    ``test=tx_rules`` (``tx_ready``
                banks 4 to 7 under a running          only for words in filled banks. A     high from round start, round start
                transmit stream, and a sink taking a  transmit bank is refilled only after  during a stream, power-down during
                transfer every cycle could overtake   ``tx_stream`` has finished with it,   a stream), ``test=four_seg`` (sink
                the DRBG and read unwritten words.    and POWER_DOWN waits for              overtaking the fill at banks 5 to
                                                      ``tx_stream`` to be idle.             7), ``test=abort_overflow`` (fill
                                                                                            paused and resumed)

R5    Medium    In scan shift, pattern bits through   In ``scan_mode`` ``pwr_off_req`` is   Scan shift simulation through
                the sequencer could raise             held low and the switched reset is    every chain of the routed netlist,
                ``pwr_off_req`` and pulse the         taken from ``rst_n`` alone.           ``pwr_off_req`` checked low
                switched reset, clearing chains 1 to                                        (``make sim-scan``)
                7 during the shift.

R6    Medium    A round start during the off          The on sequence starts only after     ``test=off_sequence`` (round start
                handshake, with ``pwr_off_req`` high  ``pwr_good`` has been seen low, and   at each step of the off sequence),
                and ``pwr_good`` still high,          the round start is held until then.   and the same run on the
                released isolation while the supply                                         synthesized and routed netlists
                                                                                            (sign-off gatesim)
                switched off, or started a round in
                a clamped domain.

R7    Medium    ``fp_check`` and the readout read     Only the configured segments and tap  Four-state power-cycle round of
                all four CIR banks and 64 words.      words are read, and the first fold    the routed netlist with every
                After power-up unwritten words are    of each word writes without reading.  switched flop and SRAM word lost
                unknown, and without a power cycle                                          (``make sim-power-cycle``),
                they hold an earlier round's CIR.                                           ``test=power_cycle`` on both
                                                                                            netlists (sign-off gatesim),
                                                                                            ``make taps`` at 48 taps

R8    High      The SRAM inputs need 0.7 to 1.1 ns    SRAM clock pins up to 0.3 ns early    Clock tree run (SRAM clocks 0.14
                of hold at the slow corner against    within the skew target, and one or    to 0.22 ns early), whole sign-off
                0.34 ns of clock-to-Q, so about 600   two delay cells per pin beside the    run, hold at both corners
                macro pins failed hold.               macro.

R9    High      Channels of 60 um left five rows      CIR channels 100 um and polarity      Placement run and its floorplan
                inside the halos, which the bank      channels 80 um wide, with the         check (channel density)
                port flops, ties, clock leaves and    capture and write registers along
                hold cells overfilled by up to 123%.  each pin edge.
                A capture flop at the channel mouth
                sat 780 um from its pin.

R10   Medium    The cell area estimate of 575,000     Estimate raised to 700,000 um2 and a  First synthesis, placement run and
                um2 left under 7 um2 per cell         core of about 2.45 mm2. The outline   its floorplan check (utilization)
                besides the 6,300 scan flops, so 53%  is fixed from the first synthesis.
                would have been 59%.

R11   Medium    Averaged over a whole round the       The power window is the transmit      ``test=workload`` (FIGURE lines),
                transmit fill was diluted, so a       fill during reception, marked by      whole sign-off run with the window
                measured 1.6% could be 2.5% at 1.25   FIGURE lines of the workload run.     set (power and IR), goal of 0.60%
                times the real workload.                                                    on the block's drop

R12   Medium    The clock trunk ended at the centre   The trunk ends in the logic strip     Clock tree run, insertion and skew
                of the switched region, which lies    between the polarity and CIR zones.   over every ``clk_core`` sink
                on a polarity macro where no buffer                                         (``make clock-report``)
                can be placed.

S1    High      An unsent transmit sequence blocked   DISCARD command between rounds.       ``test=attack`` (DISCARD after an
                power-down and was sent in a later    ``tx_valid`` may fall without a       attack verdict with ``tx_ready``
                round.                                transfer.                             low), ``test=tx_rules`` (DISCARD
                                                                                            during a stream)

S2    High      The receive banks of the previous     At round start every receive filled   ``test=tx_rules`` (stale receive
                round still counted as filled, so a   flag is cleared and a waiting         banks)
                replayed packet could pass.           transmit fill is cancelled.

S3    High      A reset during power-off let the      The sequencer resets to its off       ``test=off_sequence`` (reset
                sequencer open the clamps on a        state with the clamps closed,         during power-off)
                domain that was losing power.         ``pwr_off_req`` high and the
                                                      ``pwr_good`` synchronizer at 1. The
                                                      on sequence runs only after
                                                      ``pwr_good`` has been sampled low.

S4    Medium    A burst already running when the      A burst start is recognized only      ``test=attack`` (burst already
                domain powered up was taken as a new  after ``smp_valid`` has been sampled  running at power-up)
                burst.                                low since the sample-side reset. The
                                                      round reports NO_BURST at the
                                                      timeout.
====  ========  ====================================  ====================================  ==================================

2  Sign-off review
==================

A later read of the landed constraints, flow and run records, made after
the first sign-off, found the faults below. Each has its fix and the run
that covers it.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
C1    Medium    The register check paired             Cause found in the names of the       Register check record (renamed
                ``corr_taps`` and ``drbg_aes`` only   check's RTL reader, not in            DEF: 7,412 of 7,412 registers
                as whole units, so no record showed   synthesis. The netlist keeps source   proved one to one), equivalence
                that their flops map one to one onto  names. The entries stay, with the     check of every run
                the RTL for an ECO or scan            cause as their reason.
                diagnosis.

C2    High      ``scan_en`` was under case analysis   The shift mode holds only             Scan enable record, shift mode of
                in every mode, so its 28-level chain  ``scan_mode``. ``scan_en`` has the    every sign-off run (setup and hold
                was never timed against the 16 ns     16 ns budget and a tree by region of  at both corners)
                scan port budget, and capture paths   6 to 9 levels.
                in shift were not timed either.

C3    Medium    Mutant survivors 2, 21, 91, 94 and    Bench record with each survivor's     ``test=scan_entry`` (kills 2, 21
                97 were said to be invisible at the   line and effect. A test of test-mode  and 94), bench record (argument
                ports, but no record held the         entry during power-down kills three.  for 91 and 97)
                argument.

C4    Low       Records gave worst slack only, and    Path report of the routed design      Timing path record
                the README explained the sign-off     with the sign-off parasitics. The     (``make path-report`` in
                figure ``clock_skew_ns`` (0.97 ns)    figure is the sample clock's, from    ``make signoff``)
                wrongly.                              its enable synchronizer ahead of the
                                                      gate to the FIFO flops.

C5    Medium    The integration notes shared the 2%   Block 0.60% at the workload (0.75%    IR goal of every sign-off run,
                drop limit between block and chip     at 1.25 times), chip 1.00% (1.25%),   hand-off IR reports with tap
                without figures, and the locked 1.6%  held by a sign-off goal.              currents
                left the chip nothing.
====  ========  ====================================  ====================================  ==================================

3  Clock gating review
======================

The clock gating plan of release 1.1 (block specification, section 10.1)
was reviewed before its RTL was written, against the block specification
and the plan only. The review worked through an enable that falls a cycle
early or rises a cycle late, a gate in the shift-capture cycle, a gate
across power-down and power-up, and the clock report with sinks behind
gates, and recomputed the enable budget and the power estimate.

The findings are listed in the following table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
G1    Medium    At power-up every gate enable sits    Each group keeps its release 1.0      Gate-level power-cycle run (no
                at its reset value for the 16 reset   load condition, so every register     unknown at the ports after the
                cycles, so gated registers without    holds the same value in every cycle.  clamps open, one-segment round
                reset take no edge, while the plan    The accumulator enable includes the   against the reference), locked
                said every pipeline register takes    inactive state and clears them in     testbench
                a defined value in that window.       reset. The power-up text is limited
                                                      to free-running registers.

G2    Low       The enable budget of 5.9 ns left out  Restated as about 5.3 ns for up to    Clock gating checks of every
                clock-to-Q, the spread of the         1.7 mm of buffered wire.              sign-off run, gate enable section
                launching registers and OCV, and                                            of the timing path record
                ``tx_stream`` lies 1.7 mm from the
                tap point, not 1.2 mm.

G3    Low       The FIFO entries, now on a gated      Listed with its bound. Every          Sign-off crossings and slack
                and delay-chained ``clk_smp``, feed   ``clk_smp`` to ``clk_core`` path is   checks, locked testbench
                ``clk_core`` through the read         bounded by one core period, and an    (sample acceptance and every
                multiplexer, a crossing that the      entry is read two core periods after  round against the reference)
                plan did not list.                    its pointer changes.

G4    Low       The domain and region tables put      Both tables name the two domain       Floorplan check and clamp check
                "the clock gates" in ``PD_AON``, so   gates only, and ``PD_SW`` holds the   of every ``make signoff``
                a script written from them would      gates of its own registers.
                place the ``PD_SW`` gates in the AON
                column with unclamped enables.

G5    Low       The clocks section said ``scan_en``   The clocks section states that        Scan shift simulation through
                alone forces the domain gates on; in  ``scan_mode`` holds both domain       every chain, locked testbench
                a capture cycle the ``clk_smp`` gate  enables high after the synchronizer,  (``test=scan_entry``)
                would then take its enable from two   as the RTL of release 1.0 does.
                unscanned synchronizer flops.
====  ========  ====================================  ====================================  ==================================

The review left three points open. The chains ahead of the gates are
balanced at the slow corner, so free to gated paths without logic between
them are checked at the fast corner by sign-off. The SRAM lead at both
corners is recorded in the clock gating record, section 3; after routing it
falls short of the 0.12 ns fast floor at every SRAM, while fast-corner hold
stays at +0.076 ns (signoff_gated2). A configuration write accepted
between ROUND_START and the latch of the configuration in the switched
domain can apply to either round, as the interface document states, and
gating does not change that.

A probe after the RTL found one more weakness, listed here with the review's
rows because it concerns the plan's gates:

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
G6    Low       A gate forced open at its enable      A watch on every gate, bound in       ``make gate-watch`` (12 tests
                pin, so that its group is clocked in  beside the locked testbench, fails a  pass) and ``make gate-watch-bad``
                every cycle, passes the locked        run when a gated clock rises with     (44 of 44 widened gates fail),
                testbench at 24 of 44 gates, since    its unit's enable low.                runs gating_watch and
                those groups still hold their                                               gating_widen (bench record,
                values. It costs power only.                                                section 7)
====  ========  ====================================  ====================================  ==================================

4  Key clear review
===================

The planned change of revision 0x02 (block specification, section 10.2)
was reviewed before its patch was written, against the interface document,
the block specification and the planned change only. The review worked
concrete cases through it cycle by cycle: the address alias of POWER_DOWN, a
refused POWER_DOWN, POWER_DOWN with the domain off and during the off
sequence, ``rst_n`` during the off sequence, a scan capture cycle, the
domain-off run, and KEY writes before and after an accepted POWER_DOWN.

The findings are listed in the following table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
K1    High      POWER_DOWN's code 0x03 arrives on     The clear takes priority over the     ``test=back_to_back,key_alias``
                the request address, which is         load on all 128 key bits.             (POWER_DOWN after WRITE CTR3 gives
                ``ADDR_KEY3``. With the shared gate                                         a zero key, not {0,0,0,D}),
                open for a POWER_DOWN, KEY3 would                                           ``off_sequence`` of revision 0x02
                load the stale data word, and a                                             (16 POWER_DOWNs behind a KEY3
                clear of KEY0 to KEY2 alone would                                           write), equivalence of the ECO
                leave {0,0,0,D}.                                                            netlist with the patched RTL

K2    Low       The plan spoke of the command         The block specification names the     ``test=back_to_back,key_alias``
                packet's data word, but a COMMAND is  word register of ``pkt_rx``, which
                one word. The word that the gate      holds the last data word and resets
                would load is the last WRITE's.       to 0.

K3    Medium    A clear taken from the decoded        The clear is the sequencer's request  ``test=tx_rules,key_refused``
                command instead of the accepted one   itself, raised only for an accepted   (refused while a round runs, while
                would clear the key, or load KEY3,    POWER_DOWN.                           its transmit sequence is pending
                on a refused POWER_DOWN.                                                    and with a round start pending;
                                                                                            the old key shows in the next
                                                                                            round)

K4    Medium    The interface document says           POWER_DOWN is accepted in both        ``test=power_cycle,key_clear``
                POWER_DOWN has no effect with the     states and clears the key there too.  (clear with the domain off and
                domain off or in its off sequence,    The interface document now says it    during the off sequence with
                while the plan clears the key in      has no effect on the domain.          ``pwr_good`` held high)
                every domain state.

K5    Medium    A MAC written for revision 0x01       The interface document states that    ``test=power_cycle,key_clear``
                writes the key once per session or    the MAC writes all four KEY words     (key written during a round lost by
                ahead of the next round, and then     after every accepted POWER_DOWN       the POWER_DOWN after it),
                runs a round on a zero key, or on     before the next ROUND_START. A zero   ``test=back_to_back,key_alias``
                {0,0,0,K3} after a partial rewrite.   key is neither refused nor flagged.   (KEY3 alone gives {0,0,0,K3})
                Nothing flags it.

K6    Low       ``rst_n`` during the off sequence     None needed: reset and clear agree.   Locked ``test=reset_sw`` and
                and the clear meet at one edge.                                             ``test=reset_cross`` on revision
                                                                                            0x02, gate-level reset check of
                                                                                            the ECO netlist

K7    Medium    The key flops lie in scan chain 0.    Not changed in this revision. The     Scan shift simulation through every
                Shift loads and unloads them, and     interface document states that scan   chain of the routed ECO netlist
                entering ``scan_mode`` does not       access reaches the key.
                clear them. In a capture cycle the
                clear follows scan-loaded flops.

K8    Medium    The gate enable and the 128 key D     The ECO stage times on sign-off's     Sign-off of the ECO layout (setup,
                paths gain the acceptance decode, on  own parasitics and repairs the new    hold and clock gating checks), ECO
                a layout whose timing is frozen.      cells to a setup margin.              record
====  ========  ====================================  ====================================  ==================================

The review left three points open. The key copies inside ``PD_SW`` (the
configuration latched by ``round_ctrl`` and the cipher's key) are cleared
by the switched reset of the off sequence, not by the clear itself, and no
test looks at them directly. The cycles between an accepted POWER_DOWN and
the domain leaving the on state, and a POWER_DOWN right after ROUND_START,
are not stated in the interface document, and behave as in revision 0x01.
Whether an early end stops the transmit fill, which decides whether a
POWER_DOWN shortly after it is accepted, is not stated either.

5  Corrections and checked items
================================

The first review also corrected the width argument of the tap accumulators.
A 13-bit accumulator holds a partial of 64 pulses with one bit to spare, not
of 128 pulses, so the fold interval is 64 pulses.

The review recomputed the following and found them sound: the macro sizes
and total area, the SRAM read path (5.15 to 5.46 ns against 6.93 ns), the
13-bit partial and 20-bit CIR widths, the flush within the segment gap
(about 133 of 137 to 146 cycles), the FIFO depth with a reader that never
stalls, the scan chain lengths, the pin counts, the transmit port budget,
the accumulate loop and AES half-round times, and the step from 2% at 1.25
times the power to 1.6%.
