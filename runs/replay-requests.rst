Replay requests that expire with their pilot count
==================================================

In release 1.0 a replay request stays pending until its channel is taken, finds the preamble or
goes idle. Noise alone raises the pilot count to ``REPLAY_PILOT`` = 4 once in about 430 samples
of FM0 and 115 of Miller-2 at 250 kHz, and the count falls again a few half-bits later, but the
request waits in the mask and holds the engine for 17 frames when its turn comes. With noise
alone on all 16 channels the engine was busy 60% of the time in FM0 and 99.9% in Miller-2. With
each design reply on channel 0 and noise on the other 15, the Miller-2 replies decoded fell from
683 to 651 of 720, close to the 645 of the unit without the replay. The rule chosen here clears a
pending bit at a write-back of its channel that leaves the pilot count of a searching channel
below ``REPLAY_PILOT``. The specification is in the timing unit's Requests and Engine timing
subsections, and ``eco/model.patch`` puts the rule into ``model/timing.py`` and adds ``--busy``,
``--portal`` and ``--requests-1-0`` to ``tests/units/timing/rates.py``.

The candidates were run in a scratch copy of the model with a switch for each rule, and its
scripts for the busy share, replay_16 and the portal were not kept, so the figures of this first
table can't be made again from the checkout. The second table below, which decided the rule,
comes from committed commands only. The columns are: replays started in 2 s
of noise alone on one channel (``rates.py --seconds 2``); the engine's busy share with noise
alone on 16 channels, a sample of each in turn per frame, over 0.1 s of the study's own noise
(the patched ``rates.py --busy`` draws other noise, see below); replay_16 from
``gen_vectors.py``'s stimulus, given as replays taken at least 18 FM0 or 19 Miller-2 half-bits
into a wave reply and handed back before its preamble ends (and, in brackets, every hand-back
over 250 to 450 us and 600 to 1000 us); the three design sets (``rates.py --noise 0.34 --count
240 --first N --seconds 0`` for N = 0, 500, 1000, FM0, Miller-2 and Miller-4 at 250 kHz, of
720); and the same 720 FM0 and Miller-2 replies with noise on channels 1 to 15 (portal). "Drop
below n" drops a served replay at a write-back of its channel whose pilot count is below n,
"after 8" only after 8 such write-backs in a row.

=============================  =============  ===========  ===========  ===============  ========
Rule                           Replays in     Busy, 16     replay_16    Design sets      Portal
                               2 s, FM0 M-2   FM0, M-2     FM0, M-2     FM0, M-2, M-4    FM0, M-2
=============================  =============  ===========  ===========  ===============  ========
release 1.0                    4,663 17,444   59% 99.9%    1 6 (5 15)   681 683 698      682 651
no replay                      0 0            0 0          0 0          676 645 698      676 645
expire below 4 (chosen)        4,663 17,444   43% 94%      1 6 (2 16)   681 683 698      685 670
expire at 0                    4,663 17,444   47% 98%      1 6 (2 15)   681 683 698      685 665
drop below 1                   4,672 17,100   30% 97%      2 6 (2 13)   678 684 698
drop below 2                   4,689 17,100   27% 93%      2 5 (2 12)   678 685 698
drop below 3                   4,951 19,059   19% 86%      2 5 (2 13)   678 682 698
drop below 4                   5,258 21,310   16% 82%      2 6 (2 13)   678 676 698
drop below 1 after 4           4,659 17,212   40% 99%      1 5 (2 12)   680 683 698
drop below 1 after 8           4,659 17,318   51% 99.8%    1 6 (2 13)   681 684 698      683 653
drop below 2 after 4           4,679 17,066   36% 98%      2 5 (2 11)   678 686 698
``REPLAY_PILOT`` 5             1,608 10,895   21% 98%      2 5 (3 14)   681 679 698
``REPLAY_PILOT`` 6             555 6,772      7% 78%       2 5 (2 14)   684 667 698
expire 4, drop below 1         4,672 17,100   29% 92%      2 6 (2 14)   678 684 698      682 669
expire 4, drop below 2         4,689 17,100   26% 90%      2 6 (2 13)   678 685 698
expire 4, drop below 4         5,258 21,310   16% 81%      2 6 (2 13)   678 676 698      682 667
expire 4, Miller drop below 1  4,663 17,100   43% 92%      1 6 (2 14)   681 684 698      685 669
FM0 at 6, expire               555 17,444     7% 94%       2 6 (2 16)   684 683 698      685 670
FM0 at 6, expire, Miller drop  555 17,100     7% 92%       2 6 (2 14)   684 684 698      685 669
=============================  =============  ===========  ===========  ===============  ========

