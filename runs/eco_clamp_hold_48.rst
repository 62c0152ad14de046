..
   ===========================================================================
   eco_clamp_hold_48.rst  Metal-only ECO of revision 0x04 at 48 taps
   ===========================================================================

######################################
ECO record of revision 0x04
######################################

1  Change
=========

Revision 0x04 holds the isolation clamps closed in test mode until the
switched domain is powered, and reads 0x04 in the revision field of ID
(block specification, sections 7.2 and 10.3; design review, section 7).
In revision 0x03 the sequencer drove the clamps with ``iso_n_q |
scan_mode``, so a rise of ``scan_mode`` opened all 74 clamps on an
unpowered domain (design review, row T13). The enable is now

    ``iso_n = pwr_good & (iso_n_q | scan_mode)``

with ``pwr_good`` the raw port. In functional operation ``pwr_good`` is high
whenever ``iso_n_q`` is, so the clamps open and close exactly as before. An
exit from test mode with the domain off opens no clamp, and an unexpected
loss of ``pwr_good`` closes them at once. The product ``pwr_good &
iso_n_q``, the consensus term of the multiplexer form, holds the enable
through a change of ``scan_mode``.

Release 1.4 (commit a628837) stays as it is, so that ``make`` rebuilds its
database. The RTL, model, testbench, gate-level benches and run list of the
revision are patches in ``eco/clamp_hold``, which ``make eco-sources``
applies to a copy of the project under the build folder. The patches are
listed below.

==================  =========================================================
Patch               Content
==================  =========================================================
``rtl.patch``       ``pwr_seq``: the enable above. ``cfg_regs``: ID 0x04
``model.patch``     ``REVISION`` 0x04 and the ID words of the unit test
``tb.patch``        ID prefix 0x535404, the test ``clamp_hold``, a port
                    check that ``tx_data`` is 0 while ``pwr_good`` is low,
                    and a way for tests to drive ``scan_in``
``design.patch``    ``clamp_hold`` added to the run
                    ``off_sequence,scan_entry,smp_stop``
``tb_gate.patch``   ID 0x535404 in the four gate-level benches that read
                    it, ``pwr_good`` high in the scan shift bench, the
                    four-state case ``scan_domain_off_tb`` and its clamp
                    probes, and the delay case ``enable_glitch_tb``
==================  =========================================================

The testbench differs from that of a628837 only as follows. The ID value
changes. ``clamp_hold``, its tasks and the ``tx_data`` port check are
additions. No existing test changed: with only the ID changed, the bench
of release 1.4 passes its 12 runs on the revision's RTL at both periods,
because ``scan_entry`` and ``secure_entry``, which raise ``scan_mode`` with
the domain off, read only always-on results. The scan shift bench of the
gate-level checks shifted with ``pwr_good`` low, which revision 0x04 no
longer allows for the switched chains, so it now holds ``pwr_good`` high as
the test program must (integration notes, section 5).

2  Spare cells and nets
=======================

The fix uses six spare cells of two always-on groups: ``spare_08``, the
group of ``u_pwr_seq``, for the enable and ``spare_07``, a group of
``u_cfg_regs``, for the ID. The edits of ``eco/clamp_hold/edits.tsv`` are
listed below. The or2 that formed the old enable (``_2433_``) keeps its
place and inputs, and only its output is cut from the enable net. The ID
decode ``_0682_`` (and its complement ``_0681_``) already exists in the
read multiplexer, and the three new cells sit between the read data and
the response register.

================================  ===================================  ========================================
Cell                              Function                             Inputs, output
================================  ===================================  ========================================
``spare_08_o21ai_1_0``            ~(``pwr_good`` & (``iso_n_q`` |      ``u_pwr_seq.iso_n_q``, buffered
                                  ``scan_mode``))                      ``scan_mode`` (``net12608``), buffered
                                                                       ``pwr_good`` (``net10991``)
``spare_08_inv_4_0``              clamp enable                         drives ``_0097_``, the enable tree of
                                                                       the 74 clamps
