Timing unit
===========

The timing unit turns each channel's projected samples into branch metrics, one metric word
per data bit. It finds the start of a reply, follows the tag's own link frequency through the
reply, locates the first data bit from the preamble and correlates every bit with the four
trellis states. The projected signal is two-level (the tag's backscatter) plus noise, with an
unknown polarity, so all the unit needs is timing and a scale.

Both encodings are built from half-periods of the link frequency, which we call chips. A chip
is 2 samples at 250 kHz and 12.5 samples at 40 kHz, and every level change in FM0 and in
Miller falls on a chip boundary. So one loop at the chip rate serves all four encodings. An FM0
half-bit is one chip. A Miller-M half-bit is M chips with the subcarrier taken off, which is
the sign (-1)^k of chip k.

One unit serves all 16 channels. Samples arrive at most one per 8 cycles. Each is registered on
arrival and then runs through a fixed sequence of 13 cycles. A channel's loop state lives in
three words of its PROJ between samples, and only its mode and the configuration of its current
reply are kept in flops. The reference model is ``model/timing.py``. It holds the same
arithmetic bit for bit, and the testbench compares the two word for word.


Operation
---------

Chip loop
~~~~~~~~~

A phase accumulator counts in units of 1/256000 of a chip, so the nominal step per sample is
``blf << 10`` (``blf`` is the link frequency in 2 kHz units). The loop adds a signed frequency
offset to that step. A sample at phase ``p`` is added to the first half of the chip if
``p < 128000`` and to the second half otherwise, and the chip ends with the sample that takes
the phase to 256000 or beyond.

At a chip end we compare the sign of the chip sum with the previous chip. If they differ, the
window made of the previous chip's second half and this chip's first half straddles the
transition, and its sum, signed by the previous chip, measures how late the transition came
(``e = 2 A tau`` for amplitude ``A`` per sample and delay ``tau`` in samples). Two
corrections turn this into a phase error in accumulator units:

* ``e`` is divided by the chip amplitude average ``E``. We shift by the position of E's
  leading one and multiply by 16/16, 13/16, 11/16 or 9/16 from the next two bits, the
  reciprocals of the lower end of each quarter, so the ratio reads at most 25% high. It is
  saturated to 10 bits with 8 fraction bits, which is about plus or minus one chip.
* The window is only centred on the boundary between two samples, so we add the distance
  from that point to the loop's own boundary: the phase of the first sample of the new chip
  minus half a step, or minus nothing or a whole step when the two half-windows hold different
  sample counts.

The phase moves by the error shifted right by 2 while searching and by 3 while the last four
half-bits look like pilot or a reply is under way. The frequency offset integrates the error
shifted right by ``5 + 8 - L`` while the pilot shows and by ``6 + 8 - L`` in a reply, where
``L`` is the position of the leading one of ``blf``. That makes the frequency gain nearly the
same for every link frequency. The offset is held within ``blf << 6`` (6.25%), and while the
search sees nothing it leaks back to zero by 1/8 at every chip.

``E`` is an average of ``|chip|`` that rises by 1/4 and falls by 1/8 of the difference at every
chip. It is frozen during a reply, so the metric scale stays the same for every bit.

Half-bits and the Miller alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An FM0 half-bit is the chip itself. In Miller each chip, with the subcarrier taken off, is
added to a half-bit sum. The Miller baseband can only change sign at a half-bit boundary, and
in the pilot it does so every two half-bits. A 2-bit confidence counter rises when a sign
change falls on the expected boundary and falls when one does not. A sign change elsewhere with
the confidence at zero restarts the half-bit at that chip, so the alignment settles within the
first bits of the pilot. It is frozen during a reply.

Preamble search
~~~~~~~~~~~~~~~

The signs of the last 19 half-bits are kept in a shift register, and a pilot count follows the
half-bit that leaves the newest 16. The count rises by one when that half-bit keeps the pilot's
rhythm (the opposite sign of the one before it in FM0, of the one two before it in Miller) and
falls by two otherwise. The newest 16 half-bits are then compared with the pattern below.

=========  =====================================  ====================================
Encoding   Pattern, oldest first (+ is 1)         Last preamble bit, start state
=========  =====================================  ====================================
FM0        ``+-+-`` then ``++-+--+---++``         (+,+): S1, or S4 if inverted
Miller     ``--++`` then ``---++++--++-``         (+,-): S2, or S3 if inverted
=========  =====================================  ====================================

The first four half-bits are the end of the pilot and the other twelve the preamble. Miller
needs an exact match of the pattern or its inverse (which sets the polarity flag) and a pilot
count of 14. A Miller half-bit sums two to eight chips, so its sign is rarely wrong at the
stated noise.

An FM0 half-bit is a single chip, and at 250 kHz a chip is two samples. Hard decisions miss
about one preamble in ten there, so FM0 keeps a weak flag beside each sign. A half-bit is weak
when its magnitude is below half the chip amplitude average ``E``. Each of the 16 positions
scores 3 for a strong match with the pattern, 2 for a weak match, 1 for a weak mismatch and 0
for a strong mismatch, so the sum runs from 0 to 48 and the inverted pattern scores 48 minus
the sum. A preamble is found at a score of 43 or more (inverted at 5 or less) with a pilot count
of 6. For example, a window with two weak matches and one weak mismatch scores
48 - 1 - 1 - 2 = 44 and is accepted, while a strong mismatch with three weak matches scores
48 - 3 - 3 = 42 and is not.

In noise alone ``E`` follows the noise, and about a third of the half-bits are weak. To keep the
lower pilot count from letting noise through, an FM0 pilot pair only raises the count when both
of its half-bits are strong. A wrong-sign pair still lowers it by two. The weak flags of the
last 18 half-bits are kept in the half-bit sum, which FM0 does not otherwise use.

A window one or more half-bits early or late differs from the pattern in at least two places,
and the score threshold leaves room for no more than one strong error. The configuration
(encoding, link frequency, length) is taken from the registers whenever the search sees no
pilot, so a reply keeps the configuration that held when its pilot began.

Data bits and metric words
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the preamble, half-bits pair into bits. Each half-bit sum is shifted right by
``max(0, leading_one(E) + log2(M) - 8)``, so that a clean bit gives ``|c1 + c2|`` between 512
and 1024, and the two shifted sums ``c1`` and ``c2`` give the metric word:

=========  ===============================  ==================================
Bits       Field                            Value
=========  ===============================  ==================================
12:0       S1                               ``sat13(c1 + c2)``
25:13      S2                               ``sat13(c1 - c2)``
38:26      S3                               ``sat13(c2 - c1)``
51:39      S4                               ``sat13(-c1 - c2)``
52         first                            first data bit
53         last                             bit ``CHANNEL_LENGTH``, or bit 128
54         trellis                          1 for Miller
56:55      start state                      with ``first`` only, else 0
57         truncated                        with ``last`` at bit 128 when the length exceeds 128
=========  ===============================  ==================================

``sat13`` saturates to -4096..4095. For example, a Miller-4 channel with
``E`` = 3000 (leading one at 11) shifts its half-bits by 5, so a clean bit of 8 chips of 3000
gives ``c1 + c2`` = 24000 / 32 = 750. After the last bit the channel searches again and
ignores the dummy 1.

A channel whose ``channel_enable`` bit is low is held in idle, and ``clear`` puts every channel
in idle and drops any sample under way. The first sample of an idle channel starts from zero
state instead of reading PROJ.


Schedule and memory
-------------------

=======  ========================================================================
Cycle    Work
=======  ========================================================================
0        sample and channel number registered at the input
1        sample captured, mode of the channel read, configuration registered
2 to 4   state words read from PROJ (skipped for an idle channel)
6        state assembled from the read words, configuration chosen
7 to 13  chip halves, phase, chip sums, error, ratio, half-bit, metric
13       metric word out (``metric_valid`` in cycle 14)
14       mode and configuration written, state to the write buffer
15 on    three state writes in free cycles
=======  ========================================================================

The channel unit and the configuration registers are placed far from the timing unit, so
neither drives logic here directly. The sample and its channel number go into flops with
nothing in front, and in cycle 1 the channel's encoding, link frequency and length are copied
from the registers into the unit's own flops. The choice in cycle 6 between that copy and the
configuration of the reply under way is then made among local flops.

All accesses go through one port shared by the two macros. State reads take fixed cycles, and
the state writes fill the free cycles after them. With samples at least 8 cycles apart a frame
needs at most 48 reads and 48 writes, and the write buffer is always empty before the next
sample needs it (an assertion checks both spacing and buffer). Read data lands in flops on
clocks gated by the read of the cycle before, with no logic in front.

Channel ``c`` owns words ``(c >> 1) * 32`` to ``+31`` of ``PROJ[c mod 2]``:

=========  ============================================================================
Words      Content
=========  ============================================================================
0 to 27    unused
28 to 30   loop state (192 bits: phase, offset, chip halves and their sample counts,
           decisions, amplitude, half-bit sum or FM0 weak flags, Miller alignment, and the
           search window or the first half-bit, bit count and polarity of the reply)
31         unused
=========  ============================================================================

PROJ holds only the loop state. Every write is a whole word, so the bit mask is tied high.
State words are read only when the channel's mode is not idle, and the mode leaves idle only
through a write-back, so no word is read before it has been written since the last clear.

The memory was planned to keep the last 128 samples of each channel for a preamble search that
reads them back. We keep no history, because the search works on the stream as the samples
arrive and nothing reads the samples back. Writing them cost 16 writes a frame and a wide
multiplexer on the write data. Words 0 to 27 stay free for a search that does read back.

A read-back was tried in the model before the history was dropped. When the pattern matched
with too low a pilot count, or missed it by one point (FM0) or one half-bit (Miller), the
newest 128 samples were correlated with the pilot tail and preamble at the loop's rate and
phase, and the reply was started when the correlation reached a set share of the one expected
from ``E``. The trial read the samples at once, with none of the latency that the PROJ port
would add, and it was not kept. Over the 240 replies a case of ``rates.py`` at 0.34, with the
same seeds and shares of 0.85 down to 0.6:

=================  ==========  ==========================  =============================
Case               Now         With the read-back          False replies in 2 s of noise
=================  ==========  ==========================  =============================
FM0 250 kHz        220         222 to 225                  1 to 5
Miller-2 250 kHz   217         219 to 221                  0
Miller-4 250 kHz   236         236                         0
=================  ==========  ==========================  =============================

About half of the Miller-2 replies that it started decoded wrong, because the loop had slipped
a chip in the pilot before the preamble. The gain is about 2% at most and costs false replies
in FM0, so the read-back was not built.

Number formats
~~~~~~~~~~~~~~

======================  ==============  ==================================================
Quantity                Format          Note
======================  ==============  ==================================================
Projected sample        16-bit signed   from the channel unit
Chip phase              20-bit signed   256000 per chip
Frequency offset        15-bit signed   limit ``blf << 6``
Chip halves             20-bit signed   up to 11 samples
Chip amplitude ``E``    20-bit          average of ``|chip|``
Error ratio             10-bit signed   8 fraction bits
Half-bit sum            24-bit signed   up to 8 chips
Metric halves           24-bit signed   after the scale shift
======================  ==============  ==================================================


Ports
-----

=====================================  =====  ==================================================
Port                                   Dir    Meaning
=====================================  =====  ==================================================
``clk``, ``rst_n``                     in     core clock, asynchronous reset
``clear``                              in     datapath reset: every channel idle, no PROJ access
``scan_en``                            in     test enable of the clock gates
``proj_valid``, ``proj_channel``       in     one sample, at least 8 cycles after the previous
``proj_sample``                        in     16-bit signed
``channel_enable``                     in     low holds a channel idle
``channel_encoding``                   in     0 FM0, 1 to 3 Miller 2, 4, 8
``channel_blf``                        in     nominal link frequency in 2 kHz units, 20 to 125
``channel_length``                     in     reply bits, 1 to 255
``proj0_*``, ``proj1_*``               out    PROJ ports from flops, gated off while ``clear``
``metric_valid``                       out    one cycle per data bit
``metric_channel``, ``metric_word``    out    valid with ``metric_valid``
=====================================  =====  ==================================================


Verification
------------

``tests/units/timing/run.sh`` generates the stimulus, builds the testbench in Verilator and
runs it. The generator synthesizes each channel at 16 MS/s (the chip levels of
``model/tag.py``), adds white noise, filters with the filter bank's prototype
(``model/prototype.py``) and keeps every sixteenth sample, which is the channel's response
without the carrier. The noise is quoted as its RMS over the tag amplitude after that filter. A
complex noise RMS of half the tag amplitude in the channel's 1 MHz leaves about 0.34 on one
axis, because the prototype's noise bandwidth is 0.9 MHz, so 0.34 stands for the stated worst
case. The testbench drives the samples frame by frame (136 cycles, one sample per 8 cycles),
keeps PROJ in the kit's SRAM model, and checks every metric word against the model and every
PROJ access (whole words 28 to 30 only, no read of an unwritten word, nothing during ``clear``,
at most 100 reads a frame). A second script decodes the logged metric words with the decoder's
model and compares the bits with those sent.

=========  ======================================================  ==========  =============
Run        Content                                                 Metrics     Replies
=========  ======================================================  ==========  =============
clean      16 channels, all encodings, 40 to 250 kHz, offsets      match       51 of 51
           -5%, 0, +5%, amplitudes 150 to 20000, noise 0.05
control    cut at 128 bits, enable low and ``clear`` in a reply,    match       34 of 34
           configuration change in a reply, 1- and 2-bit replies
fm0        FM0 at 250 kHz (16 and 64 bits), 124 kHz (128 bits),    match       16 of 16
           40 kHz (16 bits), noise 0.34
miller     Miller-2 and Miller-4 at 250 kHz (64 and 128 bits,      match       22 of 24
           two replies each), Miller-8 at 40 kHz, noise 0.34
noise      noise only, RMS 2000                                    match       no false reply
control    as control, with samples at random spacing of 8 cycles  match       34 of 34
+jitter    or more
=========  ======================================================  ==========  =============

A wrong expected word makes the testbench fail, as ``run.sh`` checks at the end. The access
check was run once on the unit as it was with history writes, and failed on each of them. The
runs also pass in our four-state simulator.

The two replies lost in the miller run are listed in ``tests/units/timing/listed_misses.txt``
(channel 1 reply 1, Miller-2 at +5%, and channel 6 reply 0, Miller-4 at -5%, both preambles
not found). The reply check prints them as listed and fails on any other miss, wrong or extra
reply. Both are still run.

``tests/units/timing/rates.py`` measures the model alone over many single replies, 240 per case
here with offsets of -5%, 0 and +5%, both polarities and lengths of 16 and 128 bits (amplitude
2000), and then runs 2 s of noise alone through each case. The table compares the unit with
hard-decision search (pilot counts of 12 and 16, reply frequency gain ``8 + 8 - L``) and the
present one.

===================  =============  =============  =============  =============
Case                 0.34, before   0.34, now      0.5, before    0.5, now
===================  =============  =============  =============  =============
FM0 250 kHz          207            220            97             114
FM0 40 kHz           240            240            239            240
Miller-2 250 kHz     208            217            136            139
Miller-4 250 kHz     235            236            167            170
Miller-8 40 kHz      240            240            240            240
===================  =============  =============  =============  =============

No case gave a false reply in noise alone, before or now. Longer noise runs of 24 s at 250 kHz
set the thresholds. In FM0, a pilot count of 6 with a score of 44, and pilot pairs counted
whether weak or not, gave 11 false replies, and Miller-2 with a pilot count of 8 gave 8. With
the thresholds above, 60 s of noise gave none on either.

At 0.34 the 250 kHz cases still lose 2% to 10% of replies. A run of 720 replies a case
(``rates.py --noise 0.34 --count 720``) gave 27 missed and 27 wrong of the FM0 replies at
250 kHz and 61 missed and 5 wrong of the Miller-2 replies. Most wrong replies have one to five
bits wrong, and a few slip a chip early in a long reply. The loop's frequency estimate at the
start of the data is off by about 0.9% RMS at 0.34 and still by 0.6% on a clean signal, because
the pilot is short for the loop to settle. The Miller-2 misses are almost all at -5% and +5%,
where the loop slips a chip during the pilot before the half-bit alignment has formed, and the
frequency loop only runs once the half-bits look like pilot. Changes to the loop gains, the
amplitude average, the error limit and the Miller alignment counter gave no gain in our runs.

0.5 in these units is a complex noise RMS of 0.75 of the tag amplitude, beyond the stated
worst case. 0.15 is about the noise of the bench's workload. The rates depend on the channel
response: with a 330 kHz Kaiser low-pass in place of the prototype, the 250 kHz cases gave
only 88 of 112 at 0.3 in the earlier version. The unit has not been run on a netlist, nor
behind the RTL of the filter bank and the channel unit.

A synthesis of the unit alone at the slow corner gives 7,788 cells (1,564 registers) against
the 4,500 planned, with the clock met by 0.01 ns in the synthesis estimate. That figure says
little by itself, because synthesis spends any time to spare on smaller cells. Asked to keep 6%
of the period free, it meets the clock with 0.54 ns to spare in 7,809 cells. The version
before, with history writes and no input stage, gave 7,833 cells, the hard-decision search
7,580, and the first version, with the loop state of all 16 channels in flops, 12,700.

In the placement of the whole chip before the input stage and the configuration copy were
added, the unit's failing paths all started at the channel unit's output flops or went through
the configuration registers (up to 1.59 ns short). Those paths now end in a flop with no logic
in front. The chip has not been placed again with this version.
