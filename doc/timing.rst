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
begin, a replay engine with its own copy of the chip loop estimates the channel's link frequency
over the stored samples and runs the search again over them, so that the half-bit alignment and
the pilot count are built with the right frequency from the start. The live loop keeps running
meanwhile, and a later sample of the channel takes the engine's state only if it is better.
Only the mode, the configuration of the current reply and the history pointers of a channel are
kept in flops. The reference model is ``model/timing.py``. It holds the same arithmetic bit for
bit, and the testbench compares the two word for word.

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
search sees nothing it leaks back to zero by 1/8 at every chip. The replay engine's passes do
not leak.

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
and the score threshold leaves room for no more than one strong error.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A searching channel takes its encoding, link frequency and length from the registers at every
sample while its stored pilot count is below the count that its preamble needs, 6 in FM0 and
14 in Miller. From that count on it holds them until the reply ends, or until the count falls
below it again. A pilot raises the count by one a half-bit once its half-bits fill the newest
16 and the one (FM0) or two (Miller) before them, so a 12-bit FM0 pilot reaches 6 at its 23rd
half-bit and a 16-bit Miller pilot reaches 14 at about its 32nd. A reply therefore keeps the
settings that held at about the last bit of its pilot. A Miller-4 reply at 250 kHz, for
example, takes a new length written up to about 256 us after its pilot began and keeps the old
one when the write comes later.

The count can also stay at its level with no preamble behind it, on a long pilot tone or in
noise that follows the pilot's rhythm. At a noise RMS of 1.0 in Miller-4 at 40 kHz the count
rule alone held a write for up to 3.9 ms. A write held off that long is taken anyway. The unit
keeps one free-running epoch counter of 16 bits, which ticks every 65,536 cycles (481.9 us), and
a 3-bit age for each channel. At each sample the channel is waiting when it searches, its held
configuration differs from the registers' and the count does not let it take them. A waiting
channel's age starts at 1 and every tick adds one, up to 6, and the age returns to 0 at the
first sample that is not waiting. A channel whose age has reached 6 takes the configuration at
its next sample as if the count were low. A write thus waits between four and five epochs
(262,144 to 327,680 cycles, 1,927.5 to 2,409.4 us), plus one sample. A tick in the cycle of a
channel's choice counts before it.

The shortest of these waits must be longer than any preamble that follows a count already at its
level, so that a reply keeps its settings from that point of its pilot on. The slowest is
Miller-8 at 40 kHz, whose half-bit is 100 samples. In the config_bound run at -4% its count
reached 14 at the pilot's 30th half-bit and the preamble was found 14 half-bits later, 1,458 us
on. A write that noise holds off from before a pilot began can still be taken inside that reply.
The reply is then decoded at the new length, or lost if the write restarts the search. In
carrier alone the count rule takes nearly every write within a few samples (over 0.8 s of the
bench's carrier-alone samples, 0.14% of writes in Miller-4 at 250 kHz waited more than 40 us,
and none more than 381 us), so the bound matters only in strong noise or on a tone.

A new encoding or link frequency restarts the search from zero state, as a channel leaving idle
does, because the stored phase, offset, amplitude and half-bit alignment belong to the old bit
rate. The restart also drops the channel's replay and its pending request at the write-back,
and a hand-back sample that restarts does not take the engine's state. A reply whose pilot has
begun when the restart comes is lost, since the search needs a whole pilot again. A new length
alone is taken without a restart, since the search does not use it. Both choices are
registered in cycle 4 from the first state word, the held configuration and the channel's age,
so that step 1 selects on flops.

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

The engine serves one channel at a time. Its passes start at sample ``W - REPLAY_DEPTH``,
where ``W`` is the number of the channel's samples written when the engine takes it:

1. Estimate. The chip loop starts from zero state and runs over the ``REPLAY_DEPTH`` samples up
   to ``W - 1`` with the search's phase gain (shift 2), its frequency loop on at every
   transition with the shift ``ESTIMATE_SHIFT + 8 - L``, no leak and no preamble detection.
2. Search. The chip loop starts again from zero state with the offset that pass 1 ended on and
   runs the live search without the leak, from the same oldest sample up to sample
   ``W + REPLAY_LAG - 2``, reading the samples that arrive meanwhile as they are written.

Sample ``W + REPLAY_LAG - 1`` of the channel is the hand-back sample. In cycle 6 it takes the
engine's whole loop state in place of the state read from PROJ when the engine's pilot count is
at least ``REPLAY_MARGIN`` higher than the live one, and keeps its own otherwise. It then runs
through the loop and writes back as every sample does. So every sample enters the live loop
exactly once, and it always starts from the state after the channel's previous sample,
whichever loop produced it. An assertion checks that the engine has taken exactly the samples
before the hand-back sample.

The hand-back comes at a fixed count of the channel's samples and not as soon as pass 2 catches
up, so that the outcome depends on the order of the samples alone and not on the cycles they
arrive in. The model then needs no cycle timing. The lag has to cover the engine's worst case,
which the following budget derives.

==================  ===========  =====================================================
Parameter           Value        Set by
==================  ===========  =====================================================
``REPLAY_PILOT``    4            decode rate and requests in noise (Verification)
``REPLAY_DEPTH``    96           decode rate, and at most 104 so that no stored sample
                                 is overwritten before pass 2 reads it
