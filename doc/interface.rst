..
   ===========================================================================
   interface.rst  Ports, packets and registers of sts_top
   ===========================================================================

#######################
Crabapple-STS interface
#######################

1  Design
=========

``sts_top`` generates the scrambled timestamp sequence (STS) of a UWB
secure-ranging radio and correlates the received STS against it. The MAC
subsystem configures the block and starts a round through the packet port.
During a round the DRBG fills the receive polarity banks, the correlator
accumulates the received samples into one channel impulse response (CIR) per
segment, the first-path checker forms a verdict, and the block returns CIR and
verdict packets. The DRBG also fills the transmit polarity banks, which
stream to the pulse shaper on the transmit port.

The packet port, the configuration registers and the power sequencer are
always on. Everything else is in the switched domain ``PD_SW``, which the
chip's load switch turns off between rounds. Every signal leaving ``PD_SW``
is clamped to 0 while the domain is off.

This document describes revision 0x04 of the block. Revisions 0x01 to 0x03
differ from it only as section 4.4 lists: the ID register, the session key
over POWER_DOWN, test mode and the clamps at a loss of ``pwr_good``.

The design has one parameter, which is listed below.

=============  =======  ==========================================================
Parameter      Default  Description
=============  =======  ==========================================================
``NUM_TAPS``   48       CIR taps per segment, 48 to 72. The ID register reports it.
=============  =======  ==========================================================

2  Ports
========

2.1  Port list
--------------

The block has the following ports. All ports on ``clk_core`` and ``clk_smp``
are sampled and driven on the rising edge.

=================  ===  =====  ==========  ====================================================
Port               Dir  Width  Clock       Description
=================  ===  =====  ==========  ====================================================
``clk_core``       in   1                  Core clock, 160 MHz (6.25 ns) in the speed grade
                                           of release 1.3, or 140 MHz (7.142 ns)
``clk_smp``        in   1                  Sample clock, 124.8 MHz (8.012 ns), asynchronous to
                                           ``clk_core``
``rst_n``          in   1      async       Block reset, active low, asynchronous assertion
``pkt_in_valid``   in   1      clk_core    Input packet word valid
``pkt_in_ready``   out  1      clk_core    Input packet word accepted when high with
                                           ``pkt_in_valid``
``pkt_in_data``    in   32     clk_core    Input packet word
``pkt_in_last``    in   1      clk_core    Last word of an input packet
``pkt_out_valid``  out  1      clk_core    Output packet word valid
``pkt_out_ready``  in   1      clk_core    Output packet word taken when high with
                                           ``pkt_out_valid``
``pkt_out_data``   out  32     clk_core    Output packet word
``pkt_out_last``   out  1      clk_core    Last word of an output packet
``smp_valid``      in   1      clk_smp     Sample word valid. A rising edge starts a burst.
``smp_data``       in   96     clk_smp     Eight complex samples (section 2.3)
``tx_valid``       out  1      clk_core    Transmit transfer valid
``tx_data``        out  16     clk_core    Sixteen pulse polarities (section 5.4)
``tx_ready``       in   1      clk_core    Transmit transfer taken when high with ``tx_valid``
``pwr_off_req``    out  1      clk_core    Request to the power manager to switch ``PD_SW`` off
``pwr_good``       in   1      async       Switched supply good, from the power manager
``scan_en``        in   1                   Scan shift enable
``scan_mode``      in   1                   Scan test mode (section 9)
``scan_in``        in   8                   Scan chain inputs
``scan_out``       out  8                   Scan chain outputs
=================  ===  =====  ==========  ====================================================

``tx_valid`` and ``tx_data`` come from flops in ``PD_SW`` and pass only a
clamp on their way to the pins. ``pwr_good`` is synchronized inside the block
for the sequencer, and it also closes every clamp directly while it is low
(section 8.3).

One layout serves both core clock grades. Every cycle count of this document
holds at both, and each time in nanoseconds or microseconds that follows
from the core period is given for both.

2.2  Handshakes
---------------

The packet and transmit ports use valid and ready. A word is transferred in a
cycle in which both are high. Once the block raises ``pkt_out_valid``, it
holds the word and ``pkt_out_valid`` until the word is taken. The same holds
for ``tx_valid``, with one exception. After a DISCARD command ``tx_valid``
can fall without a transfer (section 7.5). The source of ``pkt_in_*`` must
hold its word in the same way, and every packet ends with ``pkt_in_last``
high on its final word.

``pkt_in_ready`` is low while ``rst_n`` is low and stays low until the
always-on reset synchronizer has released, within four ``clk_core`` cycles
after ``rst_n`` rises. After the last word of a packet it is low for three
cycles, in which the request executes, and then until one cycle after the
last word of its response, if it has one, is on ``pkt_out``: four cycles
in all after an ERROR and five after a READ when ``pkt_out`` takes every
word. No word is accepted while ``pkt_in_ready`` is low. ``pkt_out_valid`` and ``tx_valid`` are low in reset.

2.3  Sample input
-----------------

