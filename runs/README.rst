..
   ===========================================================================
   README.rst  Run table of sts_top
   ===========================================================================

########
Run list
########

Every run that decided something is listed below, failed runs too, with a
record of its own where one was written. Slack figures are at the slow
corner (1.08 V, 125 C) for ``clk_core`` in the func mode, in ns. Synthesis
slack is the synthesis estimate before repair. Placement slack uses ideal
clocks and placement parasitics. Area is cells and macros in um2.

===================  ============  ========  ========  ========  ========  =====  =========  ===========================
Run                  Stage         WNS       TNS       Hold WNS  Overflow  DRC    Area       Record
===================  ============  ========  ========  ========  ========  =====  =========  ===========================
synth_64             synthesis     -1.117    -130.6    -         -         -      1,366,842  First synthesis
synth_48             synthesis     -0.744    -22.2     -         -         -      1,298,041  First synthesis
synth_56             synthesis     -0.993    -69.5     -         -         -      1,331,903  First synthesis
synth_72             synthesis     -0.943    -56.8     -         -         -      1,402,557  First synthesis
place_48_first       placement     0.291     0         -0.570    17 (1)    -      1,446,800  Placement at 48 taps
place_48             placement     0.801     0         -0.558    9 (1)     -      1,449,074  Placement at 48 taps, scan
                                                                                             chains over 1,000 flops
synth_48_cir         synthesis     -0.91     -         -         -         -      1,279,897  First synthesis, section 4
place_48_cir         placement     0.707     0         -0.539    -         -      1,425,638  Scan chains at 48 taps,
                                                                                             section 4
route_64_first       routed        -0.49     -         -         -         -      -          Routing, section 2.1
                                                                                             (repair undone by rerouting)
cts_64_routed        routed        -         -         -         -         -      -          Clock tree, section 3.3
                                                                                             (skew 0.800 ns)
route_48_first       routed        -         -         -0.095    -         -      -          Routing, section 2.2
                                                                                             (hold into CIR inputs)
route_48             ECO           1.103     0         0.112     0 (2)     0      1,449,181  Routing, Clock tree
place_48_clamp       placement     0.707     0         -0.539    -         -      1,425,638  Isolation checks, section 3
                                                                                             (buffer before a clamp)
signoff_full1        sign-off      1.004     0         0.101     0 (2)     0      1,449,181  Whole sign-off, section 2
route_48_frozen      ECO           1.152     0         0.054     0 (2)     0      1,446,880  Whole sign-off, section 1
signoff_full4        sign-off      1.014     0         0.051     0 (2)     0      1,446,880  Whole sign-off, section 3
                                                                                             (SIGNOFF PASS)
signoff_release      sign-off      1.014     0         0.051     0 (2)     0      1,446,880  Whole sign-off, section 4
                                                                                             (make signoff, PASS)
route_48_vias        ECO           1.111     0         0.077     0 (2)     0      1,446,880  Hand-off views, section 2.1
                                                                                             (LEF via resistance)
signoff_release2     sign-off      1.014     0         0.051     0 (2)     0      1,446,880  Whole sign-off, section 4
                                                                                             (make signoff at 9629f93)
rtl_1                sign-off      -         -         -         -         -      -          Register check, section 1
                                                                                             (1,322 mispaired flops)
rtl_2                sign-off      -         -         -         -         -      -          Register check, section 3
                                                                                             (renamed DEF, PASS)
scan_enable_48       ECO           0.982     0         0.027     -         0      -          Scan enable
                                                                                             (tree by region)
signoff_full5        sign-off      0.982     0         0.027     0 (3)     0      1,456,223  Whole sign-off, section 5
                                                                                             (shift crossings, record)
signoff_release3     sign-off      0.982     0         0.027     0 (3)     0      1,456,223  Whole sign-off, section 5
                                                                                             (make signoff at 7ee2535)
signoff_record3      sign-off      0.982     0         0.027     0 (3)     0      1,456,223  Whole sign-off, section 5
                                                                                             (recorded)
