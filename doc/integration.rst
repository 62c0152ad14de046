..
   ===========================================================================
   integration.rst  Chip integration notes of sts_top
   ===========================================================================

##################################
Crabapple-STS integration notes
##################################

1  Views
========

``make handoff`` writes the views of the routed block into the ``handoff``
folder of the layout (``build/layout/handoff``) and reads each of them
back. The views of release 1.8 are those of revision 0x04 with the port
rule mends of the interface document (section 4.4) and the single packet
input register of ``pkt_rx``, laid out again on the
derivative outline of 1,852.32 x 1,236.06 um of release 1.6 (block
specification, section 9.7), and their spare table lists no spare cell as
used. The views
serve both grades: the layout is built for 160 MHz, and its constraints
are given at 160 MHz and at 140 MHz. The chip must take the views of one
release together. Netlist, timing, masks and ID differ between releases,
and releases 1.6 to 1.8 also have an outline, pin positions, supply
straps and taps of their own, which they share, while releases 1.2 to 1.5
share those of release 1.2. The pins
keep the edges and the order along each edge of release 1.2, and
``flow/pins_release_1_6.tsv`` gives every position. The views of release
1.5, which ``make signoff`` at commit 89c09f2 writes from the layout of its
metal-only ECO, keep release 1.2's outline, and their spare table marks the
six spare cells that the ECO uses.
Every timing view is written in a session that loads one corner only,
because with both corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip. The read-back check
confirms this on every view by the arrival at one output (table 1.2).

1.1  Contents
-------------

The views, their use, corner and mode, and what was checked on them are
listed below.

==============================  ==================================  ===============  =================================  ==================================
View                            Use                                 Corner, mode     Checked                            Not checked
==============================  ==================================  ===============  =================================  ==================================
``sts_top.gds``                 Chip GDS merge                      -                Sign-off DRC and LVS of the same   Metal density, SRAM interiors
                                                                                     layout (signoff_release2)          (black boxes)
``sts_top.v``                   Chip netlist, timing                -                Sign-off equivalence and gate      -
                                                                                     simulation of ``final.v``
``sts_top.pg.v``                Chip LVS, power-aware simulation    -                Written from the database          Not simulated, not compared by LVS
``sts_top.lef``                 Chip floorplan and routing          -                Pins, obstructions, supply pins    Antenna of a chip net beyond the
                                                                                     (read-back), chip route and taps   pin data that the abstract gives
                                                                                     (section 4)
``sts_top_func_slow.lib``       Chip setup timing                   1.08 V, 125 C,   Pins, clock-to-output against the  Exceptions with ``-to`` (bounds
                                                                    func             fast view                          on ``scan_out``) are left out
``sts_top_func_fast.lib``       Chip hold timing                    1.32 V, -40 C,   As above                           SRAMs at -55 C, their only fast
                                                                    func                                                view
``sts_top_shift_slow.lib``      Chip scan shift timing, setup       1.08 V, 125 C,   Pins, clock-to-``scan_out``,       ``scan_en`` and ``scan_mode`` are
                                                                    shift            ``scan_in`` setup and hold         held at 1, so they have no arcs
``sts_top_shift_fast.lib``      Chip scan shift timing, hold        1.32 V, -40 C,   As above                           As above
                                                                    shift
``sts_top_slow.spef``,          Flat chip timing                    both             Read by every timing session; the  One extraction, with the
``sts_top_fast.spef``                                                                capacitance is 1.12 and 0.88 of    capacitance scaled as sign-off
                                                                                     one nominal, every other line      scales it (one process model in
                                                                                     equal                              the rules)
``sdc/160/MODE.sdc``,           Block constraints as timed, at      func, shift,     Read by the timing sessions, the   -
``sdc/140/MODE.sdc``            160 MHz and at 140 MHz              off              period of each checked
``sts_top.upf``                 Chip power intent                   -                Copy of the block's UPF            Not merged into a chip UPF
``timing/MODE_CORNER.rpt``      Block timing record at 160 MHz,     every mode and   Totals and worst slacks against    -
                                and ``timing/140/summary.tsv``      corner           ``summary.tsv``, paths present;
                                                                                     140 MHz no worse in setup, equal
                                                                                     in hold