The sample input has no ready. A word is delivered in every ``clk_smp``
cycle in which ``smp_valid`` is high, and ``smp_data`` is ignored while it is
low. A burst is a run of consecutive valid words. A rising ``smp_valid``
starts a burst and a falling ``smp_valid`` ends it, so the source must not
leave gaps inside a burst.

Word k of a burst (k = 0 for its first word) holds samples 8k to 8k+7.
Sample 8k+n lies in bits [12n+11:12n], with I in bits [12n+11:12n+6] and Q in
bits [12n+5:12n]. Both are 6-bit two's complement, and the complex sample is
x(m) = I(m) + jQ(m).

The correlator takes one word from the sample FIFO in every ``clk_core``
cycle in which the FIFO holds one, which is 1.28 times the sample word rate
at 160 MHz and 1.12 times at 140 MHz.
A word that finds the FIFO full is dropped (section 7.4).

3  Packets
==========

3.1  Input packets
------------------

Every packet consists of 32-bit words. Bits [31:24] of the first word (the
header) hold the opcode. The input packets are listed below.

======  ===========  =====  ==========================  ==============
Opcode  Name         Words  Header bits [7:0]           Second word
======  ===========  =====  ==========================  ==============
0x01    WRITE        2      Register address            Data
0x02    COMMAND      1      Command code (section 3.2)
0x03    READ         1      Register address
======  ===========  =====  ==========================  ==============

Header bits [23:8] are ignored. A successful WRITE and an accepted COMMAND
have no response packet. A READ is answered with READ_RSP.

A packet whose ``pkt_in_last`` is not on its expected last word has a bad
length. It is dropped whole, which means that every word up to and including
the one with ``pkt_in_last`` is accepted and discarded, and an ERROR packet
with code 2 is returned. A COMMAND or READ of bad length is answered with
ERROR code 2, whatever its code or address. A packet with an unknown opcode
is dropped whole in the same way and answered with ERROR code 1. A dropped
packet has no other effect. Every request executes two ``clk_core`` cycles
after its last word is accepted.

3.2  Commands
-------------

The table gives each command code, the condition under which it is accepted,
and its effect. A refused command has no effect and is answered with ERROR
code 3. An unknown command code is answered with ERROR code 1.

====  ===========  =====================================  =========================================
Code  Name         Accepted when                          Effect
====  ===========  =====================================  =========================================
0x01  ROUND_START  No round is running and no round       Latches the configuration, clears
                   start is pending                       RX_WORDS and RX_STALLS, powers the domain
                                                          up if it is off, and starts the round
                                                          (section 7)
0x02  ABORT        A round is running                     Ends the round with status ABORT
0x03  POWER_DOWN   No round is running, no round start    Runs the off sequence (section 8.2). If
                   is pending and no transmit sequence    the domain is already off or powering
                   is pending                             down, it has no effect on the domain.
                                                          Revision 0x02 also clears KEY0 to KEY3
                                                          in every domain state. Revision 0x01
                                                          keeps them.
0x04  DISCARD      No round is running                    Empties the transmit banks (section 7.5)
====  ===========  =====================================  =========================================

In revision 0x02 the MAC must write all four KEY words again after each
accepted POWER_DOWN and before the next ROUND_START. A round started without
them runs with the words cleared to 0, and nothing reports it, because the
key cannot be read.

A round is running from the cycle in which it starts until the last word of
its verdict packet is taken (STATUS bit 1). A round start is pending while a
ROUND_START waits for the domain to power up (STATUS bit 3). A transmit
sequence is pending from the start of its transmit fill until its last
transfer is taken (STATUS bit 2). After an early end the round's transmit
fill still runs, and a POWER_DOWN accepted before it begins drops it.

3.3  Output packets
-------------------

The output packets are listed below.

======  ========  ==================  ============================================
Opcode  Name      Words               Header bits [23:0]
======  ========  ==================  ============================================
0x81    CIR       1 + 2 x NUM_TAPS    [23:16] segment (0 to 3), [15:8] 0,
                                      [7:0] NUM_TAPS
0x82    VERDICT   2 + 4 x segments    [23:16] segments of the round (1 to 4),
                  for status OK,      [15:8] flags, [7:0] status
                  2 otherwise
0x83    READ_RSP  2                   [23:8] 0, [7:0] register address. The second
                                      word holds the register value.
0xEE    ERROR     1                   [23:16] 0, [15:8] opcode of the offending
                                      packet's first word, [7:0] error code
======  ========  ==================  ============================================

Every output packet is sent contiguously on ``pkt_out`` and ends with
``pkt_out_last`` high on its final word. No other packet's words come inside
a packet, and ``pkt_out_valid`` can be low between its words. For example, a refused ROUND_START
is answered with the single word 0xEE000203.

3.4  CIR packet
---------------

A CIR packet carries the CIR of one segment (section 5.7). Word 1 + 2l holds
CIR_I(s,l) and word 2 + 2l holds CIR_Q(s,l) for tap l = 0 to NUM_TAPS-1.
Each sum is 20 bits wide and sign-extended to 32 bits.

3.5  Verdict packet
-------------------

