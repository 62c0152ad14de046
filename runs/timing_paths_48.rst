..
   ===========================================================================
   timing_paths_48.rst  Worst paths and clock sink groups at 48 taps
   ===========================================================================

###########################################
Worst paths and clock sinks of sts_top
###########################################

1  Run
======

Release 1.3 is one layout of revision 0x02, judged at 6.25 ns (160 MHz,
configuration ``sts_top_160``) and at 7.142 ns (140 MHz, ``sts_top``). The
figures below come from the sign-off runs record_160 and record_140, which
ran ``signoff run --record`` on that layout at the two periods. The release
run release_1_3 repeats both on the same DEF. ``make path-report`` read the
routed DEF that both runs judged (``build/layout/final.def``) with each
run's extracted parasitics and the func constraints, one corner a session,
as sign-off does. Each session gave the worst slack of sign-off's report
for its mode and corner, as listed below in ns.

======================  ===================  ===================
Figure (func)           record_160, 6.25     record_140, 7.142
======================  ===================  ===================
Setup, slow corner      +0.1934              +1.0854
Hold, slow corner       +0.3013              +0.3013
Setup, fast corner      +1.4567              +2.3487
Hold, fast corner       +0.0812              +0.0812
======================  ===================  ===================

The two runs extracted the same parasitics, and their SPEF files differ only
in the date line. Every ``clk_core`` setup slack at 7.142 ns is the figure
at 6.25 ns plus 0.892 ns, in every path of the two reports, while the
sample clock, the hold checks and the clock figures are the same at both
periods. The excerpts below are cut from ``func_slow.txt`` and
``func_fast.txt`` in ``build/paths/160``. Figures of paths that the path
report does not print come from the two runs' timing reports
(``timing/func/CORNER/sta.tsv`` and ``hold.rpt``).

2  Setup paths of the func mode, slow corner
============================================

The three worst setup endpoints are the read words of the packet port and
their clock gate, all from ``pkt_out_ready``:

======  ==========  ==========  ==========================================
Rank    6.25 ns     7.142 ns    Endpoint
======  ==========  ==========  ==========================================
1       +0.1934     +1.0854     ``u_pkt_tx.rd_main_word[4]`` D
2       +0.1939     +1.0859     ``u_pkt_tx.u_cg_read`` GATE (section 3)
3       +0.1941     +1.0861     ``u_pkt_tx.rd_main_word[23]`` D
======  ==========  ==========  ==========================================

