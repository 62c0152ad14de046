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

5  Speed grade review
=====================

The timing plan of the 160 MHz speed grade (block specification, section
11.1) was reviewed against the block specification, the interface document
and the plan only. The review worked 25 concrete cases through it. It
recomputed every path of the plan at 6.25 ns, the SRAM read and the hold of
the SRAM inputs at both corners with the clock lead and OCV, the clock gate
enables and the port paths that the planned RTL remedies would move, the
crossings between the clocks, the off and shift modes, and the 140 MHz
grade and the interface's times on the same layout. Its rows keep the
numbers of the cases and are not the rows S1 to S4 of section 1.

Release 1.3 changes no RTL for the grade. The layout flow now times every
step from placement on with the capacitance scaled as sign-off scales it,
reads the port constraints after extraction on routed stages, and measures
the SRAM clock lead again after routing at both corners, removing a delay
buffer from any SRAM clock channel under its floor before the timing ECO.
With these changes the trial layout so160_b met 6.25 ns at sign-off without
the plan's RTL remedies (registered address decode, gate enables from
registers), so the concerns of rows S12 to S16 about those remedies do not
arise in this release. The remedies stay in the plan as the fall-back. The
figures of the release run release_1_3 are in the run record Speed grade
160 MHz.

The findings are listed in the following table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
S1    Low       Every 6.25 ns figure of section 11.1  Document corrected. Section 11.1      Sign-off timing at 6.25 ns in
                was recomputed as the release slack   calls the column an estimate and      release run release_1_3, path
                less 0.892 ns and agrees within       leaves every path of the rebuilt      report at 160 MHz
                1 ps. The column describes the        layout to its own sign-off.           (``make path-report`` in
                release layouts, not the layout                                             ``make signoff``)
                rebuilt from RTL, and lists only
                paths under 1.1 ns at 7.142 ns.

S2    Low       The SRAM read (polarity bank 1        None needed.                          SRAM read group of the path report
                ``A_DOUT[28]``) was recomputed to                                           at 160 MHz, sign-off timing at
                +0.08 ns as it stands, which agrees.                                        6.25 ns (release_1_3)
                It is the tightest boundary.

S3    Medium    The 0.20 ns lead floor gives          Flow change. After routing the flow   Clock report's SRAM lead at both
                +0.12 ns, which agrees. The plan did  measures each SRAM clock channel's    corners (``make clock-report``),
                not say how the lead is made.         lead at both corners and removes a    SRAM read and capture register
                Delaying the capture registers would  delay buffer from a channel under     paths in the path report at
                cost the paths that they launch       its floor, so the SRAM clock moves    160 MHz
                (fold, CIR read select), and the      earlier and the capture clocks stay.
                0.21 ns wire limit was not checked.   The read slack at sign-off includes
                                                      the wire.

S4    Medium    Section 10 let the SRAM clock pins    Document corrected. An SRAM clock     Clock report of ``make signoff``
                run up to 0.3 ns early, while         pin must arrive no earlier than the   on release_1_3 (insertion, skew
                section 10.1 takes some slow leads    latest ``clk_core`` sink less         over every sink, SRAM lead at both
                to about 0.4 ns, and no maximum was   0.6 ns, the skew target.              corners)
                set.

S5    Low       The lead works against the hold of    None needed. Sign-off times this      Fast-corner hold of sign-off in
                the read data from ``A_DOUT`` to the  hold with the macro's fast Liberty,   release_1_3
                capture registers at the fast         and the flow repairs it like any
                corner, which the plan did not        other path.
                mention. The documents give no
                minimum output delay of the macro.

S6    Medium    The fast-corner input hold need of    Document corrected to 0.51 ns less    Clock report's SRAM lead at both
                0.46 ns less the lead (0.34 to        the lead (0.39 to 0.46 ns). Flow      corners, fast-corner hold of
                0.41 ns) agrees, but it leaves out    change. The lead is measured and      sign-off in release_1_3
                about 0.05 ns of OCV. In release 1.1  restored after routing, before the
                detailed routing took up to 0.074 ns  timing ECO, whose hold repair runs
                off the lead, so cells sized before   on extracted wires at 0.88 times the
                it fall short.                        capacitance.

S7    Medium    Delay cells sized from one lead per   No cells are sized from a lead per    Hold at both corners of every SRAM
                SRAM miss the arrival of the actual   SRAM. The ECO's hold repair works on  input pin in sign-off of
                launching register                    each path's own launch and capture    release_1_3
                (``u_corr_fold.write_word``,          arrivals at both corners. Section
                ``u_fp_check.cir_en`` on the free     11.1 corrected.
                tree), and padding ahead of a split
                to two macros fits only the smaller
                lead.