``ESTIMATE_SHIFT``  6            decode rate
``REPLAY_LAG``      17           the engine's worst case below
``REPLAY_MARGIN``   2            the chip testbench's miller run (see Verification)
==================  ===========  =====================================================

Requests
~~~~~~~~

A channel asks for a replay at the write-back of a sample that raises its pilot count from below
``REPLAY_PILOT`` to ``REPLAY_PILOT`` or more, if it is still searching, its fill count is at least
``REPLAY_DEPTH`` and its half-bit is at most 4 samples (``4 * blf >= 250 << encoding``, which
admits FM0 from 126 kHz and Miller-2 at 250 kHz). The pass 2 pilot count needs about 18
half-bits before it starts, and a longer half-bit leaves too few of the stored samples to count
on. Miller-4 at 250 kHz and every case at 40 kHz are searched by the live loop alone, as before.

A request sets the channel's bit in a pending mask of 16 bits. In cycle 7 of every live sample,
when the engine is free and the mask is not empty, the engine takes the next pending channel
after the one it served last, clears its bit and latches its write count and the configuration
that the channel's live loop holds. A sample in cycle 7 is already in the history, so it counts in ``W`` when it
belongs to the channel taken. A pending bit is also cleared when the live loop finds the
preamble, when the channel goes idle, and at a write-back of its channel that leaves a searching
channel's pilot count below ``REPLAY_PILOT``. So a request lasts only as long as the pilot count
that raised it. A channel being served asks for nothing until its hand-back sample, whose count
before the sample is that of the state chosen in cycle 6, the engine's or the stored one. From
that sample's write-back on it asks and expires like any other. Release 1.0 has the old rule, in
which a pending bit waited for the engine whatever the pilot count did after the request.

Noise alone raises the pilot count to ``REPLAY_PILOT`` by chance, and the count falls again a
few half-bits later. In the model one channel of noise alone is replayed 4,663 times in 2 s of
FM0 at 250 kHz and 17,444 times in 2 s of Miller-2 at 250 kHz, once in about 430 and 115
samples. Under the old rule such a request waited in the mask and held the engine for 17 frames
when its turn came, long after its count had gone. With noise alone on all 16 channels the
engine was busy 60% of the time in FM0 and 99.9% in Miller-2, and a reply's request waited
behind up to 15 stale ones. With the expiry the engine serves only requests whose count still
stands, and it is busy 44% and 93% of the time (``rates.py --busy 0.1``, with ``--requests-1-0``
for the old rule). In Miller-2 the live requests of 16 noise channels still come about once in 7
frames, more than an engine that holds a channel for 17 can serve, so the engine stays busy
there. What the rule removes is the queue of stale requests: a reply now competes with live
requests only.

With noise alone on all 16 channels at 250 kHz the engine must be busy at most 47% of the time
in FM0 and at most 96% in Miller-2. The model gives 44.1% and 93.3% over 0.1 s of noise, three
seeds of 20,000 frames fell within a point of each other, and the timing unit's replay_busy run
gives 42.3% and 94.5% on noise of its own. The limits leave three points over the model's
figures, and the old rule (59.9% and 99.9%) is over both.

With each of the 720 design replies (see Verification) on channel 0 and noise alone on channels
1 to 15 under the same configuration (``rates.py --portal``), the unit decodes 685 FM0 and 670
Miller-2 replies at 250 kHz, against 682 and 651 with the old rule, 676 and 645 without the
replay, and 681 and 683 with each reply alone. Paired reply by reply, the Miller-2 gain of 19 has
a 95% interval of +8.2 to +29.8, and the FM0 gain of 3 one of -1.4 to +7.4. When all 16 channels
carry replies at once the rule neither gains nor loses beyond chance. In 96 waves of 16 replies
after 700 us of noise (three in four Miller-2, the rest Miller-4), decoded by the model from the
chip's own projected samples, the unit decodes 1,515 of 1,536 replies against 1,514 with the old
rule (difference +1, interval -8.6 to +10.6) and 1,518 without the replay. The run record
Replay requests that expire with their pilot count gives the commands and the other rules.

A reply whose live loop slips keeps its request while its count stays at ``REPLAY_PILOT`` or
more. A slip that takes the count below that ends the request, and the reply asks again when its
count rises through ``REPLAY_PILOT``. Both passes then start from the write count of the later
take. With a free engine a request is taken in cycle 7 of the channel's next sample, before any
later write-back of its own, so the expiry acts only on a channel that waits for the engine. The
decode rates of single replies were measured again with the expiry and are those of release 1.0:
681, 683 and 698 of the 720 design replies of FM0, Miller-2 and Miller-4 at 250 kHz.

Two other rules were measured and not taken (run record Replay requests that expire with their
pilot count). Dropping a served
replay at a write-back that leaves its channel's pilot count at 0, or below 2, 3 or 4, frees the
engine sooner in noise, but it also drops the replays of replies whose live count slipped, which
are the ones the replay is for. FM0 fell from 681 to 678 at every level, and Miller-2 fell to
682 and 676 at levels 3 and 4. With the expiry in place, the drop gained nothing more in the
portal above. A ``REPLAY_PILOT`` of 5 or 6 cuts the requests in noise (1,608 and 555 replays in
2 s of FM0 noise, 10,895 and 6,772 in Miller-2) but decodes 679 and 667 Miller-2 replies.

