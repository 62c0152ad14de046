..
   ===========================================================================
   scan_enable_48.rst  Scan enable timed in shift, built as a tree by region
   ===========================================================================

#####################################
Scan enable tree at 48 taps
#####################################

1  Runs
=======

The layout was built from the synthesized netlist at 48 taps through to the
GDS with ``make final eco-timing clock-report`` in a layout folder of its
own (run scan_enable_48, 4 threads in every stage, about 1.5 minutes from
placement on). The clamp check and the domain-off, reset and scan shift
simulations ran on its final DEF (``make checks``, 41 s), and the placed
netlist was proved equal to the RTL with ``scan_en`` held low. A sign-off
run with ``--only slack,electrical,clocks`` read the final DEF (run
signoff_scan_enable, 2 minutes), and a second one the same layout with
``--only sdc,constrained,exceptions``. The figures before the change are
those of the released layout, route_48_vias and signoff_release2.

2  Cause
========

The shift mode held ``scan_en`` at 1 by case analysis, and the func and off
modes hold it at 0, so no mode timed it. Its budget of 16 ns in and 0 ns
minimum against the 40 ns shift clock never applied, although ``scan_en``
falls before and rises after every capture edge. With no timing on the net,
placement and repair buffered it only for fanout and slew. The result was a
chain of ``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells 28 levels deep, in
which the slowest flop saw the enable 11.2 ns after the port. Timed with
the new constraints, the released layout shows::

    16.00   17.15 ^ input external delay
     0.26   17.41 ^ port_buffer11559/X (sg13g2_buf_1)
     0.25   17.66 v rebuffer8106/Y (sg13g2_inv_1)
    ...
     0.42   28.27 ^ rebuffer727/X (sg13g2_buf_1)
     0.00   28.27 ^ u_sw.u_corr_taps.acc_q[6][8]$_SDFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)

3  Fix
======

3.1  Constraints
----------------

The shift mode keeps case analysis on ``scan_mode`` alone, which is static
through a test. ``scan_en`` gets an input delay of 16 ns maximum and 0 ns
minimum against the mean arrival of ``clk_core`` and, added to it, of
``clk_smp``, since it reaches flops of both clocks and the test enables of
both clock gates. No new exception was needed. A path from the enable
launched on one clock into a flop of the other falls under the existing
one-period bound between the clocks. With ``scan_en`` free the shift mode
also times the capture paths at 40 ns. The func and off modes keep
``scan_en`` at 0.

3.2  Tree
---------

The tree is built in the placement stage, right after the chains are
stitched. At that point the sinks have their places, and the electrical
repair that follows has not yet buffered the net. The stage walks the net
from the port through any buffers and inverter pairs, takes these out, and
sorts the sinks (the ``SCE`` pins of scan flops and clock gates) into three
regions: the always-on column, the switched rows west of the macros, and
the channels between the macros. The channels start at the west halo edge
of the polarity or CIR zone, and the strip between the zones is split at
its middle.

In each region the sinks are cut into clusters of at most eight pins,
seven on average. Each cut goes to the widest gap of 10 um or more along
either side, so that no cluster straddles a macro. A buffer is placed at
the centroid of every cluster, and the buffers are clustered again, level
by level, until one region root drives them all. The port buffer stands at
the pin and feeds each region root in a straight line with a repeater
every 500 um. Cells in ``PD_SW`` join its group and draw from ``VDD_SW``,
and the others stay in the always-on column. Every cell of the tree and its
output net are marked dont_touch when the tree is built, so that none of
the later repairs buffers, sizes or removes them. The mark stays on in the
final database.

The placement stage reported the tree below::

    scan enable tree, aon: 733 sinks, 120 + 21 + 4 cells by level, and a root
    scan enable tree, west: 5608 sinks, 912 + 167 + 28 + 5 cells by level, and a root
    scan enable tree, channels: 1106 sinks, 194 + 37 + 6 cells by level, and a root
    scan enable tree, aon: 1 repeaters from the port
    scan enable tree, west: 2 repeaters from the port
    scan enable tree, channels: 4 repeaters from the port

The regions of the built tree are listed below. Depth counts the cells from
the port to a sink, the port buffer included.

==========  =====  ====================  ====  =========  =====  =====
Region      Sinks  Cells by level,       Root  Repeaters  Cells  Depth
                   leaves first
