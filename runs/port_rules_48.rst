..
   ===========================================================================
   port_rules_48.rst  Command and transmit rules of revision 0x04 at 48 taps
   ===========================================================================

######################################
Port rule record of revision 0x04
######################################

1  Faults
=========

Four faults of the revision 0x04 RTL broke rules of the interface document
at the ports. Each was reproduced at the ports before the RTL changed.

=====  ==========================================  ================================================
Fault  Seen at the ports                           Cause
=====  ==========================================  ================================================
1      A DISCARD during an aborted round's         ``drbg_aes`` stopped only a running transmit
       receive fill left that round's transmit     fill, and ``tx_due``, set at every round start,
       fill due, and its stale sequence was sent   survived the discard, so a fill that was due,
       about 2,800 cycles later, with STATUS bit   waiting or paused started afterwards.
       2 set and POWER_DOWN refused meanwhile.
2      ABORT one or two cycles after a             ``cfg_regs`` judged commands by
       ROUND_START was refused with ERROR 3 and    ``st_round_busy`` (``round_ctrl`` out of IDLE),
       the round ran to its timeout. DISCARD was   which ``pwr_seq`` raised three cycles after the
       accepted there, and STATUS read bit 3 set   command through its ``start_issue`` stages,
       and bit 1 clear.                            and put ``start_pending`` on bit 3 in any
                                                   domain state.
3      With the verdict held by                    ``cir_readout`` raised ``done`` as its last
       ``pkt_out_ready`` low, POWER_DOWN,          word entered ``pkt_tx``, which holds up to three
       ROUND_START and DISCARD were accepted.      words, and the round ended there.
4      With a READ_RSP held at a blocked           ``cfg_regs`` executed a request only with the
       ``pkt_out``, a ROUND_START taken on         response slot free, also one with no response,
       ``pkt_in`` started its round only once      while the skid buffer of ``pkt_rx`` kept
       the response was taken, and the burst it    ``pkt_in_ready`` high.
       should have caught was ignored.
=====  ==========================================  ================================================

2  Mends
========

* ``drbg_aes``: a DISCARD clears ``tx_due`` and the pause, stops a fill
  that runs or waits for the stream, and a receive fill that ends after it
  leaves the DRBG idle.
* ``cfg_regs`` and ``pwr_seq``: the round's busy flag is an always-on
  register, set at the edge at which the ROUND_START executes with the
  domain on or at the edge that ends the on sequence, and cleared at the
  edge at which the verdict's last word is taken, or when the synchronized
  ``pwr_good`` is lost with the domain on. Commands are judged by it, and
  STATUS bit 1 reads it. ``start_pending`` means only a start that waits
  for power-up. ``cmd_round_start`` follows one cycle after the execution,
  so an ABORT executed in the next cycle finds ``round_ctrl`` out of IDLE.
* ``pkt_tx`` reports the verdict's last word as it is taken, from the
  opcode of the packet's first word. ``round_ctrl`` loses its busy output,
  and with it one clamp (73 remain).
* ``pkt_rx``: ``pkt_in_ready`` falls for three cycles after a packet's last
  word, in which the request executes, and stays low until one cycle after
  the last word of the request's response, if it has one, is on
  ``pkt_out``.

3  Tests
========

The directed bench ``tb/port_rules_tb.sv`` (``make port-rules``) checks the
rules at the ports at 7.142 and 6.25 ns. Every test failed on the RTL of
commit 247dfc0 (run pr_before, 36 of 36 runs) and passes on main (run
pr_main, 36 of 36). ``make port-rules-bad`` applies four patches, each
undoing one mend, and every test fails where a patch names it. The bench
has since gained the round test ``weak_first`` and a fifth patch, a fault of
the first-path checker, which the first-path ratio record describes.

==========================  =====  ===================================================================================================
Test                        Fault  First failed check on 247dfc0 at 7.142 ns (run pr_before)
==========================  =====  ===================================================================================================
``discard_due``             1      STATUS 00070505 after a DISCARD during the receive fill
``discard_paused``          1      STATUS 00010505 after a DISCARD with a paused fill
``discard_waiting``         1      STATUS 00010505 after a DISCARD with a fill waiting
``discard_queue``           1      transmit transfer 0 of the sequence is 8686, expected 4b54
``start_abort``             2      response ee000203 while waiting for the verdict of the round aborted 1 cycles after its ROUND_START
``start_discard``           2      no response to DISCARD taken 1 cycles after ROUND_START
``start_status``            2      STATUS 00110509 read 1 cycles after ROUND_START
``start_held``              2      STATUS 00000509 with the domain on after a held start
``verdict_power_down``      3      pwr_off_req high with the verdict held, after POWER_DOWN
``verdict_round_start``     3      no response to ROUND_START with the verdict held
``verdict_discard``         3      no response to DISCARD with the verdict held
``verdict_abort``           3      ABORT with the verdict held answered with ee000203, expected no response
``verdict_status``          3      STATUS 00000501 with the verdict held
``verdict_ok_power_down``   3      pwr_off_req high with the verdict held, after POWER_DOWN
``verdict_ok_round_start``  3      no response to ROUND_START with the verdict held
``blocked_start``           4      no transfer offered 1448 cycles after the ROUND_START accepted at cycle 2130
``blocked_start_two``       4      no transfer offered 1448 cycles after the ROUND_START accepted at cycle 2130
``blocked_start_three``     4      no transfer offered 1448 cycles after the ROUND_START accepted at cycle 2131
==========================  =====  ===================================================================================================