The replay is dropped and the live state kept when pass 2 finds the preamble, when the live
loop finds it first (the engine is then free after that write-back), when the channel goes idle,
on ``clear``, and as a time-out when the engine has not taken every sample before the hand-back
sample by its cycle 6. The live loop runs through a replay as it always does, so a dropped
replay costs nothing but the engine's time.

Engine timing
~~~~~~~~~~~~~

The engine issues a sample to its loop every 8 cycles on its own count, with no link to the live
arrivals, and reads the history in PROJ cycles that the live path leaves free, one word for 4
samples. Its read data goes from the macro into the engine's word buffer through the 2:1
choice of macro, which is set by a flop for the whole replay, and the live path's read flops
ignore an engine read. It takes the samples of pass 2 that have not yet arrived as soon as they
are written, from a new read of their word. Over ``D`` = ``REPLAY_DEPTH`` samples the two passes need
``2 * 8 * D`` cycles plus about 3 cycles a word to wait for a free port cycle, 9 cycles a sample
in all. A channel's samples come one a frame, and with the spare cycles of a frame spent at random
the sample ``k`` frames after the start can come as early as ``136 * k - 128`` cycles after it.
Pass 2 is level with the arrivals when ``18 * D + 9 * k <= 136 * k - 128``, which for
``D = 96`` is sample ``W + 15``, so the lag of 17 leaves one sample spare. In the usual spacing
of 136 cycles the engine is level at about ``W + 13``.

A replay holds the engine for ``REPLAY_LAG`` samples of its channel, 17 frames. With 16 channels
replying at once at 250 kHz the requests come at about the same sample, and the window from a
request to the end of the preamble is about 30 samples in FM0 and 88 in Miller-2. So about one FM0
reply or five Miller-2 replies get their replay before their preamble ends, in the order of the
pending mask, and the others are searched by the live loop alone. The exact count depends on when
the engine first takes a wave reply: noise can still raise a request on a reply's channel until
the pilot count's window holds the reply alone, and an engine busy with noise frees up to 17
frames later. Worked through the rules, a first take early in the window gives 2 FM0 and 6
Miller-2 hand-backs and a late one 1 and 4. In the model over the samples
of the unit run replay_16, with the old rule and with the new, 1 FM0 and 6 Miller-2 replays
taken on a reply's pilot (at least 18 FM0 or 19 Miller-2 half-bits into the reply, so that the
pilot count's window holds only the reply) are handed back before that reply's preamble ends.
The estimate is one short in Miller-2 for two reasons. Back to back, the engine hands back every
16 frames and only now and then after 17, because it takes the next channel in the frame of a
hand-back. And a replay need not wait for a request raised by the reply's own pilot: any replay
taken once the reply's first 19 half-bits are stored covers its pilot, which leaves about 90
samples for the takes. The unit run therefore checks the model's count for its stimulus, 1 and
6, with both rules. Release 1.0 listed a shortfall of 1 and 1 for this run, which came from its
check and not from the engine. ``check_replay.py`` matches only the hand-backs that the
testbench prints as ``taken``, because Verilator pads ``kept`` with a space to the width of
``taken`` and the check's pattern allows one space before the word. It also counts over 250 to
450 us and 600 to 1000 us, which takes in replays of noise after the preambles. Counting every
hand-back over those spans, the model gives 5 and 15 with the old rule and 2 and 16 with the
new.

Requests raised in noise take the engine too (about one per 430 samples of FM0 noise and one per
115 of Miller-2 noise at ``REPLAY_PILOT`` = 4). They now expire with their pilot count (see
Requests), but with noise on all 16 channels the engine is still busy 44% of the time in FM0
and 93% in Miller-2. So in a busy portal a reply may still find the engine taken. We accept
that, because the live loop alone decodes as well as the unit without history.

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
gives ``c1 + c2`` = 24000 / 32 = 750. After bit ``CHANNEL_LENGTH`` the channel searches again,
and the dummy 1 passes through the search.

A reply longer than 128 bits ends its metric words at bit 128, but the channel is not free until
the reply is over. It goes into a fourth mode (tail) and follows the remaining data bits and the
dummy 1 with the loop as in the data, sending no metric words, and searches again only after the
dummy 1. The rest of the reply is not searched, because in FM0 a run of data-0 bits looks like a
pilot and the preamble score can pass in the data. Such a false reply would run for 128 steps and
cover the preamble of the next reply. The bit count is 7 bits wide, so it restarts at 0 with bit
129, and the tail ends at a count of ``CHANNEL_LENGTH - 128`` (127 for a length of 255). The
configuration is kept through the tail, as in the rest of the reply.

A channel whose ``channel_enable`` bit is low is held in idle, and ``clear`` puts every channel
in idle and drops any sample under way. A stop of the receive path (``receive_enable`` low) holds
every channel in idle as a low enable does, so that a reply cut by the stop does not keep its
channel in data mode after the restart and no replay reads samples from before it. The first
sample of an idle channel starts from zero state instead of reading PROJ.


Schedule and memory
-------------------

=======  ========================================================================
Cycle    Work
=======  ========================================================================
0        sample and channel number registered at the input
1        sample captured, mode of the channel read, configuration registered
2 to 4   state words read from PROJ (skipped for an idle channel)
5        sample written into its history lane, after the reads
6        state assembled from the read words or taken from the engine, configuration chosen
7        engine may take the next pending channel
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