::

                              2.3016    2.3016   clock network delay (propagated)
                              3.6000    5.9016 v input external delay
     1   29.4600    0.0574    0.0350    5.9367 v pkt_out_ready (in)
     1    3.2302    0.0271    0.1206    6.0573 v input10907/X (sg13g2_buf_8)
     2   12.7144    0.0703    0.1041    6.6892 ^ _2454_/Y (sg13g2_nand2_2)
     7   24.8880    0.0786    0.0983    6.7875 v _2727_/Y (sg13g2_inv_2)
     8   35.7242    0.1093    0.2074    6.9949 v rebuffer12526/X (sg13g2_buf_2)
     6   22.6075    0.1279    0.2236    7.2184 v rebuffer12527/X (sg13g2_buf_1)
     1    3.2033    0.0699    0.1027    7.4852 v _2757_/Y (sg13g2_o21ai_1)
                    0.0699    0.0002    7.4855 v u_pkt_tx.rd_main_word[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                              1.9921    8.2421   clock network delay (propagated)
                             -0.3532    7.6789   library setup time
                                        0.1934   slack (MET)

The port budget of 3.6 ns counts from the late arrival of the reference
register (2.302 ns, the mean register latency of 2.192 ns with the 5% late
derate). The read words sit behind the read gate and are clocked at
1.992 ns, so the gated clock costs 0.31 ns. The input buffer and six cells
of ready logic take 0.79 ns to ``_2454_``, where the load condition leaves
the gate's enable. It then reaches the bits of the read word through an
inverter and two buffers in 0.53 ns, and the word select takes 0.27 ns. No
cell on the path drives more than 66 fF, so the path is bound by the budget
and the gated capture clock and not by sizing.

The worst paths between registers and macros, which leave the port budgets
aside, are listed below with the paths that the plan watched (block
specification, section 11.1). The release 1.1 column gives the worst path
of the same logic in run signoff_release4 (commit eb65c97), which may start
or end at another bit.

====================  ==========================================  ========  ========  ============
Path                  From, to                                    6.25 ns   7.142 ns  Release 1.1,
                                                                                      7.142 ns
====================  ==========================================  ========  ========  ============
First-path threshold  ``u_fp_check.threshold[1]`` to              +0.248    +1.140    +1.113
                      ``threshold[22]``
SRAM read             Polarity bank 3 ``A_DOUT[19]`` to           +0.306    +1.198    +0.973
                      ``dout[19]``
AES round             ``u_drbg_aes.mode[1]`` to ``state[70]``     +0.348    +1.240    +1.084
CIR read select       ``cir_select_d2[0]`` to                     +0.700    +1.592    +0.724
                      ``u_cir_readout.queue[1][14]``
Response word         ``u_pkt_rx.req_addr[0]`` to                 +0.962    +1.854    +1.118
                      ``u_pkt_tx.rsp_word1[10]``
====================  ==========================================  ========  ========  ============

The twelve worst internal paths of the report are all the threshold
compare of ``fp_check``, into different bits (+0.248 to +0.290 ns)::

                              2.3043    2.3043   clock network delay (propagated)
     3   12.4202    0.0907    0.3707    2.6750 v u_sw.u_fp_check.threshold[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     1    4.0626    0.0835    0.0870    2.8252 v u_sw._49465_/Y (sg13g2_a22oi_1)
     1    5.0186    0.1972    0.1734    2.9986 ^ u_sw._49466_/Y (sg13g2_a221oi_1)
     1    7.1701    0.1393    0.1503    6.7159 v u_sw._49491_/Y (sg13g2_a221oi_1)
     1    9.3809    0.1960    0.2381    6.9541 ^ u_sw._49493_/Y (sg13g2_o21ai_1)
     1   21.7616    0.1113    0.3361    7.2901 ^ u_sw._49495_/X (sg13g2_and3_2)
     6   73.1496    0.0712    0.0940    7.3842 v rebuffer12463/Y (sg13g2_inv_8)
                    0.1349    0.0003    7.7276 ^ u_sw.u_fp_check.threshold[22]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                              2.0859    8.3359   clock network delay (propagated)
                             -0.2100    8.1259   clock uncertainty
                              0.2011    8.3270   clock reconvergence pessimism
                             -0.3511    7.9758   library setup time
                                        0.2482   slack (MET)

The threshold stage keeps the larger of the stored threshold and the new
product (``product >> 2``), a 26-bit compare. Synthesis built it as a
ripple chain of 24 ``a221oi_1`` cells at 0.11 to 0.23 ns each, 3.9 ns in
all, and the result selects the 26 bits through an ``and3_2`` and an
``inv_8`` on 73 fF. Every cell of the chain drives less than 10 fF, so the
path is logic depth and not sizing. A tree compare would be the first step
if the period shrank.

The SRAM read of polarity bank 3 is the worst of the 12 reads, which keep
+0.306 to +0.441 ns::

                              2.0684    2.0684   clock network delay (propagated)
     1   10.6635    0.0814    5.4361    7.5045 ^ u_sw.u_pol_banks.u_pol_bank3.u_macro/A_DOUT[19] (RM_IHPSG13_1P_256x32_c2_bm_bist)
                    0.0611    0.0004    7.5049 ^ u_sw.u_pol_banks.u_pol_bank3.dout[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              1.9969    8.2469   clock network delay (propagated)
                             -0.2100    8.0369   clock uncertainty
                              0.1018    8.1386   clock reconvergence pessimism
                             -0.3277    7.8109   library setup time
                                        0.3060   slack (MET)

The macro's 5.44 ns of access time with derate is nearly the whole path.
The capture register sits at the macro output with 0.4 ps of wire, where
release 1.1 spent 0.21 ns in wire and a buffer. The SRAM clock pin arrives
at 2.068 ns late and the capture register at 1.997 ns early, and the
0.102 ns of common clock path that sign-off returns leaves the read a gain
of 0.03 ns. Polarity bank 3 has the smallest lead on its own capture
registers in the clock report (section 6). The read would close down to a
period of about 5.94 ns.

The AES round keeps +0.348 ns. The CIR read select, the worst path of
release 1.1 (+0.724 ns at 7.142 ns), keeps +0.700 ns at 6.25 ns, because
repair now works on the capacitance that sign-off extracts. The request
decode to the response word, the worst path of release 1.2 (+0.380 ns at
7.142 ns, run release_1_2), keeps +0.962 ns, because release 1.3 is built
from the RTL without the copied cones of that release's ECO.

3  Clock gating check
=====================

Sign-off times each gate's enable against the gate's own clock pin as a
clock gating check, and all 44 gate enables are timed. The three worst are
the packet port's gates:

======  ==========  ==========  ===========  ============================================
Rank    6.25 ns     7.142 ns    Release 1.1  Path
======  ==========  ==========  ===========  ============================================
1       +0.1939     +1.0859     +0.9460      ``pkt_out_ready`` to ``u_pkt_tx.u_cg_read``
2       +0.3072     +1.1992     +1.1995      ``pkt_out_ready`` to ``u_pkt_tx.u_cg_output``
3       +0.5428     +1.4348     +1.3975      ``pkt_in_valid`` to ``u_pkt_rx.u_cg_word``
======  ==========  ==========  ===========  ============================================

::

    Endpoint: u_pkt_tx.u_cg_read.u_cell
              (rising clock gating-check end-point clocked by clk_core)
                              2.3016    2.3016   clock network delay (propagated)
                              3.6000    5.9016 v input external delay
     1    3.2302    0.0271    0.1206    6.0573 v input10907/X (sg13g2_buf_8)
     2   12.7144    0.0703    0.1041    6.6892 ^ _2454_/Y (sg13g2_nand2_2)
     1   22.1380    0.0523    0.0702    6.8608 ^ rebuffer6116/Y (sg13g2_inv_4)
     1  124.2975    0.0955    0.0746    6.9353 v rebuffer11404/Y (sg13g2_inv_8)
                    0.1355    0.0527    6.9880 v u_pkt_tx.u_cg_read.u_cell/GATE (sg13g2_slgcp_1)
                              1.3703    7.6203   clock network delay (propagated)
                             -0.2284    7.1819   library setup time
                                        0.1939   slack (MET)

The gate hangs at the root of the always-on branch and is clocked at
1.370 ns late, against the reference register's 2.302 ns, so its early
clock costs 0.93 ns of the 2.44 ns that the budget and the uncertainty
leave. The input buffer and nine cells of ready logic take 1.09 ns from the
pin, the last inverter driving 124 fF to the gate, and the gate needs
0.23 ns of setup. In release 1.1 the logic took 1.25 ns and the early clock
0.89 ns. The flow's clock report gives +0.195 ns for the same gate with its
own extraction. The output gate follows at +0.307 ns, its enable through a
``buf_4`` on 134 fF, and the word gate of ``pkt_rx`` at +0.543 ns. The
plan's fall-back, enables taken from registers, was not needed.

Every gate whose enable comes from a register keeps at least +1.057 ns at
6.25 ns (``u_corr_taps`` group 5, from ``active``). At the fast corner the
worst gating hold is +0.1204 ns, at the sample clock's domain gate
``u_cg_smp_sw`` from its enable synchronizer, both on the sample clock
root.

4  Hold paths, fast corner
==========================

The worst hold endpoint is a sample input, in func and shift alike
(+0.0812 ns, off mode +0.0836 ns). Hold does not depend on the core period,
so both runs give the same figures::

                              0.6350    0.6350   clock network delay (propagated)
                              0.0000    0.6350 v input external delay
     1   35.4985    0.0269    0.0174    0.6524 v smp_data[50] (in)
     1    9.1885    0.0251    0.1022    0.7546 v input10961/X (sg13g2_dlygate4sd1_1)
                    0.0251    0.0005    0.7551 v u_sw.u_smp_fifo.data_in[50]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              0.7203    0.7203   clock network delay (propagated)
                              0.0500    0.7703   clock uncertainty
                             -0.0964    0.6739   library hold time
                                        0.0812   slack (MET)

The minimum input delay of 0 ns counts from the early arrival of the
reference register (0.635 ns, the mean sample clock latency of 0.669 ns
with the 5% early derate). The FIFO input register hangs on the free branch
of the sample clock behind four delay buffers and is clocked at 0.720 ns
late, 0.085 ns after the reference. The port wire and the input cell, a
delay cell, give 0.120 ns, which leaves +0.081 ns against the 0.05 ns goal.
The derates on the two clock arrivals take about 0.07 ns of it.

The worst hold path of each kind is listed below, from the hold report and
the slack list of record_160.

==========================  ==================================================  ========
Kind                        From, to                                            Slack,
                                                                                ns
==========================  ==================================================  ========
Sample input                ``smp_data[50]`` to ``u_smp_fifo.data_in[50]``      +0.0812
``clk_core`` registers      ``u_drbg_aes.state[28]`` to ``out_blocks[28]``      +0.0978
Polarity bank write data    ``u_drbg_aes.wr_data[0]`` to polarity bank 0        +0.1060
                            ``A_DIN[0]``
CIR bank write data         ``u_corr_fold.write_word[16]`` to CIR bank 0        +0.1268
                            ``A_DIN[16]``
SRAM read                   CIR bank 2 ``A_DOUT[29]`` to ``dout[29]``           +1.6351
==========================  ==================================================  ========

The AES path is a direct connection. Its capture gate's branch carries two
delay buffers from the tree's balance, so the capture register is clocked
0.165 ns after the launch, and the path needs no hold buffer. In release
1.1 the worst hold was the CIR bank write data at +0.0759 ns, with the
polarity bank write data at +0.0792 ns. They gained 0.051 and 0.027 ns,
with the SRAM lead now restored after routing (section 6).

5  Port paths by interface
==========================

The worst setup path of each interface at the slow corner is listed below,
in ns, with release 1.1 at 7.142 ns.

=================  ========  ========  ===========  ======================================  ================================
Interface          6.25 ns   7.142 ns  Release 1.1  Path                                    Limit
=================  ========  ========  ===========  ======================================  ================================
Packet in          +0.1934   +1.0854   +0.9460      ``pkt_out_ready`` to                    Budget and gated capture clock
                                                    ``u_pkt_tx.rd_main_word[4]``            (section 2)
Packet out         +1.3286   +2.2206   +2.3025      ``pkt_out_data[1]`` flop to the pin     Flop on 74 fF, delay cell as the
                                                                                            port buffer
Sample in          +3.6046   +3.6046   +3.5805      ``smp_data[6]`` to                      Budget and the input delay cell
                                                    ``u_smp_fifo.data_in[6]``
Transmit in        +0.6099   +1.5019   +1.2374      ``tx_ready`` to                         Budget and 2.04 ns of queue
                                                    ``u_tx_stream.queued[2]``               logic
Transmit out       +1.4742   +2.3662   not listed   Clamp enable ``u_pwr_seq.iso_n_q`` to   Buffer tree of the clamp enable
                                                    ``tx_valid``
Transmit out,      +1.9956   +2.8876   +2.7262      ``u_tx_stream.tx_valid`` through a      Flop on 68 fF, clamp and port
switched                                            clamp to the pin                        buffer
Power in           +5.4647   +6.3567   +6.3022      ``pwr_good`` to its synchronizer        Bound of one core period
Power out          +1.3197   +2.2117   +2.3311      ``off_req_q`` to ``pwr_off_req``        Budget, a hold buffer and the
                                                                                            port buffer
=================  ========  ========  ===========  ======================================  ================================

The transmit outputs leave switched flops and pass a clamp to the west pins
with no register after the clamp. The ``tx_valid`` flop drives four loads
on 68 fF with 0.63 ns of clock-to-Q, where release 1.1 had 171 fF and
0.76 ns::

                              2.3132    2.3132   clock network delay (propagated)
     4   67.5899    0.4348    0.6266    2.9398 ^ u_sw.u_tx_stream.tx_valid$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    9.2666    0.0874    0.2930    3.2327 ^ u_iso_tx.g_bit[16].u_and/X (sg13g2_and2_1)
     1   21.0323    0.1442    0.2124    3.4451 ^ output11074/X (sg13g2_buf_1)
                             -2.9000    5.4416   output external delay
                                        1.9956   slack (MET)

The clamp enable now comes first on the transmit port. ``iso_n_q`` reaches
the ``tx_valid`` clamp through five small cells in 0.93 ns, and the whole
path from its clock pin to the port takes 1.72 ns. ``tx_ready`` reaches the
queue count through its input buffer and nine cells in 2.04 ns, one of them
a ``buf_4`` on 112 fF, and the count register is clocked at 2.150 ns,
0.15 ns before the reference. The packet output flop drives 74 fF with
0.61 ns of clock-to-Q, and its port cell is a delay cell
(``dlygate4sd2_1``) of 0.59 ns. ``pwr_good`` is asynchronous and bounded by
one core period. ``pwr_off_req`` is a register, a ``nor2_1`` on 29 fF, a
hold buffer and the port buffer.

6  Clock skew figure of sign-off
================================

The sign-off figure ``clock_skew_ns`` is the largest spread of latency
(midway between early and late) over the register clock pins of one clock,
over every mode and corner. Macro pins and clock gate pins are not counted.
The groups of the path report at the slow corner are listed below in ns.
They are the same in both runs.

========  ===================  =====  ========  ======  ======  ===========  ============
Clock     Group                Sinks  Earliest  Latest  Spread  Release 1.1  In
                                                                spread       clock_skew_ns
========  ===================  =====  ========  ======  ======  ===========  ============
clk_core  always-on registers  731    2.068     2.171   0.103   0.085        yes
clk_core  switched registers   5,830  2.062     2.297   0.235   0.178        yes
clk_core  SRAM clock pins      12     1.894     1.970   0.076   0.177        no
clk_core  clock gate pins      35     0.159     1.603   1.444   1.432        no
clk_smp   always-on registers  2      0.167     0.168   0.000   0.000        yes
clk_smp   switched registers   896    1.540     1.639   0.099   0.124        yes
clk_smp   clock gate pins      9      0.167     0.973   0.805   0.692        no
========  ===================  =====  ========  ======  ======  ===========  ============

The 1.4713 ns of ``clock_skew_ns`` come from ``clk_smp`` alone. Its two
always-on registers are the enable synchronizer ``u_pwr_seq.u_sync_smp_en``
on the sample clock root, ahead of the domain gate. The FIFO registers sit
behind the domain gate and either an entry gate with its tree or the free
branch with its delay buffers, which the tree stage balances to the entry
gates. The FIFO registers arrive about 0.1 ns later than in release 1.1
(latest 1.639 against 1.541 ns), which accounts for the rise from
1.379 ns. The figure is no bar of sign-off, and the clock targets of the
block specification are held by the project's clock report.

The ``clk_core`` registers spread by 0.235 ns, and every ``clk_core`` sink
with the SRAM pins by 0.403 ns with sign-off's parasitics. The flow's clock
report gives 2.297 ns of insertion (latest sink
``u_corr_window.window_word[0][14]``) and 0.404 ns of skew against the
specification's 3.0 and 0.6 ns, where release 1.2 gave 2.198 and 0.444 ns.
The earliest sinks are the SRAM pins of polarity banks 4 and 5 (1.893 ns),
whose channel lost one delay buffer in the ECO stage. At the fast corner
the ``clk_core`` registers spread by 0.162 ns, every ``clk_core`` sink by
0.193 ns and the ``clk_smp`` registers by 0.637 ns.

The other clock figures of sign-off are listed below. They are the same in
both runs.

==================  ==========  ============================================================
Figure              Value, ns   Meaning
==================  ==========  ============================================================
clock_latency_ns    2.192       Mean ``clk_core`` register latency at the slow corner, from
                                which the port budgets count
port_skew_ns        0.1297      Largest distance of a port register from that mean, in
                                shift (``u_drbg_aes.tx_key[67]`` at 2.062 ns, bar 1.2 ns). In
                                func it is 0.099 ns (``pkt_out_data[22]``, bar 0.5 ns)
==================  ==========  ============================================================

The SRAM clock leads are listed below in ns. The clock report measures them
on the flow's extraction, and the path report on sign-off's parasitics.

==============================================  ==============  ==============  =================
Lead of the SRAM clock pins                     Slow corner     Fast corner     Floor
==============================================  ==============  ==============  =================
On the mean of the free switched registers      0.276 to 0.352  0.131 to 0.154  0.20 slow,
(clock report)                                                                  0.12 fast
On each macro's own capture registers           0.134 to 0.288  0.055 to 0.127  none, reported
(clock report)
On the mean of every switched register          0.233 to 0.309  0.110 to 0.133  none
(path report)
==============================================  ==============  ==============  =================

The floors hold on the free registers, as the tree balances them, and every
channel passes at both corners. In release 1.2, on the layout of release
1.1, the leads on the free registers were 0.184 to 0.360 ns (slow) and
0.046 to 0.118 ns (fast). The lowest leads on the
capture registers are those of polarity bank 3 (0.134 and 0.055 ns), whose
read is the worst SRAM read (section 2). The SRAM reads keep at least
+1.635 ns of hold at the fast corner, so the low fast lead costs nothing
there.

7  Not checked
==============

* Only the func mode was reported, and only the slow corner's setup and
  the fast corner's hold in full. The shift and off modes and the typical
  corner were not, though sign-off's slack check covers them (off mode
  setup +0.287 ns at 6.25 ns and +1.179 ns at 7.142 ns).
* The AES, CIR read select, response word, SRAM input hold and
  ``clk_core`` hold figures come from the runs' slack lists, which keep one
  path per endpoint, and only the AES hold path was read in full.
* The path reports of the release run release_1_3 were not read for this
  record, which rests on record_160 and record_140.
* Why the FIFO registers of the sample clock arrive 0.1 ns later than in
  release 1.1 was not traced.
* The remedies named in sections 2 and 3 were not tried.
