..
   ===========================================================================
   timing_paths_48.rst  Worst paths and clock sink groups at 48 taps
   ===========================================================================

###########################################
Worst paths and clock sinks of sts_top
###########################################

1  Run
======

The figures of sections 2 to 6 come from the release run of release 1.1,
signoff_release4: ``make signoff`` in a clean checkout of commit eb65c97.
Its step ``make path-report`` read the routed DEF of that run with the
parasitics that its sign-off command extracted and the func constraints,
one corner a session, as sign-off does. The slow session gave the same
worst setup slack (+0.7240 ns) and the fast session the same worst hold
slack (+0.0759 ns) as the sign-off report. The excerpts below are cut from
``func_slow.txt`` and ``func_fast.txt`` of the report folder. The two
sessions took 62 s on two threads.

2  Setup paths of the func mode, slow corner
============================================

The three worst setup endpoints are bit 13 of the CIR packet queue of
``cir_readout``, all from the CIR bank select ``cir_select_d2[1]``:

======  =========  ==============================================
Rank    Slack, ns  Endpoint
======  =========  ==============================================
1       0.7240     ``u_sw.u_cir_readout.queue[2][13]`` D
2       0.7995     ``u_sw.u_cir_readout.queue[0][13]`` D
3       0.8032     ``u_sw.u_cir_readout.queue[3][13]`` D
======  =========  ==============================================

::

                              2.3392    2.3392   clock network delay (propagated)
     1   11.1522    0.0727    0.3978    2.7370 v u_sw.cir_select_d2[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     6   27.4659    0.0889    0.2139    3.4782 v rebuffer7705/X (sg13g2_buf_2)
     1  110.9371    1.4492    1.1438    4.6220 ^ u_sw._28412_/Y (sg13g2_a22oi_1)
     1   91.7120    1.0292    1.3810    6.0030 v u_sw._28413_/Y (sg13g2_nand2_1)
     3  108.4535    0.2958    0.6135    6.6165 v rebuffer10518/X (sg13g2_buf_2)
     4   38.7701    0.7418    0.6920    7.5522 v u_sw._28421_/Y (sg13g2_nand4_1)
                    0.0741    0.0005    8.0101 v u_sw.u_cir_readout.queue[2][13]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                              2.0527    9.1947   clock network delay (propagated)
                             -0.3528    8.7341   library setup time
                                        0.7240   slack (MET)

The select of the four CIR banks' read words spends 2.5 ns in an
``a22oi_1`` and a ``nand2_1`` that drive 111 and 92 fF of wire at slews of
1.45 and 1.03 ns, so it is a sizing fault of repair and not logic depth.
In release 1.1 the repair stage keeps the netlist's logic (clock gating
record, section 1), and on this layout the flow's own timing read no setup
path under +1.000 ns, so repair did not take this one for the worst. The
capture register is clocked by the queue's gate 0.29 ns before the launch
register. Upsizing the two cells, or a buffer at the middle of each wire,
is the first step if the period shrank.

The internal paths, which leave the port budgets aside, are the same three.

The worst SRAM read is at 0.9734 ns::

                              2.0653    2.0653   clock network delay (propagated)
     1   16.8107    0.0845    5.4501    7.5154 ^ u_sw.u_pol_banks.u_pol_bank1.u_macro/A_DOUT[28] (RM_IHPSG13_1P_256x32_c2_bm_bist)
                              2.0259    9.1679   clock network delay (propagated)
                             -0.3563    8.7038   library setup time
                                        0.9734   slack (MET)

The macro's 5.45 ns of access time with derate is the whole path. The
capture register now sits behind the wrapper's capture gate and is clocked
0.04 ns before the SRAM, so the read no longer gains the SRAM's lead.
Below about 6 ns the read would need a second cycle.

3  Clock gating check
=====================

Sign-off times each gate's enable against the gate's own clock pin as a
clock gating check. The three worst are the packet port's gates:

======  =========  ==================================================
Rank    Slack, ns  Path
======  =========  ==================================================
1       0.9460     ``pkt_out_ready`` to ``u_pkt_tx.u_cg_read`` GATE
2       1.1995     ``pkt_out_ready`` to ``u_pkt_tx.u_cg_output`` GATE
3       1.3975     ``pkt_in_valid`` to ``u_pkt_rx.u_cg_word`` GATE
======  =========  ==================================================

::

    Endpoint: u_pkt_tx.u_cg_read.u_cell
              (rising clock gating-check end-point clocked by clk_core)
                              2.2609    2.2609   clock network delay (propagated)
                              3.6000    5.8609 v input external delay
     1   53.7901    0.0563    0.1470    6.0432 v input10140/X (sg13g2_buf_8)
     1   22.6776    0.1820    0.1789    7.1096 v _2441_/Y (sg13g2_nand2_2)
                    0.1820    0.0017    7.1113 v u_pkt_tx.u_cg_read.u_cell/GATE (sg13g2_slgcp_1)
                              1.3706    8.5126   clock network delay (propagated)
                             -0.2454    8.0573   library setup time
                                        0.9460   slack (MET)