The chip loop of cycles 6 to 14 is one module (``timing_loop``), placed twice: once for the live
samples and once in the replay engine. The engine's copy keeps its channel's state in its own
working registers between samples and issues the next sample in the cycle its last one writes
back, so consecutive engine samples are 8 cycles apart. Its metric output is left open.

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

The history wraps after 112 samples, and a write always replaces the oldest sample. Both passes
start at the write pointer minus ``REPLAY_DEPTH``, which is never more than the fill count, so a
replay never reads a sample written before the channel last left idle. Pass 1 takes at most
``9 * 96`` = 864 cycles, in which at most 7 new samples of the channel arrive, and a sample that
pass 2 still needs is overwritten only by the 16th one. After that pass 2 reads at 17 samples a
frame against one written, so it is never overtaken. In the last word a replay reads, the lanes
at and after the write pointer are not used, and in the first word the lanes below the start
lane are not used. Since 96 is a multiple of 4, the start lane is the write pointer's lane, so
after a ``clear`` the first word of a replay taken at a fill count of 96 to 98 holds lanes below it
that were not written since.

PROJ port budget
~~~~~~~~~~~~~~~~

All accesses go through one port shared by the two macros, one access a cycle, and each comes
from a flop. Samples arrive at most one per 8 cycles, so the budget is counted in one 8-cycle
slot:

==========================  =====  ==================================================
Access                      Count  When
==========================  =====  ==================================================
state reads                 3      from the cycle after capture (none while idle)
history write (one lane)    1      right after the reads
state writes                3      from the write buffer, in the next free cycles
replay history read         1      in any cycle left free, lowest priority
==========================  =====  ==================================================

The live path needs at most 7 of the 8 cycles, so the engine finds at least one free cycle a
slot, against one read for 4 samples. An assertion checks the sample spacing and that the write
buffer is empty when the next sample loads it, and the testbench checks that no cycle carries two
accesses.

Datapath reset, BIST and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clear`` puts every channel in idle, drops any sample under way, stops the replay engine and
clears every fill count and the pending mask. No PROJ access is made while ``clear`` is asserted. A channel that
leaves idle starts with a fill count of zero, so after a ``clear`` its history is empty even
though the words still hold older samples, and the first sample of an idle channel starts from
zero state instead of reading PROJ. Memory BIST holds the receive path in the same datapath
reset, so the unit makes no access while BIST owns the port, and BIST may leave any pattern in
PROJ.

A pilot count that rises through ``REPLAY_PILOT`` within 96 samples after the channel left idle
finds a fill count below ``REPLAY_DEPTH`` and raises no request. A later rise through
``REPLAY_PILOT``, once the fill count has reached 96, asks as usual. A Miller-2 pilot at 250 kHz
needs about 65 samples to reach a count of 4, so a Miller-2 reply that starts 40 samples after
its channel is enabled asks once the fill count has reached 96.

A channel whose ``channel_enable`` bit goes low, or whose configuration changes, while one of its
samples is in flight completes that sample with the mode and configuration registered in cycle
1, and the write-back in cycle 14 then leaves the channel in idle (enable low) or keeps the
reply's own configuration (configuration change in a reply). A channel whose enable goes low
has its replay dropped at once, and its pending bit and fill count cleared.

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
table as we know it and have not been checked against the standard here.

The offset field of 15 bits holds ``125 << 7`` = 16,000, so the wider limit needs no wider field.
The limit equals the tolerance plus 2.5%, so there is no margin beyond a tag's variation within a
reply. The decode rate at offsets of -10% and +10% is under Verification.

Size
~~~~

The second copy of the chip loop is most of the cost. In the chip synthesized with its modules
kept, the unit takes 16,668 cells against 8,224 without history and replay, and the flat chip
grows from 58,397 to 66,959 cells (13,954 registers, 1,025 more) in the same flow. We had
estimated 13,700 for the unit. By module:

========================================  ======
Part                                      Cells
========================================  ======
live chip loop                            5,797
engine's chip loop (no metric logic)      4,885
port, write and read buffers, choice      3,395
modes, configuration, history pointers    1,369
engine control, word buffer, mask         1,216
========================================  ======

The engine's control and the per-channel pointers came out at about three times our estimate.
The chip is now above the specification's limit of 64,000 cells, and sign-off's size check allows
1.5 times that limit (96,000).

On the 2,605 um die the synthesized cell area grew by 0.119 mm2, and the placed design
measured 56.6% against the 52% target (cells and macros of 1.926 mm2 over 3.402 mm2 of core
less the monitor square). The die was therefore sized again for 52% from the placed netlist:
2,681 um with a 1,958 um core, on which the floorplan check measures 52.1% and allows 1 point
(specification, section Floorplan).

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
``receive_enable``                     in     receive path running, low holds every channel idle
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
PROJ access: state reads and writes are whole words 28 to 30, history writes are one 16-bit lane
of words 0 to 27 with only that lane's mask bits set, history reads are in words 0 to 27, no word
or lane is read before it has been written since the last ``clear``, nothing is accessed during
``clear``, and no cycle carries two accesses. The model is stepped sample by sample in the order
the testbench drives them, which is all the replay's outcome depends on. A second script decodes
the logged metric words with the decoder's model and compares the bits with those sent. It also
fails a reply whose record starts before the reply does, and a reply longer than 128 bits when
any metric word of its channel comes after its cut and up to 60 us after its end.