The verdict packet of a round with status OK has the words below. The values
are defined in section 6.

==================  ========  ===============================================
Word                Bits      Content
==================  ========  ===============================================
0                   [31:0]    Header (section 3.3)
1                   [31:24]   0
1                   [23:16]   First path, the smallest FP_s over the segments
1                   [15:8]    Spread, max FP_s - min FP_s
1                   [7:0]     NUM_TAPS
2 + 4s              [31:24]   FP_s
2 + 4s              [23:16]   PI_s
2 + 4s              [15:8]    Segment flags, bit 8 is the early energy flag
                              of segment s, bits [15:9] are 0
2 + 4s              [7:0]     s
3 + 4s              [19:0]    PK_s, bits [31:20] are 0
4 + 4s              [19:0]    NF_s, bits [31:20] are 0
5 + 4s              [19:0]    ES_s, bits [31:20] are 0
==================  ========  ===============================================

The header flags are defined as follows.

===  =========  ==================================================
Bit  Name       Set when
===  =========  ==================================================
8    attack     Bit 9 or bit 10 is set
9    spread     The spread exceeds its threshold (only with more
                than one segment)
10   early      The early energy flag of any segment is set
===  =========  ==================================================

For any status other than OK the verdict packet has two words. The header is
{0x82, segments, 0x00, status} and word 1 is {24'h0, NUM_TAPS}.

3.6  Status and error codes
---------------------------

The status codes of a round are listed below.

====  ===========  ================================================================
Code  Name         Cause
====  ===========  ================================================================
0     OK           The round completed
1     NO_BURST     The receive timeout expired and no burst start was seen
2     SHORT_BURST  ``smp_valid`` fell before the last window of the last segment was
                   complete
3     LATE_BANK    At the first pulse strobe of segment s, bank s was not filled
4     OVERFLOW     A sample word found the FIFO full during the receive
5     ABORT        An ABORT command was accepted
6     TIMEOUT      The receive timeout expired after a burst start, with the receive
                   not complete
====  ===========  ================================================================

The error codes of the ERROR packet are listed below.

====  ===============================================================
Code  Cause
====  ===============================================================
1     Unknown opcode or unknown command code
2     Bad packet length
3     Command refused
4     Register address not defined, or a WRITE to a read-only register
5     Value out of range (SEGMENTS)
====  ===============================================================

4  Registers
============

4.1  Register map
-----------------

The registers are in the always-on domain and keep their values while
``PD_SW`` is off. The one exception is the key, which revision 0x02 clears on
every accepted POWER_DOWN. ``rst_n`` sets the registers to the reset values
below. Bits outside the listed fields read as 0 and, except in SEGMENTS, are
ignored on write.

=========  ==========  ======  ==========  ===============================================
Address    Name        Access  Reset       Description
=========  ==========  ======  ==========  ===============================================
0x00-0x03  KEY0-KEY3   W       0x00000000  AES key. KEY0 is key[127:96] and KEY3 is
                                           key[31:0]. A READ returns 0. Cleared by an
                                           accepted POWER_DOWN in revision 0x02, kept in
                                           revision 0x01.
0x04-0x07  CTR0-CTR3   RW      0x00000000  Counter V. CTR0 is V[127:96] and CTR3 is
                                           V[31:0].
0x08       SEGMENTS    RW      0x00000001  [2:0] segments of a round, 1 to 4
0x09       WINDOW      RW      0x00002000  [19:0] window start in samples from the first
                                           sample of the burst
0x0A       THRESHOLDS  RW      0x03101840  First-path thresholds (section 4.2)
0x0B       TIMEOUT     RW      0x00200000  [23:0] receive timeout in ``clk_core`` cycles
                                           from the round start
0x10       STATUS      R       0x00000000  Domain and round state (section 4.3)
0x11       ID          R       0x535404nn  {0x53, 0x54, revision, NUM_TAPS}, so 0x53540430
                                           at 48 taps in revision 0x04 (section 4.4)
0x12       RX_WORDS    R       0x00000000  [23:0] words the correlator took from the
                                           FIFO since the last round start, saturating.
                                           The words of an ignored burst count.
0x13       RX_STALLS   R       0x00000000  [23:0] ``clk_core`` cycles since the last round
                                           start in which the FIFO held a word and the
                                           correlator took none, saturating
=========  ==========  ======  ==========  ===============================================

A READ or WRITE of any other address is answered with ERROR code 4, and so is
a WRITE to STATUS, ID, RX_WORDS or RX_STALLS. A WRITE of SEGMENTS whose
data word is not 1, 2, 3 or 4 is answered with ERROR code 5 and leaves the
register unchanged. No other register checks its value.

RX_STALLS is 0 by design. The testbench reports the sample acceptance as
1000 x RX_WORDS / (RX_WORDS + RX_STALLS) per thousand.

4.2  THRESHOLDS
---------------

The THRESHOLDS register holds the four parameters of the first-path checker.
The reset value gives the defaults in the last column.

=======  ============  =====  =====================================  =========
Bits     Field         Unit   Use                                    Reset
=======  ============  =====  =====================================  =========
[7:0]    fp_ratio      1/256  Share of the peak for the first path   0x40, 0.25
[15:8]   noise_mult    1/4    Multiple of the noise floor            0x18, 6
[23:16]  early_mult    1/4    Early energy limit over the noise      0x10, 4
                              floor
[31:24]  spread        taps   Largest allowed first-path spread      0x03, 3
=======  ============  =====  =====================================  =========

4.3  STATUS
-----------

The STATUS register has the fields below. Bits 2 and [23:16] come from
``PD_SW`` and read 0 while the domain is off.

=========  ======================================================================
Bits       Field
=========  ======================================================================
[0]        Domain on. Set at the end of the on sequence, cleared at the start of
           the off sequence.
[1]        Round busy, from the round start until the last word of the verdict
           is taken
[2]        Transmit sequence pending, from the start of its transmit fill until
           its last transfer is taken
[3]        Round start pending during power-up
[11:8]     Status of the last round that ended (section 3.6), updated as the
           last word of its verdict is taken. It survives power-off.
[23:16]    Filled flags of banks 7 to 0, bit 16 + b for bank b
=========  ======================================================================

4.4  Revisions
--------------

The revision is read from ID bits [15:8]. The revisions differ only as
listed below.

========  ============  =============  ======================================================
Revision  Source        ID at 48 taps  Change from the revision before
========  ============  =============  ======================================================
0x01      Release 1.1   0x53540130     First revision. KEY0 to KEY3 are kept over POWER_DOWN.
0x02      Releases 1.2  0x53540230     An accepted POWER_DOWN clears KEY0 to KEY3 to 0,
          and 1.3                      whatever the domain state.
0x03      Release 1.4   0x53540330     Secure test mode. A scan shift clears the secure
                                       registers and blocks the SRAMs, and leaving test
                                       mode after a shift resets the block (section 9).
0x04      Releases 1.5  0x53540430     The clamps are closed while ``pwr_good`` is low, in
          to 1.8                       test mode and in functional operation (section 8.3).
========  ============  =============  ======================================================

Revision 0x04 differs from 0x03 in the ID and in the clamps. In test mode
the clamps are open only while ``pwr_good`` is high, so ``scan_mode`` can
be raised with the domain off and every clamped output then reads 0. In
functional operation an unexpected loss of ``pwr_good`` closes the clamps
at once. In every power sequence of section 8 the clamps open and close in
the same cycles as in revision 0x03.

Releases 1.5 and 1.6 read the same ID but differ from this document in
four points, which releases 1.7 and 1.8 meet. A DISCARD kept a transmit fill that
had not begun, the round was not seen as running until three cycles after
its ROUND_START, it ended as its last verdict word entered the output
buffer instead of when it was taken, and a request that needed no response
waited behind a response held at a blocked ``pkt_out``.

5  Numbering
============

5.1  DRBG
---------

The DRBG is AES-128 encryption as in FIPS-197 under the key of KEY0 to KEY3,
in counter mode. Block i (i = 0 to 511) encrypts V + i modulo 2^128, with V
taken from CTR0 to CTR3. Key byte 0 is key[127:120], plaintext byte 0 is
(V + i)[127:120], and output byte 0 is out[127:120].

5.2  Bank mapping
-----------------

Block i fills bits [128(i mod 64)+127 : 128(i mod 64)] of bank i/64 (integer
division) with out[127:0]. Bank bit b is bit b mod 32 of word b/32. For
k = i mod 64, word 4k+3 of the bank therefore holds out[127:96] and word 4k
holds out[31:0]. Blocks 0 to 255 fill the receive banks 0 to 3 and blocks
256 to 511 the transmit banks 4 to 7, whatever the number of segments.

5.3  Pulse polarity
-------------------

Receive segment s uses bank s and transmit segment s uses bank 4+s. Pulse p
(0 to 8191) of a segment has the polarity of bit b = p of its bank, where 1
means +1 and 0 means -1. This polarity is written pol_s(p).

5.4  Transmit data
------------------

The transmit sequence of a round holds 512 transfers for each segment, sent
for segments 0 to n-1 in order. In transfer t (0 to 511) of transmit segment
s, ``tx_data[k]`` carries the polarity of pulse 16t+k, with 1 for +1. Transfer
2w thus holds bits [15:0] of word w of bank 4+s and transfer 2w+1 holds bits
[31:16].

5.5  Segments and windows
-------------------------

A segment holds 8,192 pulses of 16 samples, followed by a gap of 64 pulse
slots. Segment s therefore starts at sample

   S_s = WINDOW + 132,096 s

of the burst. The lag window of pulse p of segment s holds the samples
S_s + 16p to S_s + 16p + NUM_TAPS - 1.

5.6  Pulse strobe, late bank and short burst
--------------------------------------------

The first pulse strobe of segment s occurs when the word holding sample
S_s + NUM_TAPS - 1 arrives. If bank s is not filled at that strobe, the
round ends with LATE_BANK.

The burst must deliver sample ``S_{n-1} + 16 x 8191 + NUM_TAPS - 1``, which
completes the last window of the last segment. If ``smp_valid`` falls before
the word holding that sample, the round ends with SHORT_BURST. Words after it
are ignored.

5.7  CIR sums
-------------

For segment s and tap l (0 <= l < NUM_TAPS) the block forms

   CIR_I(s,l) = sum over p = 0 to 8,191 of pol_s(p) x I(S_s + 16p + l)

and CIR_Q(s,l) in the same way from Q. The sums are exact in 20-bit two's
complement.

6  First-path checker
=====================

The first-path checker works on the final CIR of each segment. All products
and sums are formed at full width, and the shifts truncate. The steps for
segment s are:

1. M(l) = max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1) for every tap, where
   I and Q are CIR_I(s,l) and CIR_Q(s,l). M(l) is an unsigned 20-bit value.
