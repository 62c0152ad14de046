..
   ===========================================================================
   timing_paths_48.rst  Worst paths and clock sink groups at 48 taps
   ===========================================================================

###########################################
Worst paths and clock sinks of sts_top
###########################################

1  Run
======

The figures come from the sign-off run signoff_release2 at commit 9629f93.
``make path-report`` read the routed DEF of that run with its extracted
parasitics and the func constraints, one corner a session, as sign-off does.
The slow session gave the same worst setup slack (1.0139 ns) and the fast
session the same worst hold slack (0.0512 ns) as the sign-off report. The
excerpts below are cut from ``func_slow.txt`` and ``func_fast.txt`` of the
report folder. Both sessions took 62 s on two threads.

2  Setup paths of the func mode, slow corner
============================================

The three worst setup endpoints all start at ``pkt_out_ready``, as listed
below.

======  =========  ==============================================
Rank    Slack, ns  Endpoint
======  =========  ==============================================
1       1.0139     ``u_pkt_tx.pkt_out_data[20]`` D
2       1.0973     ``u_pkt_tx.pkt_out_data[11]`` D
3       1.1253     ``u_pkt_tx.rd_main_word[23]`` D
======  =========  ==============================================

::

                              2.1041    2.1041   clock network delay (propagated)
                              3.6000    5.7041 v input external delay
     1   55.9386    0.0573    0.1487    5.8872 v input11391/X (sg13g2_buf_8)
     6   40.2672    0.2105    0.2392    6.7339 v rebuffer12719/Y (sg13g2_inv_1)
     1   32.0661    0.4570    0.4857    7.2196 ^ _2661_/Y (sg13g2_a22oi_1)
                              1.8409    8.9829   clock network delay (propagated)
                             -0.3605    8.4124   library setup time
                                        1.0139   slack (MET)

The ready of the output packet selects between the main and skid words of
``pkt_tx`` for every bit of the word. The path is the 3.6 ns port budget, 1.69 ns of
select logic and 0.36 ns of setup. The budget counts from the late arrival
of the reference register (2.104 ns), while the capture register is taken
early (1.841 ns), so the 5% clock derate costs 0.26 ns here. An ``inv_1``
drives six loads and an ``a22oi_1`` 32 fF, with slews of 0.21 and 0.46 ns.
If the period shrank, the select would be upsized and fanned out by bit
group first, and then ``pkt_out_ready`` registered into the skid buffer so
that it selects nothing in its own cycle.

The internal paths, which leave the port budgets aside, lie within 0.05 ns
of each other. The worst three are listed below.

======  =========  ===============================================  ============================
Rank    Slack, ns  Path                                             Limit
======  =========  ===============================================  ============================
1       1.1704     ``tx_stream.half`` to ``tx_stream.tx_data[2]``   Word select on weak buffers
2       1.1917     ``drbg_aes.round_key`` to ``key_sub_word``       AES key S-box, 22 cells
3       1.1972     ``fp_check.threshold[1]`` to ``threshold[23]``   Compare carry chain
======  =========  ===============================================  ============================

::

     6  117.7672    0.7458    0.6382    3.1083 ^ fanout10919/X (sg13g2_buf_1)
     6  128.4315    0.6506    0.5923    4.1290 v u_sw._52263_/Y (sg13g2_inv_1)
     1   51.0640    0.9417    0.8912    6.0099 v u_sw._52289_/Y (sg13g2_nand4_1)
     1  167.0145    0.8598    0.9375    6.9474 v rebuffer5716/X (sg13g2_buf_1)
                                        1.1704   slack (MET)

The transmit select spends 3.0 ns in four cells that drive 51 to 167 fF at
slews near 0.9 ns, so it is a sizing fault of repair and not logic depth.
Upsizing those four cells is the first step if the period shrank. The key
schedule computes SubWord on the fly through 22 cells, and a register
after the key S-box would be tried next. The threshold compare is a ripple
of about twenty ``a221oi_1`` stages, which a carry-select compare or a stage of its
own would shorten. The next internal paths are the accumulators of
``corr_taps`` (1.2051 ns, ``tap_hand[26]`` to ``acc_i[26][12]``) and the CIR
read below.

The worst SRAM read is at 1.2118 ns::

                              1.9318    1.9318   clock network delay (propagated)
     1    9.7647    0.0790    5.4611    7.3928 ^ u_sw.u_cir_bank3.u_macro/A_DOUT[1] (RM_IHPSG13_1P_64x64_c2_bm_bist)
                              1.8939    9.0359   clock network delay (propagated)
                             -0.3220    8.6052   library setup time

The macro's 5.46 ns of access time with derate is the whole path, so no
logic can be taken out. A larger SRAM lead, up to the 0.3 ns that the plan
allows, gives the read more time and the inputs more hold at once. Below
about 6 ns the read would need a second cycle.

3  Hold path, fast corner
=========================