S8    Medium    Sections 3.4 and 11 took the          Document corrected (0.34 + 0.20 -     Slow-corner hold of every SRAM
                slow-corner hold shortfall from a     0.10 = 0.44 ns available). Hold       input in sign-off of release_1_3
                0.30 ns lead, but the floor is        repair runs at both corners, so the
                0.20 ns. With about 0.10 ns of OCV    larger need of each pin sets its
                the shortfall is 0.31 to 0.71 ns,     delay.
                and slow hold can bind at the pins
                with 1.1 ns of hold.

S9    Low       Section 3.4 said the SRAM inputs      Document corrected. More than 1 ns    SRAM input group of the path
                keep more than 1 ns of setup in both  is claimed at 140 MHz only, the       report at 160 MHz, sign-off timing
                grades. At 6.25 ns they keep          160 MHz figure is an estimate left    at 6.25 ns (release_1_3)
                +1.130 ns only as they stand, and     to sign-off, and the budget names
                the raised lead and the hold cells    the macro setup.
                can take them to about +0.35 ns. The
                budget left out the macro's input
                setup.

S10   Low       The plan lists no ``A_REN``. The      Document corrected. Section 3.1       Setup and hold at both corners of
                wrappers drive it through an          names ``A_REN``, which is timed and   the macro pins in sign-off of
                inverter from the write enable, so    repaired with the other macro         release_1_3
                it is an input path of its own.       inputs. The capture tree did not
                                                      move (S3), so the capture gate
                                                      enables are as before.

S11   Medium    ``pkt_out_ready`` to                  The enable was not moved to           Clock gating checks at 6.25 ns in
                ``u_pkt_tx.u_cg_read`` was            registers. The flow changes (scaled   release_1_3, path report at
                recomputed to +0.04 ns as it stands,  capacitance, port constraints read    160 MHz
                which agrees. It is the thinnest      after extraction) met it at sign-off
                gate enable.                          in trial so160_b.

S12   High      The plan gave no remedy for           The RTL remedies were not applied,    Sign-off timing at 6.25 ns in
                ``pkt_out_ready`` to                  because the layout met the paths      release_1_3, ``pkt_out_ready`` to
                ``rd_main_word`` (+0.047 ns as it     without them, so the added select     ``u_pkt_tx.rd_*`` in the path
                stands), and its own data enable      does not arise. It was the worst      report at 160 MHz
                would add a select to that path and   setup path of trial so160_b and met
                fail it by about 0.1 to 0.2 ns.       there. The fall-back makes
                                                      ``pkt_out_ready`` the last select.

S13   Medium    The plan expected the output word's   Not applied, since no RTL changed,    Clock gating check of
                data enable to give back the 0.89 ns  and ``u_cg_output`` met at sign-off   ``u_cg_output`` at 6.25 ns in
                of early gate clock. Release 1.0 had  in trial so160_b. The fall-back in    release_1_3
                that structure and kept +1.061 ns at  section 11.1 now expects about
                7.142 ns, only about +0.17 ns at      +0.17 ns.
                6.25 ns.

S14   Medium    A registered address decode takes     Not applied. Built from the RTL, the  Paths to ``rsp_word1``,
                the decode out of the response path,  layout lost the ECO's copied cones,   ``rsp_held`` and ``u_cg_response``
                which agrees. The response words'     and the decode paths met 6.25 ns in   in the sign-off timing and path
                data enable still needs ``req_data``  trial so160_b. The fall-back in       report at 6.25 ns (release_1_3)
                (ERROR 5), the command acceptance     section 11.1 names these terms and
                through the clamps (ERROR 3) and the  replicates the KEY selects.
                parser's errors, and the KEY selects
                fan out to 128 flops.

S15   Medium    Register-only gate enables keep       Does not arise, since no enable       Locked testbench at
                every port cycle only if each is a    changed and the port cycles are       ``+period_ns=6.25`` (sts_top_160)
                superset of its old load condition.   those of revision 0x02 in release     and 7.142 (sts_top), equivalence
                A slot that frees in the same cycle   1.2. The fall-back names the safe     of the routed netlist with the RTL
                would delay a READ_RSP and hold       enables. No per-cycle trace
                ``pkt_in_ready`` low one cycle        comparison with release 1.2 was run,
                longer.                               since the grade changed no RTL.

S16   Medium    A decode registered from the header   Does not arise. The decode is not     ``test=key_alias``,
                address sets the KEY3 select for      registered, and the key clear is      ``test=key_refused`` and
                POWER_DOWN (code 0x03), so the clear  that of revision 0x02 with priority   ``test=key_clear`` at both
                must keep priority. The               on all 128 bits. The gate enable is   periods, clock gating checks at
                ``u_cg_config`` enable gains a path   timed as a clock gating check.        6.25 ns (release_1_3)
                from ``u_sw`` through the clamps
                that the plan did not name.

