..
   ===========================================================================
   cts_48.rst  Core clock tree, branch balance and SRAM lead
   ===========================================================================

####################################
Clock tree of sts_top at 48 taps
####################################

1  Run
======

``make cts`` builds the clock trees on the placed database, ``make
clock-report`` measures the core clock at the slow corner, and the routed
figures come from the same report on the routed and ECO databases with
extracted wires. Latency is taken midway between the early and the late
arrival, so the 5% derates cancel. The first runs used the netlist of 64
taps (7,470 core clock sinks), the last ones the netlist of 48 taps (6,561
sinks).

2  Structure
============

The core clock gate ``u_cg_core_sw`` is moved beside the ``clk_core`` pin.
A root buffer at the pin drives the gate and the always-on branch. Five
``sg13g2_buf_16`` carry the gated clock from the corner to the tap point at
the west end of the strip between the macro zones, (1,122, 762) um in the
last floorplan. The tree builder then builds three trees with a skew bound
of 0.20 ns and leaf clusters of eight: the always-on registers, the
switched registers from the tap point, and the ``clk_smp`` write side. The
always-on branch waits behind a chain of ``sg13g2_buf_2`` for the gate and
trunk of the switched branch.

The SRAM clock pins leave the register tree. Their branch starts one trunk
buffer ahead of the tap point, with a ``sg13g2_buf_16`` there and one
``sg13g2_buf_8`` in each of the six channels, which drives the two macros
that face it. A delay chain ahead of each channel buffer sets the lead of
its SRAMs on the mean of the switched registers, 0.20 ns by target.

3  Findings
===========

3.1  SRAM branch seen by the tree builder
-----------------------------------------

With the SRAM branch built before the tree, the builder balanced the
registers against the slow star net of that branch, and the switched tree
grew from 0.97 to 1.79 ns below the tap point. The branch is now built
after the tree, from pins that were taken off the register nets.

3.2  One chain for all SRAMs
----------------------------

A single chain ahead of the SRAM root left the macros spread over 0.28 ns,
because the channels lie 460 to 1,280 um from the tap point. The earliest,
CIR bank 3, ran 0.32 ns ahead of the register mean. A chain for each
channel brought the spread down to 0.07 ns.

3.3  Estimates against routed wires
-----------------------------------

At the tree stage the 64-tap run passed, but after routing it failed::

    always-on registers     731    2.332    2.344    2.359
    switched registers     6727    2.005    2.058    2.166
    SRAM clock pins          12    1.559    1.677    1.819
    FAIL skew 0.800 ns, at most 0.600

The always-on branch is cell delay and lost only 0.08 ns, while the trunk
and the SRAM root net, priced on the default layers at placement, were
routed on Metal4 and Metal5, and the switched registers and SRAMs came out
0.39 and 0.58 ns earlier than estimated. The trunk and the SRAM root now
carry a layer rule for Metal4 and Metal5 from the tree stage on, and the
global route stage sizes every chain again on the global routes before
detailed routing. In the last run the always-on chain kept its 11 buffers
there and three of the six SRAM chains lost one.

4  Results
==========

The figures below are at the slow corner, from the clock tree report.

=========================  ===========  ===========  ===========  ===========
Figure (ns)                64 taps,     64 taps,     48 taps,     48 taps,
                           routed,      routed,      tree stage   routed and
                           first        fixed                     ECO
=========================  ===========  ===========  ===========  ===========
Always-on registers, mean  2.344        2.054        1.965        1.894
Switched registers, mean   2.058        2.063        2.002        1.893
SRAM clock pins            1.56-1.82    1.84-1.93    1.79-1.84    1.67-1.75
Insertion (latest sink)    2.359        2.182        2.056        1.976
Skew over all sinks        0.800        0.341        0.269        0.306
Result                     fail         pass         pass         pass
=========================  ===========  ===========  ===========  ===========

At 48 taps the SRAM clocks lead the switched registers by 0.14 to 0.22 ns
after routing. Every one of the 1,351 clock cells lies in its own domain's
region and draws from that domain's rail, and every sink is clocked.
``make clock-report-bad`` runs the report with a skew bound of 0.05 ns and
sees it fail (``FAIL skew 0.309 ns, at most 0.050``).

5  Not checked
==============

The report covers the slow corner only. The fast corner and the typical
clock-pin slew were left to the sign-off clocks check, which passed on the
routed 48-tap layouts (port skew at most 0.069 ns, clock-pin slew 56 ps).
The sign-off figure ``clock_skew_ns`` read 0.94 ns; it is no bar of the
check and is not the sink spread above, which ``report_clock_skew``
exceeds too, since it pairs the clock gate's pin at the root with its
enable register at the leaves (2.0 ns).