``spare_07_a21o_1_0``             ID bit 8 cleared (B1 stays on its    ``_0732_``, ``_0681_``; drives
                                  tie)                                 ``rsp_word1[8]``
``spare_07_mux2_1_0``             ID bit 9 cleared                     ``_0742_``, ``_0681_``, select
                                                                       ``_0682_``; drives ``rsp_word1[9]``
``spare_07_nor2_2_0``,            ID bit 10 set                        ``_0749_``, ``_0682_``; drives
``spare_07_inv_2_0``                                                   ``rsp_word1[10]``
================================  ===================================  ========================================

The ECO plan derived 21 routed nets before the run, and the frozen check
counted 21: nine nets whose pins change (``u_pwr_seq.iso_n_q``,
``net12608``, ``net10991``, ``_0097_``, ``_0681_``, ``_0682_``,
``_0732_``, ``_0742_``, ``_0749_``), the five spare outputs that carry the
fix and the seven spare tie nets that lose inputs. The output net of the
replaced spare inverter has no pin left and is removed. Every other wire
is held, so no neighbour moves.

The spare check of the ECO layout takes the six cells as used and holds
the other 410 spares to the rules of the block specification, section 9.6.
Its lines for the two groups are below (run release_1_5, step
spare-check). The broken inputs of the check still fail, and the ECO
layout checked without the list of used spares fails on them as loaded
spares (step spare-check-bad).

.. code-block:: text

   spares: 130 always-on and 286 switched in 32 groups, 32 flops, 128 ties, 0.90 % of 45974 cells without fill
   spare_07: used sg13g2_a21o_1, sg13g2_inv_2, sg13g2_mux2_1, sg13g2_nor2_2; left 9 (sg13g2_buf_2, sg13g2_buf_4, sg13g2_inv_2, sg13g2_inv_4, sg13g2_nand2_2, sg13g2_nand2_2, sg13g2_o21ai_1, sg13g2_sdfrbp_1, sg13g2_xor2_1)
   spare_08: used sg13g2_inv_4, sg13g2_o21ai_1; left 11 (sg13g2_a21o_1, sg13g2_buf_2, sg13g2_buf_4, sg13g2_inv_2, sg13g2_inv_2, sg13g2_mux2_1, sg13g2_nand2_2, sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_sdfrbp_1, sg13g2_xor2_1)
   spare check: 0 failed

3  Layout
=========

The ECO stage (``flow/eco_metal.tcl``) opens the routed database of
release 1.4, applies the edits, and turns every other routed signal net
into a special net whose shapes are fixed special wires. The router then
sees them as fixed metal and lays only the 21 nets of the fix, on Metal1 to
Metal3. ``flow/eco_splice.py`` takes those nets from the route's DEF into
the DEF of release 1.4, whose every other line is copied as it stands, and
``flow/eco_finish.tcl`` writes the database, netlist and GDS from it. No
cell is added, removed, moved or resized, and the fill stays as it was.

The route took about 9 s. Its figures are listed below.

=============================  =============================
Figure                         Value
=============================  =============================
Nets routed                    21
Wire length                    1,805 um: Metal1 15, Metal2
                               1,153, Metal3 636
