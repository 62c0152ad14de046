..
   ===========================================================================
   route_48.rst  Repair, routing, ECO and final views at 48 taps
   ===========================================================================

########################################
Routing of sts_top at 48 taps
########################################

1  Run
======

``make routed`` ran the clock tree, global route, detailed route, ECO and
finish stages from the placed database, with timing at the slow and fast
corners after each clocked stage (``make cts-timing route-timing
eco-timing``). The stages repair the func mode with the shift mode as a
second mode, at both corners, with a hold margin of 0.10 ns. Signals route
on Metal1 to Metal5. The routed stages are timed on wires extracted with the
platform's rules. A partial sign-off run (placement, grid, macros, routing,
antenna, corners, parasitics, slack, clocks, electrical) read the final DEF.

2  Findings
===========

2.1  Repair undone by rerouting
-------------------------------

On the first global route (64 taps) the repair met setup by 1.14 ns, but
once its nets were routed again the design missed by 0.49 ns. One gate of
the CIR read select drove 0.19 pF through a detour::

    1    0.19    2.45    1.86    5.71 ^ u_sw._37279_/Y (sg13g2_a22oi_1)
                                -0.49   slack (VIOLATED)

The global route stage now repeats repair while setup or hold fails on the
new routes. One round has sufficed in every run since.

2.2  Hold into the CIR data inputs
----------------------------------

The first routed layout at 48 taps missed hold by 0.095 ns at the slow
corner, on ``A_DIN[59]`` of CIR banks 0 and 1, which need 0.92 ns. The
global-route estimate had read this path 0.2 ns longer. A first ECO, one
hold repair with a margin of 0.05 ns, added 96 cells and ended at -0.140
ns on ``A_DIN[51]``: the repair had timed the nets it split with their old
extraction. The ECO stage now routes and extracts after each round, with
the 0.10 ns margin, and reached 0.214 ns (slow) and 0.111 ns (fast) with
517 new cells.

2.3  Scan input hold in shift
-----------------------------

That layout still missed hold in shift by 0.049 ns at the fast corner,
from ``scan_in[2]`` straight into the SCD pin of the first flop of chain 2,
because only the func mode was repaired. The clock, global route and ECO
stages now repair the shift mode as well.

2.4  Sign-off electrical check
------------------------------

The first partial sign-off passed every check but electrical::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_sw.u_cir_bank0.dout[58]$_DFF_P_/Q 318.6 fF (at most 300)
    fail port_buffers: 65 ports meet logic with no buffer or pad between

The capture register's net was estimated lighter than it was extracted, and
the packet ports had lost the buffers that placement gave them. The clock
stage now puts a buffer on every switching port and the repairs keep them.
Global-route repair keeps 10% of the slew and capacitance limits in hand,
and the ECO stage runs when a limit fails on the extracted wires.

3  Routing
==========

The global route of the last run used 37%, 32%, 32% and 17% of Metal2 to
Metal5. No gcell edge exceeds its real capacity, while 22 edges exceed the
capacity left after the detailed-routing reserve (50% on Metal2, 40% on
Metal3, 15% above) by one track each, at the mouth of the CIR channel
between banks 2 and 3 and in the DRBG near (475, 317) um. The detailed
router started with 16,987 markers and cleared them in its first
iteration. It cured 166 antenna violations with 178 jumpers and 2 diodes,
and ``check_antennas`` then found none. After the ECO the layout has
2,786,268 um of wire and 382,043 vias, with no router marker and no antenna
violation, and the finish stage placed 87,031 filler cells
(``sg13g2_fill_1`` to ``_8``, no decap).

4  Timing
=========

The table gives the worst slack in ns of each mode and corner after the
tree and after the ECO stage of the last run. No endpoint fails, so every
TNS is 0. The routed layout came to the ECO with 0.019 ns of hold at the
fast corner, under the stage's floor of 0.05 ns, and one round added 304
hold cells.

======  ======  =============  ============  =============  ============
Mode    Corner  Setup, tree    Hold, tree    Setup, ECO     Hold, ECO
======  ======  =============  ============  =============  ============
func    slow    1.157          0.168         1.103          0.333
func    fast    2.390          0.100         2.417          0.112
shift   slow    20.641         0.168         21.413         0.333
shift   fast    22.385         0.097         22.839         0.112
off     slow    1.184          0.340         1.145          0.333
off     fast    2.425          0.115         2.440          0.112
======  ======  =============  ============  =============  ============

The partial sign-off passed all eight checks that it ran, on the layout
before the last ECO and on the final one. The figures are below.

=======================  ===============  ===============
Figure                   Before last ECO  Final
=======================  ===============  ===============
Setup slack (ns)         1.116            1.004
Hold slack (ns)          0.045            0.101
Flow setup, hold (ns)    1.121, 0.041     1.103, 0.112
Router violations        0                0
Port skew (ns)           0.069            0.079
Clock-pin slew (ps)      56               58
Cells, cell area (um2)   49,071, 848,720  49,370, 851,316
=======================  ===============  ===============

Sign-off reads setup 0.1 ns lower than the flow because it scales the
nominal extraction to maximum RC at the slow corner. Its DRC check passed on
the final GDS in 22.5 minutes with no marker, and its LVS check passed all
11 items in 6.5 minutes, both with the SRAMs as black boxes and DRC without
density.

5  Run times
============

The stages took the times below on four shared cores.

==================  ========
Stage               Time
==================  ========
Clock tree          52 s
Global route        36 s
Detailed route      26 s
ECO, no round       8 s
ECO, one round      25 s
Finish and GDS      7 s
Timing, 3 modes     15 s
Partial sign-off    7 min
Sign-off DRC        22.5 min
Sign-off LVS        6.5 min
==================  ========

6  Not checked
==============

IR drop, power, metal density and the stricter antenna deck were not run.
Both corners use one extraction at nominal RC in the flow, while sign-off
scales it for maximum and minimum RC.
