..
   ===========================================================================
   power_48.rst  Power of releases 1.0 and 1.1 by group, unit and register
   ===========================================================================

#########################
Power record of sts_top
#########################

1  Run
======

The figures below come from signoff_release3, the whole sign-off run of
release 1.0 at commit 7ee2535. Power is computed in the func mode at the
typical corner (1.20 V, 25 C) with the typical parasitics of the routed
layout. The activity of every pin is taken from the workload test, in which
the routed netlist is simulated without cell delays and toggles and high
time are counted from 6,639 to 11,667 ns. These are the bench figures
``tx_fill_start_ns`` and ``tx_fill_end_ns``, the STATUS reads in which the
receive banks and then the transmit banks are first seen filled. The window
of 5,028 ns holds 704.0 ``clk_core`` cycles at 7.142 ns and 627.6
``clk_smp`` cycles at 8.012 ns. Every one of the 175,597 pins was annotated.

The tables were printed in 1.3 s from the run's output folder, which is
``signoff/sts_top`` in the build folder of the release worktree::

    python3 scripts/power_units.py BUILD/signoff/sts_top --activity

The script sorts every instance of the power table into a group, sums the
flops by the instance path above them, and stops with exit status 1 unless
each group and the total agree within 0.001 mW with the run's
``report.json``. The group and total sums agreed. Given a second folder, it
prints each figure for both and the change, and with this folder given
twice every change read +0.0%. Four broken copies of the folder were each
refused, with an ``instances.tsv`` cut in the middle of a line and one cut
after 100,000 lines, no ``report.json``, and a comma in one activity
line::

    power_units: cut_mid_line/power/instances.tsv:97968: 5 fields, expected 6
    power_units: cut_at_line: total 22.5620 mW from the instances, report.json power_mw 79.0533 mW
    power_units: no_report/report.json: No such file or directory
    power_units: bad_activity/activity/activity.tcl:1000: the toggle rate is not a number

2  Power by group
=================

The clock network holds the ``clkbuf_*`` cells of the tree builder, the
hand-built ``clk_core_*`` and ``clk_smp_*`` cells and the two domain clock
gates. Registers are the flops, and the combinational count includes the
filler and tie cells. The groups of signoff_release3 are listed below.

=============  =======  =====
Group          Cells    mW
=============  =======  =====
Clock network  1,306    14.97
Registers      7,447    48.06
Combinational  127,450  10.74
Macros         12       5.29
Total          136,215  79.05
=============  =======  =====

3  Register power by unit
=========================

A unit is the instance path of its flops, so each SRAM wrapper and
synchronizer appears on its own. Combinational cells carry no unit name in
the power table (``_NNN_``, ``rebuffer*``, ``fanout*``), so their 10.74 mW
is given as a total only. The register power of each unit in the window is
listed below.

====================================  =====  ======  =======
Unit                                  Flops  mW      uW/flop
====================================  =====  ======  =======
``u_cfg_regs``                        391    2.370   6.06
``u_pkt_rx``                          146    0.887   6.08
``u_pkt_tx``                          172    1.080   6.28
``u_pwr_seq``                         18     0.109   6.05
``u_pwr_seq.u_sync_pwr_good``         2      0.012   6.02
``u_pwr_seq.u_sync_smp_en``           2      0.016   7.94
``u_rst_sync``                        2      0.012   6.11
``u_sw``                              8      0.054   6.72
``u_sw.u_cir_bank0``                  40     0.242   6.06
``u_sw.u_cir_bank1``                  40     0.241   6.03
``u_sw.u_cir_bank2``                  40     0.251   6.26
``u_sw.u_cir_bank3``                  40     0.242   6.06
``u_sw.u_cir_readout``                206    1.246   6.05
``u_sw.u_corr_align``                 323    3.024   9.36
``u_sw.u_corr_fold``                  288    2.029   7.04
``u_sw.u_corr_taps``                  1,452  8.460   5.83
``u_sw.u_corr_window``                693    5.650   8.15
``u_sw.u_drbg_aes``                   1,017  7.394   7.27
``u_sw.u_fp_check``                   787    4.741   6.02
``u_sw.u_pol_banks``                  24     0.146   6.07
``u_sw.u_pol_banks.u_pol_bank0``      32     0.157   4.90
``u_sw.u_pol_banks.u_pol_bank1``      32     0.193   6.02
``u_sw.u_pol_banks.u_pol_bank2``      32     0.192   6.01
``u_sw.u_pol_banks.u_pol_bank3``      32     0.192   6.01
``u_sw.u_pol_banks.u_pol_bank4``      32     0.193   6.02
``u_sw.u_pol_banks.u_pol_bank5``      32     0.192   6.01
``u_sw.u_pol_banks.u_pol_bank6``      32     0.193   6.02
``u_sw.u_pol_banks.u_pol_bank7``      32     0.193   6.02
``u_sw.u_round_ctrl``                 375    2.277   6.07
``u_sw.u_rst_sync_core``              2      0.012   6.09
``u_sw.u_rst_sync_smp``               2      0.011   5.45
``u_sw.u_smp_fifo``                   910    4.771   5.24
``u_sw.u_smp_fifo.u_sync_end``        2      0.012   6.02
``u_sw.u_smp_fifo.u_sync_overflow``   2      0.012   6.03
``u_sw.u_smp_fifo.u_sync_read_ptr``   8      0.050   6.26
``u_sw.u_smp_fifo.u_sync_write_ptr``  8      0.056   6.96
``u_sw.u_tx_stream``                  191    1.150   6.02
Total                                 7,447  48.061  6.45
====================================  =====  ======  =======