The worst hold endpoint is a CIR data input::

     3   16.7546    0.0410    0.1527    0.9834 ^ u_sw.u_corr_fold.write_word[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1    3.2955    0.0205    0.0986    1.1981 ^ hold13299/X (sg13g2_buf_1)
                    0.0639    0.0005    1.2604 ^ u_sw.u_cir_bank0.u_macro/A_DIN[33] (RM_IHPSG13_1P_64x64_c2_bm_bist)
                              0.8378    0.8378   clock network delay (propagated)
                              0.3647    1.2092   library hold time
                                        0.0512   slack (MET)

The macro needs 0.365 ns of hold. The lead of the SRAM clocks is balanced at
the slow corner only, and at the fast corner it shrinks to 0.08 to 0.11 ns,
so the capture clock (0.838 ns) is no earlier than the launch (0.831 ns).
The path lives on one hold buffer. Hold does not move with the period. The
next step is to balance the lead at the fast corner as well, or to put one
``sg13g2_dlygate4sd3_1`` on each CIR data input as the plan foresees.

4  Port paths by interface
==========================

The worst setup path of each interface at the slow corner is listed below.

===========  =========  ================================================  ===================================
Interface    Slack, ns  Path                                              Limit
===========  =========  ================================================  ===================================
Packet in    1.0139     ``pkt_out_ready`` to ``pkt_out_data[20]``         Budget and skid select (section 2)
Packet out   2.1867     ``pkt_out_data[25]`` flop to the pin              Flop drives 109 fF of wire
Sample in    3.5848     ``smp_valid`` to ``smp_fifo.valid_in``            Budget and the input buffer
Transmit in  1.2811     ``tx_ready`` to ``tx_stream.queued[2]``           Budget and the queue update
Transmit     2.3730     ``iso_n_q`` through a clamp to ``tx_valid``       Clamp enable fanout
out
Transmit     2.7237     ``tx_stream.tx_data[15]`` to the pin              Flop, clamp and port budget
out, data
Power in     6.3386     ``pwr_good`` to its synchronizer                  Bound of one period
Power out    2.4086     ``off_req_q`` to ``pwr_off_req``                  Budget and the port buffer
===========  =========  ================================================  ===================================

The transmit port is the crossing that the plan sized. The data path takes
0.77 ns of clock-to-Q (the plan has 0.45), because the flop drives 95 fF,
0.33 ns in the clamp and 0.22 ns in the port buffer::

     3   95.4991    0.6051    0.7664    2.8609 ^ u_sw.u_tx_stream.tx_data[15]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    9.8461    0.0954    0.3341    3.1950 ^ u_iso_tx.g_bit[15].u_and/X (sg13g2_and2_1)
     1   20.9539    0.1438    0.2165    3.4114 ^ output11548/X (sg13g2_buf_1)
                             -2.9000    6.1361   output external delay

The worse transmit path starts at the isolation register in ``pwr_seq``,
whose enable reaches the clamps of ``u_iso_tx`` through four buffers::

     8   31.2382    0.2058    0.2350    3.0636 ^ rebuffer3049/X (sg13g2_buf_1)
     7   29.8973    0.1981    0.3007    3.3644 ^ rebuffer8280/X (sg13g2_buf_1)
     1    2.9008    0.0547    0.2039    3.5683 ^ u_iso_tx.g_bit[16].u_and/X (sg13g2_and2_1)

The isolation enable is static in normal operation, so this path only times
the enable edge. A shorter period would first move the transmit and packet
output flops beside their pins, or give them a stronger drive, and split the
enable tree of the transmit clamps. ``tx_ready`` follows the packet ready
with 2.9 ns of budget and 2.2 ns of queue logic, and would be registered
next. The sample input keeps 3.6 ns, and its only weak point is a
``buf_1`` input buffer with a 0.38 ns slew. ``pwr_good`` is asynchronous and
bounded by one period, and ``pwr_off_req`` is a register, a NOR and the port
buffer.

5  Clock skew figure of sign-off
================================

The sign-off figure ``clock_skew_ns`` is the largest spread of latency
(midway between early and late) over the register clock pins of one clock,
taken over every mode and corner. Macro pins and clock gates are not
counted. The table gives the groups at the slow corner, in ns.

========  ===================  =====  ========  ======  ======  ======================
Clock     Group                Sinks  Earliest  Latest  Spread  In ``clock_skew_ns``
========  ===================  =====  ========  ======  ======  ======================
clk_core  always-on registers  731    1.921     1.953   0.032   yes
clk_core  switched registers   5818   1.939     2.126   0.188   yes
clk_core  SRAM clock pins      12     1.777     1.855   0.078   no (lead 0.157 to
                                                                0.235, set to 0.20)
clk_core  clock gate pin       1      0.160     0.160   -       no
clk_smp   always-on registers  2      0.174     0.175   0.000   yes
clk_smp   switched registers   896    1.119     1.143   0.024   yes
clk_smp   clock gate pin       1      0.175     0.175   -       no
========  ===================  =====  ========  ======  ======  ======================

The 0.968 ns comes from ``clk_smp`` alone. Its two always-on registers are
the enable synchronizer ``u_pwr_seq.u_sync_smp_en``, which sits on the
sample clock root ahead of the gate ``u_cg_smp_sw`` and feeds only that
gate's enable, while the FIFO write registers sit behind the gate and its
tree. For ``clk_core`` the command counts 0.205 ns, which leaves the SRAM
lead out, and with the SRAM clock pins the spread is 0.349 ns. The figure
therefore measures no ``clk_core`` skew against the 0.6 ns target of the
block specification, whose skew is taken over every ``clk_core`` sink with
the macros, 0.349 ns here with sign-off parasitics.

The flow's clock report now also gives the spread of each group, of the
registers alone, the SRAM lead and the clock gate pin. On the same layout
with the flow's extraction and the LEF via resistance it gives 2.072 ns of
insertion and 0.343 ns of skew, with 0.175 ns over the registers alone and a
lead of 0.158 to 0.239 ns. The 0.306 ns of the earlier clock report was taken
before the via resistance change of the flow's timing.

6  Release 1.0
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
the packet port third. The limits and next steps of sections 2 to 4 hold
for them. The worst hold is now the write data of the polarity banks at the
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

7  Not checked
==============

Only the func mode was reported. The shift and off modes and the typical
corner were not. The remedies of sections 2 to 4 were not tried. The excerpts of sections 2
to 4 are those of signoff_release2, and section 6 gives only the headline
lines of the release run.
