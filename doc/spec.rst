..
   ===========================================================================
   spec.rst  Block specification, floorplan and clocking of sts_top
   ===========================================================================

###################################
Crabapple-STS block specification
###################################

1  Design
=========

1.1  Function
-------------

``sts_top`` is the STS generator and correlator of a secure-ranging UWB
radio in IHP SG13G2. Release 1.3 runs the core clock at 160 MHz, and the
same layout also serves the 140 MHz grade of releases 1.0 to 1.2. An AES-128
counter-mode DRBG expands the session key and counter into pulse polarities,
which are stored in eight 256x32 SRAM banks, one 8,192-pulse segment per
bank. Banks 0 to 3 hold the expected receive STS of up to four segments and
banks 4 to 7 the next transmit STS. The transmit STS streams to the pulse
shaper on a 16-bit valid/ready port.

Received samples arrive as eight complex 6-bit samples per 124.8 MHz cycle
(998.4 MS/s) through an asynchronous FIFO. The correlator holds a lag window
of ``NUM_TAPS`` complex samples and, on every pulse, adds or subtracts the
window into ``NUM_TAPS`` complex accumulators. The partial sums fold into
four 64x64 CIR banks, one per segment. After the last segment the
first-path checker compares early-tap energy against the peak and the noise
floor, within and across segments, and flags a distance-reduction attack.

The MAC configures the block and starts each round through a 32-bit packet
port. Ports, packets, registers, numbering and the outcome of every
concurrent request are defined in the Crabapple-STS interface document,
which this specification does not repeat.

1.2  Units
----------

The block is one flat level of about 32,000 standard cells and 12 SRAM
macros at 64 taps. Its units, their domains and their planned sizes are
listed below. Synchronizers, clock gates, clamps and SRAMs are instantiated
only through the wrappers ``sync_2ff``, ``rst_sync``, ``cg_icg``,
``iso_clamp``, ``sram_256x32`` and ``sram_64x64``.

===============================  ======  ==========  ==============================================  ======
Unit                             Domain  Clock       Function                                        Cells
===============================  ======  ==========  ==============================================  ======
``pkt_rx``, ``pkt_tx``           AON     clk_core    Packet parsing, readout skid buffer, output     1,200
                                                     arbitration
``cfg_regs``                     AON     clk_core    Registers, status, sample counters              900
``pwr_seq``                      AON     clk_core    Isolation, switched clocks and reset, power     250
                                                     handshake
``iso_clamp``                    AON                 73 clamps to 0 on the outputs of ``u_sw``       73
``smp_fifo``                     SW      both        Asynchronous FIFO, 8 x 97 bits, Gray pointers   1,800
``corr_align``                   SW      clk_core    Shift by WINDOW modulo 8 samples                900
``corr_window``                  SW      clk_core    Lag window, pulse strobe, polarity prefetch     1,300
``corr_taps``                    SW      clk_core    ``NUM_TAPS`` complex 13-bit accumulators        11,000
``corr_fold``                    SW      clk_core    CIR read-modify-write, final flush              2,500
``drbg_aes``                     SW      clk_core    AES-128 counter mode, key expansion on the      7,000
                                                     fly
``pol_banks``                    SW      clk_core    Eight 256x32 banks, filled flags, ports         600
``tx_stream``                    SW      clk_core    Transmit transfers from banks 4 to 7            300
``fp_check``                     SW      clk_core    First-path checker                              3,000
``cir_readout``, ``round_ctrl``  SW      clk_core    Round sequencing, CIR and verdict packets       1,000
===============================  ======  ==========  ==============================================  ======

The sum is the estimate of the block specification. Cells are counted at
the first synthesis, and ``NUM_TAPS`` is then set within 48 to 72 to come
nearest 32,000. If even 48 or 72 is far off, the planned size is corrected
and the function is kept.

The first synthesis gave 46,652 cells at 64 taps, and each tap costs about
281 cells and 41 flops, so even 48 taps gave 42,162. ``NUM_TAPS`` is
therefore 48, and the planned size is corrected to the measured one. With
the upper CIR fields left out below 65 taps (section 2.3), the block has
41,202 cells, 7,447 flops and 682,000 um2 of standard cells at 48 taps,
29% above the estimate. Registers make most of the difference: the plan
expected about 6,300 flops.

2  Correlator
=============

2.1  Rates
----------

A pulse occupies 16 samples, which is two sample words. The lag window of
pulse p holds samples S_s + 16p to S_s + 16p + ``NUM_TAPS`` - 1, so it spans
six words at 48 taps, eight at 64 and nine at 72. The correlator takes one
word in every core cycle in which the FIFO holds one. Its rate is 160/124.8
= 1.282 times the line rate at 160 MHz and 140/124.8 = 1.122 times at
140 MHz, so it never falls behind and the FIFO never fills in normal
operation. Pulse strobes are therefore at least two core cycles apart, and
at the line rate 2.56 cycles apart on average at 160 MHz and 2.24 at
140 MHz.

2.2  Accumulate and fold
------------------------

On each pulse strobe every tap l adds plus or minus window sample l into its
complex accumulator. Sign select, add and enable take one cycle. The pulse
polarity fans out to 26 x ``NUM_TAPS`` adder bits, so it is registered in
replicated flops next to the tap array.

The fold is staggered by one tap per pulse. On pulse j, tap l = j mod 64
hands the partial sum of its previous 64 pulses to ``corr_fold`` and
restarts from the current contribution. ``corr_fold`` reads the CIR word of
that tap, adds the sign-extended partial and writes the word back, which
takes one read and one write per pulse and fits the two cycles between
strobes. The first fold of each word in a segment writes without reading.
This scheme needs no shadow copy of the 26 x 64 = 1,664 accumulator flops.

A 6-bit sample lies between -32 and +31, and a contribution between -32 and
+32. A partial of 64 pulses therefore reaches at most 64 x 32 = 2,048 in
magnitude. A 12-bit accumulator holds only -2,048 to +2,047, so the
accumulators are 13 bits wide.

2.3  CIR word and sizing
------------------------

A segment sum reaches 8,192 x 32 = 262,144 = 2^18 in magnitude, which needs
a 20-bit two's-complement field. Word w of a CIR bank holds tap w with I in
bits [39:20] and Q in bits [19:0]. Above 64 taps, tap 64+k keeps its I in
bits [59:40] of word 2k and its Q in bits [59:40] of word 2k+1, so 72 taps
fit the 64-word bank. The I and Q accumulators of such a tap fold on the
pulses of their own words. Window, tap array and fold select all follow
``NUM_TAPS`` over 48 to 72. Below 65 taps bits [63:40] are written as zero
and never read, so that no flop carries them.

2.4  Segment gap and flush
--------------------------

At the end of a segment every tap holds a partial sum, which is flushed by
one read-modify-write per CIR word. At 64 words and two cycles a word, the
flush takes 128 cycles, and with the pipeline about 133 cycles.

The last strobe of segment s comes with the word holding sample S_s +
131,056 + ``NUM_TAPS`` - 1 and the first strobe of segment s+1 with the word
holding S_s + 132,096 + ``NUM_TAPS`` - 1. They are 1,040 samples or 130
words apart. At the line rate that is 130 x 8.012 / 6.25 = 166.6 core cycles
at 160 MHz and 130 x 8.012 / 7.142 = 145.8 at 140 MHz. The FIFO can bring
two strobes closer only by the words it holds, at most 8, which leaves at
least about 158 and 137 cycles. The flush therefore ends with at least 25
cycles to spare at 160 MHz and 4 at 140 MHz. The next segment folds into
another bank, so only the accumulators must be free by its first strobe.

2.5  Sample FIFO
----------------

The FIFO holds 8 words of 97 bits (96 data bits and the burst start). The
write pointer reaches the read side through two ``clk_core`` flops, at most
three core cycles (18.75 ns at 160 MHz, 21.4 ns at 140 MHz), during which at
most three words are written.
The read pointer returns through two ``clk_smp`` flops in at most 24.0 ns.
Because the reader takes a word in every cycle in which one is visible, the
occupancy stays below about six words, and 8 entries keep the margin. A word
that finds the FIFO full is dropped and ends the round with OVERFLOW, which
happens only when ``clk_core`` runs slower than the sample word rate.

The falling ``smp_valid`` that ends a burst must reach the read side only
after the last word of the burst has been popped. Its event passes one more
synchronizer stage than the pointers.

3  Memories
===========

3.1  Macros
-----------

The twelve macros are the kit's own and need no views of the project's. The
wrappers tie ``A_BIST_*`` low, ``A_DLY`` high and every ``A_BM`` bit high.
They drive the read enable ``A_REN`` through an inverter from the write
enable, so that a write does not toggle the output bus. ``A_REN`` is
therefore an input path of its own, timed and repaired for hold with
``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN``.

=====================================  =====  ========================  ============================  ===============
Macro                                  Count  Instances                 Use                           Size (um)
=====================================  =====  ========================  ============================  ===============
``RM_IHPSG13_1P_256x32_c2_bm_bist``    8      ``u_pol_bank0`` to ``7``  Polarity banks 0 to 7         416.64 x 118.78
``RM_IHPSG13_1P_64x64_c2_bm_bist``     4      ``u_cir_bank0`` to ``3``  CIR banks of segments 0 to 3  784.48 x 64.36
=====================================  =====  ========================  ============================  ===============

The macros take 8 x 49,488 + 4 x 50,489 = 597,865 um2, about 598,000 um2.

3.2  Banks and filled flags
---------------------------

AES block V+i fills bits [128(i mod 64)+127 : 128(i mod 64)] of bank i/64,
so a bank holds 64 blocks and blocks V+256 to V+511 fill the transmit
banks. Each bank has a filled flag, which is set when its last word is
written and cleared when the DRBG starts to refill it. At a round start the
receive flags are cleared, and DISCARD clears the transmit flags. A bank is
never read and written in the same cycle, because readers use only filled
banks and the DRBG refills a transmit bank only once ``tx_stream`` has
finished with it.

After power-up the CIR banks hold unknown data. The first fold of each word
writes without reading, and ``fp_check`` and ``cir_readout`` read only the
words of the configured segments and taps.

3.3  DRBG rate and fill latency
-------------------------------

The AES datapath runs one round over two cycles with a register after
SubBytes. Two counter blocks are interleaved so that both stages are busy.
A pair of blocks takes 10 rounds of 2 cycles plus the initial key addition
and the output register, 22 cycles, so a block leaves every 11 cycles. A
bank of 64 blocks then takes 64 x 11 = 704 cycles, and four block writes of
32 bits every 11 cycles use 36% of the bank's port.

The bank in position j of the fill order is filled at most 32 + 704 (j + 1)
cycles after the round start, where 32 cycles cover the DRBG start and the
write of the last block. The bound for bank 0 is 736 cycles, 4.60 µs at
160 MHz and 5.26 µs at 140 MHz. A burst that starts 8 ``clk_smp`` cycles
after the round start, the least delay at which it counts, reaches its first
strobe after 8 + (WINDOW + ``NUM_TAPS`` - 1) / 8 word periods, so at 64 taps
WINDOW must be at least 4,473 samples at 160 MHz and 5,129 samples at
140 MHz. The reset value of 8,192 samples leaves about 3.7 µs and 3.1 µs. A
later segment starts 16,512 words or 132.3 µs after the one before it, far
more than the 704 cycles between bank fills, so only bank 0 can be late.
Filling all eight banks takes 5,632 cycles (35.2 µs at 160 MHz, 40.2 µs at
140 MHz), and the four transmit banks alone 2,816 cycles, against 21,167 and
18,523 core cycles of a segment.

