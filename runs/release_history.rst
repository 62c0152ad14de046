..
   ===========================================================================
   release_history.rst  Figures of the earlier releases of sts_top
   ===========================================================================

################
Release history
################

The README compares the current release with release 1.7 and release 1.3
at the 160 MHz grade. The figures of every release up to 1.7, at both
grades where both were judged, are kept below as the README gave them, each
column with the run that made it: release 1.7 from record38b_160,
record38b_140 and release_1_7 (commit 889aad0), release 1.6 from record16b_160,
record16b_140 and release_1_6 (commit 968715f), release 1.5 from
release_1_5 (the metal-only ECO on release 1.4, commit 89c09f2), release
1.4 from release_1_4 at a628837, release 1.3 from release_1_3 at d4e9969,
release 1.2 from release_1_2 at 2d234ac, release 1.1 from
signoff_release4 at eb65c97 and release 1.0 from signoff_release3 at
7ee2535. Slack is at the slow corner (1.08 V, 125 C)
unless stated.

=================================  ===========================  ==============================  ==============================  ==============================  ==============================  =============================  =============================  =============================  =============================  ===========================  ===========================  ===========================  ==============================  ==============================
Target                             Specification or goal        Release 1.7 at 160 MHz          Release 1.7 at 140 MHz          Release 1.6 at 160 MHz          Release 1.6 at 140 MHz          Release 1.5 at 160 MHz         Release 1.5 at 140 MHz         Release 1.4 at 160 MHz         Release 1.4 at 140 MHz         Release 1.3 at 160 MHz       Release 1.3 at 140 MHz       Release 1.2 (release_1_2)    Release 1.1 (signoff_release4)  Release 1.0 (signoff_release3)
=================================  ===========================  ==============================  ==============================  ==============================  ==============================  =============================  =============================  =============================  =============================  ===========================  ===========================  ===========================  ==============================  ==============================
Power in the fill window           goal at most 63.2 mW         50.64 mW: clock 8.80,           49.93 mW: clock 8.19,           51.01 mW: clock 9.19,           50.28 mW: clock 8.52,           51.48 mW: clock 9.44,          50.82 mW: clock 8.75,          51.48 mW: clock 9.44,          50.82 mW: clock 8.75,          52.32 mW: clock 10.34,       51.52 mW: clock 9.56,        50.98 mW: clock 8.98,        50.97 mW: clock 8.98,           79.05 mW: clock 14.97,
                                   (release 1.0 less 20%)       registers 27.69, logic 9.35,    registers 26.83, logic 9.61,    registers 27.77, logic 9.29,    registers 26.91, logic 9.56,    registers 27.89, logic 9.37,   registers 27.05, logic 9.73,   registers 27.89, logic 9.37,   registers 27.05, logic 9.73,   registers 27.72, logic       registers 26.84, logic       registers 26.84, logic       registers 26.83, logic 9.87,    registers 48.06, logic 10.74,
                                                                macros 4.80 (goal of release    macros 5.30 (goal at most       macros 4.77 (goal of release    macros 5.29 (goal at most       macros 4.77                    macros 5.29                    macros 4.77                    macros 5.29                    9.49, macros 4.77            9.83, macros 5.29            9.88, macros 5.29            macros 5.29                     macros 5.29
                                                                1.6 at most 51.48)              50.82)                          1.6 at most 51.48)              50.82)
Hold, slow and fast corners        met; goal at least 0.05 ns   WNS +0.0889 ns (fast) in off,   as at 160 MHz                   WNS +0.1002 ns (fast) in func,  as at 160 MHz                   WNS +0.1004 ns (fast) in func  as at 160 MHz                  WNS +0.1004 ns (fast) in func  as at 160 MHz                  WNS +0.0812 ns (fast) in     as at 160 MHz                WNS +0.0755 ns (fast) in     WNS +0.0759 ns (fast) in func   WNS +0.027 ns (fast), TNS 0
                                   at the fast corner           +0.1005 ns in func and shift,                                   shift and off, TNS 0                                            and shift, TNS 0                                              and shift, TNS 0                                              func and shift, TNS 0                                     func and shift, TNS 0        and shift, TNS 0
                                                                TNS 0
