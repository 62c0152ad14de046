..
   ===========================================================================
   signoff_48.rst  Whole sign-off runs of the routed design at 48 taps
   ===========================================================================

###########################################
Whole sign-off of sts_top at 48 taps
###########################################

1  Runs
=======

The whole sign-off command was run twice on the routed design at 48 taps.
The first run (signoff_full1) read the layout of the routing record before
the clamp buffer fix, with the configuration of that time. The second run
(signoff_full4, recorded) read the layout that ``make routed`` built from
commit 991996f, in a clean worktree of commit bc162fd, with ``--record``.
Both took about 21 to 25 minutes on the shared machine.

2  First run
============

27 checks passed, and three failed::

    ERROR coverage     1 of 2 items passed
            error run: run test=reset_core of sts_tb does not pass: BENCH FAIL
    FAIL  rtl          5 of 6 items passed
            fail registers: 1322 of 7440 registers' next states differ from the RTL:
                 u_sw.u_corr_taps.acc_i[0][0], ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for full1

The coverage build runs the bench with a seed at which a reset offset put
the fall of ``rst_n`` in the same time step as a ``clk_core`` edge, and the
port check ran before the design's reset flops. The testbench now takes the
fall time in the block that writes ``rst_n`` and skips only that edge.

The register check pairs flops one to one. It found 1,322 accumulator flops
of ``corr_taps`` whose next states differ and left 129 flops of
``drbg_aes`` undecided, while the equivalence check, with registers paired
freely, proved the netlist equal to the RTL. The two units are listed as
restructured in the sign-off configuration, and the register check then
passed on the same netlist (6 of 6 items, 163 s).

The record check failed because no figures had been recorded.

3  Recorded run
===============

The second run gave the verdict below::

    SIGNOFF PASS sts_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its slack figures in ns, for every mode and corner, are listed below. No
endpoint fails, so every TNS is 0.

======  ============  =========  ========
Mode    Corner        Setup WNS  Hold WNS
======  ============  =========  ========
func    slow 1.08 V   1.014      0.174
func    typ 1.20 V    1.901      0.105
func    fast 1.32 V   2.419      0.051
shift   slow          21.171     0.174
shift   typ           22.244     0.105
shift   fast          22.865     0.051
off     slow          1.082      0.333
off     typ           1.974      0.192
off     fast          2.475      0.111
======  ============  =========  ========

The other figures of the run are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Cells                           41,190 synthesized, 49,068 placed without fill
Cell and macro area             849,016 um2 and 597,865 um2, 55.2% of the core
Die and core                    2,001.60 x 1,345.68 um and 1,982.40 x 1,323.00
                                um
Wire                            2,783,033 um, 380,639 vias, Metal1 to Metal5
Router violations, DRC          0 and 0 (kit deck, SRAMs as black boxes)
LVS                             11 of 11 items
Power in the window             79.24 mW (clock 15.18, macros 5.29) from 6,639
                                to 11,667 ns of the workload run
Static IR drop                  VDD_AON 0.176%, VDD_SW 0.415%, VSS 0.325%,
                                at most 1.6%
Mutants                         28 of 30, 17 of 20 in control logic
Coverage                        11 of 11 items, with 11 of 756 points excluded
==============================  ==============================================

4  Release run
==============

``make signoff`` was then run in a clean worktree of commit 67111d8, from
an empty build folder. It rebuilt the netlist and the layout to the GDS,
both equal byte for byte to those of the recorded run, ran the whole
command and then the project's checks of the routed design. It took 23
minutes::

    PASS  sources                0 s
    PASS  command             1197 s
    PASS  checks                50 s
    PASS  checks-bad            44 s
    PASS  clock-report           3 s
    PASS  clock-report-bad       3 s
    PASS  floorplan              2 s
    PASS  floorplan-bad          3 s
    SIGNOFF PASS sts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    8 passed, 0 failed

The record check passed 19 of 19 items, so every main figure lies within
2% of the recorded run. ``make signoff`` was run again in the same way at
commit 9629f93, after the via resistance change of the flow's timing and
the hand-off views. The routed DEF was the same byte for byte, and the run
gave the same verdict and the same eight passing steps in 24 minutes.

