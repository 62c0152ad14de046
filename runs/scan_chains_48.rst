..
   ===========================================================================
   scan_chains_48.rst  Scan chains of the first placement at 48 taps
   ===========================================================================

###############################
Scan chains at 48 taps
###############################

1  Run
======

The netlist of 48 taps was taken through floorplan, scan swap, power grid
and placement (``make place``). The scan stage swaps every flop for its scan
twin, and the chains are stitched by location after the first global
placement. Chain 0 takes the always-on ``clk_core`` flops, chain 1 the
switched ``clk_smp`` flops and chains 2 to 7 the switched ``clk_core``
flops. Each group is cut into equal parts (two columns by x, then three
rows by y for chains 2 to 7) and each part is run in bands of 30.24 um,
east and west in turn. A chain whose last flop is a synchronizer first stage
trades it for the nearest flop before it.

2  Results
==========

The placement stage reported the chains below. Wire is the sum of the
Manhattan distances between consecutive flops.

=====  ======  ========  =====  =========
Chain  Domain  Clock     Flops  Wire (um)
=====  ======  ========  =====  =========
0      PD_AON  clk_core  731    11,897
1      PD_SW   clk_smp   896    16,364
2      PD_SW   clk_core  1,011  19,523
3      PD_SW   clk_core  1,012  19,257
4      PD_SW   clk_core  1,012  18,713
5      PD_SW   clk_core  1,012  23,098
6      PD_SW   clk_core  1,012  19,343
7      PD_SW   clk_core  1,012  21,373
=====  ======  ========  =====  =========

The floorplan check fails on six lines, one for each of chains 2 to 7::

    FAIL  chain 2 holds at most 1000 flops  (1011)
    FAIL  chain 3 holds at most 1000 flops  (1012)
    ...
    FAIL  chain 7 holds at most 1000 flops  (1012)

Every other chain rule passes: each chain stays in one domain and on one
clock, none ends on a synchronizer first stage, and every scan flop is in
exactly one chain.

3  Diagnosis
============

The switched domain holds 6,071 ``clk_core`` flops at 48 taps, and six
chains of 1,000 hold 6,000, so 71 flops have no place. The plan expected
about 4,900. Chains 0 and 1 have room for 269 and 104 more flops, but a
chain may hold only one domain and one clock. The miss cannot be closed in
the layout without a ninth scan port, a chain on two clocks or flops left
out of scan, and each of these changes the plan.

A trial on a copy of the RTL found 253 switched ``clk_core`` flops that
serve no function below 65 taps. They carry bits [63:40] of the CIR words,
which hold the fields of taps 64 to 71 only: the four bank capture
registers, the read, hold and write registers of the fold and its
``stage_extra`` pipeline, and the held I field of the first-path checker.
Writing these bits as zero below 65 taps, and reading the lower fields
there, lets synthesis drop them. The results are below.

=================================  ========  ==========
Figure                             RTL       Trial copy
=================================  ========  ==========
Cells                              42,162    41,202
Flops                              7,700     7,447
Switched ``clk_core`` flops        6,071     5,818
Longest chain                      1,012     970
Floorplan check failures           6         0
func ``clk_core`` setup WNS (ns)   0.801     0.707
Hold failing endpoints             124       75
Placed netlist equal to its RTL    yes       yes
Testbench at 48 taps               16 of 16  16 of 16
Cells at 72 taps                   49,026    49,026
=================================  ========  ==========

The trial changes ``corr_fold``, ``sts_sw``, ``fp_check`` and
``cir_readout``, and leaves the ports, the packets and the 72-tap build
as they were.

4  Fix
======

The change of the trial copy was taken into the RTL, because the dropped
flops serve no function at 48 taps. The flow was then run again from
synthesis (``make ci-layout``). Every switched chain now holds 970 flops or
fewer, and the floorplan check passes.

=====  ======  ========  ======  =====
Chain  Domain  Clock     Before  After
=====  ======  ========  ======  =====
0      PD_AON  clk_core  731     731
1      PD_SW   clk_smp   896     896
2      PD_SW   clk_core  1,011   969
3      PD_SW   clk_core  1,012   970
4      PD_SW   clk_core  1,012   970
5      PD_SW   clk_core  1,012   969
6      PD_SW   clk_core  1,012   970
7      PD_SW   clk_core  1,012   970
=====  ======  ========  ======  =====

5  Always-on flops on ``clk_smp``
=================================

The clock enable synchronizer of the sample clock gate
(``u_pwr_seq.u_sync_smp_en``, two flops) is the only always-on logic on
``clk_smp``. It is left without scan. Its only load is the gate enable, which
``scan_mode`` forces high, so no test can observe these flops, and putting
them on chain 0 would mix two clocks behind a lockup latch. The flow names
them in its settings, and the floorplan check fails if any other flop is
left plain.

6  Not checked
==============

The chains were not shifted in simulation, and shift hold was timed with
ideal clocks only.
