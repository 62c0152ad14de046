..
   ===========================================================================
   synth_num_taps.rst  First synthesis and the choice of NUM_TAPS
   ===========================================================================

#####################################
First synthesis at 48 to 72 taps
#####################################

1  Run
======

The full RTL was synthesized four times at the slow corner (1.08 V, 125 C)
with the project's synthesis script, once for each of ``NUM_TAPS`` = 64
(the planned count), 48, 56 and 72, each into a build folder of its own
(``make synth NUM_TAPS=n SYNTH_DIR=...``, 8 threads). Nothing else changed
between the runs.

2  Results
==========

The table gives the counts of the flat netlist. Cells counts every instance,
the 12 SRAM macros included. Logic cells leaves out the macros, buffers,
inverters and tie cells. Flops are the plain register cells before the scan
swap. The slack is the synthesis estimate of the placed design for
``clk_core``, before any repair.

========  ======  ===========  =====  ==========  ==========  ===========  ========
NUM_TAPS  Cells   Logic cells  Flops  Cell area   Macro area  Est. slack   Run time
                                      (um2)       (um2)       (ns)         (s)
========  ======  ===========  =====  ==========  ==========  ===========  ========
48        42,162  33,160       7,700  700,177     597,865     -0.74        4.6
56        44,243  35,207       8,028  734,038     597,865     -0.79        4.7
64        46,652  37,065       8,356  768,978     597,865     -0.71        5.3
72        49,026  39,130       8,692  804,693     597,865     -0.94        5.1
========  ======  ===========  =====  ==========  ==========  ===========  ========

Each tap costs about 281 cells, 41 flops and 4,300 um2: 26 accumulator
flops, 12 window flops and the replicated strobe, polarity and hand-over
flops, with a 13-bit add and sign select for each of I and Q.

3  Decision
===========

``NUM_TAPS`` is set to 48, the count nearest the 32,000 cells of the block
specification. Even at 48 the block has 42,162 cells, 32% above the estimate,
so the planned size is corrected to about 42,200 cells instead of cutting
the function. The default of ``NUM_TAPS`` in the RTL and in the Makefile is
now 48. The testbench read the tap count from the identification word and
passed 16 of 16 items at 48 taps.

At 48 taps the unit sizes differ from the plan mainly in register count.
The block has 7,700 flops where the plan expected about 6,300, and 6,071 of
them are switched ``clk_core`` flops, more than six chains of 1,000 can
hold. That miss is recorded in the scan chain record.

4  Upper CIR fields
===================

After the choice, bits [63:40] of the CIR words, which carry only the taps
above 64, are written as zero below 65 taps and no longer read, because 253
flops behind them served no function and overfilled the scan chains (scan
chain record at 48 taps). The synthesis at 48 taps then gave the figures
below. The runs at 56, 64 and 72 taps were not repeated.

========  ======  =====  ==========
NUM_TAPS  Cells   Flops  Cell area
                         (um2)
========  ======  =====  ==========
48        41,202  7,447  682,032
========  ======  =====  ==========

5  Not checked
==============

The estimated slack is the synthesis tool's forecast and was not used to
change the RTL. The first placement met timing in every mode, which the
placement record gives.