5  Release 1.0
==============

Commit a24beaa added the ``scan_en`` tree and its shift timing, the power
cycle, the path report and the hand-off steps to ``make signoff``. Its run
in a clean worktree (signoff_full5, 35 minutes) passed all 14 project steps
and 28 checks, and failed two::

    FAIL  crossings    11 of 13 items passed
          fail unlisted/shift: 384 crossings with no [[crossing]] entry: pkt_in_data[9]
          (asynchronous) to u_pkt_rx.skid_word[9] (clk_core), ...
          fail reset/rst_n: in mode shift, rst_n to u_cfg_regs.busy_q: stage 1 of 2 ...
    FAIL  record       17 of 19 items passed
          fail excepted_endpoints: 19912, recorded as 5021 (within 0.02)
          fail timed_endpoints: 44816, recorded as 37372 (within 747)

With ``scan_en`` free, the shift mode follows capture paths. The functional
inputs had only a one-period bound in shift, so they counted as
asynchronous, and ``scan_mode`` bypasses the reset and power-good
synchronizers, so ``rst_n`` and ``pwr_good`` reach flops directly. Commit
7ee2535 gave the functional ports their budgets in shift and ``rst_n`` and
``pwr_good`` shift-mode crossing entries, and the changed figures were
recorded from a run of the crossings, timing and constraint checks.

``make signoff`` in a clean worktree of commit 7ee2535 (signoff_release3)
then passed in 38 minutes::

    PASS  sources                0 s
    PASS  command             1421 s
    PASS  checks                57 s
    PASS  checks-bad            47 s
    PASS  power-cycle          313 s
    PASS  power-cycle-bad      191 s
    PASS  clock-report           3 s
    PASS  clock-report-bad       3 s
    PASS  floorplan              2 s
    PASS  floorplan-bad          3 s
    PASS  path-report           60 s
    PASS  handoff               33 s
    PASS  handoff-bad            1 s
    PASS  abstract-trial         1 s
    PASS  abstract-trial-bad     0 s
    SIGNOFF PASS sts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    15 passed, 0 failed

On the same build, a whole run with ``--record`` (signoff_record3) wrote the
figures to the record, and a run with the release bars (``--release``,
signoff_release_1_0) followed, with nothing pending::

    signoff_record3       SIGNOFF PASS sts_top: 29 passed; not applicable: frozen,
                          rebuilt, levels, faults, record (20 minutes)
    signoff_release_1_0   PASS  record       19 of 19 items passed
                          SIGNOFF PASS sts_top: 30 passed; not applicable: frozen,
                          rebuilt, levels, faults (8 minutes, release bars)

The main figures of signoff_release3 are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Setup WNS, func                 0.982 (slow), 1.915 (typ), 2.409 (fast)
Hold WNS, func                  0.215 (slow), 0.103 (typ), 0.027 (fast)
Setup, hold WNS, shift          19.812 / 0.215 (slow), 22.201 / 0.027 (fast)
Setup, hold WNS, off            1.205 / 0.332 (slow), 2.498 / 0.110 (fast)
Cells                           41,190 synthesized, 49,518 placed
Utilization                     55.5% placed
Wire                            2,808,314 um, 383,370 vias
Router violations, DRC          0 and 0
LVS                             11 of 11 items
Power in the window             79.05 mW (clock 14.97, macros 5.29)
Static IR drop                  VDD_AON 0.182%, VDD_SW 0.415%, VSS 0.309%,
                                goal 0.60%