3.4  SRAM timing
----------------

A request (enable, write, address and data) is presented from flops during
cycle t and sampled by the macro at the end of t. The read data is
registered in the wrapper at the end of t+1 and is usable in cycle t+2. The
capture register is placed along the pin edge of the macro before any logic.

At the slow corner the macros need about 5.2 ns from clock to data. With the
5% late derate and 0.5 ns for setup and wire the read path needs 5.96 ns.
In the 140 MHz grade it has 7.142 - 0.21 = 6.93 ns, which leaves 0.97 ns,
and it is enough that the SRAM clock pins do not arrive later than their
capture registers. Release 1.1 measured 5.45 ns of access with the derate and
0.36 ns of capture setup, and its worst read kept +0.973 ns (run
signoff_release4). In the 160 MHz speed grade the read has 6.25 - 0.21 =
6.04 ns, which leaves only 0.23 ns for the wire and the clock difference,
so each SRAM clock pin must lead its own capture registers at the slow
corner after routing (section 11.1).

The macro inputs need 0.7 to 1.1 ns of hold at the slow corner, far more than
the 0.34 ns clock-to-Q of a flop. The SRAM clock pins are therefore placed
early within the skew target, by at least 0.20 ns at the slow corner and
0.12 ns at the fast one (section 10.1). The 5% OCV on the two unshared clock
branches, about 1 ns each, takes about 0.10 ns of the slow lead, so a path
has 0.34 + 0.20 - 0.10 = 0.44 ns. With the 50 ps hold uncertainty the
remaining shortfall is 0.75 - 0.44 = 0.31 ns to 1.15 - 0.44 = 0.71 ns per
pin, which delay cells (``sg13g2_dlygate4sd3_1``) and buffers on the input
path cover. Hold repair works at both corners, so the larger need of the two
sets the delay of each pin. Hold does not depend on the period, so both
grades share this plan. After routing the fast-corner lead of release 1.1
fell under its floor, so the flow of release 1.3 measures the lead again
after routing and restores it before the timing ECO (section 11.1).

Setup on the SRAM inputs keeps more than 1 ns at 140 MHz. At 160 MHz the
worst input keeps +1.130 ns on the release layouts, before a raised lead
and the hold delay cells are counted. Together they can take it to about
+0.35 ns (estimate), so the grade relies on its sign-off figure here.

4  Round
========

A ROUND_START powers the domain up if it is off. The configuration is
latched, the receive filled flags are cleared and the DRBG fills the receive
banks of the configured segments, then the transmit banks. The round takes
the first burst start, correlates each segment into its CIR bank and flushes
it in the following gap. After the last flush ``fp_check`` runs, and the
block returns one CIR packet per segment and the verdict packet.

A round also ends on ABORT, on the receive timeout, on a falling
``smp_valid`` before the last window is complete, on a late bank and on a
FIFO overflow. It then returns a short verdict whose status names the cause.
For the always-on side a round runs from the execution of its ROUND_START
with the domain on, or from the end of the on sequence, until the last word
of its verdict is taken on ``pkt_out``, and commands are judged by that.
POWER_DOWN is accepted only between rounds, with no round start pending and
``tx_stream`` idle, so the domain never loses power with a transmit sequence
unsent. DISCARD cancels every transmit fill of the rounds before it and
empties the transmit banks between rounds so that power-down can follow.

5  Clocks
=========

The block has two clocks, which are asynchronous to each other. One layout
serves the 160 MHz speed grade and the 140 MHz grade, and the functional and
off modes are timed at the core period of each. The modes and their clocks
are listed below.

==========  ====================  ====================  ==============================
Mode        ``clk_core``          ``clk_smp``           Use
==========  ====================  ====================  ==============================
``func``    160 MHz, 6.25 ns      124.8 MHz, 8.012 ns   Operation
            140 MHz, 7.142 ns
``shift``   25 MHz, 40 ns         25 MHz, 40 ns         Scan shift
``off``     160 MHz, 6.25 ns      124.8 MHz, 8.012 ns   ``PD_SW`` off, AON logic only
            140 MHz, 7.142 ns
==========  ====================  ====================  ==============================

Sign-off judges the 160 MHz grade in the configuration ``sts_top_160`` and
the 140 MHz grade in ``sts_top``, each with all three modes.

``clk_smp`` clocks only the FIFO write side, near the west edge.
``clk_core`` clocks everything else. The switched part of each clock starts
at an AON clock gate (``u_cg_core_sw``, ``u_cg_smp_sw``), which
``pwr_seq`` enables. ``scan_mode`` holds both enables high after the
synchronizer, and the shift enable ``scan_shift`` (section 8.2), the gates'
test enable, forces them on. The ``clk_smp`` gate enable
is synchronized into ``clk_smp`` by a ``sync_2ff`` before its gate. The only
paths between the clocks are the FIFO's Gray pointers, its burst and
overflow events and the ``clk_smp`` gate enable. Each passes a two-flop
synchronizer placed at the receiver and is bounded by one ``clk_core``
period as a maximum delay.

6  Resets
=========

6.1  Reset sources
------------------

``rst_n`` resets the whole block. ``pwr_seq`` derives the switched reset,
and each clock of each domain has its own ``rst_sync``, which asserts
asynchronously and releases after two edges of its clock. The resets are
listed below.

==================  ===================  ==========================================  ======================
Reset               Source               Clears                                      Minimum length
==================  ===================  ==========================================  ======================
``rst_n``           Port                 Every flop of the block. The sequencer      40 ns
                                         enters the off state.
Switched reset      ``pwr_seq``          Every flop of ``PD_SW`` on both clocks,     16 ``clk_core``
                                         leaving AON untouched                       cycles, both switched
                                                                                     clocks running
==================  ===================  ==========================================  ======================

6.2  Block reset alone
----------------------

``rst_n`` clears every register, the key and the counter, and puts the
sequencer into its off state. In that state the clamps are closed, the
switched clocks are stopped, the switched reset is asserted and
``pwr_off_req`` is high. The ``pwr_good`` synchronizer resets to 1, so a
following on sequence waits until ``pwr_good`` has been sampled low. A reset
during power-off therefore cannot open the clamps on a domain that is losing
power. ``pkt_in_ready`` stays low until the AON reset synchronizer releases.

Every flop takes ``rst_n`` asynchronously, through the AON reset
synchronizer and its assertion path, so clearing a register needs no clock
edge. The minimum length is set by what needs the clocks. The switched
clock gates take their cleared enables at the next low phase of their clock,
which takes up to one cycle, and the packet source must see
``pkt_in_ready`` low at a ``clk_core`` edge. The synchronizers on the free
clocks, the AON reset synchronizer on ``clk_core`` and the gate enable
synchronizer on ``clk_smp``, must then see two edges of their own clock
with ``rst_n`` still low, so that their release starts from a full reset at
any phase. The slowest clock sets the length at three ``clk_smp`` cycles,
24.0 ns. The
reset tree and its skew at the slow corner are covered by rounding up to
40 ns, which also spans at least five ``clk_core`` edges. The reset tests
apply ``rst_n`` at this length.

6.3  Switched reset alone
-------------------------

The switched reset clears ``PD_SW`` on both clocks. It is asserted once the
clocks have stopped at power-off and held after they start at power-up, and the
clamps open only once it has been released and the switched reset
synchronizers have settled. The AON logic keeps its registers and serves
packets throughout.

At power-up the on sequence starts both clocks with the reset asserted and
holds it for 16 ``clk_core`` cycles, 100 ns at 160 MHz and 114.3 ns at
140 MHz. The ``clk_smp`` gate starts up to about three ``clk_smp`` cycles
(24 ns) after the ``clk_core`` gate, because of its enable synchronizer,
which leaves at least 76 ns or nine ``clk_smp`` edges at 160 MHz, and 90 ns
or eleven edges at 140 MHz, with both clocks running and the reset
asserted. Every
free-running pipeline register without reset thus takes a defined value
from the reset control flops ahead of it, and the macros see idle cycles
before their first access. A register without reset that loads only under
an enable keeps its unknown value until its first load (section 10.1), and
no output reads it before then. After release, 8 ``clk_core`` cycles cover
the two-edge release of both switched reset synchronizers before the clamps
open. They last 50 ns or six ``clk_smp`` cycles at 160 MHz, and 57.1 ns or
seven cycles at 140 MHz.

The sample-side reset also defines the burst start. A burst start is
recognized only after ``smp_valid`` has been sampled low since that reset,
so a burst already running at power-up is not taken as a new burst.

7  Power domains
================

7.1  Domains and supplies
-------------------------

The UPF describes two domains. ``PD_AON`` is the top scope and holds the
packet port, ``cfg_regs``, ``pwr_seq``, the two domain clock gates and
the clamps. ``PD_SW`` is ``u_sw`` and holds everything else, the SRAMs
and the clock gates of its own registers included. The
supply nets are listed below.

============  ========================================  =================================
Supply net    Domain                                    Source
============  ========================================  =================================
``VDD_AON``   ``PD_AON``                                Chip TopMetal2, four taps
``VDD_SW``    ``PD_SW``                                 Chip TopMetal2 through the chip's
                                                        load switch, five taps
``VSS``       Both                                      Chip TopMetal2, six taps
============  ========================================  =================================

The block contains no power switch. The switched supply is switched off by
the chip's load switch, which the power manager controls.

7.2  Isolation
--------------

Every output of ``u_sw`` passes an ``iso_clamp`` in ``PD_AON``, one
``sg13g2_and2_1`` per bit with the sequencer's ``iso_n`` as second input.
The clamped signals are the transmit port (17), the readout stream (34), the
status outputs (15) and the scan outputs of chains 1 to 7 (7), 73 in all.
Inputs into ``PD_SW`` need no clamp, because ``PD_AON`` is on whenever
``PD_SW`` is. With the domain off no block output and no AON flop is
unknown. ``tx_valid`` and ``tx_data`` leave switched flops at the west edge
of ``PD_SW``, pass their clamps beside them and go to the pins with no
register after the clamp.

The clamp enable is formed in ``pwr_seq`` as

   iso_n = ``pwr_good`` AND (``iso_n_q`` OR ``scan_mode``)

where ``iso_n_q`` is the sequencer's own enable (section 7.3) and
``pwr_good`` is taken from the port without a synchronizer. The state of
the clamps in functional operation and in test mode (``scan_mode`` high)
is listed below.

==========  ============  ==============================================
Mode        ``pwr_good``  Clamps
==========  ============  ==============================================
Functional  High          Open while ``iso_n_q`` is high, that is in the
                          sequencer's on state
Functional  Low           Closed
Test        High          Open
Test        Low           Closed
==========  ============  ==============================================

In every power sequence that this specification allows, ``pwr_good`` is
high whenever ``iso_n_q`` is. The sequencer raises ``iso_n_q`` only after
the synchronized ``pwr_good`` has been seen high, and the power manager
lowers ``pwr_good`` only after ``pwr_off_req``, which rises after the clamps
have closed. In functional operation the clamps therefore open and close in
exactly the cycles of revision 0x03, and ``pwr_good`` changes only while the
enable is held low by ``iso_n_q``.

An unexpected loss of ``pwr_good`` with the domain on closes the clamps at
once, without waiting for the synchronizer, so no block output and no AON
flop reads the outputs of a domain that is losing its supply. The sequencer
does not act on the loss and stays in its on state. When ``pwr_good``
returns, the clamps open again on switched flops that have lost their
state, so the block must then be reset with ``rst_n``.