Vias                           244: Via1 96, Via2 148
Router violations              0
Antenna violations             0 (on the fix's nets)
=============================  =============================

Metal2 as the lowest layer left three pins without an access point, and a
route with Metal2 as the highest layer had no horizontal layer, so the
route keeps Metal1 to Metal3. Seven of the fix's nets had Via3 and Metal4
segments in release 1.4, which go with their old routes. The masks that
change are therefore those listed below, and Via4 to TopMetal2 are held by
the frozen check.

===========  ===========================  ===========================
Layer        Paths or vias of the 21      Paths or vias of the 21
             nets before                  nets after
===========  ===========================  ===========================
Metal1       120                          119
Via1         90                           96
Metal2       226                          365
Via2         81                           148
Metal3       85                           108
Via3         21                           0
Metal4       16                           0
===========  ===========================  ===========================

The counts are those that the splice prints (a path is one routed segment
or patch of the DEF). Every other wire of the layout keeps its exact text.
Cont, the base layers and every layer from Via4 up are unchanged, so the
ECO needs seven new masks: Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4.

4  Frozen check and goals
=========================

The revision's configurations (``signoff/sts_top_clamp_hold_160.toml`` and
``signoff/sts_top_clamp_hold.toml``) include each grade's locked limits and
the goals of release 1.4, and freeze the start layout with ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept, no
exception, and the layers from Via4 up. Their own goals hold every cell
figure at 0 and the rerouted nets at 21.

Both configurations gave the frozen check and the goals below under the
release bars (run release_1_5).

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 646 s
   PASS  goals        11 of 11 items passed, 0 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 21, placed_cells 45974

A first run with Via3 and Metal4 among the frozen layers (runs e2_160 and
e2_140) failed on them with seven changed nets each, which section 3
explains; the layers were then set from Via4 up.

5  New arcs
===========

``scan_mode`` is a case constant in every mode and the equivalence check
holds it at 0, so no sign-off check times its arcs or judges the form free
of glitches (design review, row E5). ``pwr_good`` is bounded by the maximum
delay of the asynchronous inputs (one core period), which also times its
new paths through the clamp enable to the always-on flops and the output
pins. The path reports of the ECO layout name each new arc and report it
as timed, with its worst slack, or as untimed. They read the sign-off
parasitics of run release_1_5, at 6.25 ns in every mode and at 7.142 ns
in func. Each row gives the worst setup and hold slack of the arc in ns
at the slow and the fast corner, or "untimed".

==========================  =====================  =====================  =====================  =====================
Arc (setup / hold)          func, 6.25 ns          shift                  off, 6.25 ns           func, 7.142 ns
==========================  =====================  =====================  =====================  =====================
``pwr_good`` to the enable  +1.149 / untimed       +21.675 / untimed      +1.149 / untimed       +2.041 / untimed
and on                      (slow, to an           (slow, to              (slow)                 (slow)
                            ``rx_stalls`` flop)    ``scan_out[6]``)
``pwr_good`` to             +3.925 / untimed       +21.675 / untimed      +3.925 / untimed       +4.817 / untimed
``scan_out``
``pwr_good`` to ``tx_``     +1.546 / untimed       +35.296 / untimed      +1.546 / untimed       +2.438 / untimed
``iso_n_q`` through the     +3.933 / +0.307        untimed / untimed      +3.933 / +0.363        +4.825 / +0.307
enable                      (hold fast, to
                            ``tx_data[13]``)
``scan_mode`` to the        untimed / untimed      untimed / untimed      untimed / untimed      untimed / untimed
enable
ID bit 8                    +1.527 / +0.349        +35.277 / +0.349       +1.527 / +0.349        +2.419 / +0.349
ID bit 9                    +1.495 / +0.368        +35.245 / +0.368       +1.495 / +0.368        +2.387 / +0.368
ID bit 10                   +0.725 / +0.359        +34.475 / +0.359       +0.725 / +0.359        +1.617 / +0.359
==========================  =====================  =====================  =====================  =====================

Setup is given at the slow corner and hold at the fast one. ``pwr_good`` has
no hold check, as an asynchronous input. In shift ``scan_mode`` holds
``iso_n_q | scan_mode`` at 1, so the arcs of ``iso_n_q`` are untimed there,
and ``pwr_good`` is timed under the maximum delay of 40 ns. The new path of
``pwr_good`` to the ``rx_stalls`` flops, through the enable and a status
clamp, is now the worst of the path delay group (+1.149 ns against +3.569
ns in release 1.4, section 7). The ID bits keep at least 0.725 ns of setup
and 0.349 ns of hold, and the worst setup of the design stays +0.192 ns.