A ``clk_core`` flop that holds its value draws about 6.0 uW, almost all of
it in the clock pin, and a flop whose data changes in half the cycles
draws 9 to 11 uW. Most of the register power is therefore the clock edge
itself and not the data.

4  Load cycles by unit
======================

In release 1.0 every flop takes every edge of its clock, and a register
without a new value reloads its own output. The statements below give, from
the RTL and the activity of the enabling flops, the cycles of the window in
which each unit's registers take a new value. The changed figures are the
mean share of cycles in which a flop of the register changes, from
``--activity``. A loaded register keeps a bit that happens to be equal, so
for data words the load share is about twice the changed share.

* ``cfg_regs`` loads its configuration fields (335 flops) only on an
  executed packet WRITE. The window holds 108 READs of STATUS and no WRITE,
  so the fields hold throughout. ``rx_words`` counts each of the 627 words
  taken from the FIFO.
* ``pkt_rx`` loads its word register on each of the 108 one-word requests
  and its request registers when the word is parsed. Each request is the same
  STATUS READ, so the words load but do not change (0.00%). The skid word
  and ``req_data`` hold, since no word waits and no WRITE arrives.
* ``pkt_tx`` loads its response words on each of the 108 responses (15% of
  cycles) and ``pkt_out_data`` on each of the 216 output words (31%). The
  CIR read words hold, because no CIR or verdict packet is sent.
* ``corr_taps`` accumulators (1,248 flops) load on each pulse strobe, 219
  cycles (31%), and every strobe loads all 48 taps at once. The hand-over
  of a tap falls in a strobe cycle, once per 64 pulses (3 or 4 times a tap
  in the window), and clears the sum before the add. Their flops change in 6.3%
  (``acc_i``) and 6.1% (``acc_q``) of cycles. The strobe, polarity and hand-over flops load every
  cycle.
* ``corr_window`` shifts its lag window (576 flops) on each aligned word,
  444 cycles (63%, changed 31.4%). The polarity prefetch word loads on each
  of 7 bank reads and the current polarity word at each group start of 32
  pulses, about 7 times.
* ``corr_align`` loads its input, previous and aligned words on each of the
  627 words popped from the FIFO (89%, changed 44%). Words before the
  WINDOW offset are skipped, so 444 of them leave as aligned words.
* ``corr_fold`` has no enable on its pipeline, which carries the 171 fold
  requests of the window (24%). CIR bank 0 is read in about 123 cycles and
  written in 168 for the read-modify-write.
* ``drbg_aes`` runs the transmit fill for 687 cycles (97.6%) and is idle for
  the last 17. The cipher state and SubBytes registers load in every running
  cycle (changed 45%), and the round key in its odd phases and while idle,
  about 360 cycles (51%). The output blocks load at each of 32 pair ends
  (4.5%) and the write word in each of 256 write cycles (36%). The
  transmit key and counter copy (256 flops) loaded at the start of the
  transmit fill, before the window, and hold.
* ``fp_check`` (787 flops) is idle until the last flush of the round, so
  none of its registers loads in the window.