``ir/NET.*``, ``summary.rst``   Static drop and tap currents        typical, func    Copied from the sign-off ir        Current density is not judged
                                                                                     check, read back (section 2.2)
==============================  ==================================  ===============  =================================  ==================================

1.2  Read-back figures
----------------------

The arrivals that the read-back check found in the hand-off of release 1.8
(run release_1_8b, with the parasitics of its 160 MHz sign-off run) are
listed below, in ns.

======  ===============  =============  ==============  ==============
Mode    Output           Arrival        Slow view       Fast view
======  ===============  =============  ==============  ==============
func    ``tx_valid``     late / early   3.531 / 3.005   1.422 / 1.300
shift   ``scan_out[2]``  late / early   3.145 / 3.003   1.331 / 1.264
======  ===============  =============  ==============  ==============

In the shift views the setup of ``scan_in[2]`` against ``clk_core`` is
-0.800 ns (slow) and -0.452 ns (fast), and its hold 1.185 ns and 0.611 ns,
since the clock reaches the first flop through the tree. The slow SPEF
carries 451.4 pF of wire and the fast one 354.7 pF. The views include the
spare table of the layout (``sts_top_spares.tsv``), which lists each spare
cell with its group and supply for metal-only changes at the chip level.

1.3  Scan shift view
--------------------

The chip needs timing views of the shift mode as well. In shift the chip
drives ``scan_in[7:0]`` from its test pins or from other blocks and takes
``scan_out[7:0]`` on at 25 MHz, and it must time those paths against the
setup and hold of the first flop of each chain and the clock-to-output of
the last one. The func view cannot serve, since it holds ``scan_en`` and
``scan_mode`` at 0 and bounds the scan ports by a plain maximum delay. The
shift views hold ``scan_mode`` at 1 and leave ``scan_en`` free with the
16 ns scan port budget, since it changes around every capture edge, so the
chip must hold ``scan_mode`` in its shift mode and time ``scan_en``.
The off mode needs no view of its own, because it times only the always-on
paths, which the func views hold with the same clocks and budgets.

2  Supplies
===========

The block has three supply nets, ``VDD_AON``, ``VDD_SW`` and ``VSS``, each
with its own grid on Metal5 and TopMetal1. The abstract gives the TopMetal1
straps as supply pins, and the chip joins each rail from TopMetal2 at the
taps below, which are the sign-off feed points. TopMetal2 is free over the
whole block.

============  ====  =========================================================
Net           Taps  Place
============  ====  =========================================================
``VDD_AON``   4     Lowest 300 um of the always-on column, at the south-west
``VDD_SW``    5     Centre and the four quarter points of the switched region
``VSS``       6     Two rows of three over the core
============  ====  =========================================================

The exact coordinates are in the sign-off sources of the block, which the
power grid stage writes, and in table 2.2. ``VDD_SW`` is switched by the
chip's external load switch under the handshake of ``pwr_off_req`` and
``pwr_good`` (interface document, Power sequencing).

2.1  Drop budget
----------------

The block specification allows a static drop of 2% on each rail at 1.25
times the power of STS reception. The drop of the block and that of the
chip's feed add, so the 2% is shared out between the two levels. Sign-off
computes the power of the workload itself, at the typical corner (1.2 V,
25 C), and the drop at that power, with each tap held at the ideal supply.
It applies no factor of 1.25. The drop is linear in current, so a figure at
1.25 times the workload is 1.25 times the figure at the workload.

Note that the locked sign-off limit of 1.6% at the workload is 2% at 1.25
times, which is the whole budget. The split below holds the block to less.
Its share is 0.75% at 1.25 times, about 1.8 times its worst measured drop
in release 1.3 (``VDD_SW``, 0.416% at 1.25 times the 160 MHz workload), and
the chip keeps the rest for its TopMetal2 feed from its
supply to the taps. The block's sign-off configuration holds it
to its share with a goal of 0.60% on the drop figure, because the locked
limit can't be tightened in a file that includes it.

The shares of each rail are given below, in percent of the supply.

=============  ==============  ================
Level          At workload     At 1.25 times
=============  ==============  ================
Block          0.60            0.75
Chip           1.00            1.25
Total          1.60            2.00
=============  ==============  ================

2.2  Drop and tap currents
--------------------------

