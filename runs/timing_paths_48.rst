..
   ===========================================================================
   timing_paths_48.rst  Worst paths and clock sink groups at 48 taps
   ===========================================================================

###########################################
Worst paths and clock sinks of sts_top
###########################################

1  Run
======

Release 1.4 is one layout of revision 0x03 (secure test mode and spare
cells, block specification, section 8), judged at 6.25 ns (160 MHz,
configuration ``sts_top_160``) and at 7.142 ns (140 MHz, ``sts_top``). The
figures below come from the release run release_1_4 at commit a628837,
which rebuilt the layout with ``make signoff`` from a clean checkout and
ran sign-off on it at the two periods. Both configurations judged the same
routed DEF (``build/layout/final.def``, with the same checksum in both
reports). ``make path-report`` read that DEF with each configuration's
extracted parasitics and the func constraints, one corner a session, as
sign-off does. Each session gave the worst slack of sign-off's report for
its mode and corner, as listed below in ns.

======================  ===================  ===================
Figure (func)           sts_top_160, 6.25    sts_top, 7.142
======================  ===================  ===================
Setup, slow corner      +0.1922              +1.0842
Hold, slow corner       +0.3161              +0.3161
Setup, fast corner      +1.4761              +2.3681
Hold, fast corner       +0.1004              +0.1004
======================  ===================  ===================

Both configurations report the same wire capacitance (458.3 pF at the slow
corner). Every setup slack at 7.142 ns that is timed on ``clk_core`` or
bounded by the core period is the figure at 6.25 ns plus 0.892 ns, in every
path of the two reports, while the sample clock, the hold checks and the
clock figures are the same at both periods. The excerpts below are cut from
``func_slow.txt`` and ``func_fast.txt`` in ``build/paths/160``. Figures of
paths that the path report does not print come from the two runs' timing
reports (``timing/MODE/CORNER/sta.tsv``, ``setup.rpt`` and ``hold.rpt``).

Sign-off's slack, clock and constraint checks pass in both configurations.
Both runs still end in FAIL, on the mutant score alone (80% against at
least 85%), which lies outside this record.

2  Setup paths of the func mode, slow corner
============================================

The three worst setup endpoints are read words of the packet port, all
from ``pkt_out_ready``:

======  ==========  ==========  ==========================================
Rank    6.25 ns     7.142 ns    Endpoint
======  ==========  ==========  ==========================================
1       +0.1922     +1.0842     ``u_pkt_tx.rd_main_word[3]`` D
2       +0.1946     +1.0866     ``u_pkt_tx.rd_main_word[30]`` D
3       +0.2034     +1.0954     ``u_pkt_tx.rd_main_word[1]`` D
======  ==========  ==========  ==========================================

::

                              2.2480    2.2480   clock network delay (propagated)
                              3.6000    5.8480 v input external delay
     1   37.7829    0.0677    0.0451    5.8932 v pkt_out_ready (in)
     1   44.8091    0.0384    0.1364    6.0296 v input11094/X (sg13g2_buf_16)
     1    8.8401    0.1044    0.1744    6.2039 v _2468_/Y (sg13g2_nand2b_1)
     2   11.5419    0.0665    0.0655    6.5797 ^ _2478_/Y (sg13g2_nand2_2)
     4   23.6234    0.0897    0.1728    6.7526 ^ rebuffer7959/X (sg13g2_buf_2)
     3   13.7046    0.0887    0.1188    6.8714 v rebuffer11869/Y (sg13g2_inv_1)
     8   42.0119    0.1253    0.2270    7.0984 v rebuffer11835/X (sg13g2_buf_2)
     1    5.5968    0.1341    0.1679    7.2662 ^ _2748_/Y (sg13g2_a22oi_1)
     1    4.4030    0.0935    0.1139    7.3801 v _2751_/Y (sg13g2_o21ai_1)
                    0.0935    0.0003    7.3804 v u_pkt_tx.rd_main_word[3]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                              1.8930    8.1430   clock network delay (propagated)
                             -0.2100    7.9330   clock uncertainty
                             -0.3604    7.5726   library setup time
                                        0.1922   slack (MET)