signoff_release_1_0  sign-off      0.982     0         0.027     0 (3)     0      1,456,223  Whole sign-off, section 5
                                                                                             (release bars)
signoff_gated1       sign-off      0.961     0         0.080     0 (4)     0      -          Clock gating, section 1
                                                                                             (crossing name, clamps)
route_48_keep        ECO           1.000     0         0.100     0 (4)     0      1,435,820  Clock gating, section 1
                                                                                             (logic kept in repair)
signoff_gated2       sign-off      0.724     0         0.076     0 (4)     0      1,435,820  Clock gating, Power
                                                                                             section 7 (50.97 mW)
signoff_record4      sign-off      0.724     0         0.076     0 (4)     0      1,435,820  Whole sign-off, section 6
                                                                                             (recorded, PASS)
signoff_release4     sign-off      0.724     0         0.076     0 (4)     0      1,435,820  Whole sign-off, section 6
                                                                                             (make signoff at eb65c97)
signoff_record5      sign-off      0.724     0         0.076     0 (4)     0      1,435,820  Whole sign-off, section 6
                                                                                             (recorded)
signoff_release_1_1  sign-off      0.724     0         0.076     0 (4)     0      1,435,820  Whole sign-off, section 6
                                                                                             (release bars)
power_rel10          sign-off      -         -         -         -         -      -          Power, section 7 (1.0
                                                                                             rebuilt, 79.053 mW)
rtl_retry            sign-off      -         -         -         -         -      -          Register check, section 6
                                                                                             (1,322 mispaired again)
gating_watch         RTL           -         -         -         -         -      -          Testbench, section 7
                                                                                             (44 gates watched)
gating_widen         RTL           -         -         -         -         -      -          Testbench, section 7
                                                                                             (44 of 44 caught)
gating_widen_bench   RTL           -         -         -         -         -      -          Testbench, section 7
                                                                                             (20 of 44 caught)
signoff_rebuild      sign-off      0.724     0         0.076     0 (4)     0      1,435,820  ECO, section 7 (release 1.1
                                                                                             rebuilt here, PASS)
eco_bench            RTL           -         -         -         -         -      -          ECO, section 2 (12 runs of
                                                                                             revision 0x02 pass)
eco_mutants          RTL           -         -         -         -         -      -          ECO, section 2 (29 of 30,
                                                                                             17 of 20)
eco_equiv_names      ECO           -         -         -         -         -      -          ECO, section 3 (gate enable
                                                                                             wrong, not equivalent)
eco_hold_padding     ECO           0.482     0         0.075     -         -      -          ECO, section 4 (444 and
                                                                                             521 cells added)
eco_held_starts      ECO           -0.457    -         0.076     -         -      -          ECO, section 4 (start
                                                                                             drivers held)
eco_first_signoff    sign-off      0.082     0         0.075     -         0      -          ECO, section 5 (frozen:
                                                                                             one flop moved)
eco_record           sign-off      0.380     0         0.075     -         -      -          ECO, sections 5 and 6
                                                                                             (recorded, 352 added)
release_1_2          sign-off      0.380     0         0.075     -         0      -          Whole sign-off, section 7
                                                                                             (make signoff at 2d234ac)