Clock gating check                 met                          worst enable +0.364 ns (pkt_tx  worst enable +1.256 ns (pkt_tx  worst enable +0.169 ns (pkt_tx  worst enable +1.061 ns (pkt_tx  worst enable +0.229 ns         worst enable +1.121 ns         worst enable +0.227 ns         worst enable +1.119 ns         worst enable +0.194 ns       worst enable +1.086 ns       worst enable +0.546 ns       worst enable +0.946 ns          two domain gates only
                                                                read gate), the worst setup     read gate)                      read gate), the worst setup     read gate)                      (pkt_tx read words)            (pkt_tx read words)            (``pkt_tx`` read words)        (``pkt_tx`` read words)        (``pkt_tx`` read words)      (``pkt_tx`` read words)      (``pkt_tx`` response)        (``pkt_tx`` read words)
                                                                path                                                            path
``clk_core`` setup                 met in func, shift, off      WNS +0.364 ns at 6.25 ns        WNS +1.256 ns at 7.142 ns       WNS +0.169 ns at 6.25 ns        WNS +1.061 ns at 7.142 ns       WNS +0.192 ns at 6.25 ns       WNS +1.084 ns at 7.142 ns      WNS +0.192 ns at 6.25 ns       WNS +1.084 ns at 7.142 ns      WNS +0.193 ns at 6.25 ns     WNS +1.085 ns at 7.142 ns    WNS +0.380 ns at 7.142 ns    WNS +0.724 ns at 7.142 ns       WNS +0.982 ns at 7.142 ns, TNS
                                                                (func), TNS 0                   (func), TNS 0                   (func), TNS 0                   (func), TNS 0                   (func), TNS 0                  (func), TNS 0                  (func), TNS 0                  (func), TNS 0                  (func), TNS 0                (func), TNS 0                (func), TNS 0                (func), TNS 0                   0
SRAM read                          met                          +0.407 ns (polarity bank 4)     +1.299 ns                       +0.348 ns (CIR bank 3)          +1.240 ns (CIR bank 3)          +0.419 ns (CIR bank 2)         +1.311 ns                      +0.419 ns (CIR bank 2)         +1.311 ns                      +0.306 ns                    +1.198 ns                    +0.973 ns                    +0.973 ns                       -
``clk_smp`` 124.8 MHz              met                          met in every mode, corner       as at 160 MHz                   met in every mode, corner       as at 160 MHz                   met in every mode, corner      as at 160 MHz                  met in every mode, corner      as at 160 MHz                  met in every mode, corner    as at 160 MHz                met in every mode, corner    met in every mode and corner    met
Insertion, skew of ``clk_core``    at most 3.0 ns, 0.6 ns,      2.128 ns, 0.496 ns over every   as at 160 MHz                   2.194 ns, 0.419 ns over every   as at 160 MHz                   2.248 ns, 0.466 ns over 6,575  as at 160 MHz                  2.248 ns, 0.466 ns over 6,575  as at 160 MHz                  2.297 ns, 0.404 ns over      as at 160 MHz                2.198 ns, 0.444 ns; tree     2.193 ns, 0.444 ns over 6,573   2.023 ns, 0.320 ns
                                   every sink behind every      sink; SRAM lead 0.124 to 0.153                                  sink; SRAM lead 0.123 to 0.163                                  sinks, tree frozen; SRAM lead                                 sinks; SRAM lead 0.131 to                                     6,573 sinks; SRAM lead                                    unchanged (frozen check)     sinks, 5,306 behind gates
                                   gate                         ns (fast)                                                       ns (fast)                                                       0.131 to 0.155 ns (fast)                                      0.155 ns (fast)                                               0.131 to 0.154 ns (fast)
Port budgets, uncertainties        as specified, scan ports 16  constrained, timed, met         constrained, timed, met         constrained, timed, met         constrained, timed, met         constrained, timed, met        constrained, timed, met        constrained, timed, met        constrained, timed, met        constrained, timed, met      constrained, timed, met      constrained, timed, met      constrained, timed, met         constrained, timed, met
                                   ns in shift