* ``round_ctrl`` latched key, counter and configuration (335 flops) at the
  round start and hold. ``elapsed`` counts every cycle.
* ``cir_readout`` is idle, and its packet queue holds.
* ``tx_stream`` waits for bank 4, which is filled only at the end of the
  window, so its queue takes four words in the last cycles (changed 0.07%).
* The SRAM wrappers' read capture registers (416 flops) load every cycle,
  and take a new value only after a read. CIR bank 0 is read in about 123
  cycles, polarity bank 0 in 7 and bank 4 in 5, and the other nine macros
  are not read.
* ``smp_fifo`` takes a sample word in every ``clk_smp`` cycle of the window
  (``data_in``, changed 50%) and writes it to one of its eight entries, so
  each entry loads in one ``clk_smp`` cycle of eight (12.5%, changed 6.1%).
  The read side pops 627 words.
* ``pwr_seq``, the reset synchronizers and the flag synchronizers hold. The
  pointer synchronizers follow the Gray pointers.

5  Registers that hold
======================

The flops of the window are sorted below by the share of clock cycles in
which they change.

=========  =====  =====
Changed    Flops  mW
=========  =====  =====
0%         2,941  17.80
Up to 1%   341    1.86
1 to 10%   2,057  10.46
10 to 25%  686    4.71
Over 25%   1,422  13.23
=========  =====  =====

The register groups of the clock gating plan (block specification, section
10.1) are listed below with the cycles in which they load, out of the
window's 704 ``clk_core`` cycles or, for the FIFO entries, of the 627.6
``clk_smp`` cycles.

===============  ==========================================  =====  =====  ====================
Unit             Registers                                   Flops  mW     Cycles loaded
===============  ==========================================  =====  =====  ====================
``cfg_regs``     configuration fields                        335    2.03   0
``round_ctrl``   latched configuration                       335    2.03   0
``drbg_aes``     transmit key and counter copy               256    1.57   0
``fp_check``     datapath and segment results                787    4.74   0
``cir_readout``  packet queue                                139    0.84   0
``tx_stream``    word queue                                  131    0.79   4
``corr_window``  polarity word and prefetch                  63     0.31   about 14 (2%)
``drbg_aes``     output blocks                               256    1.35   32 (4.5%)
SRAM wrappers    read capture registers                      416    2.48   every cycle, about
                                                                           135 after a read
``smp_fifo``     FIFO entries                                776    3.65   12.5% an entry
``pkt_rx``       request and word registers                  136    0.82   108 words, 108
                                                                           requests
``pkt_tx``       response, read and output words             162    1.01   216 words, 108
                                                                           responses
``corr_taps``    ``acc_i`` and ``acc_q``                     1,248  6.87   219 (31%)
``drbg_aes``     round key                                   128    1.06   about 360 (51%)
``drbg_aes``     cipher state and SubBytes                   256    2.60   687 (97.6%)
===============  ==========================================  =====  =====  ====================

In most cycles of the window the configuration copies in ``cfg_regs`` and
``round_ctrl``, the transmit key copy, the whole of ``fp_check``, both
packet queues, the polarity words, the DRBG output blocks and the SRAM
capture registers hold their value. Together these are 2,718 flops and
16.14 mW. The FIFO entries, the packet words and the accumulators load in
one cycle of three to eight. The cipher state and SubBytes registers load
in nearly every cycle of this window, so a gate on them saves power only
outside the transmit fill.

6  Not checked
==============

The activity comes from a simulation without cell delays, so glitch power
is left out of every figure. The changed shares count value changes and
not loads, and the load cycles above are read from the RTL and from the
enabling flops, not counted per register. A busiest flop can show slightly
over 100% (``write_bin`` 100.08%) because the window does not start and end
on a ``clk_smp`` edge. The combinational power was not split by unit,
because the power table gives no connectivity. Only the typical corner and
this one window of the workload test were measured.

7  Release 1.1
==============