2. PK_s is the largest M(l), and PI_s is the smallest l with M(l) = PK_s.
3. NF_s = (M(NUM_TAPS-16) + ... + M(NUM_TAPS-1)) >> 4, the mean of the last
   16 taps.
4. T = max((PK_s x fp_ratio) >> 8, (NF_s x noise_mult) >> 2).
5. FP_s is the smallest l <= PI_s with M(l) >= T. If there is none,
   FP_s = PI_s.
6. ES_s is the largest M(l) over l < FP_s, or 0 if FP_s = 0.
7. The early energy flag of segment s is set when
   ES_s > (NF_s x early_mult) >> 2.

Across the segments of the round, the spread is max FP_s - min FP_s. The
spread flag is set when the spread is greater than the spread threshold, and
only when the round has more than one segment. The attack flag is set when
the spread flag or any early energy flag is set.

7  Round
========

7.1  Normal round
-----------------

A round starts when a ROUND_START is accepted with the domain on, or at the
end of the on sequence when the domain was off (section 8.1). At the start
the configuration registers are latched, every receive filled flag (banks 0
to 3) is cleared, and any transmit fill still waiting from an earlier round
is cancelled. A transmit fill begins only after ``tx_stream`` has sent every
earlier sequence, and until then it is waiting. The DRBG then fills banks 0 to n-1 and after them banks 4 to
4+n-1, with n = SEGMENTS. The switched domain latches the configuration
within 4 ``clk_core`` cycles after the ROUND_START word is accepted with the
domain on, and at the end of the on sequence otherwise. The MAC must
therefore write the configuration of a round before its ROUND_START. A WRITE
accepted after a ROUND_START that found the domain on applies to the next
round, and one accepted while the start waits for power-up can apply to the
held round. A transmit fill of an earlier round that is still running at the round
start pauses, keeps its own key and counter, and resumes after the receive
fill of the new round.

