..
   ===========================================================================
   eco_key_clear_48.rst  Functional ECO of revision 0x02 at 48 taps
   ===========================================================================

######################################
ECO record of revision 0x02
######################################

1  Change
=========

Revision 0x02 clears the session key (the 128 ``cfg_key`` registers) at
every accepted POWER_DOWN and reads 0x02 in the revision field of ID (block
specification, section 10.2; interface document, sections 3.2, 4.1 and 11).
It is built as a functional ECO on the routed database of release 1.1,
whose RTL, testbench and scripts are unchanged, so that ``make`` still
rebuilds release 1.1 and the ECO stage starts from its ``final.odb``.

The RTL, model, testbench, gate-level benches and run list of the revision
are patches in ``eco/key_clear``, which ``make eco-sources`` applies to a
copy under the build folder. The patched model writes three new cases
(``zero_key``, ``zero_key_b`` and ``key3_only``) into the copy, and the six
existing cases come out of it byte for byte. The patches are listed below.

=================  ==========================================================
Patch              Content
=================  ==========================================================
``rtl.patch``      ``cfg_regs``: clear on the accepted POWER_DOWN, gate
                   enable widened to the clear, clear over the KEY3 load,
                   ID revision 0x02, an assertion of the new enable
``model.patch``    Register model with the clear and ID, six unit tests,
                   three new cases in the case generator
``tb.patch``       Tests ``key_clear``, ``key_alias`` and ``key_refused``,
                   ID 0x535402, ``off_sequence`` on zero-key cases
``design.patch``   The three tests added to existing runs (12 runs)
``tb_gate.patch``  ID 0x535402 in the three gate-level benches that read it
=================  ==========================================================

2  Tests of the change
======================

Each new test checks the clear through the next round, which writes no KEY
word, since KEY is write-only. The round's transmit data and CIR and
verdict packets must equal the model's under the cleared key. The tests
and their runs are listed below.

==============================  ============================================================
Run                             Test
==============================  ============================================================
``power_cycle,key_clear``       ID; clear with the domain on, off, and in the off sequence
                                with ``pwr_good`` held high; a key written during a round is
                                lost by the POWER_DOWN after it
``back_to_back,key_alias``      POWER_DOWN right after WRITE CTR3 = 0xC3A55A3C gives a zero
                                key; POWER_DOWN after a KEY3 write, then KEY3 alone, gives
                                {0, 0, 0, K3}
``tx_rules,key_refused``        POWER_DOWN refused while a round runs, with its transmit
                                sequence pending and with a round start pending; the old key
                                shows in the next round, and the next accepted one clears it
==============================  ============================================================

One locked test relied on the key surviving POWER_DOWN. ``off_sequence``
sends a configuration, then POWER_DOWN, then ROUND_START at each of the 16
steps of the off sequence, and expects the case's output. Writing the key
after POWER_DOWN would shift that sweep, which is the point of the test, so
the revision's copy keeps the order and changes the data: it loads the
zero-key cases without their KEY writes and writes a key just before each
POWER_DOWN, so every step also checks the clear behind a KEY3 write. No
other locked test runs a round after POWER_DOWN without writing its
configuration again.

Each new test was run on the RTL of release 1.1 and failed. With the
release's ``cfg_regs`` all 12 runs stop at the ID check (``check failed: ID
reads 53540130``). With only the ID field changed, ``key_clear`` and
``key_alias`` fail at transfer 1,536 (0d33 for b89e), ``key_refused`` at
transfer 3,290 and ``off_sequence`` at transfer 120. Three broken clears
were caught too: a clear only with the domain on (``key_clear``), the data
word winning over the clear (``key_alias``, which sees the sequence of key
{0, 0, 0, 0xC3A55A3C}), and a clear on refused commands as well
(``key_refused``).

On the patched copy all 12 runs pass in 21 s (16 of 16 items, run
eco_bench). Coverage is 100% of lines and 99.84% of branches, and the
mutant check catches 29 of 30 and 17 of 20, with the survivors of release
1.1 (15, 91, 97 and 111) (run eco_mutants). No drawn mutant lands in the
clear.

3  Cones
========

The patched RTL is synthesized as release 1.1 is (36,375 cells against
36,488). ``flow/eco_cones.py`` compares every register, gate, macro and
output input of that netlist with the routed netlist of release 1.1, by
random words drawn from the sources' names, by structure, and by full
enumeration where a cone has at most 20 sources. It found 131 changed
inputs: the 128 key registers, the gate enable of ``u_cfg_regs.u_cg_config``
and bits 8 and 9 of ``u_pkt_tx.rsp_word1``, which carry ID's revision
field. The key registers and the gate are also named in
``eco/key_clear/points.txt``, because a change behind a rare term such as
the POWER_DOWN decode can leave random words equal; the search finds them
all without that list too. 1,315 other inputs have cones of another
structure and too many sources to enumerate, and rest on the equivalence
check of the result.

Each new cone is copied from the revision's netlist, through its buffers
and inverter pairs, back to registers, ports, macros or logic of the
routed release. Routed logic is taken over only where the routed netlist's
own cone has the same structure or the same function by enumeration, since
the release's repair reordered some inverter chains under their synthesis
names. A first version that matched the synthesis netlist's names broke the
gate enable, and the equivalence check found it. The copy is summarized
below.

=====================================================  ======
Item                                                   Count
=====================================================  ======
Changed inputs                                         131
Cells copied                                           305
Sources taken over: register, gate or macro outputs    161
Sources taken over: routed logic, same structure       14
Sources taken over: routed logic, same function        30
=====================================================  ======

4  Layout
=========

The ECO stage (``flow/eco_functional.tcl``) opens the release layout,
extracts it as sign-off does and works in this order:

1. The stages of the worst setup paths that switch slower than 1.0 ns are
   sized up, or buffered where the kit has no stronger cell. This takes the
   CIR read select: ``u_sw._28413_`` (``nand2_1`` to ``nand2_2``) and a
   ``buf_4`` behind ``u_sw._28412_`` (``a22oi_1``).
2. The edits are applied, and the old cones' dead cells and their diodes
   are removed.
3. New cells start at the centre of their loads. Repair of limits and of
   setup, by sizing alone before routing, may also size the start cells
   whose nets gained loads. Every start cell of unchanged size goes back to
   its start place and is held while the new and resized cells are
   legalized.
4. The wires of every net whose pins changed or moved are removed, and
   incremental global and detailed routing route them again.
5. Each round extracts the layout as sign-off does and repairs setup to
   0.05 ns and hold to 0.06 ns at the ends that miss them.

Fill, the final views and the GDS follow in the release's finish stage.
The stage takes about 3 minutes.

Two earlier versions of the stage were set aside. Hold repair at the
release's 0.10 ns margin padded 32 ends of the release that meet the goal
(cells added 444 against the goal of 400), and setup repair with buffering
added 174 to 182 buffers to a deep decode of the copied cones (cells added
521). Placing each new cell at the centre of all its connections left long
wires behind the key registers' data gates, and holding every start cell
left the new loads of start drivers unrepaired (setup -0.457 ns).

5  Frozen check
===============

The revision's sign-off configuration freezes the ports, pins, pin order,
outline, placement and clock tree of the release's final layout, and its
TopVia1, TopMetal1, TopVia2 and TopMetal2 layers. Its list of exceptions is
written by ``make eco-frozen-list`` from the ECO stage's own list of removed
and moved start cells, and ``make signoff`` fails when the committed list
differs from the built one.

The run eco_record (a recorded run of the revision's configuration with
design, bench, size, placement, routing, power, timing, frozen and goals)
gave these lines of the frozen check and its figures:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 194 s
           note: placement: frozen.except allows 331 changes
   cells_added 352, cells_removed 318, cells_resized 16, cells_moved 13, nets_rerouted 1,177

The 352 added cells are the 305 copied cells, 46 buffers of repair (26
slew, 12 fanout and 8 capacitance buffers, mostly on the clear and the
select nets that now reach 128 key registers) and the CIR select buffer.
The 318 removed cells are the old cones (``a22oi_1`` and inverter of each
key bit and part of the old decode) with the repair buffers that served
only them. Of the 16 resized start cells, 13 moved in legalization; the
others kept their places. No register was added or removed, and the clock
tree, the scan chains and the grid above Metal5 are unchanged.

6  Timing of the ECO layout
===========================

The release flow times both corners on its own extraction at the nominal
capacitance, while sign-off scales the capacitance by 1.12 at the slow
corner and by 0.88 at the fast one (its SPEF header says ``*C_UNIT 1.12
PF``). On release 1.1 the router's timer read the CIR read select at
+1.132 ns with the open extractor's SPEF at the nominal capacitance, and at
+0.725 ns with sign-off's own SPEF, where sign-off reads +0.724 ns. The
scaling, rather than the extractor, explains the gap between the flow's
+1.000 ns and sign-off's +0.724 ns. The ECO stage therefore
extracts the DEF with the open extractor and the kit's rules, scales each
corner's copy as sign-off does, and times on those copies. Its last
reading, +0.380 ns of setup and +0.076 ns of hold, equals the sign-off
figures of the same layout (+0.380 and +0.0755 ns, run eco_record) within
1 ps.

The CIR read select is compared below on sign-off's parasitics, from the
path through ``u_sw._28412_`` to ``u_sw.u_cir_readout.queue[2][13]``.

=========================================  =================  =================
Item                                       Release 1.1        Revision 0x02
=========================================  =================  =================
Slack at the slow corner                   +0.725 ns          +1.374 ns
``u_sw._28412_`` (``a22oi_1``) slew, load  1.448 ns, 111 fF   1.479 ns, 113 fF
``u_sw._28413_`` slew, load                1.028 ns, 92 fF    0.311 ns, 61 fF
                                           (``nand2_1``)      (``nand2_2``)
=========================================  =================  =================

The buffer behind ``u_sw._28412_`` was legalized 105 um from its driver,
next to ``u_sw._28413_``, because no site was free nearer, so the
``a22oi_1`` still drives the long wire and keeps its slew. The select is no
longer the worst path. The worst setup path now runs from
``u_pkt_rx.req_addr[7]`` through the release's address decode, whose nets
gained the new cones' loads, to the response word of ``pkt_tx`` (+0.380
ns), and the worst gate enable is that of ``u_pkt_tx.u_cg_response``
(+0.546 ns).

7  Before and after
===================

The figures of release 1.1 (run signoff_rebuild, a whole sign-off run of
release 1.1 rebuilt on this machine, SIGNOFF PASS) and of the revision (run
eco_record, and the IR drop of run release_1_2_bars) are listed below.

=====================================  ====================  ====================
Figure                                 Release 1.1           Revision 0x02
=====================================  ====================  ====================
Setup, slow corner                     +0.724 ns             +0.380 ns
Hold, fast corner, func and shift      +0.0759 ns            +0.0755 ns
Power in the fill window               50.968 mW             50.984 mW
Clock, registers, logic, macros        8.976, 26.829,        8.981, 26.838,
                                       9.874, 5.288 mW       9.877, 5.288 mW
Placed cells                           45,618                45,652
Wire length                            2,696,150 um          2,727,180 um
IR drop, VDD_AON, VDD_SW, VSS          0.060, 0.303,         0.060, 0.303,
                                       0.183%                0.183%
=====================================  ====================  ====================