==============  ======================================================  ==========  =============
Run             Content                                                 Metrics     Replies
==============  ======================================================  ==========  =============
clean           16 channels, all encodings, 40 to 250 kHz, offsets      match       51 of 51
                -5%, 0, +5%, amplitudes 150 to 20000, noise 0.05
control         cut at 128 bits, enable low and ``clear`` in a reply,   match       34 of 34
                configuration change in a reply, 1- and 2-bit replies
fm0             FM0 at 250 kHz (16 and 64 bits), 124 kHz (128 bits),    match       16 of 16
                40 kHz (16 bits), noise 0.34
miller          Miller-2 and Miller-4 at 250 kHz (64 and 128 bits,      match       22 of 24
                two replies each), Miller-8 at 40 kHz, noise 0.34
noise           noise only, RMS 2000                                    match       no false reply
long_replies    two 255-bit FM0 replies at 250 kHz 150 us apart on      match       10 of 10
                channels 0 to 3 (length 255), two 140-bit Miller-2
                replies on channel 5 (length 140), noise 0.05
stop            receive path stopped for 90 us while FM0 and Miller-2   match       4 of 4 after
                replies of length 128 and 64 run, their tags falling                the stop
                silent, and replies from 200 us after the restart
control+jitter  as control, with samples at random spacing of 8 cycles  match       34 of 34
                or more
==============  ======================================================  ==========  =============

Every run above matches the model word for word with the history and the replay in place. The
model counts the replays of each run (started, state taken, state kept, dropped) as 37, 11, 25,
0 in clean, 55, 6, 49, 0 in control, 16, 0, 14, 1 in fm0, 212, 28, 183, 0 in miller and 83, 9,
74, 0 in noise, so no FM0 reply of the fm0 run takes the engine's state. A wrong
expected word makes the testbench fail, as ``run.sh`` checks at the end. The access check was
run once on the unit with a history write mask of two lanes and failed on 36,000 writes. The six
runs other than long_replies also pass in our four-state simulator, and long_replies has been run
in Verilator only. The chip testbench's twelve runs pass in sign-off's
bench check with the unit in place, and its coverage leaves five points of the unit uncovered:
the 13-bit metric saturation, the sample counts at 15 and the chip magnitude limit, all in
``timing_loop`` and all uncovered before the replay was added.

The two replies lost in the miller run are listed in ``tests/units/timing/listed_misses.txt``
(channel 1 reply 1, Miller-2 at +5%, and channel 6 reply 0, Miller-4 at -5%, both preambles
not found). The reply check prints them as listed and fails on any other miss, wrong or extra
reply. Both are still run.

Configuration written before a reply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The config_write run holds five channels in carrier alone (noise 0.0014, about 3 LSB), each
with a write near its replies. The reply check takes the length that a reply is decoded at from
the stimulus where it differs from the bits sent.

=======  ==================================================================  ====================
Channel  Write                                                               Reply after it
=======  ==================================================================  ====================
3        Miller-4 at 250 kHz, length 16 to 38, 0.84 ms after a reply         38 bits
         and 40 us before a 38-bit reply
4        the same, 3 ms after a reply and 300 us before the next             38 bits
5        Miller-2 to Miller-4 at 250 kHz, 40 us before a Miller-4 reply      16 bits, Miller-4
6        Miller-4 from 250 to 124 kHz, 40 us before a reply at 124 kHz       16 bits, 124 kHz
7        length 16 to 38, three bits into the preamble of a 38-bit reply     16 bits, then 38 in
                                                                             the next reply
=======  ==================================================================  ====================

Channel 5's write restarts the search while the engine serves the channel, so the run also
drops a replay at a restart, and the busy count holds that drop to the model's.

The config_bound run checks the wait bound on two channels in carrier alone. Channel 3 (Miller-4
at 250 kHz) gets 3.52 ms of pilot tone that runs on into a 38-bit reply, and its length is
raised from 16 to 38 at 400 us into the tone. The count stays at its level from the write to the
preamble, so the reply decodes at 38 bits only if the bound takes the write. The model takes it
2,175 us after the write. Channel 4 (Miller-8 at 40 kHz, -4%) gets the same write in the last
bit of its pilot, after its count has reached 14. Its reply must keep 16 bits and the next one
is decoded at 38. The epoch ticks are placed among the model's samples by the bench's cycle
count. With ``+jitter`` a tick can fall on the other side of a sample than the model places it,
which is harmless because no channel of control or replay_sparse ever waits.

Tests of the replay
~~~~~~~~~~~~~~~~~~~

The runs below are specified for the replay. The unit runs are in ``tests/units/timing`` and
the chip run is folded into the chip testbench's mixed run. Every unit run compares every
metric word with the model and keeps the access check and the unit's assertions live, so a
listed outcome comes on top of those.

==================  ============================================================  ================================================
Run                 Stimulus                                                      Outcome
==================  ============================================================  ================================================
replay_handback     FM0 250 kHz at -5% on channel 4 alone, noise 0.34, 20         each reply with a replay has its hand-back at
                    replies, some with a second channel's sample 8 cycles before  the 17th sample after the start, the
                    the hand-back sample                                          exactly-once assertion stays quiet
replay_drop         FM0 250 kHz replies whose request comes less than 17 samples  the replay is dropped, no state is taken, the
                    before the preamble ends, and Miller-2 replies whose pass 2   live loop decodes the reply as the model does
                    finds the preamble