S17   Low       The transmit, power handshake and     None needed.                          Port groups of sign-off at
                sample input rows were recomputed                                           6.25 ns, fast-corner hold on
                and agree. ``tx_ready`` at +0.345 ns                                        ``tx_ready`` and ``smp_data``
                as it stands is the thinnest                                                (release_1_3)
                remaining boundary.

S18   Low       The crossings bounded by one core     Document corrected in section 10.1    Crossing bounds of sign-off at
                period were checked and agree. The    for both grades.                      6.25 ns, bench at
                FIFO entry margin is 5.65 ns at                                             ``+period_ns=6.25``
                6.25 ns and 6.54 ns at 7.142 ns, not                                        (``test=workload`` acceptance,
                about 7 ns.                                                                 ``test=rx_errors``)

S19   Low       Section 10.1 took 0.1 ns of gate      Document corrected to the 0.25 ns of  Clock gating checks at 6.25 ns in
                setup and section 11.1 0.25 ns.       ``sg13g2_slgcp_1`` at the slow        release_1_3
                Every register-driven enable keeps a  corner (timing path record), about
                positive budget either way.           4.25 ns of budget at 160 MHz and
                                                      5.1 ns at 140 MHz.

S20   Low       The CIR read select's ``a22oi_1``     Both are right, 111 fF in release     ``cir_select_d2`` to
                drove 111 fF in a table of section    1.1 and 113 fF in release 1.2, and    ``u_cir_readout.queue`` in the
                11.1 and 113 fF in its text. The      the text now names the release of     path report at 160 MHz
                remedy agrees.                        each. The flow's repair on scaled
                                                      capacitance took the select, and the
                                                      capture clocks did not move (S3).

S21   Low       The transmit word select, AES round,  None needed. The flow's repair        Sign-off timing at 6.25 ns in
                first-path checker, accumulate loop   closed them without RTL change, and   release_1_3, path report at
                and magnitude were recomputed and     the worst internal path of trial      160 MHz
                are positive as they stand, which     so160_b was the first-path checker's
                agrees. The accumulate loop and       threshold.
                magnitude were open for the rebuilt
                layout.

S22   Medium    The plan gave no fast-corner port     Document corrected. The port budgets  Packet port groups at both corners
                figure. A port latency fixed at the   count from the mean arrival at the    in sign-off at 6.25 ns
                slow mean arrival would cost the      corner being timed, with minimum      (release_1_3)
                packet inputs about 1 ns at the fast  delays of 0 ns, and sign-off times
                corner, and the documents gave no     setup and hold of every port at both
                minimum port delays.                  corners.

S23   Medium    Section 5 listed the off mode at      Document corrected. Section 5 gives   Off mode of sign-off at both
                7.142 ns only, so the off mode of     func and off at both grades.          periods in release_1_3
                the 160 MHz grade was not defined.    Configuration sts_top_160 times them
                                                      at 6.25 ns and sts_top at 7.142 ns,
                                                      with shift at 40 ns in both.

S24   Low       Shift is untouched by the grade, and  None needed. No decode flops were     Shift mode of sign-off at both
                the chain lengths were checked and    added to chain 0, and the flow        corners, scan shift simulation
                agree. Free to gated shift hold must  repairs shift hold beside func.       through every chain
                be repaired again on the new layout.                                        (``make sim-scan``)

S25   Medium    Setup at 6.25 ns implies 7.142 ns on  Documents corrected. Both give every  Bench at ``+period_ns=6.25`` and
                one layout, which agrees. The         time that follows from the core       7.142 (``test=rx_errors`` takes
                interface and the specification gave  period at both grades. No cycle of    the least window from the period,
                their times at 140 MHz only, for      the interface moves.                  power-up, reset and timeout
                example the bank-0 bound of                                                 tests), sign-off at both periods.
                5,256.5 ns, which is 4,600 ns at                                            The reset value of TIMEOUT is not
                160 MHz.                                                                    run, because the tests use
                                                                                            3,000 cycles.
====  ========  ====================================  ====================================  ==================================

6  Secure test mode review
==========================

The plan of revision 0x03 (block specification, sections 8.2 to 8.5, and
the interface document, section 9) was reviewed from those two documents
only. The review worked the test entry in each state, the capture cycles,
the exit, the macro enables and the power handshake at both edges of
``scan_mode``, and the timing of each new signal. Rows T1 to T5 are the five
faults of the plan's first form, which the reviewed plan already corrected,
and rows T6 onwards are the cases of this review. Every fix is in the
documents and the RTL of revision 0x03, except that of row T13, which
revision 0x04 makes (section 7).