The round takes the first burst start after the round start (section 7.3).
It correlates each segment into its CIR bank and flushes the partial sums
in the gap after the segment. After the flush of the last segment the
first-path checker runs, and the block returns the CIR packets of segments 0
to n-1 in order, followed by the verdict packet. The round ends when the last
word of the verdict is taken.

The transmit port offers the round's transmit sequence as soon as bank 4 is
filled. ``tx_valid`` is high only while the offered transfer lies in a filled
transmit bank, so ``tx_ready`` may be held high from the round start. Every
transmit sequence is sent once. After its last transfer ``tx_valid`` stays
low until a later round has filled bank 4 again.

7.2  Fill latency
-----------------

With the domain on and no transmit bank held by ``tx_stream``, the bank in
position j of the fill order (receive bank s at j = s, transmit bank 4+t at
j = n+t) is filled at most 32 + 704 (j + 1) ``clk_core`` cycles after the
round start. The bounds are listed below, with their times at both core
clock grades. When the round powers the domain up, they count from the end
of the on sequence.

========  ======  ==========  ==========  ========================================
Position  Cycles  160 MHz     140 MHz     Bank
                  (µs)        (µs)
========  ======  ==========  ==========  ========================================
0         736     4.60        5.26        0
1         1,440   9.00        10.28       1 when n >= 2, or 4 when n = 1
2         2,144   13.40       15.31       2 when n >= 3, or 4 when n = 2
3         2,848   17.80       20.34       3 when n = 4, 4 when n = 3, or 5 when n = 2
4         3,552   22.20       25.37       4 when n = 4, or 5 when n = 3
5         4,256   26.60       30.40       5 when n = 4, or 6 when n = 3
6         4,960   31.00       35.42       6 when n = 4
7         5,664   35.40       40.45       7 when n = 4
========  ======  ==========  ==========  ========================================

Bank 0 is the only one whose latency can matter, because each later segment
starts 16,512 sample words (132.3 µs) after the one before. For a burst that
starts d ``clk_smp`` cycles after the ROUND_START word is accepted, bank 0 is
in time when

   (d + floor((WINDOW + NUM_TAPS - 1) / 8)) x 8.012 ns >= 736 x T,