replay_slow         Miller-4 and Miller-8 at 40 kHz, Miller-4 at 250 kHz, FM0 at  no request is ever pending
                    124 kHz and below
replay_16           16 channels with FM0 250 kHz replies starting in one frame,   requests served in channel order after the last
                    then 16 with Miller-2 250 kHz replies                         served, at least 1 FM0 and 5 Miller-2 replays
                                                                                  taken 18 FM0 or 19 Miller-2 half-bits or more
                                                                                  into a reply and handed back before its
                                                                                  preamble ends (the model gives 1 and 6)
replay_sparse       1, 2 and 4 channels, with ``+jitter``                         no time-out (the assertion stays quiet)
replay_reset        ``clear`` in pass 1, in pass 2 and in the hand-back sample's  no access during ``clear``, the engine free and
                    cycles, enable low on the served and on a pending channel     the mask clear after it, the next request served
                                                                                  from the following sample
replay_fill         a reply starting 40 samples after the channel is enabled      no request below a fill count of 96, no history
                                                                                  read before its write
replay_capture      offsets of -10% and +10% at 250 kHz, noise 0.05 and 0.34      decode counts as the model gives them
replay_busy         noise alone on all 16 channels, 30,000 frames in FM0 and      busy share and replay counts as in the model,
                    then 30,000 in Miller-2 at 250 kHz (release 1.1)              busy at most 47% in FM0 and 96% in Miller-2,
                                                                                  no channel pending whose last write-back left
                                                                                  it out of search or below ``REPLAY_PILOT``
chip wave           chip testbench's mixed run, second part (release 1.1): 16     every reply decoded or listed, no record lost
                    Miller-2 and Miller-4 250 kHz replies starting together
                    after 700 us of noise on every channel
==================  ============================================================  ================================================

The testbench prints every replay event (the engine taking a channel, each hand-back and the
state after each ``clear``), and ``check_replay.py`` compares the number of replays started and
of states taken with the model and checks the outcome stated for the run. In every run the
hand-back must come at the 17th sample of the channel after the one in which the engine took
it, and no channel may be taken with fewer than 96 samples since its last ``clear`` or enable.
The access check is also held to the history layout lane by lane. An engine read of a word must
find every lane it uses (those below its ``request_lanes``) written since the last ``clear`` or
since its channel was enabled. On a scratch copy of the RTL in which the engine claims all four
lanes of every word it reads, the check failed once in control and twice in noise, with
``PROJ1 history read of word 54 lane 3, not written since clear or enable``.

All 14 runs of ``run.sh`` pass on the RTL, with every metric word equal to the model's, and
with the misses below listed:

==================  =========  ==============  ====================================================
Run                 Replies    Replays         Outcome
                               started,
                               taken
==================  =========  ==============  ====================================================
replay_handback     18 of 20   33, 9           31 hand-backs, each at the 17th sample. Channel 3 (noise) is
                                               driven 8 cycles before channel 4. The model without the replay
                                               decodes 17
replay_drop         11 of 12   62, 5           the FM0 wave has 10 replays served and 2 handed back, the
                                               Miller-2 wave 11 and 1, so the others were dropped. Without
                                               the replay the model also decodes 11
replay_slow         12 of 12   0, 0            no request pending in any cycle
replay_16           28 of 32   47, 4           served in turn after the last served, but 1 FM0 and 1 Miller-2
                                               hand-back, not 1 and 5 (listed). Requests raised in noise
                                               before the waves hold the engine. Without the replay the model
                                               decodes 29: channel 13's Miller-2 reply turns wrong (2 bit
                                               errors) with the engine's state
replay_sparse       26 of 26   42, 8           no time-out (run with ``+jitter`` only)
replay_reset        none due   11, 0           one ``clear`` fell 2.9 us after the engine took channel 0 (pass
                                               1), engine free and mask clear after every ``clear``. The
                                               ``clear`` in pass 2 and at the hand-back and the disables of a
                                               served and a pending channel missed their replays (no request
                                               came before them), so they are not covered yet.
                                               That the next request is served from the following
                                               sample is not checked
replay_fill         2 of 2     4, 0            channel 0's FM0 reply asks for nothing. Channel 1's Miller-2
                                               reply is taken at its 105th sample, 65 us into its pilot, once
                                               its fill count has reached 96, so the stated outcome does not
                                               hold for it (listed). No read of an unwritten lane
replay_capture      24 of 32   61, 11          24 decoded as in the model (listed misses). Without the
                                               replay the model decodes 18
==================  =========  ==============  ====================================================

With the request expiry of release 1.1 (the patched copy that ``make eco-sources`` writes), all 15
runs pass, with every metric word, replay count and busy count equal to the model's. The new
replay_busy run gives the engine busy in 202,821 of 480,000 samples in FM0 (42.3%) and 453,493
of 480,000 in Miller-2 (94.5%), against 57.8% and 99.6% for 1.0's RTL on the same noise.
``check_replay.py`` holds both shares to the limits given under Requests, and on the log of 1.0's
RTL it fails with ``FM0 250 kHz noise: engine busy 57.8% of the time, limit 47%``. The
testbench fails a run in which a channel is pending after a write-back that left its pilot count
below ``REPLAY_PILOT``. On a scratch copy with 1.0's request logic, replay_busy failed with
``channel 14 pending with pilot count 3``. The outcomes that change are these:

==================  =========  ======================================================================
Run                 Replies    Outcome with the expiry
==================  =========  ======================================================================
replay_16           27 of 32   1 FM0 and 6 Miller-2 replays taken on a reply's pilot and handed back
                               before its preamble ends, as in the model. Channel 2's Miller-2 reply
                               is now lost (listed): a replay of noise hands its state to the channel
                               27 us before the reply starts. 1.0's requests and the live loop alone
                               decode it
replay_drop         11 of 12   no Miller-2 replay is dropped any more (listed). Requests now expire,
                               so the engine serves each replay of the wave to its hand-back, and
                               pass 2 finds no preamble under either rule
replay_sparse       25 of 26   channel 3's first Miller-2 reply is lost (listed): its first request
                               expires when the live count slips, and its second replay's state is
                               kept. 1.0's requests keep the first request and decode it
replay_capture      24 of 32   as the model, with three other replies lost and three others decoded
replay_fill         2 of 2     channel 1's Miller-2 reply is taken at its 105th sample, with a fill
                               count over 96, as the corrected outcome allows
replay_busy         none due   as above
==================  =========  ======================================================================

With the configuration rule of Configuration changes and its wait bound all 17 runs pass, with
every metric word, replay count and busy count equal to the model's. config_write decodes 10 of
10 and config_bound 4 of 4. replay_16
now decodes 31 of 32, as the model does without the replay, with 39 replays started and 3
states taken. Its channels restart their search when they switch from FM0 to Miller-2 between
the waves, and only channel 9's Miller-2 reply is lost (listed). The other runs are unchanged.

``run.sh`` takes about 25 s for the 14 runs of release 1.0 with one build job, and about 2
minutes for the 18 runs of release 1.2, most of it replay_busy. The chip run is folded into the
chip testbench's mixed run, with 16 FM0 replies at 250 kHz that start within 36 us and every
record exact. It has no Miller-2 or Miller-4 wave on all 16 channels, because Miller-4 at 250
kHz never asks for a replay and the workload run already holds 16 of those. Eight Miller-2
replies start together in the first wave of the miller run, which also holds a reply that
only the replay decodes (see `Verification <verification.rst>`_, section Replies that only
the history decides).

In release 1.1 the mixed run keeps 1.0's 16 FM0 replies and then runs, after a clear, a wave of
16 replies at 250 kHz that start together after 700 us of noise on every channel, three in four
of them Miller-2 at -5% or +5% and the others Miller-4. At its seed (101, the first of the 96 of
the run record) the chip decodes all 16. Over the 96 seeds the expiry decodes 1,515 of 1,536
replies and 1.0's requests 1,514 (see Requests). In the miller run the expiry loses channel 7's
first two replies, which 1.0 decodes: a replay of noise hands the channel an offset of +4.5% 24
us before a reply at -5%, and the live loop then holds a high pilot count through both. Both are
listed.

``tests/units/timing/rates.py`` measures the model alone over many single replies, 240 per case
here with offsets of -5%, 0 and +5%, both polarities and lengths of 16 and 128 bits (amplitude
2000), and then runs noise alone through each case. ``--first`` sets the first reply index and
``--offsets`` the offsets. The replay's parameters were chosen on indices 0 to 239, 500 to 739 and
1000 to 1239 and then frozen, and indices 2000 to 2239 were run once after that. The chip
testbench then showed the need for ``REPLAY_MARGIN``, which was 1 in that run, so that column
is of the unit with a margin of 1. The final model, with a margin of 2 (commit 35c5293), was
then run once on a fresh set, indices 3000 to 3239, with
``rates.py --noise 0.34 --count 240 --first 3000 --seconds 0 --workers 3``. No parameter was
changed after that run. The table is at 0.34.

===================  ==========  ========  ==========  ============  ==========  ==========
Case                 No replay,  Replay,   Replay,     Replay,       Margin 1,   Final,
                     0 to 239    0 to 239  500 to 739  1000 to 1239  2000 to     3000 to
                                                                     2239        3239
===================  ==========  ========  ==========  ============  ==========  ==========
FM0 250 kHz          220         222       231         228           228         233
FM0 40 kHz           240         240       240         240           240         240
Miller-2 250 kHz     214         227       229         227           230         226
Miller-4 250 kHz     237         237       238         223           223         235
Miller-8 40 kHz      240         240       240         240           240         240
===================  ==========  ========  ==========  ============  ==========  ==========

On the fresh set the final model missed 6 FM0 replies at 250 kHz and decoded 1 wrongly,
missed 14 Miller-2 replies, and missed 4 Miller-4 replies and decoded 1 wrongly. Those 26
losses of 720 lie within the 22 to 42 of the three design sets. The fresh set was run once and
has not been broken down by cause.

"No replay" is this model with ``REPLAY_PILOT`` out of reach. It differs from the unit before
only in the offset limit, which moved Miller-2 from 217 to 214 and Miller-4 from 236 to 237.
Over the 720 design replies of each case the replay raised FM0 at 250 kHz from 676 to 681 and
Miller-2 from 645 to 683 (689 with a margin of 1). Miller-4 at 250 kHz and the 40 kHz cases get
no replay, so they differ between columns only by their seeds. At 0.5 the replay gave 120, 168
and 170 of the replies 0 to 239 for FM0, Miller-2 and Miller-4 at 250 kHz, against 114, 139 and
170 before, and every 40 kHz reply decoded.