The findings are listed in the following table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
T1    High      With ``scan_mode`` low, ``scan_en``   Every SE pin and clock gate test      Bench ``test=scan_en_alone`` and
                shifted every chain, so the KEY       enable takes ``scan_shift``           the ``scan_out`` check of every
                registers, the key copies and the     (``scan_en`` AND ``scan_mode`` AND    run at both periods, clock report
                cipher state could be unloaded and    the flag), and ``scan_out`` is held   (shift enable at every gate)
                loaded between functional edges.      low until test entry. Sections 5
                The specification still named         and 10.1 corrected.
                ``scan_en`` as the gates' test
                enable in two places.

T2    High      The scan entry test runs whole        Test entry is the rise of             Bench ``test=scan_entry`` at both
                rounds with ``scan_mode`` high. A     ``scan_en`` in test mode. With        periods, unchanged from release
                clear, macro block or exit reset      ``scan_mode`` alone the block         1.3
                keyed on ``scan_mode`` fails it.      behaves as revision 0x02.

T3    High      A clear once at entry leaves a KEY    The secure set is held at zero in     Bench ``test=secure_entry`` (KEY
                written after it, and key copies      every capture cycle. Flops that       write in capture, entry with the
                loaded by a later round, open to      power up in test mode hold nothing    domain off), secure watch, secure
                the next shift.                       of the key, and the first capture     scan case
                                                      clears them.

T4    High      The set missed the packet words,      The set is every flop that can hold   ``make secure-clear`` (1,664
                the cipher output, the bank write     key material or a polarity word,      flops, all and only those on the
                data and the polarity capture. The    named by register in section 8.3.     clear), secure scan case (two
                review read 74 port flops per         ``wr_data`` is the only data          keys, no position differs)
                polarity macro (section 9.3) as       register before the banks, shared
                eight private data registers,         by all eight. Section 9.3 corrected.
                which do not exist.

T5    High      A shift could load ones into the      The flag holds the synchronizer       Bench ``test=secure_entry`` and
                reset synchronizers, so the fall of   stages in reset and they lie in no    ``test=secure_exit`` (reset values
                ``scan_mode`` released every reset    chain, so every domain is in reset    after the exit), secure scan case
                at once.                              at the fall and each releases         exit
                                                      through its own stages.

T6    Medium    Correlation results (accumulators,    None in revision 0x03. After entry    Listed as an open weakness in
                fold partials, CIR words) of a        the taps' polarity is held at zero,   section 8.3 and in the README
                receive with chosen samples before    so no receive in test mode adds to
                entry reveal polarity in part.        them. Clearing them would take about
                                                      2,900 more flops.

T7    High      ``scan_out`` showed the last flop of  ``u_scan_gate`` takes ``test_flag``   Secure watch (``scan_out`` without
                each chain with ``scan_mode`` high    instead of ``scan_mode``.             the flag, fault
                and no shift. A chain ending on a                                           ``scan_out_open``), bench
                state or key bit leaks it in every                                          ``scan_out`` check, bench
                cycle of a round.                                                           ``test=scan_flush`` (faults
                                                                                            ``chain_end_tie_high`` and
                                                                                            ``switched_chain_end_tie_high``)

T8    Low       The sample enable synchronizer        The flag holds its stages in reset.   No port shows the hold, by the
                kept a loaded enable after the exit                                         argument of the ECO record of
                and passed up to two ``clk_smp``                                            revision 0x04, section 6; mutants
                edges into a domain switching off.                                          22 and 23 caught. The gate watch
                                                                                            runs every test with its sample
                                                                                            stop watch

T9    Medium    At the fall of ``scan_mode`` the      Each macro enable is gated by the     Secure watch (every macro enable
                macro hold fell before the bypassed   second stage of the core              at every edge while held, fault
                reset reached the macro enables, so   synchronizer, which is low while the  ``macro_hold_removed``)
                a loaded request could write or read  flag is set and through the exit.
                a bank in that window.

T10   High      ``scan_en`` rising 0.3 ns before a    The flag sets on the second           Secure watch faults
                160 MHz edge shifts some flops        ``clk_core`` edge with ``scan_en``    ``flag_on_first_edge`` and
                before the clear reaches far secure   high, and ``scan_shift`` waits for    ``shift_before_flag``, ``make
                flops, so their bits move down the    it, so the clear has a whole core     secure-clear`` (clear latency)
                chain.                                period. The clear and shift gates
                                                      are kept cells.