4  Layout
=========

The mends change eight RTL files, the always-on units, ``drbg_aes`` and
``round_ctrl`` among them, so the block was laid out again from synthesis on the
outline of release 1.6, with every setting of that release. Run l1 routed
with setup +0.418 ns at 6.25 ns and fast hold +0.101 ns, and no DRC, but
its power missed the goals of release 1.6 at both grades (runs
record38_160 and record38_140):

.. code-block:: text

   FAIL  goals        7 of 8 items passed
           fail power_mw: 51.76 (at most 51.48)
           fail power_mw: 50.896 (at most 50.82)

The power was compared by group with release 1.6 (run t4, laid out again
on this machine from commit 247dfc0 and measured with the same command,
51.01 mW). Registers, logic and macros drew the same, within 0.1 mW, and
the clock network 9.84 against 9.19 mW. The clock wire was the same (187.7
against 186.5 mm) and the tree had fewer cells, but the tree builder had
sized the tree of the 1,945 free switched registers up: inverters of size
16 above the leaves and of size 8 at them, where release 1.6 had sizes 8
and 4. That tree drew 5.49 against 4.74 mW. The builder aims the leaves at
the slew that the libraries' pace gives, 83.6 ps at the slow corner, and
the largest slew it reached at a register was 75 ps, against sign-off's bar
of 150 ps at the typical corner.

The clock stage now gives the leaves an aim of 0.110 ns. Trial tA, the
same layout with that aim, drew 8.80 mW in the clock network and 50.64 mW
in all, with a clock slew of 59 ps at the typical corner, setup +0.364 ns
and fast hold +0.089 ns. Run l2 on main equals tA byte for byte in its
DEF, and ``signoff run --record`` on it (runs record38b_160 and
record38b_140) gave the figures below.

===============================  ==========================  ==========================
Figure                           Release 1.6 (record16b)     Port rules (record38b)
===============================  ==========================  ==========================
Power, 160 and 140 MHz           51.01, 50.28 mW             50.64, 49.93 mW
Clock network at 160 MHz         9.19 mW                     8.80 mW
Setup at 6.25 and 7.142 ns       +0.169, +1.061 ns           +0.364, +1.256 ns
Fast hold                        +0.100 ns                   +0.089 ns (off mode)
Cell area                        847,047 um2                 841,519 um2
Synthesized cells                36,323                      36,271
Wire                             2.539 m                     2.538 m
IR drop at 160 MHz               0.12, 0.30, 0.22%           0.13, 0.30, 0.20%
(VDD_AON, VDD_SW, VSS)
Clock slew at registers          -                           59 ps (typical)
Global-route edges over the      50 (52 tracks)              158 (174 tracks)
reserve, none over capacity
Mutants                          24 of 30                    25 of 30
===============================  ==========================  ==========================

The hold margin at the fast corner came out at 0.089 ns in the off mode,
under the flow's aim of 0.1 ns but above the goal of 0.05 ns. More edges
exceed the router's reserve than in release 1.6, all with free tracks,
most around the mouth of the macro column (x 965 to 1,058 um, y 655 to
778 um), where the correlator window's polarity words and the first-path
checker's fields cross, and detailed routing ended with no violation.

5  Gate-level run of the test session
=====================================

In both record runs the testbench's run
``reset_sw,secure_entry,secure_fill`` failed on the final netlist from one
random start of three (seed 2 at 6.25 ns, seed 3 at 7.142 ns), and passed
on the synthesized netlist and from the other starts:

.. code-block:: text

   [1044809.375 ns] secure_entry: check failed: pkt_in_ready low for 401 cycles

A probe bound into a copy of the command's gate-level build showed the
sequence. The test session shifts chain 0 for a few edges, and in this
layout's chain order ``u_pkt_tx.in_rd_packet`` follows
``u_pkt_tx.rd_main_valid``. The shift left ``pkt_tx`` inside a readout
packet with an empty buffer and a response waiting behind it, and no word
of the switched domain ends that packet, so ``pkt_in_ready`` stayed low
through the capture in which the testbench writes KEY0 to KEY3, and the
testbench stopped there. The exit would reset every flop of ``pkt_tx``
(interface document, section 9), which this run did not reach. The RTL and the synthesized netlist have no chains,
and 390 further seeds of ``secure_entry`` on the RTL passed. Release 1.6's
chain order did not meet this state in its runs. The interface gives no
rule for the packet port in a capture after a shift, and the design was
not changed for one chain order. The run is listed in signoff/pending.

6  Not run and open
===================

* The mutant count at a release is that of the locked testbench alone,
  25 of 30 against the bar of 26. The port rule bench counts in the
  record runs but not at a release.
* The skid buffer of ``pkt_rx`` can no longer fill, because
  ``pkt_in_ready`` now falls after every last word. It is kept, since the
  secure set and the secure watch name its word, and its five lines are
  the coverage that the RTL lost (99.45% of lines and 99.26% of branches
  in record38b).
* A loss of the synchronized ``pwr_good`` with the domain on ends the
  round on the always-on side, as the clamped busy bit did before. No test
  checks that the round ends there.
* The gate-level run above, and the new bench at gate level, which
  sign-off does not run at a release, were not run on the netlists by the
  project's own scripts.