Release 1.1 gates the clocks of 42 register groups (block specification,
section 10.1). Its figures come from signoff_gated2, the whole sign-off run
of ``make signoff`` at commit 92273fd, the RTL and flow of the release, in
the same window of the same workload test: 6,639 to 11,667 ns, with the
same 19,712 bench cycles. The release run signoff_release4, ``make
signoff`` in a clean checkout of the release commit eb65c97, repeated every
figure of the command, so the tables below are also its. The release 1.0
figures come from power_rel10, a
rebuild of commit 7ee2535 in a worktree of its own (``make final``, then
the command's power check alone), which gave 79.053 mW and the group and
unit figures of sections 2 and 3 to the last digit. The tables were
printed with the two folders::

    python3 scripts/power_units.py REL10/signoff_power REL11/signoff/sts_top \
        --activity --names 1.0,1.1 --clock-of 'u_sw.u_smp_fifo.g_entry*=clk_smp'

Generate blocks are no instances, so the script counts a flop inside one
(``g_group[k].g_tap[slot]`` of ``corr_taps``, ``g_entry[i]`` of
``smp_fifo``) to the unit above it, under the register name
``g_group.g_tap.acc_i``. The FIFO entries are gated ``clk_smp`` flops of a
new name, whose clock neither the release 1.0 folder nor the rate tells, so
``--clock-of`` names it. Without it the script stops::

    power_units: REL11/signoff/sts_top: the clock of u_sw.u_smp_fifo.g_entry[0].entry[0]$_DFF_P_ can't be told from its rate 3.12251e+07

The script's other checks stand: each group and the total agreed with the run's ``report.json`` within 0.001 mW.

7.1  Power by group
-------------------

The clock network now also holds the 42 new gates, their delay chains and
the tree builder's buffers behind each gate, which are the added cells.

=============  =========  =========  ======  ======  ========
Group          Cells 1.0  Cells 1.1  mW 1.0  mW 1.1  Change %
=============  =========  =========  ======  ======  ========
Clock network  1,306      1,599      14.97   8.98    -40.0
Registers      7,447      7,459      48.06   26.83   -44.2
Combinational  127,450    121,959    10.74   9.87    -8.0
Macros         12         12         5.29    5.29    +0.0
Total          136,215    131,029    79.05   50.97   -35.5
=============  =========  =========  ======  ======  ========

``power_mw`` is 50.97 mW against the goal of 63.2 mW, 35.5% below release
1.0. Of the 28.08 mW saved, 21.23 mW is register power, 5.99 mW the clock
network, whose buffers behind each gate toggle only when it opens, and
0.87 mW combinational. The macros draw the same, since the SRAM
accesses did not change.

7.2  Register power by unit
---------------------------

Each SRAM wrapper has one flop more, the ``read_issued`` flag that enables
its capture gate.

====================================  =========  =========  ======  ======  ===========  ===========  ========
Unit                                  Flops 1.0  Flops 1.1  mW 1.0  mW 1.1  uW/flop 1.0  uW/flop 1.1  Change %
====================================  =========  =========  ======  ======  ===========  ===========  ========
``u_cfg_regs``                        391        391        2.370   0.344   6.06         0.88         -85.5
``u_pkt_rx``                          146        146        0.887   0.214   6.08         1.47         -75.8
``u_pkt_tx``                          172        172        1.080   0.227   6.28         1.32         -79.0
``u_pwr_seq``                         18         18         0.109   0.109   6.05         6.08         +0.4
``u_pwr_seq.u_sync_pwr_good``         2          2          0.012   0.012   6.02         6.04         +0.4
``u_pwr_seq.u_sync_smp_en``           2          2          0.016   0.016   7.94         7.96         +0.2
``u_rst_sync``                        2          2          0.012   0.012   6.11         6.13         +0.4
``u_sw``                              8          8          0.054   0.058   6.72         7.23         +7.6
``u_sw.u_cir_bank0``                  40         41         0.242   0.080   6.06         1.96         -66.9
``u_sw.u_cir_bank1``                  40         41         0.241   0.006   6.03         0.15         -97.4
``u_sw.u_cir_bank2``                  40         41         0.251   0.015   6.26         0.36         -94.0
``u_sw.u_cir_bank3``                  40         41         0.242   0.013   6.06         0.31         -94.8
``u_sw.u_cir_readout``                206        206        1.246   0.424   6.05         2.06         -65.9
``u_sw.u_corr_align``                 323        323        3.024   3.032   9.36         9.39         +0.3
``u_sw.u_corr_fold``                  288        288        2.029   2.028   7.04         7.04         -0.0
``u_sw.u_corr_taps``                  1,452      1,452      8.460   4.492   5.83         3.09         -46.9
``u_sw.u_corr_window``                693        693        5.650   5.300   8.15         7.65         -6.2
``u_sw.u_drbg_aes``                   1,017      1,017      7.394   5.148   7.27         5.06         -30.4
``u_sw.u_fp_check``                   787        787        4.741   0.678   6.02         0.86         -85.7
``u_sw.u_pol_banks``                  24         24         0.146   0.145   6.07         6.04         -0.4
``u_sw.u_pol_banks.u_pol_bank0``      32         33         0.157   0.010   4.90         0.29         -93.9
``u_sw.u_pol_banks.u_pol_bank1``      32         33         0.193   0.006   6.02         0.19         -96.7
``u_sw.u_pol_banks.u_pol_bank2``      32         33         0.192   0.007   6.01         0.20         -96.6
``u_sw.u_pol_banks.u_pol_bank3``      32         33         0.192   0.006   6.01         0.19         -96.8
``u_sw.u_pol_banks.u_pol_bank4``      32         33         0.193   0.008   6.02         0.25         -95.8
``u_sw.u_pol_banks.u_pol_bank5``      32         33         0.192   0.006   6.01         0.19         -96.8
``u_sw.u_pol_banks.u_pol_bank6``      32         33         0.193   0.006   6.02         0.18         -96.9
``u_sw.u_pol_banks.u_pol_bank7``      32         33         0.193   0.007   6.02         0.23         -96.1
``u_sw.u_round_ctrl``                 375        375        2.277   0.257   6.07         0.69         -88.7
``u_sw.u_rst_sync_core``              2          2          0.012   0.012   6.09         6.11         +0.3
``u_sw.u_rst_sync_smp``               2          2          0.011   0.012   5.45         6.08         +11.6
``u_sw.u_smp_fifo``                   910        910        4.771   3.622   5.24         3.98         -24.1
``u_sw.u_smp_fifo.u_sync_end``        2          2          0.012   0.012   6.02         6.03         +0.2
``u_sw.u_smp_fifo.u_sync_overflow``   2          2          0.012   0.012   6.03         6.03         +0.1
``u_sw.u_smp_fifo.u_sync_read_ptr``   8          8          0.050   0.050   6.26         6.29         +0.5
``u_sw.u_smp_fifo.u_sync_write_ptr``  8          8          0.056   0.054   6.96         6.79         -2.4
``u_sw.u_tx_stream``                  191        191        1.150   0.388   6.02         2.03         -66.3
Total                                 7,447      7,459      48.061  26.829  6.45         3.60         -44.2
====================================  =========  =========  ======  ======  ===========  ===========  ========

7.3  By gated group
-------------------

The registers behind gates, from the register table of the same command
(clocked is the share of the window's cycles in which a flop of the
register took a clock edge):

=================  ======================  =====  ======  ======  ===========
Unit               Register                Flops  mW 1.0  mW 1.1  Clocked 1.1
=================  ======================  =====  ======  ======  ===========
``cfg_regs``       configuration           332    2.011   0.000   0.0%
``round_ctrl``     latched configuration   332    2.010   0.009   0.0%
``fp_check``       whole unit              787    4.741   0.678   0.0% gated
``corr_taps``      accumulators            1,248  6.870   2.926   31.1%
``smp_fifo``       FIFO entries            776    3.646   2.529   12.5%
``drbg_aes``       output blocks           256    1.349   0.866   4.5%
``drbg_aes``       round key               128    1.060   0.924   51.2%
``drbg_aes``       state and SubBytes      256    2.601   2.519   97.7%
``drbg_aes``       transmit key, counter   256    1.568   0.024   0.0%
``cir_readout``    packet queue            136    0.822   0.003   0.0%
``tx_stream``      word queue              128    0.770   0.006   0.6%
``corr_window``    polarity words          63     0.310   0.010   2.0%
SRAM wrappers      read capture            416    2.481   0.091   0 to 17.3%
=================  ======================  =====  ======  ======  ===========

The largest remaining registers are ungated by the plan: the correlation
window (576 flops, 4.97 mW, which change in 31% of the cycles), the
alignment and fold pipelines (3.03 and 2.03 mW, which load in every cycle),
and the cipher state, which runs in 97.7% of the window's cycles. The
accumulators keep 2.9 mW, because a group takes an edge whenever one of its
eight taps has a strobe or a hand-over. In the register table, every register
changed in the same share of the window's cycles in both releases, as the
gated registers hold the same values.

