..
   ===========================================================================
   place_48.rst  First floorplan and placement at 48 taps
   ===========================================================================

######################################
Floorplan and placement at 48 taps
######################################

1  Run
======

The netlist of 48 taps (42,162 cells, 7,700 flops) went through
``make place``, ``make placed-timing`` and ``make place-check``. The outline
comes from the measured cell area, the scan growth of the swap and the
macro area at 53% utilization and a 3:2 aspect. Placement timing is at the
slow corner with the 5% derates and the setup and hold uncertainties of the
constraints, with ideal clocks and parasitics estimated from placement.

2  Floorplan
============

The floorplan stage derived the figures below.

=============================  ==============================
Figure                         Value
=============================  ==============================
Standard cells                 700,431 um2
Scan growth (7,698 flops)      111,767 um2
Macros                         597,865 um2
Core                           1,997.76 x 1,334.34 um
Die                            2,016.96 x 1,357.02 um
Utilization after the swap     52.9%
Always-on column               150.24 um wide, 34.5% full
Logic strip between zones      161.1 um high
=============================  ==============================

The macros stand flush with the east edge, the CIR column with the north
edge and the polarity columns with the south edge, in R0 and MX pairs
facing 100 um and 80 um channels. The floorplan check passed every rule of
utilization, outline, macros, halos, pins, domains and layers.

3  First placement
==================

In the first run the pin placer chose the pin positions within each span,
and the transmit flops were free. It gave the slack below, first before the
chains were stitched and then after.

======  ========  ==============  ==============  ===============
Mode    Clock     Setup WNS (ns)  Setup WNS (ns)  Hold WNS (ns)
                  unstitched      stitched        stitched
======  ========  ==============  ==============  ===============
func    clk_core  0.567           0.291           -0.570
func    clk_smp   2.958           3.050           0.237
shift   clk_core  33.425          21.078          -0.570
shift   clk_smp   34.946          22.098          0.237
off     clk_core  0.945           0.807           0.486
off     clk_smp   7.110           7.317           0.237
======  ========  ==============  ==============  ===============

The worst ``clk_core`` path ran from the transmit queue head to
``tx_data``, where an ``a22oi_1`` drove 90 fF of wire with a 1.27 ns slew::

    1    0.09    1.27    1.32    3.96 ^ u_sw._53291_/Y (sg13g2_a22oi_1)
    ...
                                  0.29   slack (MET)

The transmit flops had been placed beside the queue, about 1,050 um east of
their clamps, and the pin placer had packed all 18 transmit pins into 7 um
at the top of their span. The block specification places these flops at the
west edge of ``PD_SW`` beside their clamps, because no register follows the
clamp.

4  Fix
======

The placement stage now holds the 17 transmit output flops at the west edge
of ``PD_SW`` through global placement, each in the row of the pin that it
feeds, and then lets legalization move them. The floorplan stage spreads
each pin group evenly over its span in bit order, alternating between the
two layers of its edge, so that the sample pins lie 7.75 um apart and the
transmit pins 18.09 um apart. The results are below.

=========================================  =============  ==========
Figure                                     First run      Fixed
=========================================  =============  ==========
func ``clk_core`` setup WNS (ns)           0.291          0.801
func ``clk_core`` hold WNS (ns)            -0.570         -0.558
Hold failing endpoints (TNS, ns)           126 (-47.4)    124 (-45.2)
Transmit output slack (ns)                 2.08           2.79
``tx_ready`` input slack (ns)              1.82           1.62
Packet input slack (ns)                    0.81           1.40
Overflowing edges, trial global route      17             9
=========================================  =============  ==========

The transmit output slack is now set by the isolation enable, not by the
transmit flops. The final slack of every mode is below.

======  ========  ==============  ===============  ===============
Mode    Clock     Setup WNS (ns)  Hold WNS (ns)    Hold TNS (ns)
======  ========  ==============  ===============  ===============
func    clk_core  0.801           -0.558           -45.243
func    clk_smp   3.540           0.236            0
shift   clk_core  21.061          -0.558           -45.257
shift   clk_smp   22.004          0.236            0
off     clk_core  1.402           0.460            0
off     clk_smp   7.318           0.236            0
======  ========  ==============  ===============  ===============

No setup path fails, so no RTL was changed. The worst ``clk_core`` paths are
the transmit queue to ``tx_data`` (0.80 ns), the DRBG key schedule to
``key_sub_word`` (0.81 ns) and the first-path threshold product (0.87 ns).
Each crosses several hundred micrometres through small repair inverters,
which the repair after the clock tree can size up.

Hold fails on 124 endpoints in func and shift, all at SRAM data and address
inputs, which need 0.89 ns of hold at the slow corner::

    0.37    0.37 ^ u_sw.u_corr_fold.cir_wdata[26]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.89    0.94   library hold time
           -0.57   slack (VIOLATED)

This is the shortfall that the block specification covers with early SRAM
clocks and delay cells beside the macros, after the clock tree is built.

5  Congestion and picture
=========================

After placement the design has 48,291 cells (3,597 always-on, 44,694
switched) and 851,209 um2 of cells, 54.4% of the core. The channel densities
are 31% and 57% in the two CIR channels and 63% and 58% in the two polarity
channels. A trial global route (Metal2 to Metal5 at 30% adjustment) used
29%, 33%, 34% and 17% of Metal2 to Metal5. Its 9 overflowing edges lie at
the west mouths of the CIR channels (x 1,174 to 1,253 um) and in the DRBG
around (450 to 570, 260 to 295) um. The congestion estimate and the picture
show the densest logic in the south-west, around the DRBG, and a lightly
used strip between the macro zones.

6  Checks
=========

The placement check passed in every mode: every constraint query finds an
object, every endpoint is timed, bounded by a maximum delay or behind a
clock held by case analysis, the 12 macros are legal, the placement is
legal, and every supply pin is on its rail with all three grids connected.
The stitched, placed netlist was proved equal to the RTL with ``scan_en``
held low. The early sign-off run on the placed DEF passed its lock,
constrained, exceptions and sdc checks. The floorplan check failed on the
chain lengths only, which the scan chain record covers.

7  Not checked
==============

Clock tree, routing, hold repair and the fast corner were not run. The
congestion figures come from a trial global route outside the flow.