7.3  Sequencer
--------------

The off sequence closes the clamps, stops the switched clocks, asserts the
switched reset, raises ``pwr_off_req`` and waits for ``pwr_good`` to fall.
The on sequence reverses it. It starts only after the synchronized
``pwr_good`` has been seen low since the off request, waits for
``pwr_good`` to rise, and starts the clocks under reset before the clamps
open. A ROUND_START that arrives during the off sequence is held until
``pwr_good`` has been seen low. In ``scan_mode`` the sequencer holds
``pwr_off_req`` low, takes the switched reset from ``rst_n`` alone and takes
``pwr_good`` without its synchronizer, so that shifting through its flops
can neither request power-off nor reset the switched chains. The clamps are
then open while ``pwr_good`` is high (section 7.2).

7.4  Static IR drop
-------------------

The block specification limits the static drop to 2% on each rail at 1.25
times the power of STS reception with the DRBG filling the transmit banks.
Static drop is linear in current, so at the workload's own power the limit
becomes 2% / 1.25 = 1.6%, and sign-off holds the drop to 1.6%. The transmit
fill of four banks lasts 2,816 cycles, about 15% of a segment, so averaging
over a round would dilute it. The power window is the transmit fill during
reception, marked by the FIGURE lines ``tx_fill_start_ns`` and
``tx_fill_end_ns`` of the workload run.

8  Test
=======

8.1  Chains
-----------

Scan uses eight chains, each within one domain and one clock, with at most
1,000 flops each. Chain 0 holds the AON ``clk_core`` flops, chain 1 the
``clk_smp`` flops of the FIFO write side (8 x 97 storage flops, the
registered sample port and the pointers), and chains 2 to 7 the switched
``clk_core`` flops, split evenly. The scan chain record gives the lengths of
each release. The chains are stitched by location after global placement,
and none ends on the first stage of a synchronizer.

The flops listed below stay out of the chains.

==========================================  =====  ==========================================
Flops                                       Count  Reason
==========================================  =====  ==========================================
``u_pwr_seq.u_sync_smp_en`` stages          2      AON on ``clk_smp``. Their only load is the
                                                   sample gate enable, which ``scan_mode``
                                                   forces high.
``u_rst_sync``, ``u_sw.u_rst_sync_core``,   6      Held in reset by the test flag (section
``u_sw.u_rst_sync_smp`` stages                     8.2), so that no loaded value decides the
                                                   release after test mode.
``u_test.armed``, ``u_test.test_flag``      2      Test entry (section 8.2)
==========================================  =====  ==========================================

Shift runs at 25 MHz with 16 ns input and output budgets, 40% of the period
each way. ``scan_en`` has the same input budget, since it changes around
every capture edge, and the shift mode holds only ``scan_mode`` constant.
The shift enable is distributed as a buffer tree by region, the always-on
column, the switched rows west of the macros and the channels between them,
with at most eight pins on a net.

8.2  Secure test mode
---------------------

The chains reach the session key, its copies in ``PD_SW``, the cipher state
and the polarity words. From revision 0x03 on, no scan shift unloads any
of them.
The test controller ``u_test`` (``test_ctrl``) sits in the AON domain on
``clk_core``. Its signals are listed below. None of them comes from a flop
in a chain, and the gates that form them are kept cells, so that synthesis
cannot restructure them.

===================  ============================================  ==========================================
Signal               Function                                      Drives
===================  ============================================  ==========================================
``armed``            ``scan_en`` registered on ``clk_core``        ``test_flag``
``test_flag``        Set by the second ``clk_core`` edge with      Reset synchronizer stages and the sample
                     ``scan_en`` high. Reset by ``rst_n`` low or   enable synchronizer (held in reset),
                     ``scan_mode`` low.                            ``scan_out`` gate, and the three below
``scan_shift``       ``scan_en`` AND ``scan_mode`` AND             SE of every scan flop, test enable of
                     ``test_flag`` (``u_shift_gate``)              every clock gate
``secure_clear_n``   Low while ``scan_mode`` is high and           Asynchronous reset of every flop of the
                     ``scan_en`` differs from ``test_flag``        secure set (section 8.3)
``macro_hold``       (``scan_en`` AND ``scan_mode``) OR            Enable of all 12 SRAM macros, forced off
                     ``test_flag``
===================  ============================================  ==========================================

With ``scan_mode`` low, ``scan_shift`` is low, so ``scan_en`` changes
nothing, and every scan output reads 0. With ``scan_mode`` high and
``scan_en`` low, as in the functional rounds of the scan entry test, the
block behaves as revision 0x02, except that the scan outputs read 0 until
test entry. They pass a kept AND gate with ``test_flag`` (``u_scan_gate``),
so no chain end shows a register of a running round.

Test entry starts when ``scan_en`` rises while ``scan_mode`` is high. The
rise pulls ``secure_clear_n`` low and raises ``macro_hold`` at once. The
first ``clk_core`` edge registers ``armed``, and the second sets
``test_flag``. The two entry edges are functional edges, because
``scan_shift`` is still low, so no flop shifts while the clear reaches the
secure set. The clear therefore has a whole core period before any flop
shifts, against a clear tree of a few nanoseconds. Once the flag is set,
the clear is released while ``scan_en`` stays high, and the chains shift
through the secure flops. Each capture cycle lowers ``scan_en`` with the
flag set, which pulls the clear low again for the whole cycle, so the
secure set loads zero in every capture cycle. A KEY write in a capture
cycle therefore lands in a held register and has no effect. While
``macro_hold`` is high no macro is read or written, so neither the banks
nor their capture registers can bring a polarity word back. A shift in test
mode thus unloads no key bit and no polarity word, whatever the state at
entry.

A rise of ``scan_en`` that ends before the second edge clears the secure
set but sets no flag. No flop shifts, and the round that runs goes on with
a cleared key. The tester must keep ``scan_en`` high for two ``clk_core``
edges before it shifts either clock, and a MAC that wants its key kept must
not raise ``scan_en`` in test mode.

In test mode the clamps are open only while ``pwr_good`` is high (section
7.2). ``scan_mode`` can therefore be raised with ``PD_SW`` off, and chain 0
is then tested with every clamp output at 0. A rise of ``pwr_good`` opens
the clamps at once and a fall closes them at once, ahead of AON flops that
capture the clamp outputs. The test program therefore changes ``pwr_good``
only in shift, under the rule of the integration notes, section 5.

With ``PD_SW`` off at entry, the clear reaches no powered flop in the
switched domain. Its flops come up with random values when it powers up in
test mode, which carry nothing of the key. The switched reset follows
``rst_n`` alone in test mode, so no switched flop is reset at that
power-up. The transmit outputs, ``scan_out[7:1]`` and the clamped inputs of
the AON logic are unknown from the rise of ``pwr_good`` until chains 1 to 7
have been loaded for more shift edges than the longest chain. The first
capture cycle clears the secure set there, and its key copies can only
load the cleared KEY registers.

Leaving test mode with the flag set returns the block to its reset state.
The flag holds the two stages of every reset synchronizer in reset, and the
stages of the sample enable synchronizer in the sequencer. The fall of
``scan_mode`` clears the flag and, in the same instant, switches each reset
synchronizer from the ``scan_mode`` bypass to its second stage, which is
low. Every domain is therefore in reset at the fall. The AON synchronizer
releases two ``clk_core`` edges later, and the sequencer restarts with
``PD_SW`` requested off and the clamps closed, as after ``rst_n``. The
switched synchronizers stay in reset until the next power-up. The macro
enable is gated by the second stage of the switched core synchronizer
itself, not by the bypass, which is low whenever the flag is set and at
every point of the exit, so no request loaded by the chains reaches a macro.
Without the flag, the synchronizers were never held, and the fall of
``scan_mode`` has the effect that it has in revision 0x02.

A load of chain 0 can leave ``iso_n_q`` high at the exit. With the domain
off, ``pwr_good`` holds the clamp enable low in both modes, so no clamp
opens at any point of the exit, not even for the delay of the exit's reset.
With the domain on, the clamps stay open on the powered domain until the
exit's reset clears ``iso_n_q``, about 1 ns after the fall, and then close
as in revision 0x03. A fall of ``scan_mode`` without the flag, with
``pwr_good`` and ``iso_n_q`` both high, leaves the clamps open without a
glitch (section 8.4).

``rst_n`` low clears the flag and resets the block in test mode as in
functional mode. With ``scan_en`` already high when ``scan_mode`` rises,
the rise itself starts the entry.

8.3  Secure set
---------------

The secure set is every flop that can hold key material or a polarity word.
Its flops keep their own reset, if they have one, and take
``secure_clear_n`` as a second asynchronous reset. The set at 48 taps is
listed below.

==============================  ====================================  =====  ==========================
Unit                            Registers                             Flops  Holds
==============================  ====================================  =====  ==========================
``u_cfg_regs``                  ``cfg_key``                           128    KEY0 to KEY3
``u_pkt_rx``                    ``main_word``, ``req_data``           65     Every write word, KEY
                                                                             writes included
``u_sw.u_round_ctrl``           ``key``                               128    Round key copy
``u_sw.u_drbg_aes``             ``tx_key``                            128    Transmit key copy
``u_sw.u_drbg_aes``             ``round_key``, ``key_sub_word``       160    Key schedule
``u_sw.u_drbg_aes``             ``state``, ``sub_bytes``              256    Cipher state and pipeline
``u_sw.u_drbg_aes``             ``out_blocks``, ``wr_data``           288    Cipher output, bank write
                                                                             data of all eight banks
``u_sw.u_pol_banks``            ``u_pol_bank0`` to ``u_pol_bank7``    256    Read capture of the
                                ``dout``                                     polarity banks
``u_sw.u_tx_stream``            ``queue``, ``tx_data``                144    Transmit polarity words
``u_sw.u_corr_window``          ``pol_word``, ``pol_next``            64     Receive polarity words
``u_sw.u_corr_taps``            ``tap_pol``, ``extra_pol``            48     Polarity of each tap
==============================  ====================================  =====  ==========================

These are 1,665 flops in the RTL. Synthesis removes ``pol_word[0]``, which
the pulse strobe never selects, so the netlist holds 1,664. ``wr_data`` is
the only data register in front of the polarity macros, and every bank's
``A_DIN`` takes it without a further register. The counter copies are not
secret and stay outside the set.

The correlation results stay outside the set: the tap accumulators, the
fold partials, the CIR capture registers, the first-path statistics and
the readout words. They are sums of samples signed by polarity, and a
receive round with chosen samples before test entry makes them reveal
polarity in part, as the CIR packets of that round do on the packet port.
After entry the taps' polarity is held at zero in every capture cycle, so
no receive in test mode adds to them. Clearing them at entry as well would
take about 2,900 more flops on the clear. This is an open weakness of
revisions 0x03 and 0x04 and is listed as such.

8.4  Timing and construction
----------------------------

``scan_mode`` and ``scan_en`` are case constants in the functional and off
modes, where every signal of ``u_test`` is constant. In the shift mode
``scan_mode`` is the only constant, so the following are timed at 25 MHz
with their recovery and removal checks.

===============================================  ==========================================
Path                                             Check
===============================================  ==========================================
``scan_en`` to ``armed`` and ``test_flag``       Setup and hold
``scan_en`` and ``test_flag`` to the reset pins  Recovery and removal. The clear is released
of the secure set                                by the flag's edge at entry and by the rise
                                                 of ``scan_en`` after each capture.