The delay case ``make eco-glitch-case`` writes an SDF of the routed layout
at the slow corner from the sign-off parasitics and runs the routed netlist
with cell and wire delays. Its lines on the routed netlist are below (run release_1_5). The
controls show that the delays act (a step of ``pwr_good`` moves the enable
after 0.6 ns) and that the watch sees the ``scan_mode`` path (with
``iso_n_q`` forced low, ``scan_mode`` moves the enable after 0.84 ns). Its
broken input runs the toggles with ``iso_n_q`` low and must fail
(``eco-glitch-case-bad``: 172 enable edges).

.. code-block:: text

   enable glitch: pwr_good fall: enable 0 after 0.600 ns, 1 enable edges, 74 pin edges
   enable glitch: pwr_good rise: enable 1 after 0.653 ns, 1 enable edges, 74 pin edges
   enable glitch: 201 scan_mode changes 50 to 3000 ps apart with iso_n_q high: 0 enable edges, 0 pin edges, 0 clamp output changes
   enable glitch: scan_mode rise with iso_n_q low: enable 1 after 0.839 ns, 1 enable edges, 74 pin edges
   enable glitch: scan_mode fall with iso_n_q low: enable 0 after 0.885 ns, 1 enable edges, 74 pin edges
   ENABLE GLITCH PASS

6  Tests
========

The bench of the revision passes its 12 runs at both periods, with
coverage of 100% of lines and 99.85% of branches (runs s17_160 and s17_140,
and release_1_5). The test ``clamp_hold`` powers the domain down with
``pwr_good`` held low and raises ``scan_mode``; a sample burst then pulses a
switched status output, which must not reach RX_WORDS or STATUS. It also
powers the domain up in test mode with ``scan_en`` high, three shift edges
before the next capture edge, and flushes every chain for 1,100 edges of
each clock before it compares 64 unloads; it leaves test mode after a chain
0 load with ``pwr_good`` low; and it loses ``pwr_good`` with the domain on
and ``tx_valid`` held. On revision 0x03 the test fails at both periods
(runs s17_rev03_160 and s17_rev03_140):

.. code-block:: text

   [611229.125 ns] clamp_hold: check failed: RX_WORDS went from 1000 to 1062 in a burst with pwr_good low, so the status clamps opened

The four-state case ``make eco-clamp-case`` runs the routed netlist from
reset with the domain off and its outputs unknown, raises ``scan_mode``
with ``pwr_good`` low, shifts random data on every ``scan_in`` with capture
edges between, powers the domain up with ``scan_en`` high, loads every
chain for 1,000 edges and compares 972 unload bits of each, and then
leaves test mode with ``pwr_good`` low after a chain 0 load that leaves
``iso_n_q`` high. Its lines on the revision's netlist, and the failure on
the netlist of release 1.4 (``make eco-clamp-case-bad``), are below
(run release_1_5).

.. code-block:: text

   scan domain off: off phase of 500 shift and 4 capture edges, 549 cycles checked, 0 with an unknown value
   chain 7:  972 flops,  972 bits compared after 1000 load edges,    0 wrong
   scan domain off: exit phase of 729 shift edges and 64 cycles, u_pwr_seq.iso_n_q$_DFF_PP0_ 1 at the scan_mode fall, 797 cycles checked, 0 unknown cycles and clamp changes
   scan domain off: 74 clamps, 1346 cycles checked with the domain off, 0 with an unknown value, 0 clamp changes to unknown, 0 wrong unload bits, 0 faults
   SCAN DOMAIN OFF PASS

   release 1.4 netlist:
   scan domain off: exit phase of 729 shift edges and 64 cycles, u_pwr_seq.iso_n_q$_DFF_PP0_ 1 at the scan_mode fall, 797 cycles checked, 732 unknown cycles and clamp changes
   scan domain off: 74 clamps, 1346 cycles checked with the domain off, 1247 with an unknown value, 2 clamp changes to unknown, 0 wrong unload bits, 0 faults
   SCAN DOMAIN OFF FAIL: 1247 unknown cycles, 2 clamp changes to unknown, 0 wrong unload bits, 0 faults