T11   Low       A ``scan_en`` pulse between two       Documented. Any rise of ``scan_en``   Bench ``test=secure_exit`` (one-
                edges clears the key mid-round        in test mode clears the key. No       edge pulse, then a zero-key round)
                without a flag. A shift on            chain shifts without the flag, so a
                ``clk_smp`` alone is no entry.        ``clk_smp`` shift needs the entry
                                                      first.

T12   None      Entry in each state: idle, mid-fill,  None needed.                          Bench ``test=secure_entry`` (five
                mid-transmit, domain off, off                                               states), ``test=secure_reset``,
                sequence, ``rst_n`` low and                                                 ``test=secure_exit``
                ``scan_en`` high before
                ``scan_mode``.

T13   Low       Raising ``scan_mode`` with ``PD_SW``  Revision 0x04 forms the enable as     Four-state gate-level case ``make
                off opens the clamps on an unpowered  ``pwr_good`` AND (``iso_n_q`` OR      clamp-case`` on the routed
                domain, so outputs are unknown until  ``scan_mode``), so the clamps open    netlist of revision 0x04, which
                it powers up.                         in test mode only while ``pwr_good``  fails on a copy with the enable of
                                                      is high (block specification,         revision 0x03 (``make clamp-case-bad``),
                                                      sections 7.2 and 10.3). Parts of      bench ``test=clamp_hold`` of
                                                      revision 0x03 keep the rule of the    revision 0x04 at both periods,
                                                      integration notes, section 5.         which fails on revision 0x03

T14   None      A KEY write after entry, leaving      None needed.                          Bench ``test=secure_entry`` (exit
                mid-shift, a capture after a load                                           in shift and in capture), secure
                that would start a fill or a                                                watch
                transmit.

T15   Medium    The assertion of the clear, the       Section 8.4 lists what is timed in    Shift mode of sign-off at both
                macro hold at the exit and ``rst_n``  shift and what is safe by             corners, clear tree latency in
                in test mode were neither timed nor   construction. The entry edges bound   the run record
                stated as safe.                       the clear's assertion to a period.
====  ========  ====================================  ====================================  ==================================

The review also corrected the documents in these points: the interface
document now describes revision 0x03, the switched synchronizers release at
the next power-up rather than two edges after the exit, the macro enable
names the synchronizer stage that gates it, and the coverage cost names
the entry edges.

7  Revision 0x04 review
=======================

The review of the plan of revision 0x04 (block specification, sections
7.2, 8.2, 8.4 and 10.3) worked the exit of a session with the domain off,
the claim that a change of ``scan_mode`` cannot glitch the enable, the
crossings of ``pwr_good``, a power-up in test mode and the timing of the
new arcs, and found the faults below. Every fix is in the documents, the
RTL patch or the sign-off configuration of revision 0x04.

The findings are listed in the following table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
E1    High      With the domain off, the last chain   ``pwr_good`` qualifies the enable in  Exit phase of ``make
                0 load of a session leaves            both modes, so no clamp opens at any  clamp-case``
                ``iso_n_q`` high, and ``scan_mode``   point of the exit (block
                falls with ``pwr_good`` low. A form   specification, section 8.2).
                that gives the enable back to
                ``iso_n_q`` at once opens all 74
                clamps on floating inputs until the
                exit's reset clears ``iso_n_q``,
                about 1 ns later.

E2    Low       The plan said that a change of        The rule applies to a change of       Bench ``test=secure_exit`` on the
                ``scan_mode`` with ``pwr_good`` and   ``scan_mode`` with the test flag      revision's RTL, exit phase of
                the enable high opens or closes       clear. An exit after a session        ``make clamp-case``
                nothing. The exit of a session        closes the clamps through its reset,
                contradicts it, because it resets     as in revision 0x03 (block
                the sequencer to OFF_WAIT and closes  specification, section 8.4).
                the clamps (block specification,
                section 8.2).

E3    Medium    The crossing of ``pwr_good`` in       The test program changes              Crossing check of the revision's
                shift was listed as static, held by   ``pwr_good`` only with ``scan_en``    sign-off at both grades, ``make
                the tester, but revision 0x04 lets    high, at least two shift edges        clamp-case``
                it open the clamps in test mode. A    before the next capture edge
                rise inside the setup window of a     (integration notes, section 5). The
                capture edge feeds 74 clamp outputs   crossing's reason says so, and the
                to AON capture flops while they       gate-level case drives ``pwr_good``
                change.                               so.

E4    Medium    After a power-up in test mode no      The known check of the gate-level     ``make clamp-case`` (known
                switched flop is reset, so            case runs in every cycle, the off     check in every cycle), integration
                ``tx_valid``, ``tx_data`` and         phase included. After a power-up the  notes, section 5
                ``scan_out[7:1]`` are unknown from    chains are loaded for more edges
                the rise of ``pwr_good``. A           than the longest chain before any
                session's opening flush made with     unload is compared, and the test
                the domain off leaves chains 1 to 7   program's rules require that flush.
                unflushed.