``test_flag`` to SE and gate test enables        Setup and hold, through ``u_shift_gate``
``scan_en`` and ``test_flag`` to the macro       Setup and hold, through ``macro_hold``
enables
``test_flag`` to the scan outputs                Output budget
===============================================  ==========================================

The clamp enable (section 7.2) has arcs from ``pwr_good``, ``iso_n_q`` and
``scan_mode``. The arcs of ``pwr_good`` through the enable and the 73
clamps to the AON flops, the transmit pins and ``scan_out[7:1]`` are timed
in every mode under the constraints' maximum delay from the asynchronous
inputs, one core period (40 ns in shift). The arcs of ``iso_n_q`` are timed
in the functional and off modes as before, and in shift ``scan_mode`` holds
them constant. The ECO record of revision 0x04 among the run records gives
their slack on the revision's layout. Like every asynchronous input,
``pwr_good`` has no hold check. It changes only while ``iso_n_q`` holds the
enable low in functional operation, and only in shift in test mode.

The crossing check of sign-off takes ``pwr_good`` as listed below.

=========  =======================================  ============  =============================================
Modes      Path                                     Entry         Reason
=========  =======================================  ============  =============================================
func, off  To ``u_pwr_seq.u_sync_pwr_good.stage1``  Synchronizer  ``pwr_good`` is asynchronous
func, off  Through the clamp enable                 Static        ``pwr_good`` is high whenever ``iso_n_q`` is.
                                                                  An unexpected loss closes the clamps while
                                                                  the switched outputs are lost anyway.
shift      Every path                               Static        The test program changes ``pwr_good`` only
                                                                  with ``scan_en`` high, at least two shift
                                                                  edges before the next capture edge.
=========  =======================================  ============  =============================================

The following are safe by construction and shown by a test rather than
timed.

* The assertion of the clear needs a core period at most, because no flop
  shifts before the second entry edge. The clear tree's latency is reported
  in the shift timing and must stay under 6.25 ns.
* The flag only asserts the reset of the synchronizer stages, and the
  release comes from the fall of ``scan_mode``, which the second stages
  absorb.
* The fall of ``scan_mode`` is asynchronous. It finds the macro enables
  already held by the second stage of the core synchronizer.
* ``secure_clear_n`` and ``scan_shift`` come from kept cells and change
  with one input at a time (``scan_en`` is timed against the clock and the
  flag changes only at its edge), so they cannot glitch.
* ``scan_mode`` is a case constant in every mode, and the equivalence check
  holds it at 0, so no check times its arcs to the clamp enable. The enable
  is ``pwr_good·scan_mode + pwr_good·iso_n_q``, which contains
  ``pwr_good·iso_n_q``, the consensus term of the multiplexer form
  ``iso_n_q·~scan_mode + pwr_good·scan_mode``. A change of ``scan_mode``
  with the test flag clear and with ``pwr_good`` and ``iso_n_q`` both high
  therefore cannot glitch the enable. The switched reset has the same
  AND-OR form, ``rst_n·(sw_rst_n_q + scan_mode)``. An exit after a session
  still closes the clamps, through its reset (section 8.2).

8.5  Test coverage cost
-----------------------

The secure set is held at zero in every capture cycle after entry. Its
loaded values never reach the logic that it drives, and what that logic
computes into the set is never observed. That logic is the AES round and
key schedule, the KEY write path, the bank write and read data, the
transmit word queue and the polarity selection of the correlator. Those
faults are covered only by the functional tests. The two entry edges are
functional edges, and the flag, its arming flop and the synchronizer
stages are outside the chains, so they are covered by the secure test mode
tests of the testbench rather than by scan.

9  Floorplan
============

9.1  Outline
------------

The estimate is 700,000 um2 of cells and 598,000 um2 of macros. About 6,300
flops are expected, and as scan flops (``sg13g2_sdfrbpq_1``, 16.80 x 3.78
um) they alone take 6,300 x 63.5 = 400,000 um2. At 53% the core needs
(700,000 + 598,000) / 0.53 = 2.449 mm2. A 3:2 outline of 1,920 x 1,280 um
gives 2.458 mm2 at 52.8%. This outline is an estimate. It is fixed at RTL
freeze from the first synthesis.

At 48 taps the synthesis gives 682,000 um2 of cells, and the scan swap adds
about 108,000 um2 for 7,445 flops. With 597,865 um2 of macros the core at
53% needs 2.619 mm2, which the floorplan stage makes 1,982.40 x 1,323.00 um
(ratio 1.50, 52.9% after the swap) inside a die of 2,001.60 x 1,345.68 um.
The region extents below are those of the first estimate, and the
floorplan stage derives the measured ones from the macros and the core.
This outline serves releases 1.2 to 1.5. Release 1.6 has a smaller outline
of its own (section 9.7).

9.2  Regions
------------

The floorplan follows the data flow from the pins on the west to the macros
on the east, where no pins are needed. The regions are listed below, with
x measured east and y north from the south-west corner of the core.

=========================  ===================  =============================================
Region                     Extent (um)          Contents
=========================  ===================  =============================================
AON column                 x 0 to 150,          ``PD_AON``, packet port, ``cfg_regs``,
                           full height          ``pwr_seq``, domain clock gates, clamps
``PD_SW``                  x 150 to 1,920,      All switched logic and the 12 macros
                           full height
Logic area                 x 150 to about       FIFO and ``corr_align`` in the west, tap
                           1,047                array in the middle, ``corr_fold``,
                                                ``fp_check`` and ``cir_readout`` in the
                                                north, ``drbg_aes`` and ``tx_stream`` in
                                                the south
Polarity zone              south-east, about    Banks 0 to 7 in two columns of four
                           873 x 695
CIR zone                   north-east, about    CIR banks 0 to 3 in one column
                           873 x 517
Logic strip                between the zones,   Clock tap point, bank control
                           about 68 high
=========================  ===================  =============================================

The ``PD_SW`` rectangle is 1,770 x 1,280 um. The AON cells (about 2,400)
take about a quarter of their column.

9.3  Macro zones and channels
-----------------------------

The polarity banks stand in two columns of four in the south-east, and the
CIR banks in one column of four in the north-east. The rows are paired with
the lower row mirrored (MX), so that both rows of a pair face one common
channel that opens west. Macros use orientations R0 and MX only, keep a 20
um halo and stand flush with the east edge and with the south or north edge.

The zone sizes follow from the macros and halos. The polarity zone is
2 x 416.64 + 2 x 20 = 873 um wide, with halos between the columns and to the
west. It is 4 x 118.78 + 2 x 80 + 3 x 20 = 695 um high, with halos between
the pairs and towards the strip. The CIR zone is 4 x 64.36 + 2 x 100 + 3 x
20 = 517 um high. The two zones leave a strip of about 68 um between them.

The channels hold the capture and write registers along each pin edge, the
tie cells and the hold delay cells. Their fill before ties and clock buffers
is derived below, with 63.5 um2 a flop and 16.3 um2 a delay cell.

===========  =======  ====  =============  ========================  ===========
Channel      Width    Rows  Area (um2)     Contents                  Fill
===========  =======  ====  =============  ========================  ===========
Polarity     80 um    10    32,200         4 macros, 296 flops,      67 to 75%
                                           168 to 336 delay cells
CIR          100 um   15    44,500         2 macros, 272 flops,      44 to 49%
                                           144 to 288 delay cells
===========  =======  ====  =============  ========================  ===========

Rows are counted inside the halos (80 - 40 = 40 um and 100 - 40 = 60 um at
3.78 um a row). A polarity macro has 74 port flops near it (32 capture, 8
address, 32 data, enable and write), of which the 32 data flops are the
DRBG's ``wr_data`` that all eight banks share, and a CIR macro 136. The polarity channels are
the tightest, and the placement run measures their density.

9.4  Pins
---------

The pins are placed by interface as listed below. Signals use Metal1 to
Metal5, and TopMetal2 belongs to the chip.

==================  ====================================================  ====
Edge                Ports                                                 Pins
==================  ====================================================  ====
North (west end)    ``pkt_in_*``, ``pkt_out_*``                           70
West                ``clk_smp``, ``smp_valid``, ``smp_data``, ``tx_*``    116
South               ``pwr_off_req``, ``pwr_good``, ``scan_*``             20
South-west corner   ``clk_core``, ``rst_n``                               2
==================  ====================================================  ====

The west edge carries 116 pins over 1,280 um, about 11 um a pin. Each group
is spread evenly over its span in bit order, alternating between the two
layers of its edge. The sample pins cross the AON column to the FIFO write
registers, and the transmit output flops stand at the west edge of
``PD_SW`` beside their clamps, each in the row of the pin that it feeds.

9.5  Power grid
---------------

Each rail has its own grid on Metal5 and TopMetal1, and the Metal5 straps
also cross the Metal4 supply pins of the macros. The chip feeds TopMetal1
from TopMetal2 at fixed taps, which are the sign-off sources. ``VDD_AON`` has
four taps in the lowest 300 um of the AON column. ``VDD_SW`` has five, at the
centre and at the four quarter points of ``PD_SW``. ``VSS`` has six in two
rows of three over the core.

9.6  Spare cells
----------------

The base layers contain groups of spare cells, 32 in release 1.4, so that a
later fix can be made in the metal and via layers alone. Every group holds the same mix of
cells and stands in one domain, on the supply of that domain. Each spare
input is tied low by a tie cell of its own group, and each spare output
drives a net of its own with no load, which a fix extends to its loads. The
placement stage adds the groups after global placement and before the scan
chains are stitched, the scan enable tree is built and the cells are
legalized.

The mix of one group is listed below.

===================  =====  ===================================  ======
Cell                 Count  Function                             Inputs
===================  =====  ===================================  ======
``sg13g2_inv_2``     2      Inverter                             2
``sg13g2_inv_4``     1      Inverter                             1
``sg13g2_buf_2``     1      Buffer                               1
``sg13g2_buf_4``     1      Buffer                               1
``sg13g2_nand2_2``   2      NAND2                                4
``sg13g2_nor2_2``    1      NOR2                                 2
``sg13g2_a21o_1``    1      AND-OR, (A1 and A2) or B1            3
``sg13g2_o21ai_1``   1      OR-AND-invert, not ((A1 or A2) and   3
                            B1)
``sg13g2_mux2_1``    1      MUX2                                 3
``sg13g2_xor2_1``    1      XOR2                                 2
``sg13g2_sdfrbp_1``  1      Scan flop with reset                 5
``sg13g2_tielo``     4      Tie low for the 27 inputs            0
===================  =====  ===================================  ======

The fixes that the units of the next table invite are mostly changes of
decode and enable logic, such as a term added to a condition, a polarity
inverted or a register field selected, and now and then one more register
bit. The NAND2, NOR2 and the two complex gates build such terms, the MUX2
selects a field, the XOR2 inverts a bit under control and the flop adds a
state bit. The simple gates have drive 2, because a fix wire can run a few
hundred micrometres to its group, and the inverter and buffer of drive 4
restore the edge on a longer one. The kit has its OR-AND cell only as
``sg13g2_o21ai_1``. Four tie cells serve the 27 inputs within the fanout
limit of 8 of the Liberty.

Every spare but the flop, and every tie cell, is marked dont_touch to the
final database, so that no repair resizes or removes it. The flop is left
unmarked, because the clock tree builder stops on a marked register. Its
clock, data, scan enable, scan data and reset inputs are tied low, so it is
held in reset, belongs to no clock tree and no scan chain, and its outputs
are known in simulation. It has no timing path, so no repair touches it
either.

