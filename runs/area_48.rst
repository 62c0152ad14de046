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

The entries of the congestion report are listed below by place. The global
router counts 50 edges over the reserve by 52 tracks, and its report lists
45 entries.

==============================================================  =======  ======
Place                                                           Entries  Tracks
==============================================================  =======  ======
``drbg_aes`` cipher logic, x 300 to 425 um, y 230 to 390 um     27       33
Mouths of the strip and CIR channels, x 920 to 1,060 um         8        9
Always-on column                                                6        6
Logic at x 310 to 340 um, y 750 to 810 um                       4        4
==============================================================  =======  ======

3  Layout
=========

The placement of run t4 fills 60.7% of the core at the floorplan and 65.0%
at the end (847,050 um2 of cells, fill aside). The always-on column ends at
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

4  Release 1.5 against release 1.6
==================================

The figures of both releases at both grades are listed below. Release
1.5's come from release_1_5 and its path reports, release 1.6's from
record16b_160 and record16b_140, the project's path and clock reports on
the same layout, and the cell report of run t4. Slack is at the slow corner
for setup and at the fast corner for hold.

=================================  ======================  ======================  ======================  ======================
Figure                             Release 1.5, 160 MHz    Release 1.6, 160 MHz    Release 1.5, 140 MHz    Release 1.6, 140 MHz
=================================  ======================  ======================  ======================  ======================
Die area                           2,693,513 um2           2,289,579 um2           as at 160 MHz           as at 160 MHz
Core utilization, floorplan, end   51.5%, 55.1%            60.7%, 65.0%
Logic region fill at the end       44.8%                   58.5%
Always-on column at the end        39.3% (150 um)          69.0% (96 um)
Channels at the end                34 to 67%               36 to 80%
Wire length (sign-off)             2.746 m                 2.539 m
Cells, spares aside                45,442 (841,774 um2)    45,928 (845,621 um2)
Repair and port buffers            5,746 (41,278 um2)      5,848 (41,903 um2)
Hold buffers                       820 (8,364 um2)         1,139 (8,713 um2)
Clock tree cells                   1,510 (29,092 um2)      1,603 (30,738 um2)
Scan enable tree                   1,488 (15,742 um2)      1,517 (16,052 um2)
Power                              51.48 mW                51.01 mW                50.82 mW                50.28 mW
Power: clock, registers            9.44, 27.89 mW          9.19, 27.77 mW          8.75, 27.05 mW          8.52, 26.91 mW
Power: logic, macros               9.37, 4.77 mW           9.29, 4.77 mW           9.73, 5.29 mW           9.56, 5.29 mW
Setup: clk_core (func)             +0.192 ns               +0.169 ns               +1.084 ns               +1.061 ns
Setup: clk_smp, asynchronous       +3.579, +1.096 ns       +3.266, +1.031 ns       +3.579, +1.988 ns       +3.266, +1.923 ns
Setup: path delay                  +1.149 ns               +1.593 ns               +2.041 ns               +2.485 ns
Setup: gating, SRAM read           +0.229, +0.419 ns       +0.169, +0.348 ns       +1.121, +1.311 ns       +1.061, +1.240 ns
Hold: clk_core, clk_smp (fast)     +0.100, +0.101 ns       +0.101, +0.101 ns       as at 160 MHz           as at 160 MHz
Hold: asynchronous (fast)          +0.227 ns               +0.126 ns
Insertion, skew of clk_core        2.248, 0.466 ns         2.194, 0.419 ns
IR: VDD_AON, VDD_SW, VSS           0.07, 0.33, 0.20%       0.12, 0.30, 0.22%       0.06, 0.31, 0.18%       0.10, 0.29, 0.21%
Global route: over capacity        0                       0
Global route: over the reserve     15 edges, 16 tracks     50 edges, 52 tracks
DRC, LVS                           0, clean                0, clean                0, clean                0, clean
Mutants, control                   24 of 30, 16 of 20      24 of 30, 16 of 20      24 of 30, 16 of 20      24 of 30, 16 of 20
=================================  ======================  ======================  ======================  ======================

The denser layout spent margin in three places. The clock gating check of
the packet port's read gate (``pkt_out_ready`` through the request decode
to ``u_pkt_tx.u_cg_read``) is now the worst setup path, at +0.169 ns
against +0.229 ns; its cause was not analysed beyond the path report. The
SRAM read of CIR bank 3 is +0.348 ns against +0.419 ns at CIR bank 2 in
release 1.5. The path report gives the SRAM clock lead on the mean of the
switched registers as 0.217 to 0.342 ns slow against 0.294 to 0.370 ns,
and a smaller lead leaves the read less time. The always-on rail drops
0.12% against 0.07%, because the 96 um column holds two TopMetal1 straps of
``VDD_AON`` where the 150 um one held four (the pin tables of both
outlines). Fast hold, the drop on ``VDD_SW``, the wire and the power are no
worse, and the repair added 319 more hold buffers.

5  Checks
=========

``make signoff`` in a clean worktree of the release commit 968715f (run
release_1_6, 78 minutes) rebuilt the layout from synthesis, whose DEF came
out byte for byte equal to that of run t4, on which record16b_160 and
record16b_140 were run at 02b2f32. The command under the release bars gave
SIGNOFF FAIL at both grades with 29 checks passed and the mutant check
failed (24 of 30 against 26), the record and goals passing. The steps gave
30 passed and 2 failed, as listed below.

====================================  =====================================================
Steps                                 Result in release_1_6
====================================  =====================================================
commands                              FAIL on the mutant check alone, at both grades
equivalence, cell report              PASS
checks and checks-bad                 PASS, every broken input failing
power cycle and its broken input      PASS
clock report and its broken inputs    PASS (insertion 2.194 ns, skew 0.419 ns)
floorplan and floorplan-bad           PASS, a strip without rows among the broken inputs
path reports at 160 and 140 MHz       PASS
hand-off and its broken copy          PASS
abstract trial and its broken input   PASS
gate watch, secure clear and watch    PASS, with their broken inputs
spare check and its broken inputs     PASS
clamp case and clamp-case-bad         PASS; the copy with revision 0x03's enable fails
glitch-case                           FAIL, the locked bench's probe (below)
glitch-case-bad                       PASS
glitch-root-case and its broken run   PASS; the +iso_low run fails with 170 enable edges
====================================  =====================================================

Two project checks failed on this layout before the release run (run
devcheck2). The abstract trial read the router's diode on ``smp_valid`` as
an open net, because its open-net check took every instance pin at the
block's origin. The check now takes any other pin at its own box, and the
trial passes. The locked bench of the clamp enable names the root of the
enable tree by the net ``_0097_`` of the release 1.5 netlist. Here that net
is the o21ai output, the inverse of the enable, and repair split the
enable's inverter into 14, so three of the bench's checks fail on the
polarity while its checks of the 74 enable pins and the clamp outputs pass.
The bench is held as it is and the miss is listed in signoff/pending, and
the stand-in runs a copy of the bench on the common node of the enable's
drivers (``~_0097_``).

Not run or not checked: the global route's edges over the reserve are
listed, not judged, and no DRC deck checks metal density. The placement
setting was chosen from three routed layouts and no other. The power of
runs t3 and t4 was measured with ``--only power,goals``, that of t2 by its
whole run.