The release's gate-level checks run on the revision with its patched
benches: the clamp check, now with ``pwr_good`` as an input that may only
close the clamps, the domain-off, reset, scan shift and secure scan
simulations, the power-cycle round, the secure clear and the secure and
gate watches, each with its broken inputs. The clamp check fails the
release 1.4 layout under the new rule (74 clamps open with ``pwr_good``
low, step checks-bad). Its first form also applied the rule where no
power-good port was named, so the release's own clamp check in CI failed on
the release 1.4 placement (run ci17); commit 073fd45 applies it only where
a port is named, and both release layouts pass without it again. The scan shift bench now holds ``pwr_good`` high,
because the revision keeps the switched chains' clamps closed while it is
low. The sign-off command's gate-level run of the bench passed 24 of 24
items on the routed netlist at both grades.

The hold of the sample enable synchronizer by the flag (design review, row
T8) gets no test of its own, because no port shows it. While
``scan_mode`` is high, the stages' only load, ``clk_smp_en = smp_en_sync |
scan_mode``, is masked. At a fall of ``scan_mode`` with the flag set, the
always-on reset clears ``smp_en_q`` and ``sw_rst_n_q`` in the same instant,
so ``sw_rst_n`` holds the switched sample synchronizer and every
``clk_smp_sw`` flop with a reset in reset, and the FIFO entries load only
with ``valid_in``, which is in reset. Any edge that an unheld synchronizer
would pass therefore changes nothing, and the stages clear from
``smp_en_q`` within two sample edges, long before an on sequence can open
the gate. Mutants 22 (stage 2 stuck at 1) and 23 (hold inverted) are
caught; removing the hold is not in the draw.

The simulator notes a possible race at the bench's ``scan_mode``
assignment. Every ``set_scan_mode`` lands at least 0.1 ns away from a core
clock edge, the bench reads ``scan_mode`` only at core clock edges, and
where a change can meet a sample edge or a falling core edge, the order
decides only whether one gated edge of an idle, reset or already clocked
domain passes. The bench with a nonblocking assignment there gave logs
equal to the unchanged bench in all 12 runs at both periods (runs
s17_race2_160 and s17_race2_140), so the assignment is left as it is.

The mutant check draws the same 30 mutants as release 1.4 with the same
seed and gives the same verdicts: 24 of 30 caught at both grades and 16 of
20 in the control draw (release_1_5). Only the line of mutant 0 moved, by
the comment lines of the patch. The survivors' arguments stand in
signoff/pending.

7  Release 1.4 against release 1.5
==================================

The sign-off figures of release 1.4 (run release_1_4) and release 1.5
(run release_1_5) at both grades are listed below, as ``make signoff``
wrote them and ``scripts/release_table.py`` read them back. Only the path
delay group changes, by the new ``pwr_good`` path, with the clock gate
setup (+0.002 ns) and the wire length (+0.5 mm).