The port budget of 3.6 ns counts from the late arrival of the reference
register (2.261 ns), while the gate is clocked at the root of the always-on
branch (1.371 ns), so the gate's early clock costs 0.89 ns here against a
register at the end of the tree. The input buffer and eight cells of ready
logic take 1.25 ns. The flow's clock report gives 1.070 ns for the same
gate with its own extraction. The other two packet gates follow at 1.20
and 1.40 ns, and every gate that no port drives keeps more than 2.1 ns in
the flow's clock report (clock gating record, section 2). If the period shrank, the read words' load condition would be
taken from a register instead of the port.

4  Hold path, fast corner
=========================

The worst hold endpoint is a CIR data input, in func and shift alike::

                              0.9297    0.9297   clock network delay (propagated)
     2   13.2337    0.0468    0.1410    1.0707 ^ u_sw.u_corr_fold.write_word[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2  219.6296    0.2326    0.1317    1.2023 v rebuffer3371/Y (sg13g2_inv_2)
     2   18.0658    0.0510    0.1303    1.3326 ^ rebuffer3372/Y (sg13g2_inv_4)
                    0.0681    0.0004    1.3330 ^ u_sw.u_cir_bank0.u_macro/A_DIN[21] (RM_IHPSG13_1P_64x64_c2_bm_bist)
                              0.8895    0.8895   clock network delay (propagated)
                              0.0500    0.9395   clock uncertainty
                             -0.0438    0.8958   clock reconvergence pessimism
                              0.3614    1.2572   library hold time
                                        0.0759   slack (MET)

The macro needs 0.361 ns of hold. The write word of the fold reaches both
banks of its pair through two inverters on a 220 fF net, without a hold
buffer. The SRAM clock lead at the fast corner is 0.051 to 0.124 ns with
sign-off's parasitics, and on this path the capture clock is 0.04 ns
earlier than the launch, which leaves 0.0759 ns against the 0.05 ns goal. The
polarity bank write data, the worst hold of release 1.0 (+0.027 ns), is at
+0.0792 ns (``drbg_aes.wr_data[1]`` to ``pol_bank2`` ``A_DIN[1]``).

5  Port paths by interface
==========================

The worst setup path of each interface at the slow corner is listed below.

===========  =========  ================================================  ===================================
Interface    Slack, ns  Path                                              Limit
===========  =========  ================================================  ===================================
Packet in    0.9460     ``pkt_out_ready`` to ``u_pkt_tx.u_cg_read``       Budget and the gate's early clock
                        GATE                                              (section 3)
Packet out   2.3025     ``pkt_out_data[4]`` flop to the pin               Flop drives 89 fF of wire
Sample in    3.5805     ``smp_data[3]`` to ``smp_fifo.data_in[3]``        Budget and the input buffer
Transmit in  1.2374     ``tx_ready`` to ``tx_stream.queued[2]``           Budget and the queue update
Transmit     2.7262     ``tx_stream.tx_valid`` through a clamp to the     Flop drives 171 fF, clamp and port
out                     pin                                               budget
Power in     6.3022     ``pwr_good`` to its synchronizer                  Bound of one period
Power out    2.3311     ``off_req_q`` to ``pwr_off_req``                  Budget and the port buffer
===========  =========  ================================================  ===================================

The transmit valid flop drives five loads on 171 fF, 0.76 ns of
clock-to-Q, then the clamp and the port buffer::

     5  170.5193    0.5548    0.7577    3.0423 ^ u_sw.u_tx_stream.tx_valid$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
     1    7.9580    0.0843    0.3129    3.3552 ^ u_iso_tx.g_bit[16].u_and/X (sg13g2_and2_1)
     1   21.0323    0.1442    0.2105    3.5657 ^ output10306/X (sg13g2_buf_1)
                             -2.9000    6.2929   output external delay
                                        2.7262   slack (MET)

``tx_ready`` follows the packet ready with 2.9 ns of budget and 2.3 ns of
queue logic, and would be registered next. The packet output flop drives
89 fF to its pin. ``pwr_good`` is asynchronous and bounded by one period,
and ``pwr_off_req`` is a register and the port buffer.

6  Clock skew figure of sign-off
================================

The sign-off figure ``clock_skew_ns`` is the largest spread of latency
(midway between early and late) over the register clock pins of one clock,
over every mode and corner; macro pins and clock gate pins are not counted.
The groups at the slow corner, in ns:

========  ===================  =====  ========  ======  ======  ======================
Clock     Group                Sinks  Earliest  Latest  Spread  In ``clock_skew_ns``
========  ===================  =====  ========  ======  ======  ======================
clk_core  always-on registers  731    2.037     2.122   0.085   yes
clk_core  switched registers   5,830  2.057     2.235   0.178   yes
clk_core  SRAM clock pins      12     1.800     1.976   0.177   no (lead 0.184 to
                                                                0.360)
clk_core  clock gate pins      35     0.159     1.591   1.432   no
clk_smp   always-on registers  2      0.163     0.163   0.000   yes
clk_smp   switched registers   896    1.418     1.541   0.124   yes
clk_smp   clock gate pins      9      0.163     0.855   0.692   no
========  ===================  =====  ========  ======  ======  ======================

The 1.379 ns of ``clock_skew_ns`` come from ``clk_smp`` alone: its two
always-on registers are the enable synchronizer ``u_pwr_seq.u_sync_smp_en``
on the sample clock root, ahead of the domain gate, and the FIFO registers
sit behind the domain gate, an entry gate and its tree. It was 0.941 ns in
release 1.0; the FIFO entry gates and their chains add the difference. The
``clk_core`` registers spread by 0.198 ns, and every ``clk_core`` sink with
the SRAM pins by 0.435 ns with sign-off's parasitics; the flow's clock
report gives 0.444 ns, the README's figure. The switched count includes the
12 capture flags of the SRAM wrappers (5,830 against 5,818).

7  Release 1.0
==============

The path report ran again as a step of ``make signoff`` on the release
layout (run signoff_release3, commit 7ee2535), with the parasitics of that
run. Its layout has the ``scan_en`` tree and the shift-mode port budgets,
so some paths moved. The worst path of each kind is listed below, in ns.

=============================  ======  ==================================================
Path                           Slack   From and to
=============================  ======  ==================================================
Setup 1 (func, slow)           0.982   ``tx_stream.head[1]`` to ``tx_stream.tx_data[2]``
Setup 2                        1.013   ``fp_check.smaller[2]`` to ``fp_check.magnitude[19]``
Setup 3                        1.061   ``pkt_out_ready`` to ``pkt_tx.pkt_out_data[20]``
AES                            1.083   ``drbg_aes.mode[0]`` to ``drbg_aes.out_blocks[241]``
SRAM read                      1.214   ``cir_bank1`` ``A_DOUT[39]`` to ``cir_bank1.dout[39]``
Hold (func, fast)              0.027   ``drbg_aes.wr_data[2]`` to ``pol_bank3`` ``A_DIN[2]``
Packet in, out                 1.061,  ``pkt_out_ready``; ``pkt_out_data[6]``
                               2.208
Sample in                      3.695   ``smp_data[1]`` to ``smp_fifo.data_in[1]``
Transmit in, out               1.543,  ``tx_ready``; clamp enable to ``tx_valid``
                               2.452
Transmit out, switched data    2.749   ``tx_stream.tx_data[15]`` to ``tx_data[15]``
Power in, out                  6.348,  ``pwr_good`` synchronizer; ``pwr_off_req``
                               2.207
=============================  ======  ==================================================

The transmit word select and the first-path magnitude now come first, and
the packet port third. The worst hold is now the write data of the polarity banks at the
fast corner, where the SRAM clock lead, balanced at the slow corner, is
shortest. The SRAM lead at the fast corner is the next thing to balance.

The sink groups of the release run are listed below, at the slow corner.

========  ====================  =====  ========  ======  ======  =======================
Clock     Group                 Sinks  Earliest  Latest  Spread  In clock_skew_ns
========  ====================  =====  ========  ======  ======  =======================
clk_core  always-on registers   731    1.814     1.844   0.029   yes
clk_core  switched registers    5,818  1.930     2.076   0.147   yes
clk_core  SRAM clock pins       12     1.747     1.793   0.046   no, lead 0.189 to 0.235
clk_core  clock gate pin        1      0.160     0.160   -       no
clk_smp   always-on registers   2      0.174     0.174   -       yes
clk_smp   switched registers    896    1.081     1.115   0.033   yes
========  ====================  =====  ========  ======  ======  =======================

The release run's ``clock_skew_ns`` of 0.941 ns is again the sample clock's
spread from its two enable synchronizer flops to the FIFO flops. The
``clk_core`` registers spread by 0.262 ns and every ``clk_core`` sink with
the SRAM clock pins by 0.330 ns. The flow's clock report of the same layout
gives 2.023 ns of insertion and 0.320 ns of skew, which are the release
figures in the README.

8  Not checked
==============

Only the func mode was reported, and only the slow corner's setup and the
fast corner's hold. The shift and off modes and the typical corner were
not, though sign-off's slack check covers them. The remedies of sections 2
to 5 were not tried. Section 7 gives only the headline lines of the
release 1.0 run.