Mutants                         30 of 30, 18 of 20 in control logic
Coverage                        100% lines, 99.8% branches
``clock_skew_ns``               0.941 (the sample clock's, no bar)
==============================  ==============================================

6  Release 1.1
==============

Release 1.1 adds the clock gates of the block specification, section 10.1
(clock gating record). Its whole sign-off runs, in order:

* signoff_gated1, ``make signoff`` at commit 747958f: SIGNOFF FAIL on
  crossings and record, 13 of 15 project steps (clock gating record,
  section 1).
* signoff_gated2, ``make signoff`` at commit 92273fd, the RTL and flow of
  the release: SIGNOFF FAIL on record alone, since runs/signoff.csv still
  held release 1.0's figures, with 29 checks passed, and 14 of 15 project
  steps, the command the one failing (35 minutes).
* signoff_record4, ``signoff run signoff/sts_top.toml --record`` on that
  build: SIGNOFF PASS with 29 checks (21 minutes). Its figures were
  committed as eb65c97, the release commit, which differs from 92273fd in
  runs/signoff.csv and in records only.

``make signoff`` was then run in a clean worktree of commit eb65c97, from
an empty build folder (signoff_release4). It rebuilt the netlist and the
layout to the GDS, with a routed DEF equal byte for byte to that of
signoff_gated2 and every figure of the command equal bar its simulation
time, and took 37 minutes::

    PASS  sources                0 s
    PASS  command             1518 s
    PASS  checks                43 s
    PASS  checks-bad            58 s
    PASS  power-cycle          139 s
    PASS  power-cycle-bad      130 s
    PASS  clock-report           5 s
    PASS  clock-report-bad       4 s
    PASS  floorplan              4 s
    PASS  floorplan-bad          3 s
    PASS  path-report           75 s
    PASS  handoff               38 s
    PASS  handoff-bad            1 s
    PASS  abstract-trial         1 s
    PASS  abstract-trial-bad     1 s
    SIGNOFF PASS sts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    15 passed, 0 failed

On the same build, a recorded run (signoff_record5) and a run with the
release bars (signoff_release_1_1) followed::

    signoff_record5       N/A   record       17 figures were written to runs/signoff.csv, not compared
                          SIGNOFF PASS sts_top: 29 passed; not applicable: frozen,
                          rebuilt, levels, faults, record (22 minutes)
    signoff_release_1_1   PASS  record       19 of 19 items passed
                          SIGNOFF PASS sts_top: 30 passed; not applicable: frozen,
                          rebuilt, levels, faults (10 minutes, release bars)

The recorded run wrote runs/signoff.csv equal byte for byte to the
committed one, and the release-bar run had nothing pending.

The main figures of signoff_release4 are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Setup WNS, func                 0.724 (slow), 1.821 (typ), 2.325 (fast)
Hold WNS, func                  0.278 (slow), 0.147 (typ), 0.076 (fast)
Setup, hold WNS, shift          19.640 / 0.278 (slow), 22.128 / 0.076 (fast)
Setup, hold WNS, off            1.005 / 0.329 (slow), 2.372 / 0.099 (fast)
Cells                           36,488 synthesized, 45,618 placed
Utilization                     54.7% placed
Wire                            2,696,150 um, 354,648 vias
Router violations, DRC          0 and 0
LVS                             11 of 11 items
Power in the window             50.97 mW (clock 8.98, registers 26.83,
                                logic 9.87, macros 5.29), goal 63.2 mW
Static IR drop                  VDD_AON 0.06%, VDD_SW 0.303%, VSS 0.183%,
                                goal 0.60%
Mutants                         29 of 30, 17 of 20 in control logic
Coverage                        100% lines, 99.8% branches
``clock_skew_ns``               1.379 (the sample clock's, no bar)
==============================  ==============================================

7  Release 1.2
==============

Release 1.2 is revision 0x02, a functional ECO on release 1.1's routed
layout (ECO record). ``make signoff`` now rebuilds release 1.1, then the
ECO layout, runs the command on both configurations (``sts_top`` and
``sts_top_key_clear``) and runs the project's checks on both layouts. The
revision's steps are the frozen list check, the command, the equivalence of
the ECO netlist with the patched RTL, the clamp check with the domain-off,
reset and scan shift simulations, the power-cycle round, the clock report,
the floorplan check (on the layout before fill, whose cells it would count
into the channel density), the path report, the hand-off views and the
abstract trial, each with its broken input where the release has one. The
floorplan check's broken input runs for release 1.1 alone.

``make signoff`` in a clean worktree of commit 2d234ac (run release_1_2)
gave::

    PASS  sources                1 s
    PASS  command             3167 s
    PASS  checks                85 s
    PASS  checks-bad            93 s
    PASS  power-cycle          345 s
    PASS  power-cycle-bad      372 s
    PASS  clock-report           7 s
    PASS  clock-report-bad       6 s
    PASS  floorplan              4 s
    PASS  floorplan-bad          4 s
    PASS  path-report          101 s
    PASS  handoff               49 s
    PASS  handoff-bad            2 s
    PASS  abstract-trial         1 s
    PASS  abstract-trial-bad     1 s
    PASS  eco-frozen-list        2 s
    PASS  eco-command         2594 s
    PASS  eco-equivalence       60 s
    PASS  eco-checks            98 s
    PASS  eco-checks-bad       101 s
    PASS  eco-power-cycle      402 s
    PASS  eco-power-cycle-bad   383 s
    PASS  eco-clock-report       7 s
    PASS  eco-clock-report-bad     6 s
    PASS  eco-floorplan          6 s
    PASS  eco-path-report      104 s
    FAIL  eco-handoff           49 s
    PASS  eco-handoff-bad        1 s
    PASS  eco-abstract-trial     1 s
    PASS  eco-abstract-trial-bad     0 s
    SIGNOFF PASS sts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sts_top_key_clear: 31 passed; not applicable: rebuilt, levels, faults
    29 passed, 1 failed: eco-handoff

It took 142 minutes. The one failing step, eco-handoff, wrote and checked
every view of the revision and then stopped in its IR reports: the
revision's run also reads its frozen start DEF, and the report script took
a second DEF as a run of another layout. The script now takes the DEF
beside the run's GDS (commit fd2d7a1), and the step, run again in the same
worktree at that commit, passed in 4 seconds. Every other step passed at
2d234ac.

On builds equal byte for byte to that run's (the same routed DEF of both
releases), runs under the release bars followed: release_1_1_bars gave
SIGNOFF PASS for ``sts_top`` with 30 checks, and release_1_2_bars gave
SIGNOFF PASS for ``sts_top_key_clear`` with 31 checks, the frozen check
among them, and nothing pending. The revision's record was written by
eco_record, a recorded run of part of its checks (ECO record, section 5),
and the whole runs compared it within 2%. The release run itself ran
without ``--release``, so the release bars were applied by those two runs
and not inside ``make signoff``.

8  Release 1.3
==============

Release 1.3 is one layout judged at two grades. ``make signoff`` in a clean
worktree of commit d4e9969 (run release_1_3, 67 minutes) rebuilt it from
the RTL, ran the sign-off command under the release bars on
``sts_top_160`` and ``sts_top`` side by side (23 minutes together), and
then the project's steps. Every step passed:

.. code-block:: text

   PASS  sources                1 s   build/signoff/sources.log
   PASS  commands            1379 s   build/signoff/commands.log
   PASS  equivalence           17 s   build/signoff/equivalence.log
   PASS  cell-report            2 s   build/signoff/cell-report.log
   PASS  checks                75 s   build/signoff/checks.log
   PASS  checks-bad            78 s   build/signoff/checks-bad.log
   PASS  power-cycle          463 s   build/signoff/power-cycle.log
   PASS  power-cycle-bad      445 s   build/signoff/power-cycle-bad.log
   PASS  clock-report          62 s   build/signoff/clock-report.log
   PASS  clock-report-bad      94 s   build/signoff/clock-report-bad.log
   PASS  floorplan              7 s   build/signoff/floorplan.log
   PASS  floorplan-bad         37 s   build/signoff/floorplan-bad.log
   PASS  path-report-160      161 s   build/signoff/path-report-160.log
   PASS  path-report          196 s   build/signoff/path-report.log
   PASS  handoff              228 s   build/signoff/handoff.log
   PASS  handoff-bad           32 s   build/signoff/handoff-bad.log
   PASS  abstract-trial         2 s   build/signoff/abstract-trial.log
   PASS  abstract-trial-bad     2 s   build/signoff/abstract-trial-bad.log
   PASS  gate-watch            47 s   build/signoff/gate-watch.log
   PASS  gate-watch-bad        89 s   build/signoff/gate-watch-bad.log
   SIGNOFF PASS sts_top_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sts_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   20 passed, 0 failed

The record check compared both configurations with runs record_160 and
record_140, the recorded runs on the byte-identical DEF in the project's
own build folder, and passed. The lock check needs the locked files beside
the project; it passed in those two runs and had nothing to compare in the
release worktree. The figures are in the speed grade record, section 4.

9  Release 1.4
==============

Release 1.4 is revision 0x03 on one layout judged at the same two grades.
The first ``make signoff``, in a clean worktree of commit 5c4933d (run
release_1_4a, 86 minutes), failed two steps: the sign-off command at both
grades on mutants alone, and ``secure-watch-bad``, whose macro hold fault
the bench no longer met (secure test mode record, section 3). After the
bench gained ``secure_fill``, ``make signoff`` in a clean worktree of
commit a628837 (run release_1_4) rebuilt the same layout, byte for byte,
and gave:

.. code-block:: text

   PASS  sources                1 s   build/signoff/sources.log
   FAIL  commands            1765 s   build/signoff/commands.log
   PASS  equivalence           16 s   build/signoff/equivalence.log
   PASS  cell-report            3 s   build/signoff/cell-report.log
   PASS  checks                88 s   build/signoff/checks.log
   PASS  checks-bad           113 s   build/signoff/checks-bad.log
   PASS  power-cycle          385 s   build/signoff/power-cycle.log
   PASS  power-cycle-bad      654 s   build/signoff/power-cycle-bad.log
   PASS  clock-report          51 s   build/signoff/clock-report.log
   PASS  clock-report-bad     104 s   build/signoff/clock-report-bad.log
   PASS  floorplan              6 s   build/signoff/floorplan.log
   PASS  floorplan-bad         43 s   build/signoff/floorplan-bad.log
   PASS  path-report-160      170 s   build/signoff/path-report-160.log
   PASS  path-report          160 s   build/signoff/path-report.log
   PASS  handoff              185 s   build/signoff/handoff.log
   PASS  handoff-bad           24 s   build/signoff/handoff-bad.log
   PASS  abstract-trial         1 s   build/signoff/abstract-trial.log
   PASS  abstract-trial-bad     2 s   build/signoff/abstract-trial-bad.log
   PASS  gate-watch            60 s   build/signoff/gate-watch.log
   PASS  gate-watch-bad       109 s   build/signoff/gate-watch-bad.log
   PASS  spare-check            9 s   build/signoff/spare-check.log
   PASS  spare-check-bad       26 s   build/signoff/spare-check-bad.log
   PASS  secure-clear          58 s   build/signoff/secure-clear.log
   PASS  secure-clear-bad     122 s   build/signoff/secure-clear-bad.log
   PASS  secure-watch         265 s   build/signoff/secure-watch.log
   PASS  secure-watch-bad      63 s   build/signoff/secure-watch-bad.log
   SIGNOFF FAIL sts_top_160 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL sts_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   25 passed, 1 failed: commands

Each configuration passed 28 checks and failed the mutant check (24 of 30
caught, bar 26), which is the one pending row (secure test mode record,
section 4). The record check compared all 19 figures of each
configuration with runs/signoff.csv and passed. ``signoff run --record``
on both configurations in the release worktree (runs record_1_4_160 and
record_1_4_140) then wrote 17 figures each into a runs/signoff.csv equal
to the committed one, with SIGNOFF OPEN on the mutant row. The lock check had nothing to compare in the
release worktree.

10  Not checked
===============

The DRC run checks no metal density, and the SRAMs are black boxes in DRC
and LVS. The sign-off figure ``clock_skew_ns`` is no bar of the clocks check,
and is the sample clock's (timing path record). The project's clock report
of the release 1.0 layout gives 0.320 ns over every ``clk_core`` sink at
the slow corner, with the SRAM clocks about 0.19 to 0.24 ns early by
design, and that of release 1.1 0.444 ns over 6,573 sinks, those behind the
gates included. IR drop is static, with ideal supplies at the TopMetal1
feed points. The whole ``make signoff`` of release 1.0 was not repeated
after release 1.1; only its power was rebuilt (power record, section 7).
