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
arrival, written into its channel's history in PROJ and run through the chip loop, whose state
lives in three words of the channel's PROJ between samples. When the live search sees a pilot
begin, a replay engine takes that channel, estimates its link frequency over the stored samples
and runs the search again over them from the oldest, so that the half-bit alignment and the
pilot count are built with the right frequency from the start. Only the mode, the configuration
of the current reply and the history pointers of a channel are kept in flops. The reference
model is ``model/timing.py``. It holds the same arithmetic bit for bit, and the testbench
compares the two word for word.

The history, the replay and the wider offset limit are new in this revision of the
specification. The model and the RTL do not have them yet, and the figures under Verification
are of the unit without them unless a table says otherwise.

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
same for every link frequency. The offset is held within ``blf << 7`` (12.5%), and while the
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

Acquisition over the stored pilot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The live loop pulls in a frequency offset only once the half-bits look like pilot, and in Miller
that needs the half-bit alignment first. At an offset of 5% the search's phase gain leaves the
loop about a fifth of a chip behind, so noise makes it slip a chip every 10 to 20 chips. Every
slip breaks the alignment and the pilot count, and the pilot is over before the frequency loop
has run. Most replies lost at 250 kHz are lost this way (see Verification). Letting the
frequency loop run during the whole search makes it worse, because the offset then wanders in
noise. So the frequency is estimated over the stored samples once a pilot has started, and the
search is run again over them with that estimate.

A channel in search asks for a replay when its pilot count rises to ``REPLAY_PILOT`` from zero
and its history holds at least ``REPLAY_DEPTH`` samples written since the channel left idle. The
unit has one replay engine. A request while the engine is busy is dropped, and the channel asks
again the next time its pilot count rises to ``REPLAY_PILOT`` from zero. The engine then works in
two passes over the channel's history, oldest sample first:

1. Estimate. The chip loop starts from zero state at the oldest stored sample and runs with the
   search's phase gain and its frequency loop on at every transition, with no leak, up to the
   newest sample.
2. Replay. The chip loop starts again from zero state at the oldest stored sample, with the
   offset that pass 1 ended on, and runs the live search exactly (half-bit alignment, pilot
   count, pattern) over the stored samples and then over those that arrived meanwhile.

When pass 2 reaches the newest written sample, the engine hands its state to the live path,
which continues from it. While a channel is in replay, its arriving samples are written into the
history as usual but its loop state words are neither read nor written. If pass 2 finds the
preamble before it has caught up, the engine drops the replay and the live search keeps the
channel, with the offset of pass 1 written into its state. The replay therefore never emits a
metric word, and the metric rate of a channel stays one word per bit as it arrives.

The thresholds ``REPLAY_PILOT`` and ``REPLAY_DEPTH`` and the gain of pass 1 are set in the model
from the decode rate and the false replies in noise. They are not measured yet.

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
2 to 4   state words read from PROJ (skipped for an idle channel or one in replay)
5        sample written into its history lane
6        state assembled from the read words, configuration chosen
7 to 13  chip halves, phase, chip sums, error, ratio, half-bit, metric
13       metric word out (``metric_valid`` in cycle 14)
14       mode and configuration written, state to the write buffer
15 on    three state writes in the free cycles of the next slot
=======  ========================================================================

The channel unit and the configuration registers are placed far from the timing unit, so
neither drives logic here directly. The sample and its channel number go into flops with
nothing in front, and in cycle 1 the channel's encoding, link frequency and length are copied
from the registers into the unit's own flops. The choice in cycle 6 between that copy and the
configuration of the reply under way is then made among local flops.

Replay samples enter the same pipeline 4 cycles after each live sample, so the datapath of
cycles 7 to 13 takes a sample every 4 cycles and must hold no resource for longer than 4
cycles. Consecutive replay samples are 8 cycles apart, which is the recurrence the live loop
has now. The replay engine keeps its channel's loop state in its own flops between samples.

History layout
~~~~~~~~~~~~~~