E5    Medium    ``scan_mode`` is a case constant in   Section 8.4 of the block              ``make glitch-case`` with
                every mode's constraints, and the     specification lists the arcs as safe  cell delays, ECO record of
                equivalence check holds it at 0, so   by construction and names the         revision 0x04
                no sign-off check times its new arcs  consensus term. The ECO record of
                or judges the form free of glitches.  revision 0x04 states which new arcs
                                                      sign-off times in each mode.
====  ========  ====================================  ====================================  ==================================

The change as made, the patch of the RTL and the netlist edits of the ECO
on release 1.4, was then reviewed by one reviewer who had no part in it.
The review followed each case below through the RTL of ``pwr_seq`` and the
edited netlist, in both modes and at both edges of ``scan_mode`` and
``pwr_good``.

The cases are listed in the following table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
V1    None      The edit list of the ECO against the  None needed.                          Equivalence of the routed netlist
                netlist of release 1.4. The                                                 with the patched RTL (``make
                ``o21ai_1`` of ``spare_08`` takes                                           routed-equivalence``, ``scan_mode``
                ``u_pwr_seq.iso_n_q`` and the                                               at 0), ``make clamp-case`` for
                buffered ``scan_mode`` on its OR                                            ``scan_mode`` high
                inputs and the input buffer of
                ``pwr_good`` on B1, its ``inv_4``
                drives the net of the old OR2's
                output, and the OR2 keeps only its
                inputs.

V2    None      ``scan_mode`` rises with the domain   None needed.                          Off phase of ``make
                off and ``pwr_good`` low. Revision                                          clamp-case``, which fails on
                0x03 opens all 74 clamps on floating                                        a copy with the enable of revision 0x03
                inputs. In revision 0x04 the enable                                         (``make clamp-case-bad``)
                stays low, and chain 0 shifts and
                captures with every clamp output at
                0.

V3    Medium    ``scan_mode`` rises in the off        The interface document, section 8.3,  Not tested on its own. The
                sequence, after ``pwr_off_req`` has   requires ``pwr_good`` low whenever    power-down phase of ``make
                risen. Scan mode withdraws the        ``VDD_SW`` is out of its range, so    clamp-case`` closes the clamps
                request, releases the switched reset  the clamps close before the supply    on the fall of ``pwr_good``.
                with ``rst_n`` and opens the clamps   fails. The integration notes,
                while ``pwr_good`` is high. A power   section 5, refer to it for test
                manager that has begun to switch      mode.
                ``VDD_SW`` off and lowers
                ``pwr_good`` only once the supply
                has gone leaves the clamps open on a
                failing domain.

V4    Low       ``scan_mode`` rises in the on         None needed beyond the flush that     Not tested on its own. Bench
                sequence. While ``pwr_good`` is low   starts each session (integration      ``test=scan_flush`` covers the
                                                                                            flush.
                the clamps stay closed. Once it is    notes, section 5).
                high, with the clocks starting under
                reset, the rise releases the
                switched reset and opens the clamps
                on the powered domain, as in
                revision 0x03, while flops without
                reset are still unknown.

V5    Medium    The power manager raises              Rows E3 and E4. ``pwr_good`` changes  Power-up phase of ``make
                ``pwr_good`` during a session. The    only in shift, two shift edges        clamp-case``
                clamps open at once, without the      before the next capture, and chains
                synchronizer, and no switched flop    1 to 7 are loaded for more than 972
                is reset, so the clamp outputs and    edges before any unload is compared.
                the AON capture flops behind them
                are unknown until chains 1 to 7 are
                loaded.

V6    None      The power manager lowers              None needed beyond the rule of row    Power-down phase of ``make
                ``pwr_good`` during a session. The    V3.                                   clamp-case``, known check in
                clamps close at once, and chain 0,                                          every cycle
                the transmit pins and
                ``scan_out[7:1]`` stay known.
                ``pwr_off_req`` stays low, and the
                sequencer takes ``pwr_good`` without
                its synchronizer.

V7    None      A session ends with the domain off.   None needed (row E1).                 Exit phase of ``make
                ``scan_mode`` falls with                                                    clamp-case``
                ``pwr_good`` low and ``iso_n_q``
                perhaps loaded high. The enable
                stays low throughout, and the exit's
                reset puts the sequencer in OFF_WAIT
                with ``pwr_off_req`` high and its
                ``pwr_good`` synchronizer at 1,
                which then sees ``pwr_good`` low.