The port budget of 3.6 ns counts from the late arrival of the reference
register (2.248 ns, the mean register latency of 2.141 ns with the 5% late
derate). The read words sit behind the read gate and are clocked at
1.893 ns, so the gated clock costs 0.36 ns, against 0.31 ns in release 1.3.
The input buffer and six cells of ready logic take 0.73 ns from the port to
``_2478_``, where the read gate's enable branches off. From there the
signal reaches the bits of the read word through two buffers and an
inverter in 0.52 ns, and the word select takes 0.28 ns. No cell on the
path drives more than 45 fF, so the path is bound by the budget and the
gated capture clock and not by sizing. The read gate itself keeps
+0.2270 ns (section 3).

The worst paths between registers and macros, which leave the port budgets
aside, are listed below with the paths that the plan watched (block
specification, section 11.1) and the worst SRAM enable. The release 1.3
column gives the worst path of the same logic in the release run
release_1_3 (commit d4e9969), which may start or end at another bit.

====================  ==========================================  ========  ========  ============
Path                  From, to                                    6.25 ns   7.142 ns  Release 1.3,
                                                                                      7.142 ns
====================  ==========================================  ========  ========  ============
SRAM read             CIR bank 2 ``A_DOUT[0]`` to ``dout[0]``     +0.419    +1.311    +1.198
First-path threshold  ``u_fp_check.threshold[1]`` to              +0.436    +1.328    +1.140
                      ``threshold[14]``
AES round             ``u_drbg_aes.mode[0]`` to ``state[28]``     +0.657    +1.549    +1.240
CIR read select       ``cir_select_d2[1]`` to                     +0.786    +1.678    +1.592
                      ``u_cir_readout.queue[2][13]``
Response word         ``u_pkt_rx.req_addr[2]`` to                 +0.979    +1.871    +1.854
                      ``u_pkt_tx.rsp_word1[10]``
SRAM enable           ``u_test.test_flag`` to polarity bank 4     +1.521    +2.413    +2.438
                      ``A_MEN``
====================  ==========================================  ========  ========  ============