Channel ``c`` owns words ``(c >> 1) * 32`` to ``+31`` of ``PROJ[c mod 2]``:

=========  ============================================================================
Words      Content
=========  ============================================================================
0 to 27    history, 112 samples, 4 samples a word
28 to 30   loop state (192 bits: phase, offset, chip halves and their sample counts,
           decisions, amplitude, half-bit sum or FM0 weak flags, Miller alignment, and the
           search window or the first half-bit, bit count and polarity of the reply)
31         unused
=========  ============================================================================

Sample ``n`` of a channel, counted from the channel's write pointer, goes into word
``(n >> 2) mod 28``, lane ``n mod 4``, which is bits ``16 * lane + 15`` to ``16 * lane``. Every
history write is a single lane with the bit mask set on those 16 bits only, so the other three
samples of the word are kept without a read. The write pointer (0 to 111) and a fill count of the
samples written since the channel left idle (saturating at 112) are kept per channel in flops
beside the mode and configuration. The state words stay in PROJ because STATE is full (the
channel unit and the decoder use all of it) and the loop state of all 16 channels in flops
was 12,700 cells for the unit.

The history wraps after 112 samples. A write always replaces the oldest sample, and the replay
engine reads a word only while its oldest unread sample is still stored: pass 2 reads ahead of
the writes at 16 samples a frame against one, so it is never overtaken, and pass 1 reads the 28
words in order starting with the word after the write pointer. The word with the newest samples
is read last. Its lanes that have not been written since the channel left idle are ignored by
the fill count, so a replay never uses a sample written before the last ``clear``.

PROJ port budget
~~~~~~~~~~~~~~~~

Each macro has its own single port. Samples arrive at most one per 8 cycles, and in the worst
case every sample of a stretch falls on one macro, so the budget is counted in one 8-cycle slot
of one macro:

==========================  =====  ==================================================
Access                      Count  Cycle in the slot
==========================  =====  ==================================================
state reads                 3      2 to 4
history write (one lane)    1      5
state writes                3      0, 1 and 6 of the next slot, from the write buffer
replay history read         1      7, in every fourth slot of the replay
==========================  =====  ==================================================

That is at most 8 accesses in 8 cycles, so the port is full in the worst slot and nothing else
may be added to it. A slot of the channel in replay has only the history write. The replay reads
one word for 4 samples, so its 112 samples take 28 reads spread over 112 slots. The hand-back
writes the engine's state in place of the live write-back of that channel's next sample. Read
data lands in flops on clocks gated by the read of the cycle before, with no logic in front, and
every PROJ output is driven from flops as now. An assertion checks the sample spacing, the
write buffer and that no cycle carries two accesses to one macro.

Datapath reset, BIST and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clear`` puts every channel in idle, drops any sample under way, stops the replay engine and
clears every fill count. No PROJ access is made while ``clear`` is asserted. A channel that
leaves idle starts with a fill count of zero, so after a ``clear`` its history is empty even
though the words still hold older samples, and the first sample of an idle channel starts from
zero state instead of reading PROJ. Memory BIST holds the receive path in the same datapath
reset, so the unit makes no access while BIST owns the port, and BIST may leave any pattern in
PROJ.

A reply that starts within 112 samples after a datapath reset finds a history shorter than
``REPLAY_DEPTH``. Its channel then asks for no replay and is searched by the live loop alone, as
the unit without history does. The replay only ever reads samples written since the channel
left idle.

A channel whose ``channel_enable`` bit goes low, or whose configuration changes, while one of its
samples is in flight completes that sample with the mode and configuration registered in cycle
1, and the write-back in cycle 14 then leaves the channel in idle (enable low) or keeps the
reply's own configuration (configuration change in a reply). A channel in replay whose enable
goes low has its replay dropped at once and its fill count cleared.