pin_table_rel12      floorplan     -         -         -         -         -      -          Speed grade, section 3
                                                                                             (release 1.2's pins, table)
so160_a              sign-off      0.148     0         0.061     -         -      -          Speed grade, section 2.2
                                                                                             (flow at nominal capacitance)
so160_b              sign-off      0.193     0         0.081     -         -      -          Speed grade, sections 2.3
                                                                                             and 2.4 (scaled capacitance)
flow_order           routed        0.195     0         0.080     -         -      -          Speed grade, section 2.3
                                                                                             (flow within 3 ps)
so140_b              sign-off      1.085     0         0.081     -         0      -          Speed grade, section 6
                                                                                             (140 MHz, layout rewritten
                                                                                             during the run)
lead_head            ECO           0.177     -         -0.072    -         -      -          Speed grade, section 2.4
                                                                                             (other SRAM leads moved)
lead_tail            ECO           0.177     -         -0.002    -         -      -          Speed grade, section 2.4
                                                                                             (one channel, others kept)
gate_watch_rev2      RTL           -         -         -         -         -      -          Testbench, section 8
                                                                                             (6 runs fail the old watch)
gate_watch_both      RTL           -         -         -         -         -      -          Testbench, section 8 (24
                                                                                             runs, 4 of 4 faults caught)
record_160           sign-off      0.193     0         0.081     0 (5)     0      1,442,886  Speed grade, section 4
                                                                                             (6.25 ns, recorded, PASS)
record_140           sign-off      1.085     0         0.081     0 (5)     0      1,442,886  Speed grade, section 4
                                                                                             (7.142 ns, recorded, PASS)
retry_rtl            sign-off      -         -         -         -         -      -          README, tool rows (register
                                                                                             check without retiming)
release_1_3          sign-off      0.193     0         0.081     0 (5)     0      1,442,886  Speed grade, section 4
                                                                                             (make signoff at d4e9969,
                                                                                             PASS at both grades)
rec14_160            sign-off      0.192     0         0.100     0 (6)     0      1,445,465  Secure test mode, section 5
                                                                                             (lay14_b, FAIL on mutants)
rec14_140            sign-off      1.084     0         0.100     0 (6)     0      1,445,465  Secure test mode, section 5
                                                                                             (FAIL on mutants and one
                                                                                             gate-level run)
pre_gs140            gate level    -         -         -         -         -      -          Secure test mode, section 3
                                                                                             (24 of 24 after the monitor
                                                                                             mend)
src15_160            sources       -         -         -         -         -      -          Secure test mode, sections
                                                                                             3 and 4 (bench, coverage,
                                                                                             mutants 24 of 30, gate level)
src15_140            sources       -         -         -         -         -      -          Secure test mode, sections
                                                                                             3 and 4, at 7.142 ns
release_1_4a         sign-off      0.192     0         0.100     0 (6)     0      1,445,465  Secure test mode, section 3
                                                                                             (make signoff at 5c4933d,
                                                                                             FAIL on mutants and the
                                                                                             macro hold fault)
src16_160            sources       -         -         -         -         -      -          Secure test mode, section 3
                                                                                             (bench and gate level with
                                                                                             secure_fill)
src16_140            sources       -         -         -         -         -      -          Secure test mode, section 3,
                                                                                             at 7.142 ns
release_1_4          sign-off      0.192     0         0.100     0 (6)     0      1,445,465  Secure test mode, section 5
                                                                                             (make signoff at a628837,
                                                                                             FAIL on mutants alone,
                                                                                             25 project steps pass)
record_1_4_160       sign-off      0.192     0         0.100     0 (6)     0      1,445,465  Whole sign-off, section 9
                                                                                             (--record, OPEN on the
                                                                                             mutant row)
record_1_4_140       sign-off      1.084     0         0.100     0 (6)     0      1,445,465  Whole sign-off, section 9
                                                                                             (--record, OPEN on the
                                                                                             mutant row)
toolretry_rtl        sign-off      -         -         -         -         -      -          README, open items (register
                                                                                             check without the retimed
                                                                                             units, 1,322 mispaired)
eco_try1             ECO route     -         -         -         0         0      -          ECO of revision 0x04, section
                                                                                             3 (21 nets on Metal1 to
                                                                                             Metal3, 1,805 um, 9 s)
eco_try2             ECO route     -         -         -         -         -      -          ECO of revision 0x04, section
                                                                                             3 (Metal2 lowest: no access
                                                                                             point; Metal2 highest: no
                                                                                             horizontal layer)
e1_logic             sign-off      -         -         -         -         -      -          ECO of revision 0x04, section
                                                                                             4 (frozen 12 of 12, 21 nets,
                                                                                             crossings with the new
                                                                                             entries)
e2_160, e2_140       sign-off      0.192     0         0.100     -         0      -          ECO of revision 0x04, section
                                                                                             4 (frozen failed on Via3 and
                                                                                             Metal4; power stopped at the
                                                                                             bench's old ID)
s17_160, s17_140     sources       -         -         -         -         -      -          ECO of revision 0x04, section
                                                                                             6 (bench, coverage, mutants
                                                                                             24 of 30, same draw)
s17_rev03_160,       sources       -         -         -         -         -      -          ECO of revision 0x04, section
s17_rev03_140                                                                                6 (clamp_hold fails on
                                                                                             revision 0x03)
release_1_5          sign-off      0.192     0         0.100     0 (6)     0      1,445,465  ECO of revision 0x04 (make
                                                                                             signoff at ebd012f; commands
                                                                                             FAIL on mutants and on the
                                                                                             missing record rows)
record_1_5_160,      sign-off      0.192     0         0.100     0 (6)     0      1,445,465  ECO of revision 0x04, section
record_1_5_140                                                                               8 (--record, OPEN on the
                                                                                             mutant row)
ci17                 CI            -         -         -         -         -      -          ECO of revision 0x04, section
                                                                                             6 (clamp check failed on the
                                                                                             release placement)
release_1_5_bars     sign-off      0.192     0         0.100     0 (6)     0      1,445,465  ECO of revision 0x04, section
                                                                                             8 (--release at 89c09f2,
                                                                                             FAIL on mutants alone)
t1                   global route  0.06      0         0.09      0         -      -          Area recovery, section 2
                                                                                             (1,549 edges over the
                                                                                             reserve; dropped)
t2                   ECO           0.112     0         0.101     0         0      1,448,717  Area recovery, section 2
                                                                                             (setting 0.62)
record16_160,        sign-off      0.112     0         0.101     0         0      1,448,717  Area recovery, section 2
record16_140                                                                                 (t2: power over the goals at
                                                                                             both grades)
ci19                 CI            -         -         -         -         -      -          Area recovery (15 of 15 at
                                                                                             834bd31)
t3                   ECO           0.205     0         0.101     0         0      -          Area recovery, section 2
                                                                                             (setting 0.70, power over
                                                                                             the goals)
t4                   ECO           0.170     0         0.101     0         0      1,444,915  Area recovery, section 3
                                                                                             (setting 0.78, kept)
record16b_160,       sign-off      0.169     0         0.100     0         0      1,444,915  Area recovery, section 4
record16b_140                                                                                (--record on t4, OPEN on the
                                                                                             mutant row)
devcheck2            steps         -         -         -         -         -      -          Area recovery, section 5
                                                                                             (abstract trial open net on a
                                                                                             diode, glitch bench on
                                                                                             _0097_)
ci20                 CI            -         -         -         -         -      -          Area recovery, section 5
                                                                                             (968715f beside the release
                                                                                             run: secure watch timed out
                                                                                             at 120 s; stopped)
release_1_6          sign-off      0.169     0         0.100     0         0      1,444,915  Area recovery, section 5
                                                                                             (make signoff at 968715f:
                                                                                             FAIL on mutants, 30 of 32
                                                                                             steps, glitch-case listed)
ci21                 CI            -         -         -         -         -      -          Area recovery (15 of 15 at
                                                                                             ad975bd, 14 min alone)
watch39              steps         -         -         -         -         -      -          Secure test mode, section 7
                                                                                             (bank 3 hold caught by
                                                                                             secure_banks, 17 of 17)
pr_before            steps         -         -         -         -         -      -          Port rules, section 3 (36 of
                                                                                             36 runs fail on 247dfc0)
pr_main              steps         -         -         -         -         -      -          Port rules, section 3 (36 of
                                                                                             36 pass on main)
record38_160,        sign-off      0.418     0         0.100     0         0      1,440,195  Port rules, section 4 (l1:
record38_140                                                                                 power over the goals)
t4_again             sign-off      -         -         -         -         -      -          Port rules, section 4 (t4
                                                                                             power alone, 51.01 mW)
tA                   ECO           0.364     0         0.089     0         0      1,439,383  Port rules, section 4 (clock
                                                                                             slew aim 0.110 ns)
record38b_160,       sign-off      0.364     0         0.089     0         0      1,439,383  Port rules, sections 4 and 5
record38b_140                                                                                (--record on l2, gate-level
                                                                                             miss and mutant row)
release_1_7          sign-off      0.364     0         0.089     0         0      1,439,383  Port rules (make signoff at
                                                                                             889aad0: FAIL on the mutant
                                                                                             and gate-level rows; 30 of
                                                                                             32 steps)
ci22                 CI            -         -         -         -         -      -          Port rules (17 of 17 at
                                                                                             af5c1ae, 11 min alone)
pr_m                 steps         -         -         -         -         -      -          Packet input register,
                                                                                             section 2 (36 of 36 runs,
                                                                                             four patches caught)
sw_m                 steps         -         -         -         -         -      -          Packet input register,
                                                                                             section 2 (17 of 17 patches
                                                                                             caught)
uc_before            steps         -         -         -         -         -      -          Packet input register,
                                                                                             section 3 (FAIL on five
                                                                                             points at 349ba70)
uc_m2                steps         -         -         -         -         -      -          Packet input register,
                                                                                             section 3 (PASS at 27059f7,
                                                                                             patch caught)
m1                   ECO           0.124     0         0.101     0         0      1,438,230  Packet input register,
                                                                                             section 4 (from synthesis)
record43_160,        sign-off      0.126     0         0.101     0         0      1,438,230  Packet input register,
record43_140                                                                                 section 4 (gate-level row
                                                                                             removed)
gc_m                 steps         -         -         -         -         -      -          Packet input register,
                                                                                             section 4 (glitch-case miss
                                                                                             on _0097_)
toolretry18_rtl      sign-off      -         -         -         -         -      -          Register check (1,248 of
                                                                                             7,370 mispaired without the
                                                                                             retimed entries)
release_1_8          sign-off      0.126     0         0.101     0         0      1,438,230  Packet input register,
                                                                                             section 4 (make signoff at
                                                                                             2f6855b: 28 of 32 steps)
gw_try, gw_m         steps         -         -         -         -         -      -          Packet input register,
                                                                                             section 4 (gate watch bind)
m2                   ECO           0.124     0         0.101     0         0      1,438,221  Packet input register,
                                                                                             section 4 (four SRAM lead
                                                                                             rounds)
record43b_160,       sign-off      0.126     0         0.101     0         0      1,438,221  Packet input register,
record43b_140                                                                                section 4 (--record on m2,
                                                                                             OPEN on the mutant row)
release_1_8b         sign-off      0.126     0         0.101     0         0      1,438,221  Packet input register,
                                                                                             section 4 (make signoff at
                                                                                             ae5f1cf: FAIL on the mutant
                                                                                             row; 30 of 32 steps)
ci23                 CI            -         -         -         -         -      -          Packet input register (19
                                                                                             of 19 at ae5f1cf, 13 min
                                                                                             alone)
rs_w1                steps         -         -         -         -         -      -          First-path ratio, section 1
                                                                                             (no case but weak_first
                                                                                             shows the doubled term)
pr_w1                steps         -         -         -         -         -      -          First-path ratio, section 2
                                                                                             (38 of 38 runs, five
                                                                                             patches caught)
uc_w1                steps         -         -         -         -         -      -          First-path ratio, section 2
                                                                                             (PASS with weak_first)
fn_w1                sign-off      -         -         -         -         -      -          First-path ratio, section 2
                                                                                             (function checks, CI's
                                                                                             set)
ci24                 CI            -         -         -         -         -      -          First-path ratio (19 of 19
                                                                                             at 9962747, 13 min alone)
===================  ============  ========  ========  ========  ========  =====  =========  ===========================

(1) Overflowing edges of a trial global route outside the flow.
(2) No edge over its capacity, 22 edges over the detailed-routing reserve by one track.
(3) No edge over its capacity, 21 edges over the detailed-routing reserve by one or two tracks.
(4) No edge over its capacity, 20 edges over the detailed-routing reserve by 21 tracks in all.
(5) No edge over its capacity, 9 edges over the detailed-routing reserve by 9 tracks in all.
(6) No edge over its capacity, 15 edges over the detailed-routing reserve by 16 tracks in all.

Routed hold is the worse of the slow and fast corners. DRC counts the
router's markers in the flow and the kit deck's in sign-off.

The records are:

=================================================  ===================================================
Record                                             Content
=================================================  ===================================================
`First synthesis <synth_num_taps.rst>`_            Cell counts at 48, 56, 64 and 72 taps and the
                                                   choice of ``NUM_TAPS``
`Placement at 48 taps <place_48.rst>`_             Outline, first placement, the transmit flop and
                                                   pin fix, placed slack in every mode
`Scan chains at 48 taps <scan_chains_48.rst>`_     Chains over 1,000 flops and the upper CIR field
                                                   change that fixed them
`Clock tree <cts_48.rst>`_                         Trunk, branch balance, SRAM lead, routed skew
`Routing <route_48.rst>`_                          Repair, routing, ECO and the final views
`Isolation checks <gate_checks_48.rst>`_           Clamp check, domain-off, reset and scan shift
                                                   simulations, and the clamp buffer fault
`Whole sign-off <signoff_48.rst>`_                 The two whole sign-off runs and the release run
`Hand-off views <handoff_48.rst>`_                 The views for chip integration, their checks, and
                                                   the via resistance of the flow's timing
`Register check <register_check_48.rst>`_          Why ``corr_taps`` and ``drbg_aes`` did not pair
                                                   one to one, and the renamed-DEF proof
`Scan enable <scan_enable_48.rst>`_                ``scan_en`` timed in shift, and its tree by region
`Testbench <bench_48.rst>`_                        Bench runs, coverage, mutants and each survivor
`Power cycle <power_cycle_48.rst>`_                Four-state power-cycle round of the routed netlist
`Timing paths <timing_paths_48.rst>`_              Worst paths by kind and interface, and the clock
                                                   sink groups behind ``clock_skew_ns``
`Power <power_48.rst>`_                            Power of release 1.0 by group, unit and register,
                                                   the load cycles behind the clock gating plan, and
                                                   release 1.1 beside release 1.0
`Clock gating <clock_gating_48.rst>`_              The gates of release 1.1 in the tree, the SRAM
                                                   lead at both corners, the faults found and the
                                                   floorplan on the frozen outline
`ECO of revision 0x02 <eco_key_clear_48.rst>`_     The key clear as patches, its tests, the cones,
                                                   the ECO stage, the frozen check, timing on
                                                   sign-off's parasitics, and the figures before
                                                   and after
`Speed grade 160 MHz <speed_160_48.rst>`_          The plan at 6.25 ns, the flow's parasitics and
                                                   constraints as sign-off reads them, the SRAM
                                                   lead after routing, the pins of release 1.2,
                                                   and release 1.2 beside release 1.3 at both
                                                   grades
`ECO of revision 0x04 <eco_clamp_hold_48.rst>`_    The clamps held until power-good as a metal-only
                                                   ECO: spare cells and nets, the held route, the
                                                   masks, the frozen check, the new arcs, the tests,
                                                   and release 1.4 beside release 1.5
`Release history <release_history.rst>`_           The figures of releases 1.0 to 1.7 at both grades
`Secure test mode <secure_test_48.rst>`_           Revision 0x03: plan and review, secure set and
                                                   clear, chains, tests and their broken inputs,
                                                   the surviving mutants, and release 1.4 beside
                                                   release 1.3 at both grades
`Port rules <port_rules_48.rst>`_                  Four port rule faults of revision 0x04, their
                                                   mends and tests, the layout of release 1.7 with
                                                   the clock slew aim, and the gate-level miss of
                                                   the test session
`Packet input register <input_register_48.rst>`_   The skid buffer that no input loaded, the single
                                                   input register of release 1.8, the coverage
                                                   check, the layout and sign-off at both grades
`First-path ratio <first_path_ratio_48.rst>`_      Why no round case showed the peak ratio term of
                                                   the threshold at twice its scale, the round case
                                                   with a weak first path and its test
=================================================  ===================================================