where T is the core period, so the bound is 4,600 ns at 160 MHz and
5,256.5 ns at 140 MHz. At d = 8, the least delay at which a burst counts
(section 7.3), and 64 taps the smallest WINDOW that meets this is 4,473
samples at 160 MHz and 5,129 samples at 140 MHz. A WINDOW that is in time at
140 MHz is therefore in time at both grades. A fill of 64 blocks at one
block per 11 cycles takes about 700 cycles (4.4 µs at 160 MHz, 5.0 µs at
140 MHz), so a burst that starts 8 ``clk_smp`` cycles after the round start
with a WINDOW of 4,096 or less ends with LATE_BANK at either grade.

7.3  Burst start
----------------

A burst start is a rising ``smp_valid`` after ``smp_valid`` has been sampled
low since the sample-side reset. It counts only while a round is running and
the domain is on, and only the first burst start of a round counts. The
receive path is armed a few ``clk_core`` cycles after the ROUND_START word is
accepted. With the domain on, a burst whose first word is delivered 8
``clk_smp`` cycles (64 ns) or more after the ``clk_core`` edge at which the
ROUND_START word is accepted counts. A burst whose first word comes earlier
than that may count or be ignored, because the arming and the FIFO's pointer
synchronizers meet across two asynchronous clocks. A burst that is already
running at the round start is ignored, and the round waits for the next
burst start. A burst that is already running when the domain
powers up is ignored in the same way, so that round ends with NO_BURST at
the timeout unless a new burst follows.

7.4  Early end
--------------

A round also ends on an accepted ABORT, on the receive timeout, on a falling
``smp_valid`` before the last window is complete, on a late bank and on a
FIFO overflow. An overflow ends the round only while the receive is in
progress, that is until the flush of the last segment is complete. Sample
words and overflows after that point are dropped, and the round goes on to
the first-path check. The timeout counts TIMEOUT ``clk_core`` cycles from
the round start, so the reset value of 0x200000 cycles is 13.11 ms at
160 MHz and 14.98 ms at 140 MHz. If the receive is not complete by then,
the round ends with NO_BURST when no burst start was seen and with TIMEOUT
otherwise. The block flushes what it holds and returns only the two-word
verdict packet with the status code of the cause. If two causes arise in
the same cycle, the status is that of either one. After an early end the
next ROUND_START starts a normal round.

7.5  DISCARD
------------

DISCARD cancels every transmit fill of the rounds started before it, whether
running, paused, waiting for ``tx_stream`` or due after a receive fill. It
clears the filled flags of banks 4 to 7 and returns ``tx_stream`` to the
start of its sequence, so no transmit sequence is pending afterwards. If
``tx_valid`` was high, it falls without a transfer. The next round's
transmit sequence is then sent from its first transfer. While the domain is
off, powering up or powering down, DISCARD is accepted and has no effect,
because the banks hold no sequence after power-up.

8  Power sequencing
===================

8.1  On sequence
----------------

``pwr_seq`` hands the switched supply over with the power manager through
``pwr_off_req`` and ``pwr_good``. ``pwr_good`` is synchronized by two
``clk_core`` flops. The on sequence starts on a ROUND_START with the domain
off and runs these steps:

1. Wait until the synchronized ``pwr_good`` has been sampled low at least
   once since the last off request or reset.
2. Drive ``pwr_off_req`` low.
3. Wait for the synchronized ``pwr_good`` to be high.
4. Start both switched clocks with the switched reset asserted, and run
   them for 8 ``clk_core`` cycles.
5. Hold the switched reset for 16 more ``clk_core`` cycles, then release
   it.
6. Wait 8 ``clk_core`` cycles for the reset synchronizers.
7. Release the clamps. The domain is on (STATUS bit 0), and the held round
   start takes effect.

Steps 4 to 7 take 32 ``clk_core`` cycles from the cycle in which the
synchronized ``pwr_good`` is first high. With the two synchronizer flops,
STATUS bit 0 is set 34 to 36 cycles after ``pwr_good`` rises at the port,
which is 212.5 to 225 ns at 160 MHz and 242.8 to 257.1 ns at 140 MHz. A
READ of STATUS samples the register when its answer is formed, which is a
few cycles after the READ word is accepted.

8.2  Off sequence
-----------------

POWER_DOWN runs the off sequence. The clamps close, the switched clocks stop,
the switched reset is asserted and ``pwr_off_req`` rises. The sequencer then
waits for the synchronized ``pwr_good`` to fall, and the domain is off.

``rst_n`` puts the sequencer into the off state. In this state the clamps
are closed, the switched clocks are stopped, the switched reset is asserted
and ``pwr_off_req`` is high. The ``pwr_good`` synchronizer resets to 1, so an
on sequence after reset waits for the power manager to drive ``pwr_good``
low.

8.3  Power good and the clamps
------------------------------

Every clamp is closed while ``pwr_good`` is low, in functional operation
and in test mode, without waiting for the synchronizer. In the sequences of
sections 8.1 and 8.2 this changes nothing, because the clamps open only
after the synchronized ``pwr_good`` has been seen high, and the power
manager lowers ``pwr_good`` only after ``pwr_off_req`` has risen, which
follows the closing of the clamps. The power manager must hold
``pwr_good`` low whenever ``VDD_SW`` is out of its range, so that it falls
before the supply does.

