..
   ===========================================================================
   handoff_48.rst  Hand-off views of the signed-off layout at 48 taps
   ===========================================================================

########################################
Hand-off views of sts_top at 48 taps
########################################

1  Run
======

``make routed`` rebuilt the signed-off layout in its own build folder. The
final DEF, netlist, database and ECO parasitics came out byte for byte equal
to those that sign-off read. The GDS differs only in the dates of its
library and cell records. ``make handoff`` then wrote the views below into
``handoff/`` of the layout folder and read them back. It took 17 s on the
shared machine, with four threads, and 1 s when nothing had changed.

The views are listed below.

==================================  =============================================================
File                                Content
==================================  =============================================================
``sts_top.gds``                     Copy of ``final.gds``
``sts_top.v``                       Copy of ``final.v``, without supplies or fillers
``sts_top.pg.v``                    Same netlist with ``VDD_AON``, ``VDD_SW`` and ``VSS`` on
                                    every cell and port
``sts_top.lef``                     Abstract: signal pins on Metal2 to Metal5, the TopMetal1
                                    straps as supply pins, Metal1 to TopMetal1 obstructed over
                                    the whole block
``sts_top_func_slow.lib``           Timing view of the func mode at 1.08 V, 125 C
``sts_top_func_fast.lib``           Timing view of the func mode at 1.32 V, -40 C
``sts_top_slow.spef``,              Routed parasitics, platform rules, technology LEF via
``sts_top_fast.spef``               resistances
``sdc/func.sdc``, ``shift.sdc``,    Constraints of each mode as the flow reads them
``off.sdc``                         (``write_sdc``)
``sdc/func_view.sdc``               ``func.sdc`` without its ``set_driving_cell`` lines, from
                                    which the timing views are written
``sts_top.upf``                     Copy of ``upf/sts_top.upf``
``timing/MODE_CORNER.rpt``          Slack, paths and limits of each mode at each corner
``timing/summary.tsv``              Worst and total slack of each mode and corner
``check.txt``                       Result of the read-back checks
==================================  =============================================================

The supply straps are pins rather than obstructions, because the chip joins
each rail by TopMetal2 taps with vias onto them. As in OpenROAD's own
abstract writer, the TopMetal1 obstruction also covers the pins.

2  Via resistance
=================

The first hand-off run read setup at the slow corner 0.14 ns better than
sign-off. The layout stages source the platform's RC script, which sets
Via1 to Via4, TopVia1 and TopVia2 to a tenth of their resistance in the
technology LEF (Via1 2 ohm against 20), and the saved database keeps these
values. The extraction takes via resistance from the database, so every
routed timing of the flow sees low vias. Sign-off sets the LEF values again
before it extracts. The hand-off sessions now do the same from the LEF
text, and the gap to sign-off fell to 0.10 ns.

The slack figures in ns are given below, for the hand-off before and after
the fix and for sign-off (signoff_full4, same layout).

======  ======  ==============  ==============  ==============
Mode    Corner  Hand-off first  Hand-off        Sign-off
                setup / hold    setup / hold    setup / hold
======  ======  ==============  ==============  ==============
func    slow    1.152 / 0.112   1.111 / 0.159   1.014 / 0.174
func    fast    2.438 / 0.054   2.398 / 0.077   2.419 / 0.051
shift   slow    21.319 / 0.112  21.304 / 0.159  21.171 / 0.174
shift   fast    22.799 / 0.054  22.804 / 0.077  22.865 / 0.051
off     slow    1.172 / 0.333   1.162 / 0.333   1.082 / 0.333
off     fast    2.455 / 0.112   2.442 / 0.112   2.475 / 0.111
======  ======  ==============  ==============  ==============

No endpoint fails in any report, so every TNS is 0. Sign-off's figures
remain the reference, since its extraction and timer differ from the
router's and the hand-off reads fast-corner hold 0.026 ns better.

2.1  Via resistance in the layout stages
----------------------------------------

The same restore now runs before every routed extraction of the layout
stages (``extract_routed``). ``make routed`` was run again from placement
with it. The ECO made the same decisions, and the final DEF is equal byte
for byte to the signed-off one, so the sign-off result stands. The flow's
own figures moved as below.

===================================  =========  ===========
Figure (slow corner unless stated)   LEF / 10   LEF values
===================================  =========  ===========
func setup WNS (ns)                  1.152      1.111
func hold WNS, fast corner (ns)      0.054      0.077
``clk_core`` insertion (ns)          1.976      2.072
``clk_core`` skew over all sinks     0.306      0.343
===================================  =========  ===========