Link-frequency capture range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop holds the frequency offset within ``blf << 7``, which is 12.5% of the nominal link
frequency. The tag's link-frequency tolerance is given in Table 6.9 (Tag-to-Interrogator link
frequencies), section 6.3.1.3.3, of *EPC Radio-Frequency Identity Protocols Generation-2 UHF
RFID Protocol for Communications at 860 MHz to 960 MHz* (also ISO/IEC 18000-63). Over the link
frequencies the chip supports (40 to 250 kHz) the widest tolerance in that table is 10% (250 kHz
with a divide ratio of 64/3 or 8), and at 40 kHz it is 4%, so the range covers the tolerance at
every supported link frequency. The tolerances of 12% to 22% in the table belong to link
frequencies above 250 kHz, which the chip does not support. The figures above were taken from the
table as we know it and must be checked against the standard before the model changes.

The unit as built holds the offset within ``blf << 6`` (6.25%) and does not cover the tolerance
from about 107 kHz up, where it is 7% to 10%. Its tests run at offsets of -5%, 0 and +5% only.
The offset field of 15 bits holds ``125 << 7`` = 16,000, so the wider limit needs no wider field.

Size
~~~~

The change is estimated at about 2,100 cells on top of the 8,224 of the unit: about 1,100 for
the replay engine's state and sample registers, about 700 for the 16 write pointers and fill
counts and the lane mask, and about 300 for the replay control and the request path. That is
below the specification's size ceiling of 64,000 cells for the chip with room to spare, but just
above the 2,000 we aim for. The figure is an estimate and has not been synthesized.


Number formats
~~~~~~~~~~~~~~

======================  ==============  ==================================================
Quantity                Format          Note
======================  ==============  ==================================================
Projected sample        16-bit signed   from the channel unit, 4 a history word
Chip phase              20-bit signed   256000 per chip
Frequency offset        15-bit signed   limit ``blf << 7``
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

Where replies are lost at 250 kHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history and replay were chosen from a breakdown of the replies that the model of the unit
as built loses at 0.34. A reply counts as missed with a pilot slip when the loop's chip ends
during the pilot and preamble do not step by exactly one chip of the true timing. A wrong reply
counts as a data slip when they do not step by one in the data, and as timing error when there
is no slip and the same samples decode correctly with the true chip boundaries. Two sets of 240
replies a case were run, the cases of ``rates.py`` and a second set drawn the same way from
indices 1000 to 1239, which was not used to choose the design.

=====================  ================  ================  ================
Outcome                FM0 250 kHz       Miller-2 250 kHz  Miller-4 250 kHz
=====================  ================  ================  ================
decoded                220 / 227         217 / 214         236 / 223
missed, pilot slip     3 / 2             17 / 20           4 / 12
missed, no slip        4 / 6             2 / 1             0 / 2
wrong, data slip       2 / 3             1 / 1             0 / 2
wrong, timing error    11 / 2            3 / 2             0 / 1
wrong, start off       0 / 0             0 / 2             0 / 0
wrong, noise alone     0 / 0             0 / 0             0 / 0
perfect timing         240 / 240         240 / 240         240 / 240
=====================  ================  ================  ================

Each cell gives the ``rates.py`` set first and the second set after the slash. With the true
chip boundaries every reply decodes, and it still does with a random error of 10% of a chip
added to every boundary, so at the stated worst noise the decode rate is limited by the timing
alone. The Miller pilot slips fall almost all at offsets of -5% and +5%, where the loop slips
again and again through the whole pilot.

A delayed decision was tried on the model's own chip ends: each chip taken from the samples
between boundaries smoothed over the 8 chips on either side (a line fit, an average of the live
boundary and one extrapolated back, or the back extrapolation alone). On the ``rates.py`` set it
raised FM0 from 220 to 226 to 228 and Miller-2 from 217 to 218 to 220. On the second set it
gained nothing (227, 214 and 223 to 224), because it cannot help a reply whose preamble is
never found. Running the frequency loop through the whole search, without the history, gave
210, 210 and 234 on the ``rates.py`` set. The replay itself has not been run yet. A perfect
frequency and phase seeded early in the pilot gave 228 (FM0) and 235 (Miller-2) in the earlier
trials, so the replay alone is not expected to reach every reply, and the remaining FM0 losses
are timing errors in the data.