An unexpected loss of ``pwr_good`` with the domain on closes the clamps at
once, and the clamped outputs read 0. The sequencer does not act on the
loss, and STATUS bit 0 stays set. A running round ends once the
synchronizer has seen the loss, without a verdict, so STATUS bit 1 clears
and bits [11:8] keep the status of the round before. When ``pwr_good``
returns the clamps open again on switched registers that have lost their
state, so the block must then be reset with ``rst_n``. After such a loss
``pkt_out`` can stop inside a round packet, and responses wait behind it,
until ``rst_n``.

The clamp enable is combinational from the port, so ``pwr_good`` must be
a clean level. A low pulse of any length, even one that the synchronizer
never samples, closes all 73 clamps for as long as it lasts, in a round
too. ``tx_valid`` and ``tx_data`` then read 0, and a read on the packet
port returns clamped switched status, while the sequencer takes no notice.
A pulse that the synchronizer samples also ends a running round, as above. The power manager must drive ``pwr_good`` from a register and
never pulse it low while ``VDD_SW`` is in range. It falls only after
``pwr_off_req`` has risen or on a real loss of the supply.

9  Test mode
============

With ``scan_mode`` high the sequencer holds ``pwr_off_req`` low, takes the
switched reset from ``rst_n`` alone and takes ``pwr_good`` without its
synchronizer. The clamps are then open while ``pwr_good`` is high, and the
reset synchronizers are bypassed. ``scan_en`` selects shift only while
``scan_mode`` is high and after test entry, and it then also enables every
clock gate. Shift runs at 25 MHz on both clocks. The chains are listed
below, and each holds at most 1,000 flops.

=====  ======  ==========  ========================
Chain  Domain  Clock       Ports
=====  ======  ==========  ========================
0      AON     clk_core    scan_in[0], scan_out[0]
1      PD_SW   clk_smp     scan_in[1], scan_out[1]
2-7    PD_SW   clk_core    scan_in[7:2], scan_out[7:2]
=====  ======  ==========  ========================

In functional operation ``scan_mode`` and ``scan_en`` must be low. The
behaviour of revision 0x04 in test mode is given below, in the order of a
test.

=====================================  ==========================================================
Condition                              Behaviour
=====================================  ==========================================================
``scan_mode`` low                      ``scan_en`` has no effect, and ``scan_out`` reads 0.
                                       A round runs as in revision 0x02.
``scan_mode`` high, before entry       Functional operation as in revision 0x02, including KEY
                                       writes, fills, transmit and CIR readout. ``scan_out``
                                       reads 0. ``scan_en`` has stayed low since ``rst_n`` or
                                       the last exit.
``scan_en`` rises in test mode         Test entry. The secure set is cleared at once (KEY0 to
                                       KEY3, the packet words, the key copies, the cipher, the
                                       bank write and read data and every polarity word), and
                                       no SRAM is read or written from then on. The next two
                                       ``clk_core`` edges are functional edges and set the test
                                       flag, which no chain holds. A ``scan_en`` pulse that ends
                                       earlier leaves the key cleared and sets no flag.
Flag set, ``scan_en`` high             The chains shift. ``scan_out`` shows the last flop of
                                       each chain. No unloaded bit is a key bit or a polarity
                                       word.
Flag set, ``scan_en`` low (capture)    The secure set stays at zero. A KEY write has no effect.
                                       No SRAM is read or written.
``pwr_good`` low in test mode          Every clamp is closed, and ``tx_valid``, ``tx_data`` and
                                       ``scan_out[7:1]`` read 0. Chain 0 shifts and captures.
``pwr_good`` rises in test mode        The clamps open at once. No switched register is reset, so
                                       ``tx_valid``, ``tx_data`` and ``scan_out[7:1]`` are unknown
                                       until chains 1 to 7 have been loaded.
``pwr_good`` falls in test mode        The clamps close at once.
``scan_mode`` falls with the flag set  The block returns to its reset state, as after ``rst_n``:
                                       registers at their reset values, ``PD_SW`` requested off,
                                       clamps closed. The AON domain leaves reset two
                                       ``clk_core`` edges after the fall, and ``PD_SW`` at its
                                       next power-up. With ``pwr_good`` low no clamp opens at
                                       any point of the exit.
``rst_n`` low                          Clears the flag and resets the block.
=====================================  ==========================================================

A tester that shifts must hold ``scan_en`` high for two ``clk_core`` edges
before the first shift edge of either clock. It may change ``pwr_good`` only
while ``scan_en`` is high, at least two shift edges before the next capture
edge, and after a rise of ``pwr_good`` it must load chains 1 to 7 for more
shift edges than the longest chain before it compares any unload. A MAC that
wants its key kept must not let ``scan_en`` rise in test mode, and a tester
that raises it always finds a cleared key, so the MAC must write the key
again after such a test. The reset values after the exit are those of
section 4.1, and the first packet is accepted as after ``rst_n`` (section
10). The correlation results of a round that ran before the entry
(accumulators, CIR words and first-path statistics) are not cleared and can
be unloaded.

10  Resets
==========