Every rule meets replay_16's stated outcome (1 FM0 and 5 Miller-2 replays handed back before
their preambles end) in the model, release 1.0 too. The listed shortfall of 1 and 1 comes from
``check_replay.py``: its pattern ``state (\w+)`` misses the testbench's ``state  kept``, which
Verilator pads to the width of ``taken``, so it counts only states taken. A Verilator run of
replay_16 on the RTL of 1.0 printed 41 hand-backs, 5 and 15 of them in the two spans, and the
check reported 1 and 1. So the outcome did not choose between rules, and the choice went to
the rule that keeps the design sets and decodes most in the portal. The drops cost 3 FM0 replies
at every level, or Miller-2 ones at levels 3 and 4, and gain nothing in the portal once requests
expire. A higher ``REPLAY_PILOT`` costs Miller-2 replies. An FM0 level of 6 cuts the FM0 busy
share to 7% but decodes no more replies in the portal. Expiry below ``REPLAY_PILOT`` needs no
flop, and since a channel alone is taken before its next write-back it leaves every single-reply
rate of 1.0 as it was.

The chosen rule was then run once on indices never used before, with the patched ``rates.py``:

=====================  ===============  ===============  ===============
Run                    FM0 250 kHz      Miller-2 250     Miller-4 250
                                        kHz              kHz
=====================  ===============  ===============  ===============
fresh, 4000 to 4239    229 of 240       232 of 240       231 of 240
60 s of noise alone    2 false replies  1 false reply    not run
-10%/+10%, 4000-4239   159 of 240       130 of 240       66 of 240
-10%/+10%, 0-239       175 of 240       139 of 240       64 of 240
busy, 16 channels      44.1% (59.9%)    93.3% (99.9%)    no request
=====================  ===============  ===============  ===============