The SRAM read of CIR bank 2 is the worst of the 12 reads, which keep
+0.4187 to +0.5545 ns, and its bits make up the twelve worst internal paths
of the report (+0.419 to +0.428 ns)::

                              1.9341    1.9341   clock network delay (propagated)
     1    8.7113    0.0718    5.4589    7.3930 ^ u_sw.u_cir_bank2.u_macro/A_DOUT[0] (RM_IHPSG13_1P_64x64_c2_bm_bist)
                    0.0539    0.0003    7.3933 ^ u_sw.u_cir_bank2.dout[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              1.9942    8.2442   clock network delay (propagated)
                             -0.2100    8.0342   clock uncertainty
                              0.1037    8.1379   clock reconvergence pessimism
                             -0.3259    7.8120   library setup time
                                        0.4187   slack (MET)

The macro's 5.46 ns of access time with derate is nearly the whole path,
and the capture register sits at the macro output with 0.3 ps of wire. The
SRAM clock pin arrives at 1.934 ns late and the capture register at
1.994 ns early. With the 0.104 ns of common clock path that sign-off
returns, the read gains 0.16 ns on its clocks, where the worst read of
release 1.3 (polarity bank 3) gained 0.03 ns. CIR bank 2 has the smallest
lead on its own capture registers in the clock report (section 6). The
read would close down to a period of about 5.83 ns.

The threshold compare of ``fp_check``, the worst internal path of release
1.3, now keeps +0.436 ns and gains 0.188 ns at 7.142 ns. The AES round
gains 0.309 ns, the CIR read select 0.086 ns and the response word
0.018 ns. These four figures come from the slack lists, and their paths
were not read for this record.

The test controller of revision 0x03 starts the worst SRAM enable. In the
slack list its flag ``u_test.test_flag`` is the worst start point of five
macro enables (``A_MEN``) and of six ``read_issued`` registers of the same
banks. The path to polarity bank 4 keeps +1.521 ns at 6.25 ns, and 1,606
setup endpoints of the func mode are worse at the slow corner. The other
setup paths of the flag keep at least +1.766 ns.

3  Clock gating check
=====================

Sign-off times each gate's enable against the gate's own clock pin as a
clock gating check, and all 44 gate enables are timed. The three worst are
the packet port's gates, listed below with release 1.3 at 7.142 ns:

======  ==========  ==========  ===========  ============================================
Rank    6.25 ns     7.142 ns    Release 1.3  Path
======  ==========  ==========  ===========  ============================================
1       +0.2270     +1.1190     +1.0859      ``pkt_out_ready`` to ``u_pkt_tx.u_cg_read``
2       +0.3400     +1.2320     +1.1992      ``pkt_out_ready`` to ``u_pkt_tx.u_cg_output``
3       +0.4821     +1.3741     +1.4348      ``pkt_in_valid`` to ``u_pkt_rx.u_cg_word``
======  ==========  ==========  ===========  ============================================

::

    Endpoint: u_pkt_tx.u_cg_read.u_cell
              (rising clock gating-check end-point clocked by clk_core)
                              2.2480    2.2480   clock network delay (propagated)
                              3.6000    5.8480 v input external delay
     1   44.8091    0.0384    0.1364    6.0296 v input11094/X (sg13g2_buf_16)
     2   11.5419    0.0665    0.0655    6.5797 ^ _2478_/Y (sg13g2_nand2_2)
     1   10.7454    0.0755    0.0997    6.6794 v _2481_/Y (sg13g2_nand2_2)
     1   43.8154    0.0854    0.0967    6.7761 ^ rebuffer11683/Y (sg13g2_inv_4)
     1  115.7453    0.0568    0.0704    6.8465 v rebuffer11685/Y (sg13g2_inv_16)
                    0.0866    0.0341    6.8807 v u_pkt_tx.u_cg_read.u_cell/GATE (sg13g2_slgcp_1)
                              1.2754    7.5254   clock network delay (propagated)
                             -0.2100    7.3154   clock uncertainty
                             -0.2078    7.1077   library setup time
                                        0.2270   slack (MET)

The gate sits on the always-on branch and is clocked at 1.275 ns, against
the reference register's 2.248 ns, so its early clock costs 0.97 ns of the
2.44 ns that the budget and the uncertainty leave. The input buffer and
nine cells of ready logic take 1.03 ns from the port, the last inverter
(``inv_16``) driving 116 fF to the gate, and the gate needs 0.21 ns of
setup. In release 1.3 the logic took 1.09 ns and the early clock 0.93 ns.
The flow's clock report gives +0.226 ns for the same gate with its own
extraction. The output gate follows at +0.340 ns, its enable through an
``inv_8`` on 135 fF, and the word gate of ``pkt_rx`` at +0.482 ns, its
enable through an ``a21o_2`` on 113 fF.

Every gate whose enable comes from a register keeps at least +0.963 ns at
6.25 ns (``u_cfg_regs.u_cg_config``, from ``u_sw.u_round_ctrl.state[0]``).
At the fast corner the worst gating hold is +0.1218 ns, at the sample
clock's domain gate ``u_cg_smp_sw`` from its enable synchronizer, both
clocked near the sample clock root (0.070 and 0.078 ns).

4  Hold paths, fast corner
==========================

The worst hold endpoint is now a scan data pin (SCD), in func and shift
alike (+0.1004 ns, off mode +0.1040 ns). Hold does not depend on the core
period, so both runs give the same figures::

                              0.8625    0.8625   clock network delay (propagated)
     2   11.8141    0.0368    0.1384    1.0010 v u_sw.u_cir_bank2.dout[27]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                    0.0368    0.0006    1.0016 v u_sw.u_corr_fold.write_word[26]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
                              0.9901    0.9901   clock network delay (propagated)
                              0.0500    1.0401   clock uncertainty
                             -0.0444    0.9957   clock reconvergence pessimism
                             -0.0945    0.9012   library hold time
                                        0.1004   slack (MET)

The scan chain runs from a capture register of CIR bank 2 straight into
the fold's write word. The launch register sits behind the bank's capture
gate and is clocked at 0.863 ns early, the capture register at 0.990 ns
late, 0.128 ns after it. The clock-to-Q of 0.138 ns on the stitch wire then
leaves +0.100 ns once the 0.05 ns uncertainty, the 0.044 ns of common clock
path returned and the 0.095 ns hold time are counted. The timer checks the
scan data pins in func mode too. Seven of the eight worst hold endpoints,
all within +0.1004 to +0.1015 ns, are such scan data pins.

The sample input follows at +0.1009 ns (``smp_data[1]``). Its minimum input
delay of 0 ns counts from the early arrival of the reference register
(0.630 ns, the mean sample clock latency of 0.663 ns with the 5% early
derate). The FIFO input register hangs on the free branch of the sample
clock behind four delay buffers and is clocked at 0.702 ns late, 0.072 ns
after the reference. The port wire and the input cell, a delay cell, give
0.125 ns. In release 1.3 the sample input was the worst hold endpoint at
+0.0812 ns (``smp_data[50]``), its register clocked 0.085 ns after the
reference, with 0.120 ns in the port wire and the cell.

The worst hold path of each kind is listed below, from the hold report and
the slack list of ``sts_top_160``.

==========================  ==================================================  ========
Kind                        From, to                                            Slack,
                                                                                ns
==========================  ==================================================  ========
Scan data pin               ``u_cir_bank2.dout[27]`` to                         +0.1004
                            ``u_corr_fold.write_word[26]`` SCD
Sample input                ``smp_data[1]`` to ``u_smp_fifo.data_in[1]``        +0.1009
``clk_core`` data pins      ``u_rst_sync.stage1`` to ``stage2``                 +0.1040
SRAM address                ``u_drbg_aes.wr_addr[1]`` to polarity bank 2        +0.1052
                            ``A_ADDR[1]``
Polarity bank write data    ``u_drbg_aes.wr_data[18]`` to polarity bank 3       +0.1161
                            ``A_DIN[18]``
CIR bank write data         ``u_corr_fold.write_word[17]`` to CIR bank 2        +0.1209
                            ``A_DIN[17]``
SRAM read                   CIR bank 0 ``A_DOUT[25]`` to ``dout[25]``           +1.6026
==========================  ==================================================  ========

The AES path that led the ``clk_core`` registers in release 1.3
(``state[28]`` to ``out_blocks[28]``, +0.0978 ns) now keeps +0.125 ns at
its worst bit (``state[126]``), so the always-on reset synchronizer leads
that group. The polarity bank write data gained 0.010 ns and the CIR bank
write data lost 0.006 ns against release 1.3 (+0.1060 and +0.1268 ns).

The test controller adds removal checks of its own. Its flag drives the
reset pins of both core reset synchronizers (``u_rst_sync`` and
``u_sw.u_rst_sync_core``), and its removal at
``u_sw.u_rst_sync_core.stage2`` keeps +0.896 ns at the slow corner and
+0.250 ns at the fast corner, in func and shift alike. That is the worst
removal of the shift mode at every corner. In func mode the worst removal
stays with the always-on reset synchronizer (+0.227 ns at the fast corner,
to ``u_cfg_regs.cfg_counter[52]``), where release 1.3 gave +0.218 ns. In
shift mode the flag's arming register ``u_test.armed`` reaches the flag
with +0.145 ns of hold at the fast corner.

No port, net or path named for the secure clear (``secure_clear_n``)
appears in the reports read. Revision 0x03 builds 1,455 registers of the
switched domain with an asynchronous clear, where release 1.3 built the
same registers without one. They hold key and sequence material in
``round_ctrl``, ``drbg_aes``, the polarity banks, ``corr_window``,
``corr_taps`` and ``tx_stream``. In func mode none of their clear pins has
a recovery or removal check, and every check of the asynchronous group
starts at ``rst_n``, a reset synchronizer or the test flag. In shift mode
``scan_en`` reaches the clear pins of 1,697 registers, these among them,
with at least +16.843 ns of recovery at the slow corner (polarity bank 7
``dout[31]``).

5  Port paths by interface
==========================

The worst setup path of each interface at the slow corner is listed below,
in ns, with release 1.3 at 7.142 ns. The scan output row comes from the
slack list, since the path report does not print it.

========================  ========  ========  ===========  ======================================  ================================
Interface                 6.25 ns   7.142 ns  Release 1.3  Path                                    Limit
========================  ========  ========  ===========  ======================================  ================================
Packet in                 +0.1922   +1.0842   +1.0854      ``pkt_out_ready`` to                    Budget and gated capture clock
                                                           ``u_pkt_tx.rd_main_word[3]``            (section 2)
Packet out                +1.3251   +2.2171   +2.2206      ``pkt_out_data[21]`` flop to the pin    A ``buf_2`` on 223 fF ahead of
                                                                                                   the port buffer
Sample in                 +3.5788   +3.5788   +3.6046      ``smp_data[0]`` to                      Budget and the input delay cell
                                                           ``u_smp_fifo.data_in[0]``
Transmit in               +0.2719   +1.1639   +1.5019      ``tx_ready`` to                         Budget and 2.34 ns of queue
                                                           ``u_tx_stream.queued[2]``               logic
Transmit out              +1.5875   +2.4795   +2.3662      Clamp enable ``u_pwr_seq.iso_n_q`` to   Buffer tree of the clamp enable
                                                           ``tx_valid``
Transmit out, switched    +1.8735   +2.7655   +2.8876      ``u_tx_stream.tx_valid`` through a      Flop on 95 fF, clamp and port
                                                           clamp to the pin                        buffer
Power in                  +5.4743   +6.3663   +6.3567      ``pwr_good`` to its synchronizer        Bound of one core period
Power out                 +1.3590   +2.2510   +2.2117      ``off_req_q`` to ``pwr_off_req``        Budget, the port buffer and a
                                                                                                   hold buffer
Scan out, func            +4.0280   +4.9200   +5.0271      FIFO entry register through the scan    Bound of one core period
                                                           clamp and gate to ``scan_out[1]``
========================  ========  ========  ===========  ======================================  ================================

The transmit outputs leave switched flops and pass a clamp to the west pins
with no register after the clamp. The ``tx_valid`` flop drives four loads
on 95 fF with 0.74 ns of clock-to-Q, where release 1.3 had 68 fF and
0.63 ns::

                              2.2351    2.2351   clock network delay (propagated)
     4   94.8241    0.6010    0.7443    2.9794 ^ u_sw.u_tx_stream.tx_valid$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    8.2530    0.0872    0.3220    3.3014 ^ u_iso_tx.g_bit[16].u_and/X (sg13g2_and2_1)
     1   21.0323    0.1442    0.2122    3.5136 ^ output11261/X (sg13g2_buf_1)
                              2.2480    8.4980   clock network delay (propagated)
                             -0.2100    8.2880   clock uncertainty
                             -2.9000    5.3880   output external delay
                                        1.8735   slack (MET)

The clamp enable comes first on the transmit port. ``iso_n_q`` reaches the
``tx_valid`` clamp through an ``or2_2`` and two ``buf_1`` in 0.81 ns, and
the whole path from its clock pin to the port takes 1.64 ns. ``tx_ready``
reaches the queue count through its input buffer and twelve cells in
2.34 ns, among them an ``or2_2`` on 63 fF and a ``buf_4`` on 65 fF. The
count register is clocked at 2.050 ns, 0.20 ns before the reference. The
logic is 0.30 ns longer than in release 1.3 (2.04 ns), and the transmit
input is now the second worst interface at 6.25 ns. The packet output flop
drives a ``buf_2`` (``max_cap10604``) that carries 223 fF in 0.56 ns, ahead
of a ``buf_1`` port cell of 0.40 ns, where release 1.3 had the flop on
74 fF and a delay cell as the port cell. ``pwr_good`` is asynchronous and
bounded by one core period. ``pwr_off_req`` is a register, a ``nor2_1`` on
33 fF, the port buffer and a hold buffer.

Each scan output of revision 0x03 passes the scan clamp (``u_iso_scan``)
and then the scan output gate (``u_scan_gate``), an ``and2_1`` each, ahead
of the port buffer. In func mode the outputs are bounded by a maximum delay
of one core period, and the worst comes from a FIFO entry register whose
output crosses to the pin on two long wires::

     2  104.2594    0.6627    0.7883    0.7883 ^ u_sw.u_smp_fifo.g_entry[1].entry[92]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1  105.2324    0.6684    0.7648    1.5532 ^ rebuffer11365/X (sg13g2_buf_1)
     1    3.3097    0.0661    0.3320    1.8852 ^ u_iso_scan.g_bit[0].u_and/X (sg13g2_and2_1)
     1    3.1169    0.0447    0.1424    2.0275 ^ u_scan_gate.g_bit[1].u_and/X (sg13g2_and2_1)
     1   22.1059    0.1507    0.1930    2.2206 ^ output11238/X (sg13g2_buf_1)
                              6.2500    6.2500   max_delay
                                        4.0280   slack (MET)

The flop and a ``buf_1`` each drive about 105 fF and take 1.55 ns between
them, and the gate adds 0.14 ns. In release 1.3 the worst scan output came
from the clamp enable ``iso_n_q`` (``scan_out[3]``), and the clamp enable's
paths now follow from +4.090 ns. In shift mode the same path keeps +21.548
ns of output setup at the slow corner.

6  Clock skew figure of sign-off
================================

The sign-off figure ``clock_skew_ns`` is the largest spread of latency
(midway between early and late) over the register clock pins of one clock.
Macro pins and clock gate pins are not counted. The groups of the path
report at the slow corner are listed below in ns, with the spread of
release 1.3. They are the same in both runs.

========  ===================  =====  ========  ======  ======  ===========  ============
Clock     Group                Sinks  Earliest  Latest  Spread  Release 1.3  In
                                                                spread       clock_skew_ns
========  ===================  =====  ========  ======  ======  ===========  ============
clk_core  always-on registers  733    1.979     2.081   0.102   0.103        yes
clk_core  switched registers   5,830  2.078     2.248   0.170   0.235        yes
clk_core  SRAM clock pins      12     1.783     1.859   0.076   0.076        no
clk_core  clock gate pins      35     0.159     1.606   1.447   1.444        no
clk_smp   always-on registers  2      0.177     0.177   0.000   0.000        yes
clk_smp   switched registers   896    1.552     1.622   0.069   0.099        yes
clk_smp   clock gate pins      9      0.177     0.930   0.752   0.805        no
========  ===================  =====  ========  ======  ======  ===========  ============

The always-on group of ``clk_core`` has two sinks more than in release 1.3
(731), which matches the two registers of the test controller
(``u_test.armed`` and ``u_test.test_flag``, clocked at 2.058 ns). The 32
spare registers are in no group.

The 1.4445 ns of ``clock_skew_ns`` come from ``clk_smp`` alone. Its two
always-on registers are the enable synchronizer ``u_pwr_seq.u_sync_smp_en``
on the sample clock root, ahead of the domain gate. The FIFO registers sit
behind the domain gate and either an entry gate with its tree or the free
branch with its delay buffers. The FIFO registers arrive slightly earlier
than in release 1.3 (latest 1.622 against 1.639 ns) and the synchronizer
slightly later (0.177 against 0.168 ns), which accounts for the fall from
1.4713 ns. Sign-off's clock check sets no bar on the figure, and the clock
targets of the block specification are held by the project's clock report.

The ``clk_core`` registers spread by 0.269 ns, against 0.235 ns in release
1.3, and every ``clk_core`` sink with the SRAM pins by 0.465 ns with
sign-off's parasitics. The flow's clock report gives 2.248 ns of insertion
(latest sink ``u_sw.u_cir_bank3.dout[29]``) and 0.466 ns of skew against
the specification's 3.0 and 0.6 ns, where release 1.3 gave 2.297 and 0.404
ns. The earliest sink is the clock pin of CIR bank 0 (1.782 ns). The mean
register latency falls from 2.192 to 2.141 ns, but the earliest always-on
register moves by 0.089 ns (1.979 against 2.068 ns) and the latest switched
register by only 0.049 ns, so the register spread grows. At the fast corner
the ``clk_core`` registers spread by 0.131 ns, every ``clk_core`` sink by
0.191 ns and the ``clk_smp`` registers by 0.615 ns.

The other clock figures of sign-off are listed below. They are the same in
both runs, and release 1.3 gave 2.192 and 0.1297 ns.

==================  ==========  ============================================================
Figure              Value, ns   Meaning
==================  ==========  ============================================================
clock_latency_ns    2.141       Mean ``clk_core`` register latency at the slow corner, from
                                which the port budgets count
port_skew_ns        0.1625      Largest distance of a port register from that mean, in
                                shift (``u_pkt_rx.req_data[15]`` at 1.979 ns, bar 1.2 ns). In
                                func it is 0.151 ns (``rd_main_word[22]``, bar 0.5 ns)
==================  ==========  ============================================================

The SRAM clock leads are listed below in ns. The clock report measures them
on the flow's extraction, and the path report on sign-off's parasitics.

==============================================  ==============  ==============  =================
Lead of the SRAM clock pins on                  Slow corner     Fast corner     Floor
==============================================  ==============  ==============  =================
Free switched registers' mean (clock report)    0.301 to 0.377  0.131 to 0.155  0.20 slow,
                                                                                0.12 fast
Each macro's capture registers (clock report)   0.261 to 0.404  0.091 to 0.163  none, reported
All switched registers' mean (path report)      0.294 to 0.370  0.125 to 0.149  none
==============================================  ==============  ==============  =================

The floors hold on the free registers, and every channel passes at both
corners. In release 1.3 the leads on the free registers were 0.276 to
0.352 ns (slow) and 0.131 to 0.154 ns (fast). The lowest leads on the
capture registers are those of CIR bank 2 (0.261 and 0.091 ns), whose read
is the worst SRAM read (section 2). The SRAM reads have the largest hold
slack of every kind at the fast corner (section 4), so the low fast lead
costs nothing there.

7  Not checked
==============

* Only the func mode was reported, and only the slow corner's setup and
  the fast corner's hold in full. The shift and off modes and the typical
  corner were not, though sign-off's slack check covers them (off mode
  setup +0.294 ns at 6.25 ns and +1.186 ns at 7.142 ns, shift mode
  +16.843 ns at both).
* The figures of the threshold compare, the AES round, the CIR read
  select, the response word, the SRAM enables and SRAM input holds, the
  test controller's paths and the new clear pins come from the runs' slack
  lists, which keep one path per endpoint. The threshold compare was not
  read in full, so its structure is no longer described here.
* Where the secure clear enters the design was not traced. Whether the
  case analysis on ``scan_en`` and ``scan_mode`` is what leaves the 1,455
  new clear pins without a check in func mode was not confirmed.
* The causes of the changes against release 1.3 were not traced, among
  them the larger ``clk_core`` register spread, the 0.34 ns that the
  transmit input lost and the gains of the internal paths.
* The spare registers were only checked for their absence from the sink
  groups.
* The two runs' SPEF files and the DEF itself were not read. That both runs
  judged the same layout rests on the DEF checksum and the wire capacitance
  in their reports.
* The mutant report behind the FAIL verdict was not read.