A group is named ``spare_NN`` in ``PD_AON`` and ``u_sw.spare_NN`` in
``PD_SW``, since every cell of the switched domain is named ``u_sw.*``. Its
cells are named by group, cell and index (``u_sw.spare_17_nand2_2_1``), its
tie cells ``spare_NN_tie_K``, and each net after its driving pin
(``spare_03_mux2_1_0_X``).

The groups are placed in two steps. First, the cells of each unit that a
fix will most likely touch are found by their names in the placed design,
and the unit gets one group for every 100 of them, rounded up. Its cells are
halved along their longer spread until each part holds the cells of one
group, and the group stands at the centre of its part. Most cells found so
are registers, because synthesis numbers the logic between them, but the
registers mark where the unit lies. Second, further groups cover each
domain. Candidate sites lie on a grid of 30.24 um on the rows of the domain,
which keeps them clear of the macro halos and the gap between the domains.
The free site farthest from every group takes the next group, until every
site lies within 380 um of a group, counted as the sum of the distances in
x and y, and the always-on column holds at least four groups.

From release 1.6 the second step goes on until each domain holds the
groups of release 1.4, 10 always-on and 22 switched, so that the smaller
outline keeps the count and mix of each region. On it the last group
placed stands 333 um from its nearest neighbour (run t4).

The groups of each unit and domain are listed below, as placed in the trial
layout spares_rel13 on the RTL of release 1.3. The layout of release 1.4
places 32 groups by the same rules, 10 always-on and 22 switched.

==============================  ======  ===========  ======
Placed for                      Domain  Cells found  Groups
==============================  ======  ===========  ======
``u_pkt_rx``                    AON     148          2
``u_pkt_tx``                    AON     175          2
``u_cfg_regs``                  AON     392          4
``u_pwr_seq``                   AON     22           1
Rest of the AON column          AON                  1
``u_sw.u_round_ctrl``           SW      376          4
``u_sw.u_tx_stream``            SW      192          2
Rest of ``PD_SW``               SW                   18
Total                                                34
==============================  ======  ===========  ======

The reach follows from the budget of about 1% of the placed cells. At about
46,000 placed cells that is some 460 spares, or 35 groups of 13. The 15
groups at the units leave about 20 for the rest of the block, and a reach
of 380 um gives 19 of them. A reach of 300 um took 28 further groups (559
spares), and one of 200 um took 54 (897 spares).

The trial layout spares_rel13 and the layout of release 1.4 gave the figures
below.

===========================================  ================  ================
Figure                                       spares_rel13      Release 1.4
===========================================  ================  ================
Groups, always-on and switched               10 and 24         10 and 22
Spare cells                                  442               416
Tie cells of the groups                      136               128
Share of the cells, fill aside               0.95% of 46,476   0.90% of 45,974
Area of spares and ties, um2                 6,971 and 987     -
Move in legalization                         2.7 um mean,      -
                                             19.0 um at most
Router and antenna violations on spare nets  none              none
===========================================  ================  ================

``make spare-table`` writes the spare table of the final DEF (group,
instance, cell, domain, location and supply). ``make spare-check`` holds the
final DEF to the rules below, and ``make spare-check-bad`` must see it fail
on a copy with one spare input left floating and on a copy with one
switched spare moved into the always-on column.

* Every group holds the whole mix, and ``PD_AON`` holds at least four
  groups.
* Every spare input is on a net driven by a tie cell of the spare's own
  domain.
* No spare output has a load.
* Every spare and tie cell is on the supply of its domain and stands in
  its domain, a switched one in group and region ``PD_SW`` and an always-on
  one in the always-on column.
* Every spare that the placement stage made is still there, at its size,
  and there is no other.

9.7  Derivative outline of release 1.6
--------------------------------------

Release 1.6 lays out revision 0x04 again on a die of at most 2,290,000 um2,
15% below the outline of releases 1.2 to 1.5, at about 3:2. Area is the one
cost that no earlier release worked on, and the release 1.4 layout ended at
55.1% with rows north and south of the logic nearly empty. The 53% of
section 9.1 remains the figure of the outline of releases 1.2 to 1.5, which
those releases keep. The derivative's outline, regions and densities are
its own and are derived below from measured figures.

The figures that size the outline are listed in the following table.

=============================================  ==============  ===========================================
Figure                                         Value           Source
=============================================  ==============  ===========================================
Macros, 8 polarity and 4 CIR banks             597,865 um2     SRAM LEF views
Cells of revision 0x04 after the scan swap     751,096 um2     Floorplan check, run t4 (642,994
                                                               synthesized, 108,298 of scan growth)
Spare cells and their ties, 32 groups          about 8,000     Release 1.4 (6,971 and 987 um2)
Clock tree and repair                          about 94,400    Release 1.4, 51.5% to 55.1% of its core
Always-on cells                                67,296 um2      Floorplan stage, run t4
=============================================  ==============  ===========================================

At 3:2 and 2,290,000 um2 the die is about 1,853 x 1,236 um. With the core
margins of section 9.1 the core is 3,819 sites by 321 rows, 1,833.12 x
1,213.38 um (ratio 1.51), in a die of 1,852.32 x 1,236.06 um (2,289,579
um2). Cells and macros fill (751,096 + 597,865) / 2,224,271 = 60.7% of it
at the floorplan, and the growth measured in release 1.4 brings that to
about 65.3% at the end. The routed layout of run t4 ends at 65.0%
(847,050 um2 of cells, fill aside).

The always-on column is sized first, from its own cells. They grew by 16%
from the floorplan to the end of run t4 (67,296 to 77,919 um2). A column of
94.6 um keeps them below the 70% limit of the logic region at the end,
which 200 sites round up to 96 um. It then starts at 59.6% and ends at
69.0%. An 80 um column would have ended at 83%.

The zones keep the places of releases 1.2 to 1.5, which the data flow sets.
The pins are on the west edge and the macros need none, so both zones stand
at the east edge. The CIR banks stand in the north-east, where the fold
writes them and the readout reads them (in run t4 ``corr_fold`` sits at
the mouths of the strip and the CIR channels, ``cir_readout`` west of the
strip). The
polarity banks stand in the south-east, nearest the DRBG that fills them
(``drbg_aes`` in the south), the correlator window that reads them across
the strip, and the transmit stream, which reads banks 4 to 7 and whose
output flops stand at the transmit pins in the southern part of the west
edge. The pairs face each other in R0 and MX, so that every pin edge opens
onto a channel whose mouth faces that logic.

The SRAM signal pins all lie on the bottom edge in R0, on Metal2: 186 on the
416.64 um edge of a polarity bank, of which 79 carry signals, and 342 on the
784.48 um edge of a CIR bank, of which 117 do. The others are BIST inputs
tied off. The pin edge and both sides keep the 20 um halo of releases 1.2
to 1.5, which routed without a violation. The channels open west through
the side halo, and nets between the upper and lower polarity channels pass
between the two polarity columns, 40.32 um apart. The back edge has no pin,
so it keeps 5 um, and two back edges stand 10.08 um apart with no row
between them. The height of the macro column follows in the next table.

=======================================  ===========================================  ==========
Part, south to north                     Make-up                                      Height, um
=======================================  ===========================================  ==========
Polarity zone                            4 x 118.78 + 2 x 80 + 10.08                  645.20
Logic strip                              5 + 110.66 of rows + 5                       120.66
CIR zone                                 4 x 64.36 + 2 x 90 + 10.08                   447.52
Core                                                                                  1,213.38
=======================================  ===========================================  ==========

With the arrangement of releases 1.2 to 1.5 (20 um at every edge, 100 um
CIR channels and at least 60 um of rows in the strip) the column needs
1,273.2 um, 60 um more than the core. The height comes from the back edges
(60.48 um in the two zones and 30 um at the strip) and from the CIR
channels (20 um), and the strip keeps 110.66 um of rows, 29 rows, for the
clock tap point, the SRAM clock root and the bank control.

A channel holds the capture and write registers of the pins that face it.
The routing demand of a channel is the set of its signal nets, which leave
through its west mouth on Metal3 and Metal5. The global route keeps 60% of
Metal3 and 85% of Metal5 for them, and the Metal5 straps take 7% of that
layer. The channels are compared in the next table, with the fill of their
rows as placed and at the end of run t4.

==========  =====  ================  =====================  ==================  ===================  =============
Channel     Width  Macros and flops  Signal nets at the     Mouth tracks for    Fill, release 1.4    Fill, release
                                     mouth                  signals                                  1.6 (placed,
                                                                                                     end)
==========  =====  ================  =====================  ==================  ===================  =============
Polarity    80 um  4 banks, 296      220 (the 32 data nets  114 + 151 = 265     48 and 67% of 40 um  47 to 76%,
                   flops             reach all four)                                                 49 to 80%
CIR         90 um  2 banks, 272      234                    128 + 170 = 298     33 and 46% of 60 um  35 to 56%,
                   flops                                                                             36 to 60%
==========  =====  ================  =====================  ==================  ===================  =============

The polarity channels cannot give up height, since their signal nets take
83% of the mouth and their rows are the fullest. The CIR channels' cells
fit 50 um of rows at less than 60%, and their nets take 79% of a 90 um
mouth.

The switched logic region, the rows of ``PD_SW`` outside the channels,
holds 1,173,862 um2 of rows. Its fill, cells over rows, is limited to 70%
at every stage, the end fill at which the always-on column above routed.
Run t4 gives 55.6% as placed and 58.5% at the end.

The placement density setting is the placer's target for the local density
of each bin, not the fill of a region. It must lie above the fill of each
region, and the always-on column, with the placer's repair, fills 61.2% of
its rows, while ``PD_SW`` fills 51.8%. The least setting that the column
allows, 0.62, spreads the switched cells over the whole region, and power
sets the setting instead. At 0.62 (run t2) the routed layout drew 52.25 and
51.53 mW at 160 and 140 MHz, above release 1.5's 51.48 and 50.82 mW, most
of it in the clock tree of the free switched registers, whose wire the
tree builder estimated at 52.5 mm against 46.0 mm in release 1.4. At 0.70
(run t3) it drew 51.76 and 51.02 mW. At 0.78 (run t4) the placed wire is
8% shorter than at 0.62 and the clock trees 13% shorter, and the layout
draws 51.01 and 50.28 mW, so the setting is 0.78.

The global route of run t4 has no gcell edge over its capacity. 50 edges
exceed the detailed-routing reserve by 52 tracks in all (release 1.4: 15),
each by one or two tracks, most of them upright in the cipher logic of
``drbg_aes``, which the denser placement packs, and a few in the always-on
column and at the mouths of the strip and the CIR channels. The tightest
area is 108% of what detailed routing can fill, and 0.0% of the die is
above 100%. The routed layout has no router violation and no antenna
violation.

The outlines and arrangements that were tried are listed below. All kept
the outline and differed in the halos or in the placement setting.

=====  ==========================================  ============================================  ========
Run    Arrangement                                 Figures                                       Decision
=====  ==========================================  ============================================  ========
t1     5 um at the back edges and the sides,       Global route: 1,549 edges over the reserve    Dropped
       polarity columns 10.08 um apart, setting    by 2,626 tracks, tightest area 133%, at the
       0.62                                        zone mouths and between the polarity
                                                   columns; setup +0.06 ns after repair
