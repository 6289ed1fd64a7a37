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
scripts for the busy share, replay_16 and the portal were not kept. The columns are: replays started in 2 s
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