10.1  Reset lengths
-------------------

The minimum lengths of the two resets are listed below.

=================  ====================================================  ===========================
Reset              Source                                                Minimum length
=================  ====================================================  ===========================
``rst_n``          Port                                                  40 ns low
Switched reset     ``pwr_seq``, asserted while the domain is off and     16 ``clk_core`` cycles with
                   during the on sequence                                both switched clocks running
=================  ====================================================  ===========================

10.2  Block reset
-----------------

``rst_n`` resets the whole block. Every register returns to its reset value,
so the key and counter are cleared, and the sequencer enters the off state
with the clamps closed. A packet in progress on ``pkt_in`` is lost, and the
source must restart with a header word. A packet in progress on ``pkt_out``
is abandoned and ``pkt_out_valid`` falls. A running round ends without a
verdict, and ``tx_valid`` falls. A word offered on ``pkt_in`` in the first
cycle after ``rst_n`` rises is held off by ``pkt_in_ready`` and accepted
once ``pkt_in_ready`` rises.

10.3  Switched reset
--------------------

The switched reset clears every flop in ``PD_SW`` and leaves the always-on
logic untouched. It is asserted only while the clamps are closed, so nothing
of it is seen at the ports except through the clamped outputs. Registers keep
their values and packets to the always-on side are served throughout. The
SRAM contents are not reset, and they are lost with the supply.

10.4  Reset during power-off
----------------------------

``rst_n`` during the off sequence, with ``pwr_good`` still high, leaves the
clamps closed and ``pwr_off_req`` high. ``tx_valid`` and ``pkt_out_valid``
stay low and known. No round can start until the synchronized ``pwr_good``
has been sampled low and the on sequence has run.

11  Concurrent requests
=======================

The table gives the outcome wherever two requests meet on one register,
resource or sequence. The order of packets on ``pkt_out`` is free between
the round's CIR and verdict stream and the always-on responses (READ_RSP and
ERROR), but each source keeps its own order and no packet is split.

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
WRITE during a round                           Accepted. READ returns the new value at once, and the
                                               value applies to the next round (section 7.1).
WRITE of KEY before an accepted POWER_DOWN     Lost in revision 0x02, also when written during the
                                               round before the POWER_DOWN. Kept in revision 0x01.
WRITE of KEY after an accepted POWER_DOWN      Applies to the next round. In revision 0x02 the KEY
                                               words not written since the POWER_DOWN are 0, so a
                                               WRITE of KEY3 alone gives the key {0, 0, 0, KEY3}.
POWER_DOWN right after a WRITE                 The WRITE takes effect first. In revision 0x02 the key
                                               is then cleared, and the WRITE's data word never
                                               reaches KEY3, although POWER_DOWN's code 0x03 equals
                                               KEY3's address.
ROUND_START while a round is running           Refused (ERROR 3). The round continues.
ROUND_START while a round start is pending     Refused (ERROR 3)
ROUND_START during the off sequence            Accepted and held (STATUS bit 3) until ``pwr_good``
                                               has been sampled low. The on sequence then runs and
                                               the round starts.
ROUND_START with the domain off                Accepted. The domain powers up and the round starts.
ROUND_START with a transmit sequence pending   Accepted. The stream continues unchanged, and each
                                               transmit bank is refilled only after the stream has
                                               finished with it.
ABORT with no round running                    Refused (ERROR 3), also with a round start pending
                                               or the domain off
ABORT during the CIR and verdict stream        Accepted, no effect. The round ends with status OK
                                               and its packets are sent.
POWER_DOWN during a round                      Refused (ERROR 3). The key is kept in both revisions.
POWER_DOWN with a round start pending          Refused (ERROR 3). The key is kept in both revisions.
POWER_DOWN with a transmit sequence pending    Refused (ERROR 3). The stream continues, and the key
                                               is kept in both revisions.
POWER_DOWN while off or in the off sequence    Accepted, no effect on the domain. Revision 0x02
                                               clears the key, revision 0x01 keeps it.
DISCARD during a round                         Refused (ERROR 3)
WRITE and READ with the domain off             Served normally
READ during the CIR and verdict stream         READ_RSP before, between or after the round's
                                               packets, never inside one
Burst started before the round start           Ignored (section 7.3)
Burst running when the domain powers up        Ignored. NO_BURST at the timeout if no new burst
                                               follows.
Second burst in a round                        Ignored
Sample word finds the FIFO full in a receive   Word dropped, round ends with OVERFLOW
``pkt_out_ready`` held low during readout      The stream waits without loss. The round stays
                                               running until the verdict's last word is taken, so
                                               ROUND_START, POWER_DOWN and DISCARD are refused and
                                               ABORT has no effect.
Response that cannot be queued                 ``pkt_in_ready`` stays low until it is queued
``pwr_good`` falls with the domain on          Clamps closed at once, STATUS bit 0 stays set, a
                                               running round ends without a verdict. ``rst_n`` is
                                               needed after ``pwr_good`` returns (section 8.3).
``rst_n`` in mid-traffic                       Section 10.2
=============================================  ======================================================