t2     5 um at the back edges, 20 um elsewhere,    Global route: 45 edges by 56 tracks,          Dropped
       polarity columns 40.32 um apart, setting    tightest area 94%. Routed: setup +0.112 ns,
       0.62                                        power 52.25 and 51.53 mW (record16_160,
                                                   record16_140), above release 1.5's
t3     As t2, setting 0.70                         Global route: 96 edges by 102 tracks,         Dropped
                                                   tightest area 100%. Routed: setup +0.205
                                                   ns, power 51.76 and 51.02 mW
t4     As t2, setting 0.78                         Global route: 50 edges by 52 tracks,          Kept
                                                   tightest area 108%. Routed: setup +0.170
                                                   ns, power 51.01 and 50.28 mW
=====  ==========================================  ============================================  ========

10  Clock tree
==============

``clk_core`` enters at the south-west corner from the PLL beside the
receiver front end. The AON part of the tree is balanced to the switched
part, which starts at ``u_cg_core_sw`` and is driven only while the domain
is on. Its buffers inside ``PD_SW`` are on ``VDD_SW``.

The trunk runs on Metal4 and Metal5 from the corner to a tap point in the
logic strip between the polarity and CIR zones, at its west end near (1,050,
730). The tap point is not over a macro, so its buffers can be placed. From
there the farthest sinks are about 1.5 mm away, for example the north-east
CIR clock pins (870 + 550 um) and the north-west AON corner (1,050 + 550 um).
Leaf clusters hold at most eight sinks, which takes about 800 leaf buffers
for 6,300 flops and 12 macros.

The targets are 3.0 ns insertion and 0.6 ns skew over every ``clk_core``
sink, macros included. The plan budgets 2.6 ns of insertion. The SRAM clock
pins run early on purpose (section 3.4), and each must arrive no earlier
than the latest ``clk_core`` sink less 0.6 ns, so that the skew target
holds with them.
``clk_smp`` drives only the FIFO write side near the west edge and gets a
short tree of its own.

The built tree moves the switched clock gate beside the ``clk_core`` pin and
carries the gated clock through five ``sg13g2_buf_16`` to a tap point at
(1,122, 762) um, in the strip between the zones. The always-on branch waits
behind a chain of ``sg13g2_buf_2`` for the gate and the trunk. The SRAM
clock pins have a branch of their own from one trunk buffer ahead of the tap
point, with one buffer and one delay chain for each channel, which sets
their lead on the switched registers. On the routed design the latest sink
is 1.976 ns from the pin, the spread over all 6,561 sinks is 0.306 ns, and
the SRAM clocks lead by 0.14 to 0.22 ns.

10.1  Clock gates
-----------------

Most registers of the block hold their value in most cycles, and in release
1.0 each of them took a clock edge in every cycle. In the transmit fill
window of the workload run, 48.1 of 79.1 mW were register power and 15.0 mW
the clock network. Register groups that load in few cycles of that window
are therefore clocked through a clock gate of their own, which passes an
edge only in the cycles in which the group loads. The gate's enable is the
group's own load condition, and the group's registers have no hold
multiplexer of their own, so a group loads exactly when its gate is open.
Where the registers of one group load under different conditions (the
configuration fields, the accumulators of one tap group), the gate opens on
the union and the remaining selection stays in the logic.

Every gate is a ``cg_icg`` wrapper, a latch-based gate whose test enable is
the shift enable ``scan_shift`` (section 8.2), as for the two domain gates.
Scan shift therefore clocks every
flop, and in a capture cycle each gate follows its functional enable, so the
enable logic is tested too. Each group keeps the load condition that it had before gating, so every
register holds the same value in every cycle as in release 1.0, power-up
included. The accumulators, for example, are cleared during the switched
reset because their enable includes the inactive state. A group without
reset that loads only under its condition (the FIFO entries, the cipher
state, the ``fp_check`` datapath) keeps its unknown value after power-up
until its first load, as before, and the SRAM capture registers follow
the macro outputs, which change only on a read. Each enable depends only
on registers with a reset, so that after a reset or a power-up the gate's latch, which is
transparent while its clock is low, holds a known value before the first
edge passes. The gates of ``PD_SW`` lie in that region and draw from
``VDD_SW``, and the domain gate stops their clocks with the domain.

The gates are listed below with the flops behind them in the synthesized
netlist and their register power in the fill window of release 1.0 (power
record of sts_top). ``pkt_rx``'s word gate has had one 33-bit register
behind it since release 1.8, in place of two, and its power figure is
still that of release 1.0, with both.

=====================  ===========================================  ======================================  =====  =====  ========
Unit                   Registers                                    Enable                                  Gates  Flops  Power mW
=====================  ===========================================  ======================================  =====  =====  ========
``cfg_regs``           configuration fields (key, counter,          executed write                          1      335    2.03
                       segments, window, thresholds, timeout)
``pkt_rx``             request and word registers                   their loads                             2      103    0.82
``pkt_tx``             response, read and output words              their loads                             3      162    1.01
``corr_taps``          ``acc_i`` and ``acc_q``, eight taps a gate   strobe, hand-over or clear of the       6      1,248  6.87
                                                                    group's taps
``corr_window``        polarity word and its prefetch               prefetch return, group start            1      63     0.31
``drbg_aes``           output blocks                                pair end                                1      256    1.35
``drbg_aes``           transmit key and counter copy                transmit fill start                     1      256    1.57
``drbg_aes``           round key                                    its load phases, and while idle         1      128    1.06
``drbg_aes``           cipher state and SubBytes                    running                                 1      256    2.60
``fp_check``           datapath and segment results                 check running, result store             2      675    4.07
``round_ctrl``         latched configuration                        round start                             1      335    2.03
``cir_readout``        packet queue                                 push                                    1      136    0.82
``tx_stream``          word queue                                   push                                    1      128    0.77
SRAM wrappers          read capture register                        read issued in the previous cycle       12     416    2.48
``smp_fifo``           FIFO entries, one gate an entry              write of that entry                     8      776    3.65
=====================  ===========================================  ======================================  =====  =====  ========

The 42 gates cover 5,306 flops and 31.4 mW of register power. Weighted by
the share of window cycles in which each group loads, 22 to 26 mW of that is
saved, depending on the strobe rate of the accumulators (31% of the
window cycles); the cipher state saves almost nothing there, because the
DRBG runs through the window, and the leaf buffers behind closed gates save part of the clock
network's power as well. The power goal of release 1.1 is 63.2 mW in the
same window, 20% below release 1.0.

Some registers stay on the free clock:

* ``corr_align``, the window shift register of ``corr_window``, the
  ``smp_fifo`` input register and the ``corr_fold`` pipeline load in
  nearly every cycle of reception, one word a cycle, so a gate would save
  little and cost an enable path.
* The tap strobe, hand-over and polarity registers of ``corr_taps`` are the
  enables of the accumulator gates.
* State machines, counters, valid bits, status registers and the FIFO
  pointers are small, and most of them hold the enables themselves.
* Synchronizers and reset synchronizers must see every edge.
* ``pwr_seq`` runs while the domain is off.

Operand isolation of the tap adders was considered and left out. Their
inputs are the sample window, which changes only when a word is taken, and
the power table gives no unit name to combinational cells, so the power of
the dropped sums can't be read from it. Isolating them would add 1,248
gates to the accumulate loop, whose one-cycle budget the architecture
fixes.

Each gate hangs from the root of its branch, as a node of the hand-built
tree. The ``PD_SW`` gates of ``clk_core`` are driven from the trunk ahead
of its last buffer at the tap point, like the SRAM branch, the AON gates
from the AON branch root, and the FIFO gates from the output of the
``clk_smp`` domain gate. One root buffer feeds seven gates, the fanout
limit of eight less one. The tree builder gives each gated net a tree of
its own.

A root buffer, the gate and the gated tree arrive about 0.25 to 0.3 ns
after the free tree of the same branch, so the latest branch sets the
target. The free switched tree waits behind a delay chain ahead of the last
trunk buffer, and a chain ahead of each earlier gate, of the free AON tree
and of the free ``clk_smp`` tree brings its registers to that arrival. The
project's clock report traces through every gate and judges every sink
behind it against the 3.0 ns insertion and 0.6 ns skew targets. A gate is
then clocked about 0.6 to 0.9 ns before the registers that launch its
enable. Its enable path has the period less that lead, the gate's setup and
the uncertainty. The gate cell is ``sg13g2_slgcp_1``, whose library setup
is about 0.25 ns at the slow corner (timing path record), so the path has
6.25 - 0.9 - 0.25 - 0.21 = 4.89 ns at 160 MHz and 7.142 - 0.9 - 0.25 - 0.21
= 5.78 ns at 140 MHz. After the launch clock-to-Q (0.34 ns), the spread of
the launching registers (0.15 ns) and 5% OCV on the unshared clock paths
(0.15 ns), about 4.25 ns and 5.1 ns remain. That covers a few levels of
logic and up to 1.7 mm of buffered wire, the distance from ``tx_stream`` at
the west edge to the tap point.

The FIFO entries are the data of the sample crossing, and their gated
clock may arrive up to the skew target after the free write pointer. Every
``clk_smp`` to ``clk_core`` path is bounded by one core period without
clock latency, and an entry is read at least two core periods after the
pointer that covers it has changed. The margin is 2 x 6.25 - 6.25 - 0.6 =
5.65 ns at 160 MHz and 2 x 7.142 - 7.142 - 0.6 = 6.54 ns at 140 MHz.

The chains ahead of the gates are balanced at the slow corner. Free to
gated paths without logic between them (the FIFO input register to the
entries, scan data between chains) are held by hold repair at both
corners and checked at the fast corner in sign-off. The project's clock
report traces through every gate, so it counts the registers and macro
pins behind the gates as sinks and never a gate's clock pin.

The SRAM clock lead on the registers was balanced at the slow corner only
in release 1.0, and at the fast corner it was too small for the hold of the
polarity bank write data (+0.027 ns). The chains of the SRAM channels are
now balanced at both corners, with a floor of 0.20 ns at the slow corner
and 0.12 ns at the fast one. Meeting the fast floor can take the slow lead
of some channels to about 0.4 ns, which is allowed while the SRAM clock pin
arrives no earlier than the latest sink less 0.6 ns (section 10). The
lead does not set the final hold alone, because hold repair settles at its
own margin, so the ECO repairs every hold end under 0.08 ns, the 0.05 ns
goal plus the 0.026 ns by which sign-off reads the SRAM write data worse
than the flow's extraction. The lead at each corner is recorded in the
clock gating record.

As built in release 1.1 (clock gating record, run signoff_release4), the
tree reaches all 6,573 ``clk_core`` sinks with 2.193 ns of insertion and
0.444 ns of skew, each gate leads the registers that launch its enable by
0.56 to 0.97 ns, and the worst enable keeps 0.946 ns at sign-off. The
balance holds the slow floor after routing, but the fast lead falls to
0.046 to 0.118 ns, under its floor at every SRAM, and fast-corner hold is
+0.0759 ns through the ECO's repair. The flow of release 1.3 restores the
lead after routing (section 11.1).

10.2  Revision 0x02: session key cleared by POWER_DOWN
------------------------------------------------------

In release 1.1 the session key stays in KEY0 to KEY3 after a session ends,
across every power-down, until the next ``rst_n`` or KEY write. Revision
0x02 clears the 128 ``cfg_key`` registers at every accepted POWER_DOWN,
with the domain on, off or in its off sequence, and reads 0x02 in the
revision field of ID. A refused POWER_DOWN leaves the key, and every other
register keeps its behaviour. The interface document gives both revisions.

