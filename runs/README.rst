..
   ===========================================================================
   README.rst  Run table of sts_top
   ===========================================================================

########
Run list
########

Every run that decided something is listed below, failed runs too, with a
record of its own where one was written. Slack figures are at the slow
corner (1.08 V, 125 C) for ``clk_core`` in the func mode, in ns. Synthesis
slack is the synthesis estimate before repair. Placement slack uses ideal
clocks and placement parasitics. Area is cells and macros in um2.

===================  ============  ========  ========  ========  ========  =====  =========  ===========================
Run                  Stage         WNS       TNS       Hold WNS  Overflow  DRC    Area       Record
===================  ============  ========  ========  ========  ========  =====  =========  ===========================
synth_64             synthesis     -1.117    -130.6    -         -         -      1,366,842  First synthesis
synth_48             synthesis     -0.744    -22.2     -         -         -      1,298,041  First synthesis
synth_56             synthesis     -0.993    -69.5     -         -         -      1,331,903  First synthesis
synth_72             synthesis     -0.943    -56.8     -         -         -      1,402,557  First synthesis
place_48_first       placement     0.291     0         -0.570    17 (1)    -      1,446,800  Placement at 48 taps
place_48             placement     0.801     0         -0.558    9 (1)     -      1,449,074  Placement at 48 taps, scan
                                                                                             chains over 1,000 flops
synth_48_cir         synthesis     -0.91     -         -         -         -      1,279,897  First synthesis, section 4
place_48_cir         placement     0.707     0         -0.539    -         -      1,425,638  Scan chains at 48 taps,
                                                                                             section 4
===================  ============  ========  ========  ========  ========  =====  =========  ===========================

(1) Overflowing edges of a trial global route outside the flow.

The records are:

=================================================  ===================================================
Record                                             Content
=================================================  ===================================================
`First synthesis <synth_num_taps.rst>`_            Cell counts at 48, 56, 64 and 72 taps and the
                                                   choice of ``NUM_TAPS``
`Placement at 48 taps <place_48.rst>`_             Outline, first placement, the transmit flop and
                                                   pin fix, placed slack in every mode
`Scan chains at 48 taps <scan_chains_48.rst>`_     Chains over 1,000 flops and the upper CIR field
                                                   change that fixed them
=================================================  ===================================================