The commands were ``rates.py --noise 0.34 --count 240 --first 4000 --seconds 0``, the same with
``--offsets -0.1 0.1`` (and ``--first 0``, which gives 1.0's 175, 139 and 64), ``rates.py
--noise 0.34 --count 0 --seconds 60`` and ``rates.py --count 0 --seconds 0 --busy 0.1``, with
``--requests-1-0`` for the figures in brackets. Release 1.0's held-out set (3000 to 3239) gave
233, 226 and 235, and its 60 s of noise 2 and 1 false replies, as here (138,287 and 526,023
replays in the 60 s). The fresh set loses 28 of 720 (11, 8 and 9), within the 22 to 42 of each
design set.

In the unit runs the rule changes the model's expected words in 7 of the 13 runs. The reply
outcomes stay as they were except in replay_16, where channel 2's Miller-2 reply is now missed
(27 of 32), replay_sparse, where channel 3's first reply is now missed (25 of 26), and
replay_capture, which still decodes 24 of 32 but loses channel 2's replies 1 and 3 and channel 7's
reply 1 and now decodes channel 5's reply 2 and channel 7's replies 0 and 2. In replay_sparse,
1.0 decoded that reply after a replay that was taken from a request of the reply's first
samples, which now expires. The RTL, the testbench lists and ``check_replay.py`` were not changed
and not run with the rule.

Rules weighed on waves and on the portal
----------------------------------------

The first choice was made before any wave of replies after noise had been measured. A scratch
run of 16 seeds of such a wave (seeds 9 to 24, on samples printed by a debug copy of the chip
testbench, counting a channel as lost when none of its records decoded) then showed the expiry
losing a reply in 7 seeds, 1.0's requests in 3 and the live loop alone in 6. Sixteen seeds can't
tell those apart, and the debug bench was not kept. So the four rules were run again, with
commands that the patched copy holds, on 96 seeds and on the portal:

- ``tests/units/timing/waves.py`` builds the wave of ``tests/gen_cases.py`` (``wave_run``): 16
  replies at 250 kHz that start within a sample of each other after 700 us of noise on every
  channel, three channels in four in Miller-2 at -5% or +5% and the rest in Miller-4, channel
  n on bin 2n + 1. For each seed it runs the chip testbench on the patched RTL under
  ``wave_probe.sv``, which prints every projected sample that reaches the timing unit, and
  decodes those samples with the timing model under each rule. The projected samples don't
  depend on the timing unit, so every rule sees the same ones. Seeds are taken in order from
  101, and none was chosen or dropped.
- ``tests/units/timing/rates.py --rules`` runs each of the 720 design replies (indices 0 to 239,
  500 to 739 and 1000 to 1239) on channel 0 with noise alone on channels 1 to 15 (``--portal``),
  under every rule, so that the differences from 1.0 are paired reply by reply.

The intervals are 95% intervals on the difference from 1.0, from the per-seed differences
(Student's t, 95 degrees of freedom) for the waves and the per-reply differences (normal
approximation) for the portal. "Expire below 4" is the rule of 1.1, "expire at 0" lets a request
expire only at a pilot count of 0, and "no replay" is the live loop alone.

=====================  ====================  ===================  ===================  ==========  ==========
Rule                   Wave, 96 seeds,       Portal FM0,          Portal Miller-2,     Design      Busy, 16
                       replies decoded       of 720               of 720               sets        FM0, M-2
                       of 1,536
=====================  ====================  ===================  ===================  ==========  ==========
release 1.0            1,514                 682                  651                  681 683     59.9%
                                                                                       698         99.9%
expire below 4 (1.1)   1,515, +1             685, +3              670, +19             681 683     44.1%
                       (-8.6 to +10.6)       (-1.4 to +7.4)       (+8.2 to +29.8)      698         93.3%
expire at 0            1,514, 0              685, +3              665, +14             681 683     47.7%
                       (-10.2 to +10.2)      (-1.4 to +7.4)       (+3.0 to +25.0)      698         97.8%
no replay              1,518, +4             676, -6              645, -6              676 645     0
                       (-4.4 to +12.4)       (-11.5 to -0.5)      (-16.4 to +4.4)      698
=====================  ====================  ===================  ===================  ==========  ==========

A reply was lost in 20 of the 96 seeds with 1.0's requests, 18 with the expiry below 4, 19 with
the expiry at 0 and 16 with no replay. Of the Miller-2 replies, which are the ones that ask, 1.0
decoded 1,130 of 1,152 and the expiry below 4 decoded 1,131. So in waves no rule differs from
1.0 by more than chance allows, and the live loop alone is no better than the others beyond its
interval either. In the portal the expiry below 4 gains 19 Miller-2 replies, with an interval
clear of zero, and the other differences from 1.0 are within chance except the live loop's loss.
The expiry below ``REPLAY_PILOT`` therefore stays: it makes no served case worse than 1.0 beyond
the interval, and it makes the portal better. Expiry at 0 gains less in the portal and keeps
the engine busier.

Decoding the same 96 waves from the models' own projected samples (``waves.py --samples
model``) gives 1,522, 1,521, 1,521 and 1,526 in the same order, each difference from 1.0 within
its interval (-8.7 to +6.7 for the expiry). The per-seed outcomes differ from the chip's, since
in noise a small change of sample decides which requests are raised, and the same holds between
the chip bench's runs. Seed 9's wave, run under the name mixed, gets other samples from the first
one on than under the name wave, because in the mixed run the bench leaves random gaps between
the nibbles of its host commands, so the channels are enabled at other times.

The commands, from ``build/eco/src`` after ``make eco-sources``:

- ``python3 tests/units/timing/waves.py --first 101 --count 96 --workers 12`` (and ``--samples
  model``), about 15 minutes with the testbench's build
- ``python3 tests/units/timing/rates.py --noise 0.34 --count 240 --first 0 500 1000 --seconds 0
  --portal --cases 'FM0 250 kHz' 'Miller-2 250 kHz' --rules 1.0 below zero none --workers 10``
- the design sets and busy shares as before, with ``--requests-1-0``, ``--expire-below 1`` or
  ``--no-replay`` for the other rules