The clear is the sequencer's power-down request itself, so it follows
acceptance exactly. The configuration registers share one gate, whose
enable becomes the executed write or the clear. POWER_DOWN's code arrives
on the request address as 0x03, which is ``ADDR_KEY3``, so with the gate
open for a POWER_DOWN the case statement would load KEY3 with the word
register of ``pkt_rx``, which still holds the last data word. The clear
therefore takes priority over that load on all 128 bits. No register is
added or removed, and the new enable depends only on registers with a
reset, as section 10.1 requires.

The revision is a functional ECO on the routed layout of release 1.1, whose
RTL, testbench and scripts stay unchanged. The fan-in cones of the changed
registers (the 128 key registers, the gate enable and two bits of the
response word that carries ID) are copied from a synthesis of the patched
RTL into the routed database. The logic of the routed release is reused
where its structure or its function over at most 20 sources is the same,
the dead cells of the old cones are removed, and the new cells are placed
near their loads with every other cell held in place. The ECO record gives
the cells and nets changed and the timing, power and drop before and after.

10.3  Revision 0x04: clamps held until power-good
-------------------------------------------------

Revision 0x03 drove the clamps with ``iso_n_q`` OR ``scan_mode``, so a rise
of ``scan_mode`` opened all 74 clamps whatever the supply of ``PD_SW``.
With the domain off the clamp inputs float, and the AON logic, the
transmit pins and ``scan_out`` read unknown values (design review, row
T13). Revision 0x04 qualifies the enable with ``pwr_good`` in both modes
(section 7.2) and reads 0x04 in the revision field of ID, 0x53540430 at 48
taps. In functional operation the clamps open and close in the same cycles
as in revision 0x03. In test mode they are open only while ``pwr_good`` is
high, and in either mode a loss of ``pwr_good`` closes them at once. Every
other behaviour is that of revision 0x03, and the interface document gives
both revisions.

Release 1.5 is revision 0x04, made as a metal-only ECO on the routed layout
of release 1.4, whose build applied the change as a patch to a copy of the
release 1.4 sources. From the next release on, revision 0x04 is the RTL of
the design and is laid out anew, so the spare cells below are used in
release 1.5 alone. The new logic is taken from spare cells of two AON
groups (section 9.6), ``spare_08`` of ``u_pwr_seq`` and ``spare_07``, one
of the groups of ``u_cfg_regs``. No cell is added, removed, moved or
resized, and only the nets of the change are routed again. The spare cells
used are listed below.

============  ==================  ======================================================
Group         Cell                Use
============  ==================  ======================================================
``spare_08``  ``sg13g2_o21ai_1``  NOT (``pwr_good`` AND (``iso_n_q`` OR ``scan_mode``)),
                                  from ``u_pwr_seq.iso_n_q`` and the buffered
                                  ``scan_mode`` and ``pwr_good``
``spare_08``  ``sg13g2_inv_4``    Drives the clamp enable tree
``spare_07``  ``sg13g2_a21o_1``   Read data bit 8 at the ID address
``spare_07``  ``sg13g2_mux2_1``   Read data bit 9 at the ID address
``spare_07``  ``sg13g2_nor2_2``,  Read data bit 10 at the ID address
              ``sg13g2_inv_2``
============  ==================  ======================================================

The OR2 that formed the enable of revision 0x03 keeps its place and its
inputs, and only its output is cut from its loads. The ID cells change bits
8, 9 and 10 of the read data at the ID address in front of the response
register (``u_pkt_tx.rsp_word1``). The routed netlist is proven equal to
the patched RTL with ``scan_mode`` at 0, and the test mode side of the
enable is shown by the four-state clamp case on the routed netlist. The
ECO record of revision 0x04 gives the nets routed again and the timing
before and after.

11  Boundary timing budgets
===========================

The boundary paths below are sized at the slow corner for the 140 MHz grade
(7.142 ns), the grade of releases 1.0 to 1.2. Each budget counts from the
mean clock arrival at the port registers at the corner being timed and
leaves the margin for clock skew. The minimum input and output delays are
0 ns, so hold at the ports is timed from the same reference at the fast
corner. Section 11.1 derives the budgets of the 160 MHz speed grade.

=======================================  ===================  ===========================  ==============
Path                                     Available (ns)       Needs (ns)                   Margin (ns)
=======================================  ===================  ===========================  ==============
Transmit flop, clamp, west pin           7.142 - 2.9 - 0.21   clock-to-Q 0.45, clamp 0.2,  2.78
                                         = 4.03               pin buffer and wire 0.6
Packet input pin to first register       7.142 - 3.6 - 0.21   buffer and wire 0.8          2.53
                                         = 3.33
Sample input pin to FIFO write register  8.012 - 3.2 - 0.24   wire across the AON column   4.07
                                         = 4.57               0.5
SRAM clock to capture register           7.142 - 0.21 = 6.93  5.2 x 1.05 + 0.5 for setup   0.97
                                                              and wire
Gray pointer crossing                    7.142 as maximum     synchronizer placed at the
                                         delay                receiver
Hold into SRAM inputs                    0.34 + 0.20 - 0.10   0.70 to 1.10 + 0.05          -0.31 to -0.71,
                                         = 0.44                                            delay cells
=======================================  ===================  ===========================  ==============

``tx_ready`` has no budget of its own in the block specification and takes
the 2.9 ns of the transmit port.

11.1  Speed grade 160 MHz
-------------------------

The 160 MHz speed grade runs ``clk_core`` at 6.25 ns. Its port budgets,
uncertainties and sample clock are those of the 140 MHz grade in absolute
nanoseconds, and the same GDS also signs off at 7.142 ns. Every
``clk_core`` setup path loses 7.142 - 6.25 = 0.892 ns against the 140 MHz
grade, and hold does not change.

The budgets are derived again from the worst paths of release 1.1 (run
signoff_release4, commit eb65c97) and release 1.2 (run release_1_2, commit
2d234ac), at the slow corner with the parasitics of sign-off. The slack of a
path at 6.25 ns as it stands is its release slack less 0.892 ns, which is
what the release layout would give at the faster clock. It is an estimate
only, because release 1.3 is laid out again from the RTL, and the internal
paths are listed only where they kept less than 1.1 ns at 7.142 ns. The
sign-off of release 1.3 judges every path afresh.

Sign-off extracts the layout with the capacitance scaled by 1.12 at the
slow corner and by 0.88 at the fast one, while the flow of releases 1.0 and
1.1 timed at the nominal capacitance. On release 1.1 the flow read a worst
setup slack of +1.000 ns where sign-off read +0.724 ns, so repair never took
the CIR read select for the worst path. The flow of release 1.3 times every
step from placement on with the capacitance scaled as sign-off scales it.
On routed stages it reads the port constraints after extraction, because
the port budgets count from the mean clock arrival that the constraints
take when they are read. On the trial layout so160_b the flow's routed
slack agreed with sign-off's within 3 ps.

The boundary paths of the grade are listed below, with the worst path of
each, its slack at 7.142 ns in releases 1.1 and 1.2, and its slack at
6.25 ns as it stands.

==========================  ====================  ========================================  ===========  ===========
Path                        Available (ns)        Worst path, needs (ns)                    7.142 ns,    6.25 ns as
                                                                                            1.1 and 1.2  it stands
==========================  ====================  ========================================  ===========  ===========
Packet input to clock gate  6.25 - 3.6 - 0.21     ``pkt_out_ready`` to                      +0.946,      +0.054,
                            = 2.44                ``u_pkt_tx.u_cg_read``: logic 1.26, gate  +0.931       +0.039
                                                  setup 0.25, early gate clock 0.89
Packet input to register    2.44                  ``pkt_out_ready`` to ``rd_main_word``     +0.960,      +0.068,
                                                                                            +0.939       +0.047
Packet output register to   2.44                  ``pkt_out_data[4]``: register and port    +2.303,      +1.411,
pin                                               buffer                                    +2.293       +1.401
Transmit input              6.25 - 2.9 - 0.21     ``tx_ready`` to ``tx_stream.queued[2]``:  +1.237,      +0.345,
                            = 3.14                logic 2.27, setup 0.34, capture clock     +1.236       +0.344
                                                  0.18 early
Transmit flop, clamp, west  3.14                  ``tx_valid``: clock-to-Q 0.76 on 171 fF,  +2.726,      +1.834,
pin                                               clamp 0.31, port buffer 0.21              +2.685       +1.793
Power handshake output      6.25 - 3.6 - 0.21     ``off_req_q`` to ``pwr_off_req``          +2.331,      +1.439,
                            = 2.44                                                          +2.314       +1.422
Power handshake input       6.25 as maximum       ``pwr_good`` to its synchronizer          +6.302,      +5.410,
                            delay                                                           +6.221       +5.329
Sample input pin to FIFO    8.012 - 3.2 - 0.24    ``smp_data[3]``, on ``clk_smp``           +3.581,      +3.581,
write register              = 4.57                                                          +3.581       +3.581
SRAM read                   6.25 - 0.21 = 6.04    Polarity bank 1 ``A_DOUT[28]``: access    +0.973,      +0.081,
                                                  5.45, setup 0.36, wire 0.21, clock gain   +0.973       +0.081
                                                  0.06
SRAM inputs                 6.04 less the SRAM    ``fp_check.cir_en`` to CIR bank 1         +2.022,      +1.130,
                            clock lead and the    ``A_MEN``                                 +2.022       +1.130
                            macro's input setup
Gray pointer crossing       6.25 as maximum       synchronizer placed at the receiver
                            delay
==========================  ====================  ========================================  ===========  ===========

The SRAM read is the tightest boundary. The macro needs 5.45 ns from clock
to data at the slow corner with the 5% late derate, and the capture
register 0.36 ns of setup, so 6.25 - 5.45 - 0.36 - 0.21 = 0.23 ns remain for
the wire from the macro output and for the clock difference between the
SRAM clock pin and its capture register. In release 1.1 the wire and one
buffer took 0.21 ns. The capture register sits behind the wrapper's capture
gate and was clocked 0.04 ns before the SRAM (2.026 ns early against
2.065 ns late), so the read lost the lead of the SRAM clock, and only the
0.10 ns of common clock path that sign-off returns left it a gain of
0.06 ns. At midway latency the pin led the capture register by about
0.17 ns, and the 5% derates on the two unshared branches, about 1 ns each,
took 0.10 ns of that.

Each SRAM clock pin must therefore lead its own capture registers at the
slow corner after routing, at midway latency and with the scaled
capacitance. With the wire of release 1.1 the read closes at a lead of
0.08 ns. A lead of 0.20 ns would net about 0.10 ns after the derates and
leave the read 0.23 - 0.21 + 0.10 = 0.12 ns. In release 1.1 the leads on
the capture registers were 0.10 to 0.34 ns (clock report with the flow's
extraction, run signoff_release4), under 0.20 ns at CIR bank 3 and at
polarity banks 1, 2, 3, 6 and 7. The requirement is the read's own slack
at sign-off, with each macro's wire and lead, and not the lead alone. The
SRAM clock
pin must arrive no earlier than the latest sink less 0.6 ns (section 10),
and the SRAM inputs pay for the lead in setup (section 3.4).

The lead is made on the SRAM side. The tree balances the delay chain of
each SRAM clock channel to the floors at both corners. After routing, ahead
of the timing ECO, the flow measures the lead of every channel again on the
extracted wires and removes a delay buffer from any channel under its floor
at either corner. The SRAM clock pin then moves earlier while the capture
registers keep their clock, so the paths that they launch (the
read-modify-write of ``corr_fold``, the CIR read select) lose nothing. The
flow measures the lead on the mean of the free switched registers, so the
read of each macro, with its own wire, is judged by the SRAM read group at
sign-off.

