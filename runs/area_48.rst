..
   ===========================================================================
   area_48.rst  Area recovery of release 1.6 at 48 taps
   ===========================================================================

######################################
Area recovery
######################################

1  Plan
=======

Release 1.6 is revision 0x04, the function of release 1.5, laid out again
from synthesis on a die of at most 2,290,000 um2 at about 3:2, and judged
at 160 MHz and 140 MHz from one GDS. The outline of releases 1.2 to 1.5
(2,693,513 um2) had been sized at 53% before clock gating and ended at
55.1%, with an always-on column 34.5% full and rows north and south of the
logic nearly empty. The RTL is unchanged, so synthesis gives the netlist
of revision 0x04 (36,335 cells, 642,778 um2 before the scan swap). The bars
are the limits of each grade and the goals of release 1.5: die area at most
2,290,000 um2, power no higher than release 1.5's at each grade, fast hold
at least 0.05 ns in func and shift, and IR at most 0.60% on each rail.

2  Outline and arrangements
===========================

The outline, the always-on column, the macro column and its halos, the
channels, the strip, the density limit of the logic region and the
placement setting are derived in the block specification (section 9.7).
The core is 3,819 sites by 321 rows (1,833.12 x 1,213.38 um) in a die of
1,852.32 x 1,236.06 um, 2,289,579 um2. The height of the macro column of
releases 1.2 to 1.5 (1,273.2 um) does not fit it, and the height came from
the SRAM back edges, which carry no pins, and from CIR channels of 90 um.

Each arrangement was judged at global route, from the worst paths, the
congestion report and the layout picture, on the same outline, and the
ones that routed by their power too.

Run t1 kept only 5 um of halo at the back edges and at the sides, with the
polarity columns 10.08 um apart. The global route left 1,549 gcell edges
over the detailed-routing reserve by 2,626 tracks, none over capacity, and
the tightest area at 133% of what detailed routing can fill. The edges lay
in two places: at the west mouths of the zones (x 1,000 to 1,100 um, y 600
to 900 um), where the fold, correlator and window nets turn into the strip
and the CIR channels past cells packed up to the macro corners, and in the
10 um gap between the polarity columns and along the die margin east of
them, where the nets between the upper and lower polarity channels run on
Metal2 and Metal4, which the macros block. Setup after repair was +0.06 ns.

Run t2 kept 20 um at the sides and put the polarity columns 40.32 um apart
again, as in releases 1.2 to 1.5, and kept 5 um only at the back edges,
which hold the height. The same global route left 45 edges over the
reserve by 56 tracks, none over capacity, with the tightest area at 94%.
It routed with setup +0.112 ns and fast hold +0.101 ns, and the sign-off
command on both configurations (runs record16_160 and record16_140) passed
every check but the goals and the mutant row: the power was 52.25 and
51.53 mW against release 1.5's 51.48 and 50.82 mW.

The power was compared by group and by instance with release 1.5 at 140
MHz. The clock group rose by 0.52 mW, all of it in the switching power of
the tree (6.66 against 6.16 mW), and the data wires by about 0.2 mW. At a
placement setting of 0.62, the least that the always-on column allows, the
placer had spread the switched cells over the whole region, 51.8% full,
and the tree builder's estimate of the clock wire was 215 mm against 205 mm
in release 1.4, 52.5 mm of it in the tree of the 1,933 free switched
registers (46.0 mm in release 1.4). Runs t3 and t4 raised the setting to
0.70 and 0.78 and kept everything else.

===============================  =================  =================  =================
Figure                           t2 (0.62)          t3 (0.70)          t4 (0.78)
===============================  =================  =================  =================
Placed wire (HPWL)               2.034 m            2.008 m            1.865 m
Clock tree wire, estimate        215.5 mm           203.5 mm           186.5 mm
Global-route wire                3.83 m             3.74 m             3.51 m
Edges over the reserve           45 (56 tracks)     96 (102 tracks)    50 (52 tracks)
Tightest area                    94%                100%               108%
Routed setup at 6.25 ns          +0.112 ns          +0.205 ns          +0.170 ns
Routed fast hold                 +0.101 ns          +0.101 ns          +0.101 ns
Power, 160 and 140 MHz           52.25, 51.53 mW    51.76, 51.02 mW    51.01, 50.28 mW
Clock group at 160 MHz           10.05 mW           9.76 mW            9.19 mW
===============================  =================  =================  =================

The power of t3 and t4 comes from ``signoff run --only power,goals`` on
their routed layouts, that of t2 from its whole run. Run t4 meets both
power goals with 0.47 and 0.55 mW to spare and was kept. The global route
of t1 is listed below beside that of t4.

===========================  =====================  =====================
Figure at global route       t1                     t4
===========================  =====================  =====================
Edges over the reserve       1,549 (2,626 tracks)   50 (52 tracks)
Edges over capacity          0                      0
Tightest area                133%                   108%
Setup before, after repair   -0.83, +0.06 ns        +0.02, +0.08 ns
Hold after repair            +0.09 ns               +0.10 ns
Wire                         3.81 m                 3.51 m
===========================  =====================  =====================

The gcell edges of run t4 that exceed the reserve are drawn below
(``scripts/congestion_map.py`` on the global route's congestion report,
which lists 45 entries), with the always-on column in light blue and the
SRAMs in green. Most lie upright in the cipher logic of ``drbg_aes`` in the
south-west of the switched region, which the denser placement packs, and a
few in the always-on column and at the mouths of the strip and the CIR
channels, each by one or two tracks.

.. image:: ../doc/images/congestion_1_6.png
   :width: 463

3  Layout
=========

The placement of run t4 fills 60.7% of the core at the floorplan and 65.0%
at the end (847,047 um2 of cells, fill aside). The always-on column ends at
69.0%, the logic region outside the channels at 58.5% (55.6% as placed),
and the channels at 36 to 80%, the fullest being polarity channel 0/1. The
ten always-on and 22 switched spare groups were placed by count. Detailed
routing ended with no violation and no antenna violation, and so did the
ECO stage's rounds. The flow's timing of the routed layout, with sign-off's
parasitics, is listed below.

=========  =========  ======  ======  =====
Mode       Corner     Setup   Hold    Fails
=========  =========  ======  ======  =====
func       slow       +0.170  +0.280  0
func       fast       +1.440  +0.101  0
shift      slow       +17.56  +0.280  0
shift      fast       +21.44  +0.101  0
off        slow       +0.206  +0.328  0
off        fast       +1.478  +0.100  0
=========  =========  ======  ======  =====

The clock report gives an insertion of 2.194 ns and a skew of 0.419 ns for
``clk_core`` over every sink (release 1.5: 2.248 and 0.466 ns). The SRAM
clock lead is held as in release 1.4: the lead of every SRAM lies between
0.248 and 0.373 ns slow and 0.123 and 0.163 ns fast, above the floors of
0.20 and 0.12 ns.

The layout picture of run t4 is the one at the head of the README.