V8    Low       A session ends with the domain on.    None needed. It is the behaviour of   Bench ``test=secure_exit`` on the
                ``scan_mode`` falls with              revision 0x03, and it ends long       revision's RTL
                ``pwr_good`` high. If chain 0 left    before the AON reset releases, two
                ``iso_n_q`` high, the clamps pass     ``clk_core`` edges after the fall.
                the loaded switched flops for about
                1 ns, until the exit's reset clears
                ``iso_n_q`` and the switched flops,
                and then close. The sequencer raises
                ``pwr_off_req``.

V9    None      ``scan_mode`` changes with the test   None needed (block specification,     Row E5
                flag clear, the domain on and         section 8.4).
                ``pwr_good`` and ``iso_n_q`` both
                high. ``iso_n_q`` holds the OR input
                of the ``o21ai_1`` high, so its
                output does not move.

V10   Low       ``pwr_good`` falls in functional      Stated in the block specification,    Not tested, since no allowed
                operation with the domain on,         section 7.2, and the interface        sequence reaches it
                outside every allowed sequence. The   document, section 8.3. The block
                clamps close at once, but the         must be reset with ``rst_n`` after
                sequencer stays on and STATUS bit 0   such a loss.
                stays set, and when ``pwr_good``
                returns the clamps open on switched
                flops that have lost their state.

V11   None      A READ of ID. The ``spare_07`` cells  None needed.                          ``make routed-equivalence``, the
                take bits 8 and 9 of the read data                                          bench's ID reads on the revision's
                to 0 and bit 10 to 1 at the ID                                              RTL at both periods
                address, which turns revision 0x03
                into 0x04, and leave every other
                address as it was.

V12   None      Which new arcs from ``pwr_good`` and  Listed in the table below. Every arc  Sign-off of the revision at both
                ``scan_mode`` to the clamps and the   of ``pwr_good`` is timed in every     grades, ECO record of revision
                scan outputs sign-off times, in each  mode, and no arc of ``scan_mode``.    0x04
                mode.
====  ========  ====================================  ====================================  ==================================

The arcs of the clamp enable and the checks that sign-off applies to them
in each mode are listed below. The clamp outputs reach the AON flops and
the transmit pins. The maximum delay is the constraints' bound on the
asynchronous inputs, which take no hold check.

=================================  =====================  =====================  ==================
Arc                                func                   off                    shift
=================================  =====================  =====================  ==================
``pwr_good`` to the clamp outputs  Maximum delay of one   Maximum delay of one   Maximum delay of
                                   core period            core period            40 ns
``pwr_good`` to ``scan_out[7:1]``  Maximum delay of one   Maximum delay of one   Maximum delay of
                                   core period            core period            40 ns
``scan_mode`` to the clamp enable  Not timed, case        Not timed, case        Not timed, case
                                   constant 0             constant 0             constant 1
``iso_n_q`` to the clamp enable    Setup and hold, as in  Setup and hold, as in  Not timed, held by
                                   revision 0x03          revision 0x03          ``scan_mode``
=================================  =====================  =====================  ==================

8  Release 1.6 review
=====================

The plan of release 1.6 (revision 0x04 laid out again on a die of at most
2,290,000 um2, block specification, section 9.7) was reviewed against the
requirements, the floorplan section of the block specification and the run
records of releases 1.0 to 1.5, with the budgets recomputed. Rows A1 to A4
are its findings. Row P1 comes from the review of release 1.5, which read
the integration notes against revision 0x04.

The findings are listed in the following table.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
A1    High      Cells and macros fill 60.7% of a 3:2  The derivative's outline is its own,  Floorplan check of run t4:   
                core of about 1,834 x 1,213 um at     stated with its utilization at the    60.65% at the floorplan against
                the floorplan and about 65% at the    floorplan (60.7%) and at the end      the stated 61% plus 1; 65.0% at
                end, so the floorplan check's bound   (about 65%). The 53% stays the        the end (block specification,
                of 54%, set from the 53% starting     figure of the outline of releases     section 9.7)
                utilization, fails. At 53% the        1.2 to 1.5. The floorplan check
                netlist needs a die of about          bounds the derivative by its own
                2,617,000 um2, only 3% smaller.       stated utilization.

A2    High      The macro column needs 1,273.2 um of  The height comes from the back        Floorplan check of run t4 (29   
                core height, and a 3:2 core of 321    edges, which carry no pins (5 um      rows in the strip),
                rows has 1,213.38 um. The strip       halo, 10.08 um between two back       ``floorplan-check-bad`` (a strip
                between the zones loses its rows      edges), and from CIR channels of 90   without rows fails)
                while the check still passes; a       um. The strip keeps 29 rows. The
                wider core gives a ratio of 1.37.     floorplan check requires at least
                                                      60 um of rows in the strip.

