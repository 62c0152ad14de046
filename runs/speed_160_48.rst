..
   ===========================================================================
   speed_160_48.rst  Speed grade 160 MHz of revision 0x02 at 48 taps
   ===========================================================================

######################################
Speed grade 160 MHz
######################################

1  Plan
=======

Release 1.3 is revision 0x02 with ``clk_core`` at 6.25 ns, laid out again
from the RTL in the outline, pins, pin order and TopMetal1 taps of release
1.2. The one GDS is judged at 160 MHz by the configuration ``sts_top_160``,
which includes the locked limits of the grade, and at 140 MHz by
``sts_top``, which includes the block specification's. Every port budget,
uncertainty and the sample clock keep their values in nanoseconds.

The budgets were derived again from the path records of releases 1.1 and
1.2 before any change (block specification, section 11.1). Every
``clk_core`` setup path loses 0.892 ns against 140 MHz. As they stood, the
request decode of release 1.2 to the response word (+0.380 ns) and the
response gate enable (+0.546 ns) would have failed, the CIR read select of
release 1.1 would have failed by 0.168 ns, and the SRAM read (+0.081 ns),
the read gate of the packet port (+0.039 ns) and the read words behind it
(+0.047 ns) kept under 0.1 ns. The plan named RTL remedies for the decode
and the packet gates, a flow change for the parasitics, and the SRAM clock
lead set after routing. A review of the plan against the two documents
alone worked 25 cases at both corners (design review, section 5).

2  Changes
==========

2.1  Constraints and configurations
-----------------------------------

The constraints of the func and off modes read the core period from
``CORE_PERIOD`` and stop if it is unset. Synthesis and the layout take it
from make (6.25 ns), and it is counted into every stage's stamp. The
configuration of each grade sets it for its modes. The 160 MHz
configuration reads a copy of ``design.json`` with the core clock at
6.25 ns, which ``make design-160`` writes, so that its bench runs at
``+period_ns=6.25``, while ``sts_top`` keeps 7.142 ns. The modes moved from
the shared file into the two configurations, and the goals of release 1.1
(power at most 63.2 mW, fast hold at least 0.05 ns in func and shift, IR at
most 0.60%) stay shared.

2.2  Parasitics as sign-off scales them
---------------------------------------

The first layout at 6.25 ns (run so160_a) used the flow of release 1.2,
which times at the nominal capacitance. It routed with +0.197 ns in the
flow, and sign-off read +0.148 ns (``tx_ready`` to
``u_tx_stream.queued[2]``) and +0.0606 ns of fast hold. Sign-off scales
the capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so
the flow read every long net lighter than sign-off and chose its repairs on
the wrong paths.

From placement on, every estimate now takes the platform's layer values
with the capacitance scaled the same way. The values are set for each scene
by name, because a corner's values do not reach the scenes of a further
mode. A trial on the clock tree database showed the shift scenes keeping the
nominal values with ``-corner slow`` alone, and the CIR read select's
arrival moving from 6.616 to 7.004 ns in every slow scene once set by
scene. The routed stages extract the DEF in a session of their own, with
the kit's rules and the technology LEF's cut resistances as sign-off does,
and every scene reads a copy of the SPEF with its corner's scale in
``*C_UNIT``.

2.3  Constraints read on the extracted wires
--------------------------------------------

The second layout (run so160_b) timed with the scaled capacitance. Its
flow read +0.172 ns and sign-off +0.1934 ns on the same path
(``pkt_out_ready`` to ``u_pkt_tx.rd_main_word[4]``). The port budgets count
from the mean clock arrival, which the constraints take when they are read.
The flow read them before the extraction, so its reference register sat at
2.320 ns against sign-off's 2.302 ns. The routed stage The routed stage reports and the
clock report now extract first and then read the constraints. On the same
database the flow then gave the figures below against sign-off's (run
flow_order).

=================================  ============  ============  ==========
Figure (func)                      Flow, ns      Sign-off, ns  Difference
=================================  ============  ============  ==========
Setup, slow corner                 +0.195        +0.1934       +1.6 ps
Hold, slow corner                  +0.302        +0.3011       +0.9 ps
Setup, fast corner                 +1.454        +1.4567       -2.7 ps
Hold, fast corner                  +0.080        +0.0812       -1.2 ps
=================================  ============  ============  ==========