The tables below are written by ``scripts/ir_taps.py`` from the output
folder of a sign-off run, and are refreshed after each release run with::

    python3 scripts/ir_taps.py RUN_FOLDER --run-name RUN --update doc/integration.rst

The current of a tap is the current that leaves its source node in the
sign-off ir check. A chip feed that reaches one tap alone may have the
resistance given, from the chip's supply to the tap, at the chip's share.

.. begin generated by scripts/ir_taps.py

.. generated by scripts/ir_taps.py from record43b_160, do not edit

The static drop of each rail in record43b_160 is given below, at the workload's power and at 1.25 times it.

===========  ====  ==========  ============  =========  ========  ============
Rail         Taps  Power (mW)  Current (mA)  Drop (mV)  Drop (%)  At 1.25x (%)
===========  ====  ==========  ============  =========  ========  ============
``VDD_AON``  4     2.06        1.72          1.45       0.121     0.151
``VDD_SW``   5     48.80       40.67         3.89       0.324     0.405
``VSS``      6     50.80       42.33         2.46       0.205     0.256
===========  ====  ==========  ============  =========  ========  ============

The current of each TopMetal1 tap is listed below. The feed resistance is the chip's share of 1.25% (15.0 mV) over the tap's current at 1.25 times, and the cut count follows from 10 mA for each TopVia2 cut in the technology LEF.

===========  ===  =======  ======  ============  =============  ==========  ====
Rail         Tap  x (um)   y (um)  Current (mA)  At 1.25x (mA)  Feed (ohm)  Cuts
===========  ===  =======  ======  ============  =============  ==========  ====
``VDD_AON``  1    36.60    86.34   0.09          0.12           128.89      1
``VDD_AON``  2    36.60    236.34  0.76          0.95           15.87       1
``VDD_AON``  3    72.60    86.34   0.12          0.15           97.52       1
``VDD_AON``  4    72.60    236.34  0.74          0.93           16.17       1
``VDD_SW``   1    960.60   618.03  6.36          7.96           1.89        1
``VDD_SW``   2    528.60   314.69  12.13         15.16          0.99        2
``VDD_SW``   3    1392.60  314.69  2.40          2.99           5.01        1
``VDD_SW``   4    528.60   921.38  11.98         14.97          1.00        2
``VDD_SW``   5    1392.60  921.38  7.78          9.73           1.54        1
``VSS``      1    330.60   314.69  10.68         13.35          1.12        2
``VSS``      2    942.60   314.69  4.61          5.77           2.60        1
``VSS``      3    1554.60  314.69  3.92          4.89           3.07        1
``VSS``      4    330.60   921.38  10.83         13.54          1.11        2
``VSS``      5    942.60   921.38  7.02          8.78           1.71        1
``VSS``      6    1554.60  921.38  5.30          6.63           2.26        1
===========  ===  =======  ======  ============  =============  ==========  ====

.. end generated by scripts/ir_taps.py

3  Clocks and resets
====================

``clk_core`` enters at the south-west corner, and its insertion delay to the
block's sinks is about 2.0 ns at the slow corner, which the timing views
carry. ``clk_smp`` enters on the west edge with the sample port and is
asynchronous to ``clk_core``. ``rst_n`` and ``pwr_good`` are asynchronous
inputs. ``rst_n`` is synchronized inside the block. ``pwr_good`` is
synchronized for the sequencer, but since revision 0x04 it also drives the
enable of all 73 clamps without a synchronizer, in every mode, so a low
pulse closes them for its length, in a round too. The chip must therefore
drive ``pwr_good`` from a register and never pulse it while ``VDD_SW`` is
in range (interface document, section 8.3). The port budgets of the
block specification are held in the constraints of each mode, counted from
the mean clock arrival at the port registers.

4  Abstract trial
=================