A3    Medium    The rows open to switched cells       The always-on column is sized first   Floorplan check of run t4 (logic
                shrink by a quarter, global           from its own cells (96 um, 69.0% at   region 55.6% as placed, 58.5% at
                placement density rises from 44% to   the end). The logic region has a      the end); global route of runs t1
                59% against a setting of 0.62, and    limit of 70%, which the floorplan     to t4 (1,549, 45, 96 and 50 edges
                release 1.4 already had 15            check holds. The placement setting    over the reserve)
                global-route edges over the reserve.  of 0.78 follows from the power of
                                                      runs t2 to t4. Each arrangement was
                                                      judged at global route.

A4    Medium    "Gives away no timing, power or IR    The sentence is dropped. The bars     Goals in both sign-off
                margin" has no bar: the goals let     are the specification's limits, the   configurations, runs
                setup fall to 0, fast hold to 0.05    goals of release 1.5 (fast hold       record16b_160 and record16b_140;
                ns and switched-rail IR to 0.60%.     0.05 ns, IR 0.60% on each rail) and   the table of release 1.5 against
                                                      power no higher than release 1.5's    1.6 in the run record of the area
                                                      at each grade, and the run record     recovery
                                                      shows each margin beside release
                                                      1.5's.

P1    Medium    The integration notes said that       The interface document (section       Argument below; bench test
                ``pwr_good`` is synchronized inside   8.3) and the integration notes        ``clamp_hold`` (loss with the
                the block. Since revision 0x04 it     (section 3) state it, and the chip's  domain on), ``glitch-case`` of
                also drives the clamp enable without  rule that ``pwr_good`` comes from a   ``make signoff``
                a synchronizer in every mode, so a    register and never pulses low while
                low pulse of any length closes all    ``VDD_SW`` is in range.
                74 clamps for its length, in a round
                too.
====  ========  ====================================  ====================================  ==================================

The argument for P1 is the form of the enable, ``pwr_good & (iso_n_q |
scan_mode)`` (block specification, section 7.2). A low ``pwr_good`` forces
it low through one gate whatever the sequencer holds, so the clamps follow
the port within the gate's delay and no check of the synchronizer can see a
pulse. The block cannot tell a pulse from a loss of the supply, so the rule
belongs to the chip.

9  Corrections and checked items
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

10  Derivative B review
=======================

The plan of derivative B (the block of release 1.6 with the eight polarity
banks and four CIR banks mapped onto five 256x64 macros, block
architecture, section 12) was reviewed against the requirements, the block
specification, the interface document, the RTL of revision 0x04 and the
macros' views, with the round's phases worked and the budgets recomputed.
Derivative B is not built in this repository yet: it has no memory-plan
parameter, layout or sign-off configuration beyond its locked limits, so no
row below has a test or run. Each is to be covered when it is built.

====  ========  ====================================  ====================================  ==================================
ID    Severity  Failing case                          Fix                                   Covered by
====  ========  ====================================  ====================================  ==================================
B1    High      The power estimate puts derivative B  The estimate is made at the typical   Open: the power record of the
                at 51.51 mW (160 MHz) and 50.84 mW    corner from the workload window's     derivative, measured beside the
                (140 MHz), over the goals, and reads  own access counts (about +0.4 mW,     estimate
                the slow-corner write-enable idle     50.68 mW at 140 MHz), and the record
                energy where the wrappers' idle       compares the macros' measured share
                state and the typical corner apply.   with it.

B2    High      The example outline (1,766 x 1,178    The outline is sized in sites and     Open: the floorplan check of the
                um) is 2,080,348 um2, over the goal   rows with the specification's core    derivative's first layout
                of 2,080,000, and the always-on       margins (for example 3,625 sites by
                column of 96 um ends at about 72.4%   306 rows, 2,074,730 um2), and the
                against its 70% limit.                column is sized again from its cells
                                                      (about 99.36 um).

B3    Medium    The planned assertion "no fold        The assertion checks the real         Open: the RTL assertion and the
                access while a flush runs" fires on   hazard, no CIR access to a row of     rounds at 48, 64 and 72 taps on
                correct rounds at 64 and 72 taps,     segment s+1 before the flush of       the derivative
                where word 63 folds on the last       segment s is done.
                pulse while the flush has started.
====  ========  ====================================  ====================================  ==================================

The review also corrected the readers' word rate (a 32-bit word every 2
transfers or 32 pulses), so the DRBG's second row waits up to 4 cycles
inside its 22-cycle pair period, and the secure set grows from 1,665 to
1,697 flops with the 64-bit bank write data.
