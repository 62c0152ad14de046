..
   ===========================================================================
   first_path_ratio_48.rst  The peak ratio term of the first-path threshold
   ===========================================================================

##################################
First-path ratio record
##################################

1  The term's scale in the round cases
======================================

The first-path checker compares every tap ahead of the peak with a
threshold, the larger of two terms: the peak times ``fp_ratio`` over 256,
and the noise floor times ``noise_mult`` over 4 (interface document,
section 6, step 4). In ``fp_check`` the first term is the multiplier's
product shifted right by 8. A shift of 7 doubles the term.

Only the case ``weak_first`` shows that scale. In each of the others the
first path is the strongest path of its channel, so the first path is the
peak tap, and no tap ahead of it reaches 2.4% of the peak. Any threshold between those two
levels finds the same tap, and the term at a quarter of the peak and at
half of it both lie there. ``python3 model/ratio_scale.py`` forms every
case's output at every tap count from 48 to 72 with the term at its scale
and at twice it (run rs_w1):

=============  ===================  ===============  ===============  =====================
Case           Other output at      First path is    First path over  Largest earlier tap
               (of 25 tap counts)   the peak         the peak         over the peak
=============  ===================  ===============  ===============  =====================
one_seg        0                    yes              1.000            0.0016
one_seg_b      0                    yes              1.000            0.0030
four_seg       0                    yes              1.000            0.0027
attack         0                    yes              1.000            0.0234
spread         0                    yes              1.000            0.0024
three_seg      0                    yes              1.000            0.0028
zero_key       0                    yes              1.000            0.0019
zero_key_b     0                    yes              1.000            0.0025
key3_only      0                    yes              1.000            0.0016
weak_first     25                   no               0.364            0.0019
=============  ===================  ===============  ===============  =====================

The attack case's early path has a random polarity, so it does not
correlate and stays at 2.3% of the peak.

2  The new case and test
========================

The round case ``weak_first`` has one segment whose channel has a blocked
direct path: the first path at tap 6 has about a third of the magnitude of
the strongest path, 3 taps later, as on a path through a wall. It uses the
reset thresholds, window 6402 and the noise of one_seg. The model gives a
peak of 211,113 at tap 9, a first-path magnitude of 76,888 at tap 6, and a
ratio term of 52,778 against a noise term of at most 2,598 at every tap
count. The first path therefore lies between the ratio term and twice the
term (105,556). The case generator checks that band at every tap count for
this case, and fails if the ratio term is not above the noise term, if the
first path is the peak, or if its magnitude falls outside the band; a
unit test of the model shows each of those failures on hand-made impulse
responses.

The port rule bench runs the case as test ``weak_first``: the
configuration, a ROUND_START with the domain off, the burst, and every
output word and transmit transfer against the case's files, then STATUS
and RX_WORDS. The patch ``tb/port_rules_faults/ratio_term_scale.patch`` puts
in the fault above and names that test, so ``make port-rules-bad`` requires
it to fail. The test also joins the port rule bench's lists in the
sign-off configurations, where that bench counts for coverage and mutants.

===================  ===============================================================
Run                  Result
===================  ===============================================================
pr_w1                ``make port-rules``: 38 of 38 runs pass (19 tests at 7.142 and
                     6.25 ns); ``weak_first`` ends at 142 us at 7.142 ns.
                     ``port-rules-bad``: each of the five patches fails every test
                     that it names; the new patch fails ``weak_first`` at both
                     periods on the verdict's first word, 82010500 for 82010000
                     (early and attack flags set, since the path found is then the
                     peak and the true first path becomes a sidelobe)
uc_w1                ``make unit-coverage``: PASS, 50 points of ``pkt_rx`` reached,
                     1 excluded, with ``weak_first`` among the runs
fn_w1                The sign-off command's lock, design, bench, coverage and mutant
                     checks on the 160 MHz configuration, as continuous integration
                     runs them (4 min): lock, design, bench (16 of 16) and coverage
                     (11 of 11) pass, with ``weak_first`` run in the coverage and
                     mutant benches; mutants open at 25 of 30 with the five
                     survivors of release 1.8, since no drawn mutant touches the
                     ratio term
===================  ===============================================================

The RTL, the layout and every figure of release 1.8 are unchanged; no
layout or sign-off run of the layout was made for this record.

3  What stays open
==================

* The test runs at the design's 48 taps only. The case's expect files for
  64 and 72 taps are written and the generator checks the band at every
  count from 48 to 72, but the bench's rounds at other tap counts run the
  locked testbench, whose tests name their cases, so ``weak_first`` is not
  among them.
* At a release only the locked testbench counts for the mutant check, so
  the new test cannot change the release's mutant count.
* The other terms of the threshold (the noise term's scale and the early
  limit) were not probed here.