Cells                              about 32,000 (estimate),     36,283 synthesized, 45,400      as at 160 MHz                   36,335 synthesized, 45,928      as at 160 MHz                   45,974 placed as in release    as at 160 MHz                  36,424 synthesized, 45,974     as at 160 MHz                  36,546 synthesized, 46,175   as at 160 MHz                36,375 synthesized, 45,652   36,488 synthesized, 45,618      41,190 synthesized, 49,518
                                   64,000 ceiling               routed with 416 spare cells                                     routed with 416 spare cells                                     1.4, none added, removed,                                     placed, with 416 spare cells                                  placed                                                    placed; ECO 352 added        placed without fill             placed
                                                                and 128 spare ties; 841,519                                     and 128 spare ties; 847,050                                     moved or resized; 6 of 416                                    and 128 spare ties
                                                                um2 of cells                                                    um2 of cells                                                    spares used
Metal-only ECO                     base layers, ports, pins,    - (laid out anew)               -                               - (laid out anew)               -                               frozen check 12 of 12, 21      as at 160 MHz                  -                              -                              -                            -                            -                            -                               -
                                   outline and tree frozen                                                                                                                                      nets rerouted (plan 21),
                                                                                                                                                                                                masks from Via4 up unchanged
Static IR drop                     2% at 1.25 times the         VDD_AON 0.13%, VDD_SW 0.30%,    VDD_AON 0.12%, VDD_SW 0.29%,    VDD_AON 0.12%, VDD_SW 0.30%,    VDD_AON 0.10%, VDD_SW 0.29%,    VDD_AON 0.07%, VDD_SW 0.33%,   VDD_AON 0.06%, VDD_SW 0.31%,   VDD_AON 0.07%, VDD_SW 0.33%,   VDD_AON 0.06%, VDD_SW 0.31%,   VDD_AON 0.07%, VDD_SW        VDD_AON 0.06%, VDD_SW        VDD_AON 0.06%, VDD_SW        VDD_AON 0.06%, VDD_SW 0.303%,   VDD_AON 0.182%, VDD_SW 0.415%,
                                   workload; block share 0.60%  VSS 0.20%                       VSS 0.19%                       VSS 0.22%                       VSS 0.21%                       VSS 0.20%                      VSS 0.18%                      VSS 0.20%                      VSS 0.18%                      0.33%, VSS 0.19%             0.31%, VSS 0.18%             0.303%, VSS 0.183%           VSS 0.183%                      VSS 0.309%
Isolation, domain off              every crossing clamped       73 clamps, no unknown; closed   as at 160 MHz                   74 clamps, no unknown; closed   as at 160 MHz                   74 clamps, no unknown; closed  as at 160 MHz                  74 clamps, no unknown          as at 160 MHz                  74 clamps, no unknown        as at 160 MHz                74 clamps, no unknown        74 clamps, no unknown           74 clamps, no unknown
                                                                in test mode with pwr_good low                                  in test mode with pwr_good low                                  in test mode with pwr_good
                                                                (four-state case)                                               (four-state case)                                               low (four-state case)
Power cycle at gate level          CIR and verdict after a      103 of 103 words equal          as at 160 MHz                   103 of 103 words equal          as at 160 MHz                   103 of 103 words equal         as at 160 MHz                  103 of 103 words equal         as at 160 MHz                  103 of 103 words equal       as at 160 MHz                103 of 103 words equal       103 of 103 words equal          103 of 103 words equal
                                   power cycle