3  Checks
=========

``flow/handoff_check.tcl`` runs in OpenROAD, apart from the router that
wrote the views. It reads the technology LEF and the abstract, then both
timing views as two corners of a probe design that holds one instance of the
block. Last, a trial chip floorplan places the block, lays TopMetal2 straps
of the three rails over it and builds their vias. The result on this
layout was::

    pass 208 signal pins, each on Metal2/Metal3/Metal4/Metal5 only (0 not)
    pass supply pin VDD_AON (POWER), 4 straps on TopMetal1
    pass supply pin VDD_SW (POWER), 51 straps on TopMetal1
    pass supply pin VSS (GROUND), 55 straps on TopMetal1
    pass obstruction over the whole block on Metal1/Metal2/Metal3/Metal4/Metal5
    pass TopMetal2 free for the chip (0 obstructions)
    pass slow view, clk_core to tx_valid: 3.340 ns
    pass fast view, clk_core to tx_valid: 1.432 ns
    pass fast view faster than slow at tx_valid
    pass VDD_AON joined from TopMetal2 by 88 vias
    pass VDD_SW joined from TopMetal2 by 1122 vias
    pass VSS joined from TopMetal2 by 1210 vias

The probe clock must be propagated. With an ideal clock the reader took
the slow view's clock tree latency (1.90 ns) out of both views, and the fast
view read -0.50 ns at ``tx_valid``.

The views are written from ``func_view.sdc`` as a precaution. A fast view
written once from the full ``func.sdc``, whose driving-cell lines name the
slow library, came out equal to the hand-off view apart from its library
name. The writer warns that it leaves out exceptions with ``-to``, which
here are the bounds on ``scan_out`` in func, so those arcs can be too tight.

``make handoff`` fails when a view is missing or empty, which was seen with
an emptied timing report. ``make handoff-check-bad`` exchanges the two
timing views in a copy and passes only when the check fails there, on
"fast view faster than slow at tx_valid".

4  Release 1.0
==============

For release 1.0 the hand-off also has Liberty views of the shift mode at
both corners, each written in a session of its own, because the chip times
``scan_in``, ``scan_out`` and ``scan_en`` against its own shift clock. It
collects the sign-off IR reports of the three rails and reads each back,
and a trial places the abstract in a small chip top (integration notes,
sections 1 and 4). In ``make signoff`` at commit 7ee2535 (signoff_release3)
the views, their read-back check, the check's broken input and the abstract
trial with its broken abstract all passed.

5  Release 1.3
==============

The hand-off of release 1.3 comes from the 160 MHz layout and serves both
grades. Its timing sessions extract once, as sign-off does, and write the
slow SPEF with the capacitance scaled by 1.12 and the fast one by 0.88. Each
corner's Liberty view is written in a session of its own from its own SPEF,
and each reads the constraints after the parasitics, so that the port
budgets count from the mean clock arrival on the extracted wires. The SDC of
every mode is written for both grades with the period set
(``sdc/160``, ``sdc/140``), the timing reports are at 160 MHz, and
``timing/140/summary.tsv`` gives the six mode and corner figures at
140 MHz. The IR reports are those of the 160 MHz run, whose workload draws
the most current.

In the release run release_1_4 (commit a628837) the check passed every
line. Among them, the two SPEF files agree in every line but ``*C_UNIT``
(1.12 and 0.88 of one nominal unit; 458.3 and 360.1 pF of wire), the
summaries agree with sign-off's worst slacks within 1 ps (func slow setup
+0.193 ns at 160 MHz against sign-off's +0.1922, +1.085 ns at 140 MHz
against +1.0842, fast hold +0.100 ns at both), and the probe period is read
from the 160 MHz SDC. Its broken copy failed as in release 1.3. The views
of release 1.4 add the spare table of the final layout
(``sts_top_spares.tsv``), written by ``scripts/spare_table.py``.

Release 1.3's hand-off (run release_1_3, commit d4e9969) passed the same
check with 447.2 and 351.4 pF of wire and summaries equal to sign-off's
worst slacks to the last digit given.

6  Not done
===========

- IR drop is not analysed by the flow. The reports of the three rails are
  those of the sign-off run, collected by ``make handoff``.
- The two SPEF files come from one extraction, scaled as sign-off scales
  it, because the platform's rules hold one process model.
- The fast view uses the SRAMs' fast views at -55 C, the only fast corner
  that the kit gives them, beside the cells at -40 C.
- The netlist with supplies was not simulated or compared by LVS. The
  abstract trial routes 12 of its 208 pins and checks TopMetal2 and its vias
  by geometry only.