The ECO stage still reads the constraints before its first extraction, so
its repairs see the port paths 18 ps pessimistic.

2.4  SRAM clock lead after routing
----------------------------------

The tree balances each SRAM clock channel's delay chain on placement
estimates, to leads of at least 0.20 ns (slow) and 0.12 ns (fast) on the
free switched registers, within a tolerance of 0.03 ns. After routing, on
so160_b, the channel of polarity banks 4 and 5 had 0.257 ns (slow) and
0.113 ns (fast). The ECO stage now measures every channel on the extracted
wires at both corners before its repair, and takes a delay buffer out of a
channel under either floor.

The first version (run lead_head, on so160_b's routed database) took out
the chain's first buffer, on the branch root. Rerouting the root net moved
the other channels' leads as well: the fast
lead of the channel of polarity banks 2 and 3 fell from 0.131 to 0.065 ns
in one round. The stage now takes out the chain's last buffer, beside the
channel buffer, and reroutes only the net that then reaches it. In one
round (run lead_tail) the short channel went to 0.352 and 0.154 ns, and the other five
kept their leads to the picosecond. The tree stage itself is unchanged.

2.5  No RTL change
------------------

With the flow changes above, every path for which the plan named an RTL
remedy met 6.25 ns with the RTL of revision 0x02 as it is. The RTL, the
model and the testbench are those of release 1.2, and the locked testbench
runs at both periods. The remedies stay in the plan as the fall-back, with
the corrections that the review made to them (rows S12 to S16).

3  Outline and pins
===================

The floorplan stage of release 1.1 already writes the outline, pins and
grid of release 1.2, which the ECO of that release kept. A pin table,
written by ``scripts/pin_table.py`` from release 1.2's final DEF (the ECO
layout of commit 2d234ac, rebuilt by ``make eco-layout`` at commit
fd274f8 and byte-identical with the release run's), now holds them: the die,
208 pins with their layer and box, the pin order on the north (70), south
(22) and west (116) edges, 110 TopMetal1 supply pin shapes and straps, and
the 15 sign-off taps. The floorplan check holds every placed layout to the
table. On the placed DEF of release 1.3 every line passed, and the PINS
section is byte-identical to release 1.2's. Its bad-input test fails on a
pin moved by one track, two pins swapped, a supply pin moved by 12 um and
a die grown by 0.48 um.

4  Before and after
===================

Release 1.2 (run release_1_2, commit 2d234ac) at 7.142 ns is set beside
release 1.3 at 6.25 ns and at 7.142 ns (runs record_160 and record_140 on
one layout, repeated by the release run release_1_3). Slack is in ns at the
slow corner unless stated, power in the bench's transmit fill window.

=====================================  ====================  ====================  ====================
Figure                                 Release 1.2, 7.142    Release 1.3, 6.25     Release 1.3, 7.142
=====================================  ====================  ====================  ====================
Setup, ``clk_core`` (func)             +0.380                +0.193                +1.085
Setup, ``clk_core`` (off)              +0.380                +0.287                +1.179
Setup, ``clk_smp``                     +3.581                +3.605                +3.605
Setup, asynchronous (recovery)         +1.567                +1.344                +2.236
Setup, path delay (crossings)          +4.398                +3.872                +4.764
Setup, fast corner, ``clk_core``       +2.314                +1.457                +2.349
Hold, fast corner (func, shift)        +0.0755               +0.0812               +0.0812
Hold, slow corner                      +0.278                +0.301                +0.301
Clock gating, worst enable             +0.546 (response)     +0.194 (read)         +1.086 (read)
SRAM read, worst                       +0.973                +0.306                +1.198
SRAM lead on free registers, slow      0.184 to 0.360        0.276 to 0.352        as at 6.25
SRAM lead on free registers, fast      0.046 to 0.118        0.131 to 0.154        as at 6.25
SRAM lead on capture registers, slow   not measured          0.134 to 0.288        as at 6.25
Insertion, skew of ``clk_core``        2.198, 0.444          2.297, 0.404          as at 6.25
Cells synthesized, placed              36,375, 45,652        36,546, 46,175        as at 6.25
Utilization, floorplan and final       51.5%, 54.76%         51.5%, 55.01%         as at 6.25
Standard-cell area, um2                838,441               845,021               as at 6.25
Wire length, um                        2,727,182             2,690,173             as at 6.25
Power, mW                              50.98                 52.32                 51.52
Power: clock, registers, logic,        8.98, 26.84, 9.88,    10.34, 27.72, 9.49,   9.56, 26.84, 9.83,
macros, mW                             5.29                  4.77                  5.29
IR drop: VDD_AON, VDD_SW, VSS          0.06%, 0.30%, 0.18%   0.07%, 0.33%, 0.19%   0.06%, 0.31%, 0.18%
Mutants, all and control draws         29 of 30, 17 of 20    27 of 30, 17 of 20    29 of 30, 17 of 20
=====================================  ====================  ====================  ====================

The cell counts are sign-off's. Synthesis at 6.25 ns gave 36,558 cells by
its own count, and 36,546 as sign-off counts them. The ECO figures of
release 1.2 (352 cells added, 318 removed) are not repeated, since release
1.3 is laid out again from the RTL. The power at 6.25 ns rose by 1.3 mW,
not by the period ratio. The likely reason, which was reasoned and not
measured unit by unit, is that the bench's fill window is bound by the
sample rate and most registers stay gated between their loads. The clock
tree grew the most (+1.36 mW at 6.25 ns against release 1.2), and the
macros use less, since the same reads fall in a shorter window.

The SRAM channel of polarity banks 4 and 5 lost one delay buffer in the
ECO stage, so its pins are the earliest sinks (1.893 ns), and the skew over
every ``clk_core`` sink, SRAM pins included, is 0.404 ns. The leads on the
capture registers are lowest at polarity banks 3 (0.134 ns) and 0.
The read of polarity bank 3 is the worst SRAM read (+0.306 ns), so its
wire is well under the 0.21 ns of release 1.1.

5  Cells
========

``make cell-report`` sets the routed netlist against its synthesis. Release
1.2's final netlist is set against release 1.1's synthesis, whose cells it
keeps, and its ECO cells fall under other.

=============================  ==================  ==================
Group                          Release 1.2         Release 1.3
=============================  ==================  ==================
Synthesized                    36,500              36,558
Routed                         45,664              46,187
Kept as synthesized            26,190              26,253
Resized (upsized)              277 (169)           475 (325)
Flops swapped to scan          7,457               7,457
Removed                        2,576               2,373
Hold buffers                   1,342               1,249
Repair buffers                 5,047               5,504
Port buffers                   202                 203
Clock tree                     1,555               1,689
Scan enable tree               1,491               1,551
Macro pin ties                 1,792               1,792
Antenna diodes                 5                   14
ECO cells (other)              306                 0
=============================  ==================  ==================

Repair at 6.25 ns with the scaled capacitance added 457 buffers and upsized
156 more cells than release 1.2, and hold repair needed 93 fewer buffers,
since the fast-corner SRAM lead now stands after routing. The clock tree
grew by 134 cells, 119 of them in the tree builder's own buffers (1,549
against 1,430), which sizes the tree on the scaled estimates, and 11
in the hand-built chains. The per-cell figures are in
``build/layout/cell_report.txt``.

6  Failed or not checked
========================

* Runs so160_a and so160_b were trials. The whole 140 MHz run on so160_b's
  layout (so140_b) passed every check but the record, whose figures had
  moved, and its last checks read a layout that the next trial had written
  into the same folder meanwhile, so it decides nothing.
* The flow measures the SRAM lead on the free switched registers, as the
  tree balances it. The lead on each macro's own capture registers is
  reported, not held to a floor, and the read of each macro is judged by
  sign-off's timing.
* The ECO stage reads the constraints before its first extraction, so its
  repairs see the port paths 18 ps worse than sign-off.
* The fall-back RTL remedies of the plan were neither written nor tried.
* Two mutants of the 30 that the 160 MHz bench misses are caught at 7.142
  ns; the project's own check for them is in the bench record.