==========  =====  ====================  ====  =========  =====  =====
Always-on   733    120, 21, 4            1     1          147    6
West        5,608  912, 167, 28, 5       1     2          1,115  8
Channels    1,106  194, 37, 6            1     4          242    9
Port        -      -                     -     -          1      -
==========  =====  ====================  ====  =========  =====  =====

Leaves are ``sg13g2_buf_2``, the next levels ``sg13g2_buf_4``, ``_8`` and
``_16``, the roots and the port buffer ``sg13g2_buf_16``, and the repeaters
``sg13g2_buf_8``. The same 1,505 cells, all still marked, were found on the
net after the clock tree, routing, ECO and finish stages.

4  Results
==========

The tree figures below were measured on each ECO database with the flow's
stored extraction of the shift mode, one corner at a time. Insertion runs from
the port to the sinks.

==================================  ===============  ================
Figure                              Before (release  After
                                    layout)          (scan_enable_48)
==================================  ===============  ================
Cells on the net                    1,301            1,505
Levels                              28               6 to 9
Insertion, slow corner (ns)         1.124 to 11.152  0.941 to 2.017
Insertion, fast corner (ns)         0.465 to 4.671   0.424 to 0.931
Worst slew, slow corner (ns)        1.127            0.265
==================================  ===============  ================

The shift-mode slack by kind of path is listed below, in ns, from the same
measurement. The scan enable paths start at ``scan_en``, the capture paths
end at the ``D`` pins and the shift paths at the ``SCD`` pins of the scan
flops. The released layout is timed here with the new constraints.

===================  ======  ===============  ================
Paths                Corner  Before,          After,
                             setup / hold     setup / hold
===================  ======  ===============  ================
Scan enable          slow    11.309 / 1.223   19.901 / 1.069
Scan enable          fast    18.692 / 0.447   22.129 / 0.487
Capture              slow    34.027 / 0.402   33.895 / 0.433
Capture              fast    37.409 / 0.145   37.389 / 0.110
Shift                slow    21.319 / 0.362   21.544 / 0.337
Shift                fast    22.799 / 0.125   22.920 / 0.087
===================  ======  ===============  ================

The worst scan enable setup path runs on ``clk_core`` into a ``clk_smp``
flop under the one-period bound between the clocks. Hold on the enable
needs no repair, because its input delay counts from the mean clock
arrival at the registers, so the 2 ns of clock insertion is on both sides
of the check. The repairs of the clock, routing and ECO stages still read
the shift mode beside func.

The sign-off runs passed every item of slack (60), electrical (28), clocks
(21), sdc (30), constrained (26) and exceptions (3). Their worst slack by
mode is listed below, in ns, against the release run.

======  ======  ==================  ======================
Mode    Corner  signoff_release2,   signoff_scan_enable,
                setup / hold        setup / hold
======  ======  ==================  ======================
func    slow    1.014 / 0.174       0.982 / 0.215
func    fast    2.419 / 0.051       2.409 / 0.027
shift   slow    21.171 / 0.174      19.812 / 0.215
shift   fast    22.865 / 0.051      22.201 / 0.027
off     slow    1.082 / 0.333       1.205 / 0.332
off     fast    2.475 / 0.111       2.498 / 0.110
======  ======  ==================  ======================

The worst hold in both runs is the removal check from
``u_pwr_seq.sw_rst_n_q`` to the switched reset synchronizer of
``clk_core`` at the fast corner. Its launching flop sits behind the
always-on delay chain, which the branch balance built with 10 buffers in
this run and with 11 in the release run, so the check lost 0.024 ns. The
flow's own timing of the ECO stage read 0.053 ns on that path.

The clock tree report passed (insertion 2.023 ns, skew 0.320 ns, 1,306
clock cells in their own regions), and so did the floorplan check, the
placement checks of all three modes, the clamp check and the domain-off,
reset and scan shift simulations (8 chains, 0 wrong bits).

5  Not checked
==============

The whole sign-off command was not run, so DRC, LVS, IR drop, antennas and
the record check have not seen this layout. The routed tree figures come
from the flow's extraction with one corner loaded at a time, and not from
sign-off's parasitics. The shift simulation runs without delays, so the
enable's timing is covered by static timing alone. A hold miss on a scan
enable path could not be repaired by the flow, because the tree's nets are
marked. None occurs today, with 0.487 ns left at the fast corner.