================================  ====================  =====================  ====================  =====================
Figure                            release_1_4, 6.25 ns  release_1_4, 7.142 ns  release_1_5, 6.25 ns  release_1_5, 7.142 ns
================================  ====================  =====================  ====================  =====================
Worst setup, clk_core (ns)                       0.192                  1.084                 0.192                  1.084
Worst setup, clk_smp (ns)                        3.579                  3.579                 3.579                  3.579
Worst setup, asynchronous (ns)                   1.096                  1.988                 1.096                  1.988
Worst setup, path delay (ns)                     3.569                  4.461                 1.149                  2.041
Worst setup, gated clock (ns)                  no path                no path               no path                no path
Hold, fast, func (ns)                            0.100                  0.100                 0.100                  0.100
Hold, fast, shift (ns)                           0.100                  0.100                 0.100                  0.100
Clock gate setup, slow (ns)                      0.227                  1.119                 0.229                  1.121
Clock gate hold, fast (ns)                       0.122                  0.122                 0.122                  0.122
SRAM read setup, slow (ns)                       0.419                  1.311                 0.419                  1.311
SRAM read setup, fast (ns)                       3.965                  4.857                 3.965                  4.857
SRAM lead, slow, smallest (ns) *                 0.301                  0.301                 0.301                  0.301
SRAM lead, fast, smallest (ns) *                 0.131                  0.131                 0.131                  0.131
Clock insertion (ns) *                           2.248                  2.248                 2.248                  2.248
Clock skew (ns) *                                0.466                  0.466                 0.466                  0.466
Cells synthesized *                              36436                  36436                 36436                  36436
Cells routed *                    45442 (spares aside)   45442 (spares aside)  45442 (spares aside)   45442 (spares aside)
Spare cells *                                      416                    416                   416                    416
Spare ties *                                       128                    128                   128                    128
Utilization (%)                                   55.1                   55.1                  55.1                   55.1
Wire length (mm)                                2745.5                 2745.5                2746.0                 2746.0
Power, total (mW)                                51.48                  50.82                 51.48                  50.82
Power, clock (mW)                                 9.44                   8.75                  9.44                   8.75
Power, registers (mW)                            27.89                  27.05                 27.89                  27.05
Power, combinational (mW)                         9.37                   9.73                  9.37                   9.73
Power, macros (mW)                                4.77                   5.29                  4.77                   5.29
IR drop, VDD_AON (%)                              0.07                   0.06                  0.07                   0.06
IR drop, VDD_SW (%)                               0.33                   0.31                  0.33                   0.31
IR drop, VSS (%)                                  0.20                   0.18                  0.20                   0.18
Mutants caught of judged                      24 of 30               24 of 30              24 of 30               24 of 30
Mutants proved equivalent                            3                      3                     3                      3
Mutants set aside                                    0                      0                     0                      0
================================  ====================  =====================  ====================  =====================

Before is run release_1_4 (/var/cache/crabapple/rel14b/build) and after is run release_1_5 (/work/rel15/build).
Rows marked * come from one layout report per release, so both periods show the same value.

8  Release run
==============

``make signoff`` in a clean worktree of ebd012f (run release_1_5, 104
minutes) rebuilt release 1.4, whose final DEF came out byte for byte equal
to release_1_4's, laid the ECO on it and ran the command under the release
bars on both configurations, then the 29 project steps on the ECO layout,
all of which passed. The command gave SIGNOFF FAIL at both grades with 29
checks passed, failing the mutant check and the record check, since
runs/signoff.csv had no row yet for the new configurations. The record
runs (record_1_5_160 and record_1_5_140, SIGNOFF OPEN on the mutant row
with 29 checks passed) wrote the rows, and 89c09f2 adds them together with
a fix of the clamp check that the release's CI step needed (section 6).
In release_1_5's worktree at 89c09f2, the command under the release bars
on both configurations (run release_1_5_bars) gave SIGNOFF FAIL at both grades with 30 checks passed and one failed, the mutant check at 24 of 30 against the bar of 26, which is the only pending row (frozen, goals and record among the passed).

9  Not checked
===============

* The mutant bar (24 of 30 against 26) stays open, with each survivor's
  argument; none is a formal proof.
* The glitch case takes the cell models' delays and an SDF of the slow
  corner. It shows that ``scan_mode`` has one path into the enable, which
  ``iso_n_q`` holds, and says nothing of the inside of a cell. The fast
  corner was not run.
* The ID change is judged by the equivalence checks and the bench, and the
  new read data paths by sign-off's timing; no separate gate-level read of
  ID beyond the gate-level benches that check it was made.
* The loss of ``pwr_good`` with the domain on is tested at RTL only. At gate
  level the four-state case covers test mode alone.
* The two first attempts of the route (Metal2 as lowest layer, Metal2 as
  highest layer) stopped before routing and were set aside (run eco_try2).
