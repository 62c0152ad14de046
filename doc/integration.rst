..
   ===========================================================================
   integration.rst  Chip integration notes of sts_top
   ===========================================================================

##################################
Crabapple-STS integration notes
##################################

1  Views
========

``make handoff`` writes the views of the routed block into
``build/layout/handoff``. The chip top takes the GDS, the abstract LEF, the
Liberty timing views of the func mode at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners, the netlist with and without supply pins, the SPEF
of both corners, the SDC of the func, shift and off modes and the UPF. The
timing reports of every mode and corner come with them. The static IR
reports of the three rails come from the whole sign-off run
(``build/signoff/sts_top/ir``).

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
power grid stage writes. ``VDD_SW`` is switched by the chip's external load
switch under the handshake of ``pwr_off_req`` and ``pwr_good`` (interface
document, Power sequencing). The block's static drop at the workload is at
most 0.415% of the supply on any rail. In a hierarchy the chip's own drop
adds to it, so the 2% limit of the block specification is shared out
between the levels.

3  Clocks and resets
====================

``clk_core`` enters at the south-west corner, and its insertion delay to the
block's sinks is about 2.0 ns at the slow corner, which the timing views
carry. ``clk_smp`` enters on the west edge with the sample port and is
asynchronous to ``clk_core``. ``rst_n`` and ``pwr_good`` are asynchronous
inputs and are synchronized inside the block. The port budgets of the
block specification are held in the constraints of each mode, counted from
the mean clock arrival at the port registers.

4  Test
=======

``scan_mode`` and ``scan_en`` are held low in functional operation. Shift
runs at 25 MHz on eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of
731 to 970 flops. Chain 0 is always-on, chain 1 holds the ``clk_smp`` flops
and chains 2 to 7 the switched ``clk_core`` flops, so the switched domain
must be on while chains 1 to 7 shift.