``make abstract-trial`` uses the abstract as a chip would. The router reads
the kit and ``sts_top.lef``, places the block in an empty die with 100.8 um
on each side (a whole number of track pitches, so the chip's tracks run on
the block's pins), and links the chip top of ``tests/cases/abstract_top``.
That top connects 12 block ports to chip pins on all four die edges. Two of
them stand on the far side of the die from their block pins, so their nets
must go round the block. The router then routes the signals on Metal2 to
Metal5, and each rail gets one TopMetal2 tap of 10 um with 3 x 3 TopVia2
cuts onto its TopMetal1 pin, at the rail's first sign-off source.

The trial fails on a router violation, an open net (the wire and pin shapes
of a net must form one piece), any wire or via over the block on Metal1 to
Metal5 outside the net's own pin, or a tap that misses its own pin or
touches another net's. ``make abstract-trial-bad`` runs it on a copy of the
abstract without its Metal1 to Metal5 obstructions and passes only when the
trial fails there on the keep-out.

The results on the abstract of release 1.8 (run release_1_8b) are listed
below. The router put one antenna diode beside the block, and the
open-net check takes the diode at its own pin.

=======================================  =============================  ===================================
Figure                                   Abstract                       Abstract without obstructions
=======================================  =============================  ===================================
Signal nets routed                       12                             12
Wire length, vias                        4,584 um, 22 vias              4,299 um, 18 vias
Router violations                        0                              0
Open nets                                0                              0
Shapes over the block off its pins       0                              13 (``pkt_in_data0`` on Metal4,
                                                                        straight across the block)
Taps on their own TopMetal1 pin          3 of 3                         3 of 3
Run time (two threads)                   under 1 s                      under 1 s
Verdict                                  pass                           FAIL, as required
=======================================  =============================  ===================================

The trial does not show that the chip can route a full set of 208 signal
pins, or route beside the block in congested channels. It checks no
antenna rule at the chip, no timing and no spacing from TopMetal2 to
chip wires other than the taps, and it runs no DRC deck on a merged GDS.
The taps are single points, so their drop is not analysed here.

5  Test
=======

``scan_mode`` and ``scan_en`` are held low in functional operation. Shift
runs at 25 MHz on eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of
729 to 972 flops in the release 1.6 layout. Chain 0 is always-on, chain 1
holds the ``clk_smp`` flops and chains 2 to 7 the switched ``clk_core``
flops. The shift timing views hold ``scan_mode`` at 1 and time ``scan_en``
(section 1.3).

Revision 0x03 added the secure test mode (block specification, section
8.2). In revision 0x04 the clamps are open in test mode only while
``pwr_good`` is high (block specification, section 7.2), and the test
program follows these rules:

- ``scan_mode`` may be raised with ``PD_SW`` off. The clamps stay closed
  and every clamped output reads 0, so chain 0 can be tested with the
  domain off.
- Change ``pwr_good`` in test mode only while ``scan_en`` is high, at least
  two shift edges before the next capture edge. The clamps open and close
  with it at once, ahead of always-on flops that capture their outputs.
  As in functional operation, ``pwr_good`` must be low whenever ``VDD_SW``
  is out of its range (interface document, section 8.3).
- Hold ``scan_en`` high for two ``clk_core`` edges before the first shift
  edge of either clock. The first edge arms the entry and the second sets
  the test flag, and no flop shifts before it. Every scan output reads 0
  until the flag is set.
- Start each session with a flush: zeros on every ``scan_in`` for more
  shift edges than the longest chain, after which every ``scan_out`` reads
  0. The testbench run ``scan_flush`` does this with 1,100 edges or more
  of each clock and 64 more edges of reads.
- After a power-up in test mode no switched flop is reset, because the
  switched reset follows ``rst_n`` alone in scan mode. The transmit pins
  and ``scan_out[7:1]`` are unknown from the rise of ``pwr_good``, and a
  flush made with the domain off leaves chains 1 to 7 unflushed. Load
  chains 1 to 7 for more shift edges than the longest chain (972) before
  any unload is compared.
- The secure set (the key, its copies, the cipher state and the polarity
  captures) is cleared at the entry and loads 0 in every capture cycle, so
  an unload after a capture shows 0 at its chain positions, and the
  patterns must expect 0 there.
- The fall of ``scan_mode`` after a session resets the block as ``rst_n``
  does, with ``PD_SW`` requested off. A ``scan_en`` pulse over one edge in
  scan mode clears the key of a running round and sets no flag.

Parts of revision 0x03 (release 1.4) need one more rule. Their clamps open
at the rise of ``scan_mode`` whatever the supply, so ``scan_mode`` must be
raised only with ``PD_SW`` powered and its power good seen, or the
unpowered outputs reach the always-on logic and the ports.