The parameters were swept on the design sets with a margin of 1. ``REPLAY_PILOT`` from 2 to 8 at
a depth of 96 gave totals of FM0 and Miller-2 over the 720 replies between 1,331 and 1,370, best
at 3 and 4, while the replays in noise fall from one per 110 samples of Miller-2 noise at 4 to
one per 680 at 8. A depth of 64 lost against 96 and 104, and a pass 1 shift of 6 beat 4, 5 and
7. Taking the engine's state whatever its pilot count, or only its timing with the live count and
signs kept, lost replies against no replay (Miller-4 fell to 0 and to 199 of 240), because a
pass 2 that starts late in the pilot builds a shorter count than the live loop has.

=================  ===========  ===================  ===================
Case               2 s          60 s                 60 s, no replay
=================  ===========  ===================  ===================
FM0 250 kHz        0            2                    2
FM0 40 kHz         0            0                    no request
Miller-2 250 kHz   0            1                    1
Miller-4 250 kHz   0            0                    no request
Miller-8 40 kHz    0            0                    no request
=================  ===========  ===================  ===================

The table gives the false replies in noise alone, with a margin of 2. The 60 s runs with a margin
of 1 gave the same counts. In 2 s the engine ran 4,663 replays on FM0 250 kHz noise and 17,444 on
Miller-2 250 kHz noise, and none on the other cases, which never ask. Earlier noise runs of 24 s
at 250 kHz set the search thresholds. In FM0, a pilot count of 6 with a score of 44, and pilot
pairs counted whether weak or not, gave 11 false replies, and Miller-2 with a pilot count of 8
gave 8. With the thresholds above, the offset limit at 6.25% and no replay, 60 s of noise gave
none on either. So the false replies come with the wider offset limit and not with the replay,
because the model gives the same counts without the replay. False replies in noise at 250 kHz
are open.

At 0.34 the 250 kHz cases still lose 1% to 7% of replies (2% to 6% on the fresh set), while the same samples decode every
reply with the true chip boundaries (see the loss breakdown below). Of the 18 FM0 replies lost on
indices 0 to 239, 14 decode wrongly, which is timing error in the data that the replay does not
touch. Of the 13 Miller-2 losses, 9 are missed preambles. We have not broken these down by
cause with the replay in place. So the gap to the perfect-timing bound is now mostly the data
tracking in FM0 and the acquisition in Miller-2.

Link-frequency offsets of -10% and +10%, 240 replies each from index 0, give the capture range at
both ends of the tolerance:

===================  ==========  ==========  ==========  ==========
Case                 -10%, 0.34  +10%, 0.34  -10%, 0.05  +10%, 0.05
===================  ==========  ==========  ==========  ==========
FM0 250 kHz          206         147         239         198
Miller-2 250 kHz     108         162         181         211
Miller-4 250 kHz     57          68          170         157
FM0 40 kHz           240         240         240         240
Miller-8 40 kHz      238         240         240         240
===================  ==========  ==========  ==========  ==========

With -10% and +10% alternating over the same indices at 0.34 the live loop alone gives 143, 48
and 64 replies for FM0, Miller-2 and Miller-4 at 250 kHz, and the unit with the replay 175, 139
and 64. So the unit does not capture a 10% offset at
250 kHz, even on a clean signal. The search's phase gain alone cannot hold the chip against 10%
long enough for the Miller alignment and the pilot count to form, and the frequency loop runs
only once the half-bits look like pilot. The 40 kHz cases, with a tolerance of 4%, decode at 10%
as well. This stays open.

0.5 in these units is a complex noise RMS of 0.75 of the tag amplitude, beyond the stated
worst case. 0.15 is about the noise of the bench's workload. The rates depend on the channel
response: with a 330 kHz Kaiser low-pass in place of the prototype, the 250 kHz cases gave
only 88 of 112 at 0.3 in the earlier version. The unit has not been run on a netlist, nor
behind the RTL of the filter bank and the channel unit.

The synthesis estimate of the whole chip misses the clock by 0.010 ns, on the paths from the
ADC data pads to the falling-edge capture flops, as it did before the history and replay were
added (58,397 cells, same flow) and as it does at the higher effort. The estimate names no path
of the timing unit. In the netlist's own timing report, which reads about 1.1 ns short over the
whole chip in both versions, the unit's worst path runs from the chip sum to the chip magnitude
in the live loop (-1.09 ns, -1.19 ns before). The unit alone has not been synthesized again.

In the placement of the whole chip with the replay, 45 of the 72 endpoints that fail before
setup repair are in the unit. The worst run from the captured channel number through the port's
address choice (2.30 ns short) and from step 1 through the configuration choice into the live
loop (2.20 ns short). Setup repair meets every path, and the chip's worst setup slack after it
is +0.67 ns, against +0.78 ns before the replay. Hold is not repaired at that stage (-0.70 ns
before the clock tree, -0.69 ns before).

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
210, 210 and 234 on the ``rates.py`` set. A perfect frequency and phase seeded early in the
pilot gave 228 (FM0) and 235 (Miller-2) in the earlier trials. The replay as built gives 222 and
227 on the same set, so it comes close to that bound in Miller-2, and the remaining FM0 losses
are mostly timing errors in the data.