Sample acceptance                  1,000 per thousand           1,000                           1,000                           1,000                           1,000                           1,000                          1,000                          1,000                          1,000                          1,000                        1,000                        1,000                        1,000                           1,000
Utilization, outline               53%, about 3:2               60.6% at the floorplan, 64.7%   as at 160 MHz                   60.7% at the floorplan, 65.0%   as at 160 MHz                   51.5% at the floorplan on      as at 160 MHz                  51.5% at the floorplan on      as at 160 MHz                  51.5% at the floorplan on    as at 160 MHz                frozen outline (51.48% at    51.48% at the floorplan on the  52.9%, core 1,982.40 x
                                                                at the end, on the outline of                                   at the end, on the                                              release 1.2's outline                                         release 1.2's outline                                         release 1.2's outline                                     the floorplan of 1.1)        frozen outline, ratio 1.498     1,323.00 um
                                                                release 1.6; logic region                                       derivative's outline; logic
                                                                55.4% as placed                                                 region 58.5%, always-on column
                                                                                                                                69.0% at the end
Die area, pins                     at most 2,693,600 um2        2,289,579 um2 (goal at most     as at 160 MHz                   2,289,579 um2 (goal at most     as at 160 MHz                   2,693,513 um2; pins, order     as at 160 MHz                  2,693,513 um2; pins, order     as at 160 MHz                  2,693,513 um2; pins, order   as at 160 MHz                2,693,513 um2                2,693,513 um2                   2,693,513 um2
                                                                2,290,000); pins and taps of                                    2,290,000); pins on release                                     and taps of release 1.2                                       and taps of release 1.2                                       and taps of release 1.2
                                                                release 1.6 on release 1.2's                                    1.2's edges in its order, 15
                                                                edges in its order, 15 taps                                     taps
Scan chains                        at most 1,000 flops, one     727 to 972 flops, every chain   as at 160 MHz                   729 to 972 flops, every chain   as at 160 MHz                   729 to 972 flops, every chain  as at 160 MHz                  729 to 972 flops, every chain  as at 160 MHz                  731 to 972 flops, every      as at 160 MHz                unchanged, every chain       731 to 972 flops, each in one   731 to 970 flops
                                   domain each                  shifted and flushed, with                                       shifted and flushed, with                                       shifted and flushed, with                                     shifted and flushed                                           chain shifted                                             shifted                      domain and clock
                                                                PD_SW off and on                                                PD_SW off and on                                                PD_SW off and on
Signal layers                      Metal1 to Metal5             Metal1 to Metal5                Metal1 to Metal5                Metal1 to Metal5                Metal1 to Metal5                Metal1 to Metal5; the ECO on   Metal1 to Metal5               Metal1 to Metal5               Metal1 to Metal5               Metal1 to Metal5             Metal1 to Metal5             Metal1 to Metal5             Metal1 to Metal5                Metal1 to Metal5
                                                                                                                                                                                                Metal1 to Metal3
DRC, LVS                           clean                        0 violations, 11 of 11          as at 160 MHz                   0 violations, 11 of 11          as at 160 MHz                   0 violations, 11 of 11         as at 160 MHz                  0 violations, 11 of 11         as at 160 MHz                  0 violations, 11 of 11       as at 160 MHz                0 violations, 11 of 11       0 violations, 11 of 11 items    0 violations, 11 of 11 items
Coverage, mutants                  90%, 26 of 30 and 14 of 20   99.5% lines, 99.1% branches,    99.5% lines, 99.1% branches,    100% lines, 99.9% branches, 24  100% lines, 99.9% branches, 24  100% lines, 99.9% branches,    100% lines, 99.9% branches,    100% lines, 99.9% branches,    100% lines, 99.9% branches,    100% lines, 99.8% branches,  100% lines, 99.8% branches,  100% lines, 99.8% branches,  100% lines, 99.8% branches, 29  100%, 99.8%, 30 of 30, 18 of
                                                                25 of 30 (bar missed), 17 of    25 of 30 (bar missed), 17 of    of 30 (bar missed), 16 of 20    of 30 (bar missed), 16 of 20    24 of 30 (bar missed), 16 of   24 of 30 (bar missed), 16 of   24 of 30 (bar missed), 16 of   24 of 30 (bar missed), 16 of   27 of 30, 17 of 20           29 of 30, 17 of 20           29 of 30, 17 of 20           of 30, 17 of 20                 20
                                                                20                              20                                                                                              20                             20                             20                             20
=================================  ===========================  ==============================  ==============================  ==============================  ==============================  =============================  =============================  =============================  =============================  ===========================  ===========================  ===========================  ==============================  ==============================
