..
   ===========================================================================
   power_cycle_48.rst  Gate-level power cycle of the routed design
   ===========================================================================

##############################################
Power cycle of the routed design at 48 taps
##############################################

1  Run
======

The simulation powers the switched domain of the routed netlist down and up
again, writes the configuration by packets, and runs the one_seg round
against its expected output at 48 taps. The run ``power_cycle_48`` read
``final.v`` and ``final.def`` of the layout folder, which held the routed
design of ``route_48_vias``. It runs in four states with the kit's cell and
SRAM models and without timing, as the domain-off simulation does. It was
run as::

    make sim-power-cycle sim-power-cycle-bad CHECKS_DIR=build/power_cycle/checks

The simulator ran on two threads. The domain-off simulation, whose probe
writer this run extends, still passed on the synthesized netlist and on the
netlist of ``final.def`` (24 s).

2  Supply model
===============

The switched cells are those under ``u_sw`` and the members of the
``PD_SW`` group of the DEF, which holds the buffers that the layout added
to the domain. When the supply is cut, every net that a switched cell
drives is forced to X, every word and the read register of the 12 SRAMs
are set to X, and every switched flop and clock gate latch is set to X
through its notifier, as a timing violation would. When the supply returns,
the nets are released and the flops, latches and SRAM words are set to X a
second time. A flop whose reset is still asserted at that moment comes back
0, and every other one stays X until it is written or reset.

The probe file of the routed netlist has the sizes below.

==============================  ======
Item                            Count
==============================  ======
Switched nets forced to X       45,729
Switched flops and latches      6,714
SRAM macros, words              12, 2,304
Always-on flops checked         735
Nets that leave the domain      73
==============================  ======

3  Sequence
===========

The power manager of the testbench drops ``pwr_good`` 200 ns after it sees
``pwr_off_req`` high and cuts the supply at the same time. It restores the
supply 250 ns after ``pwr_off_req`` falls and raises ``pwr_good`` 50 ns
later. The steps of the run are listed below.

==  ===========================================================================
#   Step
==  ===========================================================================
1   ``rst_n`` for 100 ns, domain off from reset for 150 cycles, with random
    sample bursts, ``tx_ready`` and a READ of STATUS
2   Short round under the key and counter of one_seg_b, TIMEOUT 400, which
    powers the domain up and ends with NO_BURST
3   DISCARD and POWER_DOWN, ``pwr_off_req`` high, ``pwr_good`` low, supply cut
4   600 cycles off, with the same traffic as step 1
5   ROUND_START, which powers the domain up and runs a round that ends with
    NO_BURST
6   Every WRITE of one_seg (KEY0 to KEY3, CTR0 to CTR3, SEGMENTS, WINDOW,
    THRESHOLDS, TIMEOUT)
7   ROUND_START and the one_seg burst of 17,193 words, 8 ``clk_smp`` cycles
    later
8   CIR and verdict packets compared word by word, with their last flags, with
    ``expect_48.hex``, then STATUS and RX_WORDS
==  ===========================================================================

In step 1, and in steps 3 and 4 from the rise of ``pwr_off_req``, every
port and always-on flop is checked for X on both clock edges. With the
domain on, the handshakes and the data that they qualify must be known.
Since the key of step 2 differs from that of one_seg, the round of step 7
matches only if step 6 has written the key.

4  Results
==========

The run passed::

    power cycle: 1 supply cuts, 6714 switched flops and latches, 12 macros and 45729 switched nets powered off, 1612 checked edges off, 0 with an unknown value, 0 unknown handshakes
    power cycle: after the return 5381 of 6714 switched flops and 2304 of 2304 SRAM words were unknown, 1744 words still unknown after the round
    power cycle: 103 round words compared with expect_48.hex (96 CIR words), 0 differ, 0 key writes skipped, round 140.8 us
    POWER CYCLE PASS

The figures of the run are listed below.

=================================  ============================================
Figure                             Result
=================================  ============================================
Round words compared               103 (CIR packet of 97 words with 96 tap
                                   words, verdict of 6 words), none differ
Edges checked, clamps closed       1,612, none with an unknown value
Unknown handshakes, domain on      0
Switched flops X at the return     5,381 of 6,714, the others held in reset
SRAM words X at the return         2,304 of 2,304
SRAM words X after the round       1,744, the words of banks 1 to 3 and 5 to
                                   7, of CIR banks 1 to 3 and of words 48 to
                                   63 of CIR bank 0
Simulated round                    140.8 us
Wall time                          197 s on two threads, and 4 s for the
                                   probe file
=================================  ============================================

The run takes more than 3 minutes, so it is a step of ``make signoff``
rather than of continuous integration.

5  Broken inputs
================

``make sim-power-cycle-bad`` runs the simulation on two broken inputs, each
of which must fail for the reason it was broken for. The failures are
listed below.

===============================  ==========================================================  =====
Broken input                     Failure                                                     Time
===============================  ==========================================================  =====
Key not written after power-up   POWER CYCLE FAIL: 101 of 103 round words differ from        185 s
                                 expect_48.hex
Clamp enable unconnected         unknown with the domain off: tx_valid                       1 s
===============================  ==========================================================  =====

In the first, the plusarg ``+skip_key_write`` leaves out the WRITEs of KEY0
to KEY3 in step 6, so the round runs under the key of one_seg_b. In the
second, ``tests/checks/break_netlist.py`` leaves the enable input of the
clamp ``u_iso_tx.g_bit[16]`` (``tx_valid``) unconnected in a copy of the
routed netlist, and the run stops in the off interval after reset.

6  Not checked
==============

The simulation has no delays (no SDF), so the order of the off sequence
within a cycle, glitches on the clamp enable and the timing of the routed
clock trees are not seen. The supply is cut and restored in one step, so a
slow ramp, in which some cells still switch, and the inrush current are
not modeled. Only one round follows the power-up, at one tap count, with
``pkt_out_ready`` and ``tx_ready`` held high, and the transmit data of the
round are not compared with the expected sequence.