Hold at the SRAM inputs must be met by the plan and not by padding alone.
The macros need 0.36 ns of hold at the fast corner. With the 50 ps
uncertainty, the 0.05 ns goal and about 0.05 ns of OCV on the unshared
clock branches, each input path needs 0.51 ns of clock-to-Q, wire and delay
cells, less the fast-corner lead of its SRAM clock pin on the register that
launches it. For the leads of release 1.1 after routing, 0.118 to 0.046 ns
(clock gating record, run signoff_release4), that is 0.39 to 0.46 ns. The
tree aimed at a fast lead of at least 0.12 ns, but detailed routing took up
to 0.074 ns off it, and hold repair filled the rest with buffers. The
launching registers (``u_corr_fold.write_word``, ``u_fp_check.cir_en``) are
on the free tree of the logic area, so one lead per SRAM does not give the
need of each path. The release 1.3 flow restores the lead after routing as
above, and the hold repair of its timing ECO then works on each path's own
launch and capture arrivals at both corners, on the extracted wires with
the scaled capacitance.

The packet port keeps 6.25 - 3.6 - 0.21 = 2.44 ns each way. The output side
is a register and the port buffer. On the input side ``pkt_out_ready``
reaches the gate of the read words with 1.26 ns of input buffer and logic,
and the gate needs 0.25 ns of setup. The packet gates hang at the root of
the always-on branch (section 10.1) and are clocked about 0.89 ns before the
mean register arrival from which the port budget counts, so the early clock
costs 0.89 ns of the 2.44 ns. The read gate keeps +0.039 ns as it stands,
and the read words behind it +0.047 ns. In release 1.0 (run
signoff_release3) ``pkt_out_ready`` reached the output word
(``pkt_out_data[20]``) with +1.061 ns. Since release 1.1 the output word is
gated, and the port term reaches the gate ``u_pkt_tx.u_cg_output`` instead.

The clock gates whose enables come from the packet port or from its request
decode are listed below, with their enable slack at 7.142 ns in releases
1.1 and 1.2 and at 6.25 ns as it stands, what release 1.3 changed and the
fall-back.

==========================  ==================================  ===========  ===========  ==============================
Gate                        Enable from                         7.142 ns,    6.25 ns as   Release 1.3 and fall-back
                                                                1.1 and 1.2  it stands
==========================  ==================================  ===========  ===========  ==============================
``u_pkt_tx.u_cg_response``  ``u_pkt_rx.req_addr`` through the   +1.449,      +0.557,      No RTL change. Fall-back is an
                            address decode                      +0.546       -0.346       enable from registers
``u_pkt_tx.u_cg_read``      ``pkt_out_ready``                   +0.946,      +0.054,      No RTL change. Fall-back is an
                                                                +0.931       +0.039       enable from registers
``u_pkt_tx.u_cg_output``    ``pkt_out_ready``                   +1.200,      +0.308,      No RTL change. Fall-back is an
                                                                +1.173       +0.281       enable from registers
``u_cfg_regs.u_cg_config``  ``u_pkt_rx.req_addr`` and           +2.141,      +1.249,      No RTL change
                            ``req_data``                        +1.371       +0.479
``u_pkt_rx.u_cg_word``      ``pkt_in_valid``                    +1.398,      +0.506,      No RTL change
                                                                +1.389       +0.497
Every other gate            Registers                           +1.883,      +0.991,      No RTL change
                                                                +1.883       +0.991
==========================  ==================================  ===========  ===========  ==============================

Release 1.3 takes none of the planned RTL remedies. With the flow changes
above, the trial layout so160_b met 6.25 ns at sign-off without them, and
the figures of the release run release_1_3 are given in the run record
Speed grade 160 MHz. The remedies stay as the fall-back if a later layout
misses one of the paths of these tables.

In the fall-back the response, read and output gates take their enables
from registers, without the port or the decode. Each new enable must be
true in every cycle in which its registers load, including a cycle in which
a response slot or a read word frees under ``pkt_out_ready``. The safe
forms are ``req_valid`` alone for the response words and a non-empty
readout queue or skid buffer for the read and output words. The port or
decode term (``pkt_out_ready``, or whether the request sends a response)
moves into the data enable of the gated registers, which keep their value
in the added cycles. The registers then load in exactly the cycles in which
they load now, and no cycle of the port moves. ``pkt_out_ready`` must be
the last select of each data input, with both of its inputs from
registers, because the read words already take it to their data input with
+0.047 ns as they stand, and one more select in series would fail them. The
output word gains less than the 0.89 ns of the early gate clock. Release 1.0
had the ungated output word and kept +1.061 ns at 7.142 ns, which is about
+0.17 ns at 6.25 ns.

The transmit port keeps 6.25 - 2.9 - 0.21 = 3.14 ns each way. ``tx_ready``
reaches the queue count of ``tx_stream`` through its input buffer and
2.27 ns of logic, and the count register is clocked 0.18 ns before the
reference, which leaves +0.345 ns as it stands. ``tx_valid`` and
``tx_data`` leave their switched flops and pass the clamps to the west pins
with no register after the clamp, and keep +1.834 ns. In release 1.2 the
clamp enable (``u_pwr_seq.iso_n_q``) to ``tx_valid`` comes first, with
1.793 ns to spare. The transmit port needs no change.

The internal paths that kept less than 1.1 ns at 7.142 ns in release 1.1 or
1.2 are listed below, with their slack at 6.25 ns as it stands, what release
1.3 did and the fall-back.

======================  ===================================  ===========  ===========  ====================================
Path                    From, to                             7.142 ns,    6.25 ns as   Release 1.3 and fall-back
                                                             1.1 and 1.2  it stands
======================  ===================================  ===========  ===========  ====================================
Address decode to       ``u_pkt_rx.req_addr`` to             +1.118,      +0.226,      No RTL change. Fall-back is the
response word           ``u_pkt_tx.rsp_word1``               +0.380       -0.512       address decode registered with
                                                                                       ``req_addr``
Address decode to key   ``u_pkt_rx.req_addr`` to             +1.671,      +0.779,      As above
and response slot       ``cfg_key``, ``rsp_two_words``,      +0.694       -0.198
                        ``rsp_held``
CIR read select,        ``cir_select_d2`` to                 +0.724,      -0.168,      Flow repair on scaled capacitance
bit 13                  ``u_cir_readout.queue``              +1.374       +0.482
CIR read select, bit 9  the same                             +1.078,      +0.186,      Flow repair on scaled capacitance
                                                             +1.078       +0.186
Transmit word select    ``u_tx_stream.head`` to ``tx_data``  +1.089,      +0.197,      Flow repair on scaled capacitance
                                                             +1.085       +0.193
AES round               ``u_drbg_aes.phase`` to ``state``    +1.084,      +0.192,      Flow repair on scaled capacitance
                        and ``out_blocks``                   +1.084       +0.192
First-path checker      ``u_fp_check.product`` to            +1.113,      +0.221,      Flow repair on scaled capacitance
                        ``threshold``                        +1.113       +0.221
======================  ===================================  ===========  ===========  ====================================

The address decode of release 1.2 runs from ``req_addr`` through sixteen
cells, seven of them repair buffers, 6.05 ns in all, and an ``a21oi_2`` and
a ``nand2_1`` each drive 130 fF on decode nets that gained the loads of the
128 key registers. It is the worst path of release 1.2. Release 1.3 is
built from the RTL, so the copied cones of the ECO go away (release 1.1
kept +1.118 ns here). In the fall-back the data enable of the response
words adds a select to this path, so ``pkt_rx`` registers the address
decode beside ``req_addr``. It is a one-hot select of the register
addresses and the address class flags, decoded from the header address as
``req_addr`` loads, with the KEY selects replicated for their 128 loads.
The read multiplexer, the register loads and the response then start from
flops, and every response leaves in the same cycle as now. The data enable
of the response words still depends on ``req_data`` (the SEGMENTS range
check), on the command acceptance, which reads the switched domain through
the clamps, and on the parser's length and opcode errors, and these terms
stay in the cycle. POWER_DOWN's code equals ``ADDR_KEY3`` (section 10.2),
so the key clear keeps its priority over a decoded KEY3 select.

The CIR read select spends 2.5 ns in an ``a22oi_1`` and a ``nand2_1`` that
drive long wires, 111 and 92 fF in release 1.1 (timing path record), so it
is a sizing fault. Release 1.2 repaired bit 13 in place, but its
``a22oi_1`` then drove 113 fF, because the new buffer was legalized 105 um
away, and bit 9 from ``cir_select_d2[0]`` limited the select. With the
scaled capacitance the repair of the release 1.3 flow sees the select among
the worst paths.

The transmit word select and the AES round are selects of wide registers by
a few control flops (``head``, ``phase``), and the first-path checker is an
arithmetic step of ``fp_check``. They keep about 0.2 ns as they stand and
need buffering and sizing only, which the flow's repair provides. The
first-path magnitude, second in release 1.0 (+1.013 ns, run
signoff_release3), keeps +1.313 ns since release 1.1, and the accumulate
loop of ``corr_taps`` +1.203 ns (+0.311 ns as it stands). Neither needed a
change in the trial layout so160_b, whose worst internal path was the
threshold of the first-path checker.

Hold keeps 50 ps of uncertainty at both corners and the goal of at least
0.05 ns at the fast corner. Release 1.1 kept +0.0759 ns and release 1.2
kept +0.0755 ns, both at the write data of CIR bank 0
(``u_corr_fold.write_word[21]`` to ``A_DIN[21]``), which reaches both banks
of its pair through two inverters on 220 fF. The release 1.3 flow repairs
hold at the fast corner on 0.88 times the capacitance, as the ECO stage of
release 1.2 did, whose last reading agreed with sign-off within 1 ps.

The off mode is timed at the core period of each grade (section 5). Its
worst paths are those of the packet port and the address decode (release
1.1 +1.005 ns at ``u_pkt_tx.u_cg_read``, release 1.2 +0.380 ns at
``rsp_word1``).

12  Targets
===========

The measurable targets of the block specification are listed below, at the
slow corner (1.08 V, 125 C) unless stated.

==============================================  ===================================
Target                                          Value
==============================================  ===================================
``clk_core`` frequency                          160 MHz speed grade (6.25 ns) and
                                                140 MHz grade (7.142 ns), one GDS
                                                for both
``clk_smp`` frequency                           124.8 MHz, asynchronous
Setup uncertainty                               0.21 ns core, 0.24 ns sample
Hold uncertainty, slow and fast corners         50 ps
Packet port delay                               3.6 ns in, 3.6 ns out
Sample input delay                              3.2 ns
Transmit port delay                             2.9 ns out
Power handshake output delay                    3.6 ns
``clk_core`` insertion delay                    at most 3.0 ns
``clk_core`` skew                               at most 0.6 ns
Static IR drop, each rail                       at most 2% at 1.25 times the
                                                reception power, 1.6% at the
                                                workload's own
Isolation                                       every crossing out of ``PD_SW``
                                                clamped, no unknown output or
                                                AON flop with the domain off
Sample acceptance                               1,000 per thousand (no stall)
Starting utilization                            53%
Scan chain length                               at most 1,000 flops, no chain
                                                across the domain boundary
Signal layers                                   Metal1 to Metal5
==============================================  ===================================
