Verification
============

The chip is checked at its pins by one self-checking testbench, ``edgerton_rx_tb``,
written from the `Interface <interface.rst>`_ document and not from the RTL. A Python
model of the tags and the ADC writes the stimulus and the records that the chip must
send, and the testbench drives the ADC and host pins, decodes every packet that the
chip sends and compares it with those records. The review items that need internal
visibility are checked by assertions in the RTL (see `Design review
<design_review.rst>`_), which are live in every run.


Stimulus
--------

``tests/gen_cases.py`` builds every case and writes it into ``tests/cases``. Run it
again after a change to the tag or ADC model or to the prototype coefficients, and
commit its output with it. The output does not change from one run of the generator
to the next, and the whole set is about 1.5 MB.

Each tag reply is built as the `Interface <interface.rst>`_ document describes it in
its ADC input section: pilot, preamble (with the FM0 violation bit), the data bits
with a CRC-16 where the length exceeds 16 bits, and the dummy 1, coded in FM0 or
Miller 2, 4 or 8 with its subcarrier. The link frequency is the tag's own, set per
reply within 5% of the nominal value. The resulting half-bit (or subcarrier
half-cycle) levels of +1 and -1 are averaged over each 62.5 ns sample period, so
edges that fall between samples give an intermediate value.

A channel is a constant carrier (1 to 8 times the tag amplitude, random phase) plus
``A exp(j phi) s(t)`` for each reply, mixed up to the centre of its DFT bin. Before
the mix each tag's modulation passes a 193-tap low-pass filter that keeps it within
the channel's 1 MHz. We do this because an unfiltered square subcarrier has odd
harmonics that land in other channels. For example, the third harmonic of a Miller-4
tag at 250 kHz in the channel 1 MHz away falls on a channel's own 250 kHz
subcarrier. With 16 unfiltered tags the reference model lost two of the workload's
16 replies even without noise, and it decoded all of them once the tags were
filtered. The channel model in the interface leaves these harmonics out, so the
filtered form is what the chip is specified to decode. The strong-tag run has a
single channel and keeps the pure two-level waveform.

The channels are summed, complex white noise is added, and the result is scaled,
rounded and clipped to 12-bit two's complement. The workload is scaled so that one I
or Q value in 10,000 clips (peaks near 2047). The other runs are scaled to a peak of
1700 with no clipping.

.. list-table:: Stimulus sets
   :header-rows: 1
   :widths: 14 12 74

   * - Set
     - Length
     - Contents
   * - workload
     - 2.76 ms
     - 16 channels on the odd bins, Miller 4 at 250 kHz (link frequency within 2%),
       128-bit replies that all end at 2685 us, noise RMS equal to the tag amplitude,
       so the tag is 4 times the noise in its 1 MHz. The noise and carriers run on to
       2720 us, past the power window
   * - fm0
     - 0.87 ms
     - 16 channels on the even bins (bins 0 and 16 included). Channels 0 to 6 send
       two 48-bit replies at 250 kHz, channel 7 one 129-bit reply that must be
       truncated, channels 8 to 15 one 4-bit reply at 40 kHz. Offsets of -5%, 0 and
       +5% rotate over the channels
   * - miller
     - 4.84 ms
     - channels 0 to 7 on bins 17 to 31 with two 64-bit Miller-2 replies at 250 kHz
       and offsets of -5%, 0 and +5%, channels 8 to 15 on bins 1 to 15 with one 1-bit
       Miller-8 reply at 40 kHz and +5%. Channels 6 and 7 take bins 31 and 29. Three
       more 64-bit Miller-2 replies (channel 7 at +5% from 1838 us, channel 6 at -5%
       from 2610 us, channel 3 at -5% from 3395 us) fill the time that the Miller-8
       pilots leave free. Channel 3 is disabled from 1760 us to 2560 us
   * - strong
     - 1.58 ms
     - one 128-bit FM0 reply at 250 kHz on bin 7, amplitude 1800 with a carrier of
       180, no noise, then from 815 us eight bits of FM0 at 80 kHz on bin 24 that
       drive the ADC about 6 dB into clipping, and from 1175 us eight more bits of
       FM0 at 80 kHz on bin 24 at amplitude 600
   * - traffic
     - 1.00 ms
     - six channels in three waves of replies (FM0 at 200 and 250 kHz, one Miller-2
       reply, one 16-bit reply), one reply with a corrupted CRC bit, an unmapped
       bin that carries replies at the same times, and bin 6 with three 16-bit FM0
       replies at 250 kHz (at 230, 560 and 712 us) that only the config run maps
   * - abort
     - 1.05 ms
     - five channels (FM0 at 160 and 250 kHz), a first wave that ends by 445 us, one
       reply from 330 us to 545 us that is in flight at 465 us, and a second wave from
       755 us
   * - mixed
     - 0.92 ms
     - 15 channels with 128-bit FM0 replies at 250 kHz that end together at 830 us,
       and channel 15 with a 32-bit reply at +2% that starts with them (242 us) and a
       second one from 680 us to 884 us

The Miller-8 replies at 40 kHz take 200 us a bit, so the pilot alone lasts 3.2 ms. To
keep the twelve runs inside 40 s of Verilator time, these replies carry one data bit
(the shortest ``CHANNEL_LENGTH``) and only the +5% offset, and the FM0 replies at
40 kHz carry four. The -5% and 0 offsets are run on the faster links only. Reply
lengths elsewhere are as short as the run's checks allow: a truncated reply is one
bit over the 128 that a record holds, and only the workload, strong and mixed runs
need 128-bit replies. Replies on one bin are kept at least 10
us apart.

Every set starts with at least 215 us of carriers alone, because a channel needs 200
us after it is enabled before its first reply. After a run's last reply the bench
repeats the 32 samples before its stop time. These hold the carriers alone, and every
bin frequency is a multiple of 500 kHz (32 samples), so the carriers continue without
a step.

The case files are read with ``$readmemh``. A run file holds a header (sample
count, reply count, stop sample and up to four event samples), the 16 channel set-ups
(configuration word, length, enable, a later set-up for the channel map change,
and up to two samples at which the bench disables the channel for 5 us)
and one line for each expected record: its four data words, length, channel, CRC-good
and truncated bits, a flag, the reply's first sample and the sample at which its last
recorded bit ends (no record may arrive before that). The flag says
whether the record must arrive, may be discarded by a reset, must be dropped for lack
of a slot, must not arrive because a reset cut its reply, or may arrive with any
content because its channel was disabled during it. ``coefficients.hex``
holds the 256 prototype coefficients.


Testbench
---------

The bench runs in Verilator (``--binary --timing``) and in the four-state simulator
(`Tools <../tools/README.rst>`_). It uses only the pins of ``edgerton_rx``, overrides
no parameter, writes no file and uses no DPI.

.. list-table:: Pin timing in the bench
   :header-rows: 1
   :widths: 24 76

   * - Pin
     - Drive
   * - ``clk_core``
     - period from ``+period_ns`` (7.352 ns when absent). In the reset_core run it
       stops low for 2 us once, as ``host_rx_ready`` rises after the core reset
   * - ``adc_clk``
     - 62.5 ns. I changes 15.6 ns before the rising edge and Q 15.6 ns after it, so
       each is stable from the middle of one half-period to the middle of the next
   * - ``host_clk``
     - 20 ns. Inputs change 8 ns after the rising edge, outputs are sampled 1 ns
       before the next one
   * - ``rst_n``
     - low for 200 ns at the start with all clocks running
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 0

Before the stream starts, the bench loops the first 32 samples of the set, and it
starts the stream at a loop boundary after the set-up. Around each reset it replaces
I with a ramp (-128, -127, ... as 12-bit values) and Q with 0, and notes the time
of each rising edge. ``FIRST_SAMPLE_I`` then tells which sample the chip took first,
and the bench checks its edge against the reset rule in the
`Interface <interface.rst>`_ document (section Resets).

Host commands go out one nibble a cycle and each nibble is held until it is taken.
In the config, mixed and crc_error runs a pseudo-random quarter of the cycles between
nibbles are left idle, and in the config, mixed and fm0 runs ``host_tx_ready`` drops
in a pseudo-random quarter of the cycles, so that both ports see gaps inside packets.
The first command after every reset is presented while ``host_rx_ready`` is still
low, so it is taken in the first cycle that the port is ready, and its answer is
checked. Every packet from the chip is decoded. A read answer must name the address
that was read. A record must match the oldest outstanding reply of its channel
(channels may interleave freely), with the same data words, length, CRC-good and
truncated bits, zero spare bits, a sequence number one above the last record's
(starting at 0 after ``rst_n``). It must not arrive before its reply ended on the
ADC pins, and unless the host held ``host_tx_ready`` low after the reply ended, it
must arrive within 50 us plus one bit of the end of the reply's dummy bit. The
interface gives no latency, so this bound is the bench's own and is loose.

A record with the aborted bit is accepted only during a datapath reset or BIST. Its
data nibbles must be the expected ones up to some point and zero after it, and the
nibbles that had left before the reset must be the expected ones.

At the end of each run the bench waits until every expected record has arrived (or
300 us have passed), reading ``STATUS`` about once a microsecond so that answers and
records meet on the link, waits 5 us more for strays, and reads the counters:
``RECORDS_SENT`` must equal the records received since the last clear,
``REPLIES_DROPPED`` the replies flagged as dropped, ``CRC_ERRORS`` the received
records longer than 16 bits with CRC-good clear, and ``QUEUE_OVERFLOWS`` and
``PROTOCOL_ERRORS`` must be 0. ``LONGEST_CLEAR`` may not be shorter than
``LONGEST_TRACEBACK``, and both must be 0 in a run without records. While the bench
is not in scan shift, ``scan_out`` must stay 0, and no control output may be unknown
after reset. The bench prints ``FIGURE traceback_cycles`` from ``LONGEST_TRACEBACK``
in every run and fails above 300 cycles. In the workload run it prints ``FIGURE
clear_cycles`` from ``LONGEST_CLEAR`` and the two figures of the power window (below),
and every run fails above 1200 cycles.

Two watchdogs end a run with ``BENCH FAIL``: one 1 ms after the stimulus should have
ended, and one at 20 ms of simulated time. A host read with no answer within 100 us
also ends the run. The last line is ``BENCH PASS`` or ``BENCH FAIL``.


Runs
----

Every run resets the chip, reads ``ID`` in the first cycle after reset, checks
``FIRST_SAMPLE_I``, loads the 256 coefficients, sets up its channels and enables
receiving, and checks ``STATUS`` on the way.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Run
     - Set
     - Drives and checks
     - Covers
   * - workload
     - workload
     - all 16 replies exact, clear time and traceback time against their limits
     - the peak workload, its power activity, R2, R4 over 2,800 frames, R1, R5 and R7
       assertions under full load
   * - fm0
     - fm0
     - 23 replies exact, a truncated record, bins 0 and 16
     - FM0 at 40 and 250 kHz with -5%, 0 and +5% offsets, truncation
   * - miller
     - miller
     - 27 replies exact, among them channel 7's third reply, which only the timing
       unit's replay decodes, while channel 3 is disabled
     - Miller 2 at 250 kHz and Miller 8 at 40 kHz with -5%, 0 and +5% offsets, the
       sample history and replay
   * - strong
     - strong
     - three replies exact with at most one channel in a reply, so the engines are
       idle
     - R3 (saturated branch metrics over 128 steps), R8, FM0 chip sums between 2^14
       and 2^15 in the timing unit
   * - config
     - traffic
     - reset values, read-back of every channel register, ``ID`` write ignored,
       ``COEF_INDEX`` width and increment, reads of unused addresses and of
       ``COEF_DATA`` give 0, three unknown opcodes counted and cleared by
       ``CONTROL[2]``, a write to ``RECORDS_SENT`` ignored, a reload of the same
       coefficients while receiving, and channel 6 moved from bin 11 to bin 25
       between replies (disabled for 5 us around the change, as the interface asks).
       Channel 4 is disabled for 5 us in the preamble of a reply, and channels 5
       and 7 to 15, which all map bin 6, in the data of their first reply. A cut
       reply may give a record of any content or none. ``host_tx_ready`` is then held
       low from 690 us to 870 us, across the records of the second replies on bin 6
       and the whole of the third, and every uncut reply must be exact with none
       dropped. At the end ``CONTROL[2]`` clears every counter
     - register map, protocol errors, channel map change, coefficient write while the
       filter runs, a slot left holding a cut reply
   * - reset_core
     - abort
     - records held by ``host_tx_ready``, one partly sent, then ``rst_n`` for 100 ns.
       Outputs 0 in reset, ``ID`` read in the first ready cycle, first sample, reset
       values, and a full set-up again. ``clk_core`` stops for 2 us from the rise of
       ``host_rx_ready``, before the first sample pair reaches the core, so that 32
       pairs arrive at a FIFO of eight. The first sample must still be the one that
       the reset rule names. The run ends before the second wave
     - reset of every domain in mid-traffic and the first access after it, a full
       ADC FIFO
   * - reset_datapath
     - abort
     - as reset_core, but ``CONTROL`` = 0x0003. The partly sent record ends with the
       aborted bit, the unsent records are counted in ``RECORDS_DISCARDED``, the
       registers keep their values and the second wave is decoded without a new
       set-up
     - R9, the datapath reset rules
   * - adc_late
     - traffic
     - ``adc_clk`` stopped until 10 us after set-up, ``FIRST_SAMPLE_I`` stays 0, then
       the first sample after the clock starts and the first wave
     - a clock stopped at reset, the first-sample rule
   * - backpressure
     - traffic
     - ``host_tx_ready`` low from 230 us to 870 us, nine records held and then sent,
       the third replies of channels 0 and 4 dropped and counted (both begin, and
       reach their first data bit, while both slots are full). Twelve reads sent
       during the stall must make ``host_rx_ready`` fall and must be answered in
       order after it
     - R7, the slot and drop rules
   * - crc_error
     - traffic
     - first wave only, the corrupted reply arrives with CRC-good clear and
       ``CRC_ERRORS`` is 1
     - CRC check
   * - bist
     - abort
     - as reset_datapath but started by ``bist_start``. ``bist_done`` within 10,000
       core cycles with ``bist_fail`` low, ``STATUS`` shows the coefficients lost, the
       records discarded and counted, ``host_rx_ready`` low throughout, then a reload
       and the second wave decoded
     - R6, BIST in mid-traffic
   * - mixed
     - mixed
     - 16 replies starting within 36 us, then 15 ending together while channel 15 is
       in mid-reply, all 17 exact and ``QUEUE_OVERFLOWS`` 0
     - R7, the allocator's order (ordinary metrics before last steps), review item
       H4 (replays requested on every channel at once)

The bin-6 channels in the config run follow three rules of the interface. A reply
whose channel is disabled while it is under way promises no record, a reply that
begins 200 us after its channel was enabled must be decoded, and a reply is dropped
only when both of its channel's slots hold unsent records. The cut reply leaves a slot
holding an unfinished reply and not a record, so the third reply must find a slot
although the second one's record is still waiting. The decoder restarts the unfinished
reply's slot for the second reply (see `Decoder <decoder.rst>`_). If it took the other
slot instead, the cut reply's slot would never be freed and the third reply would be
dropped. The decoder keeps this state for each channel separately, and a fault can
sit in one channel's copy alone, so the sequence runs on ten channels at once (two
channels may map the same bin). Channels 0 to 4 and 6 carry the other tests.


Replies that only the history decides
-------------------------------------

Most replies decode with or without the timing unit's replay, so a run that only
checks records says little about it. ``tests/gen_cases.py --check RUN ...`` runs a
set's ADC samples through the models of the filter bank, the channel unit, the timing
unit and the decoder, once as built and once with ``REPLAY_PILOT`` out of reach, and
prints the outcome of every expected record both ways. The chip's frames start where
the model's do when the model skips the first 29 stream samples. We found that offset
by printing the projected samples of a scratch copy of the bench and comparing them
with the model. Because the chip starts its channel unit on the lead loop, the
projected samples still differ from the model's in 48 of the last 3,000 of channel 2 in
the miller run, and in most samples of the noise-free strong run. So the model only
ranks candidates and the RTL decides.

We drew third-wave Miller-2 replies for the miller run at -5% and +5% and kept a set
of three for which every reply of the run decodes with the replay and one is lost
without it. It is the reply on bin 29 at +5% (262.5 kHz), from 1838 us. The live loop alone lets
the chip slip through the pilot at this offset, so the Miller half-bit alignment does
not hold long enough to count 14 pilot half-bits and the preamble is missed. The
replay's first pass estimates the offset over the 96 stored samples, and its second
pass hands back a pilot count at least 2 above the live one, which then finds the
preamble. About one candidate set in ten had such a reply in the model. Of four such
sets tried on the RTL, this one passed as built and failed with the replay disabled,
two passed both ways, and one lost a reply even with the replay. With every history
word read as zero (the planted fault below) the miller run fails with

.. code-block:: text

   ERROR at 5157.915 us: reply on channel 7 from sample 29400 to 39885 never arrived

The hand-back's pilot-count compare stuck at 0 gave the same error while the reply was
still on channel 6. The sign-off configuration holds the zeroed history as a planted
fault (``tests/faults/replay_history_zero.patch``). ``signoff run --only faults -j 3``
passes with both faults caught, on commit 9394499 (219 s) and again on commit b5b44f6
(226 s). With the reply on channel 7, ``--only design,bench,faults -j 2`` passes on
commit 0146d57 (bench 102 s, faults 126 s).

The reply is decoded on channel 7, and channel 3 is disabled while it is stored and
replayed (1760 us to 2560 us, a cut of its own length in the case file). The history
pointer and fill count of each channel must step on that channel's own writes, and a
fault that lets channel 7's row step on channel 3's writes (the constant 7 read as 3)
hides when both channels are enabled together, because the row then still steps once a
frame. With channel 3 disabled the row stands still, every sample of channel 7 lands on
one lane and the replay reads no pilot. On a scratch copy of the RTL with that fault,
run without assertions as the mutant check runs it, the miller run fails with the same
error as above (5157.915 us, channel 7). With assertions it stops earlier, at the timing
unit's ``replay engine not level at its hand-back sample``, because the engine waits for a
sample that its pointer never reaches. Channel 3 has no reply from 1707 us to 3395 us, so
the idle time cuts none of its replies, and 835 us of carrier precede its third reply. We
did not rerun ``--check`` for the new channel map, because the model decodes each bin on
its own and the map changes only the order of channels 6 and 7 in a frame. The RTL
passes the run as built.

In the mixed run all 16 channels start an FM0 reply at 250 kHz within 36 us, so the
requests meet in the pending mask. The model starts 21 replays in that run, hands 7 back
(3 of them taken) and drops 14, and every record must still be exact.


Power window
------------

Sign-off judges the power grid, IR drop and current density over a window of the
workload run in which the engines trace back together while the filter bank still works
on the full-scale input. The 16 replies end within 1 us of each other, and their
tracebacks take about 7 us, well under 1% of the run, so an average over the whole run
would hide them. The bench marks the window with two figures in ns of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Event
   * - ``power_from_ns``
     - end of the first traceback, placed 22 core cycles (``RECORD_LATENCY``) before
       the header nibble of the first record at the host pins. The link is idle then,
       and a probe of the chip gives 20.5 to 22.4 cycles from a status write to its
       header on an idle link in the workload, fm0 and mixed runs
   * - ``power_to_ns``
     - start of the last traceback, ``LONGEST_CLEAR`` less twice ``LONGEST_TRACEBACK``
       after ``power_from_ns``. ``LONGEST_CLEAR`` runs from the first traceback's start
       to the last one's end, and each of the 16 equal Miller-4 replies takes about
       ``LONGEST_TRACEBACK`` to trace back

The workload stimulus runs to 2720 us of stream time, past the window, so the ADC
carries the full-scale composite throughout and not the 32-sample loop that follows the
stop. The bench fails the run if the window is empty or ends after the stop.

On the current RTL the window runs from 2727.853 us to 2732.191 us of simulated time
(4.34 us). ``make power-window`` builds the chip testbench under a probe of the three
engines' phases (``tests/power_window``) and measures the window: two or more engines
trace back in 95.9% of it and all three in 78.0%, and the tracebacks of the group run
from 2726.847 us to 2733.331 us. The probe fails below 90%, as it does on the window of
the first release, from the first reply's last data bit at the ADC pins to the last
record's header (23.6 us, 22.7%).



Results
-------

All twelve runs pass on the RTL in Verilator, through the sign-off command's bench
check. The four-state simulator last ran them before the stimulus was shortened and
the core clock hold was added, and has not been run on the current bench.

The runs must stay well inside the bench check's 40 s, because the gate-level and
mutant checks repeat them many times. In the bench check of sign-off run full-3
(commit 4f9a65f), which shared the machine with the rest of that run, they took 32.3 s
together. We shortened the stimulus where a run's checks do not depend on its length
(see Stimulus), which took 3.8% off the simulated time. The table compares two bench
checks run with ``--only design,bench``: before, on commit f0fbc74 with a load average
of 3.5 to 5.6 on the 15 cores, and now, on commit 14dd08b with a load average of 8.2 to
11.1. The wall times of single runs vary by about 20% from one check to the next, so
only the totals and the simulated times should be compared. Run alone one after the
other on the same machine, the old set took 19.5 s and 21.0 s and the new one 16.6 s
twice. In the bench check of sign-off run full-4 (layout of commit 3f46f0b, before the
replay's replies were added), which again shared the machine with the rest of its run,
the twelve runs took 18.4 s together, and 22.8 s in sign-off run full-10 (the 2,681 um
layout of commit 3bf0dd6).

.. list-table::
   :header-rows: 1
   :widths: 18 13 13 10 14 16 16

   * - Run
     - Simulated before (us)
     - Simulated now (us)
     - Records
     - Traceback (cycles)
     - Verilator wall before (s)
     - Verilator wall now (s)
   * - workload
     - 2776
     - 2776
     - 16
     - 152
     - 3.0
     - 2.8
   * - fm0
     - 1036
     - 897
     - 23
     - 149
     - 1.2
     - 1.2
   * - miller
     - 5076
     - 4860
     - 24
     - 85
     - 5.6
     - 5.3
   * - strong
     - 1252
     - 1212
     - 2
     - 145
     - 1.7
     - 1.8
   * - config
     - 1077
     - 1077
     - 32
     - 69
     - 1.1
     - 1.1
   * - reset_core
     - 692
     - 604
     - 0
     - 0
     - 1.1
     - 0.8
   * - reset_datapath
     - 1062
     - 1062
     - 6
     - 54
     - 1.4
     - 1.4
   * - adc_late
     - 585
     - 545
     - 6
     - 69
     - 1.0
     - 1.2
   * - backpressure
     - 1012
     - 1012
     - 11
     - 69
     - 1.3
     - 1.4
   * - crc_error
     - 544
     - 544
     - 6
     - 69
     - 0.6
     - 0.7
   * - bist
     - 1062
     - 1062
     - 6
     - 54
     - 1.6
     - 1.5
   * - mixed
     - 1089
     - 961
     - 16
     - 153
     - 1.6
     - 1.8
   * - total
     - 17266
     - 16614
     -
     -
     - 19.9
     - 20.0

The workload and miller runs take 7.6 ms of the 16.6 ms, and neither can be cut
without losing what it is for. The workload's 128-bit Miller-4 replies last 2.4 ms,
and a Miller-8 reply at 40 kHz lasts 4.6 ms even with one data bit, because its pilot
alone takes 3.2 ms. Every other run spends about 260 us on the reset, the coefficient
load and the 200 us of carrier that a channel needs before its first reply. Replacing
the Miller-8 replies at 40 kHz by ones at 80 kHz would save about 2.3 ms, but the bench
would then no longer run the longest bit that the interface allows, so we kept them.

The replies added for the timing unit's replay lengthen only the strong run, from 1212 us to
1602 us of simulated time. The miller run's new replies lie in the time that its Miller-8
pilots already took, and the mixed run's in the time of the others. In the bench check of
the mutant run on commit c2cb091 the twelve runs took 17.0 s together (sign-off's
``rtl_simulation_s``, against 16.6 s before on the same machine), with 4.8 s for miller,
1.4 s for strong and 1.0 s for mixed.

The coverage check on commit c2cb091 (``--only coverage -j 3``, 90 s) gives lines 99.245%
(2,366 of 2,384) and branches 98.807% (1,077 of 1,090). The timing unit's uncovered points are
the five in ``timing_loop`` named in `Timing unit <timing.rst>`_.

The shorter stimulus leaves the coverage unchanged. The coverage check on commit
14dd08b (``--only coverage -j 3``, 93 s) gives lines 99.187% (2,195 of 2,213) and
branches 98.705% (991 of 1,004), with the exclusions of the sign-off configuration.

In the workload run ``LONGEST_CLEAR`` read 894 cycles with three engines, against the
bench's limit of 1200 (the plan's bound for three engines is 1,800). BIST finished in
about 5,800 core cycles.

The bench was seen to fail on bad input. With one bit of the expected record flipped
in a scratch copy of the strong run's case file, the run ends in ``BENCH FAIL`` and
names the record. The newer checks failed on scratch copies of the case files as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Scratch change
     - Result
   * - workload stop moved from 2720 us to 2688 us, with the window of the first
       release (to the last record's header)
     - ``power window ends at 2740.735 us, after the stimulus stops at 2736.019 us``
   * - channel 14's third reply in the config run marked as dropped
     - ``unexpected record on channel 14`` and ``REPLIES_DROPPED (31) reads 0000,
       expected 0001``
   * - the bin-6 cuts moved to 400 us, inside the coefficient reload
     - ``channel cut at sample 6400 came at sample 7477``

Against a stand-in chip, the runs also failed when the aborted bit
was withheld, when the first sample was taken one edge early, and when
``host_rx_ready`` ignored a full command buffer.

The sign-off command's mutant check, on commit 14dd08b with 3 cores in 9.5 minutes,
caught 26 of 30 mutants over all modules (26 needed) and 18 of 20 in control logic (14
needed). Before the bin-6 sequence was added it caught 23 and 17. The sequence catches
three mutants in the config run: a slot pointer that moves on a ``first`` step while
channel 14 or channel 5 holds an unfinished reply (the third reply is dropped and
``REPLIES_DROPPED`` reads 1), and a round-robin pointer for last steps that no longer
passes its upper half (channel 0 gets a 35-bit record with a bad CRC where a 32-bit one
was due, and ``LONGEST_CLEAR`` reaches 20,561 cycles). With channel 5 alone on bin 6,
the mutant on channel 14 survived.

The ADC FIFO's full flag stuck at 0 is caught in the reset_core run, where
``clk_core`` stops for 2 us as ``host_rx_ready`` rises after the core reset. The ADC
side then offers 32 pairs to a FIFO of eight. A FIFO that keeps its eight oldest
pairs, as the interface states, hands the core the sample that the first-sample rule
names, and one that overwrites them hands it a later one (ramp sample 55 where 31 to
33 were allowed, on a scratch copy of the RTL with the flag tied to 0).

Each survivor was applied by hand to a scratch copy of the RTL and run through the
chip testbench and the unit benches. Sign-off counts the chip testbench alone.

With the timing unit's history and replay engine the drawn mutants changed, and the check
caught 23 of 30 over all modules (26 needed) and 15 of 20 in control logic (14 needed). The
chip bench then decoded the same bits with or without the replay. With the history-decided
reply in the miller run, the strong run's 80 kHz reply and the mixed run's sixteenth reply
(see Stimulus and Replies that only the history decides), the check on commit c2cb091 (``--only
bench,mutants -j 3``, 716 s for the mutants on 3 cores) caught 25 of 30 and 17 of 20. The
miller run catches the hand-back's pilot-count compare stuck at 0 and the round-robin pick with
``served_last[3]`` inverted, and the strong run catches bit 14 of the live loop's half-bit value
stuck at 0. The general set was then one short of its bar, and its timing survivor made
channel 7's history pointer step on channel 3's writes. While both channels are enabled the
pointer still steps once a frame and the records stay exact. With channel 7's reply and
channel 3's idle time in the miller run (see Replies that only the history decides), the
check on commit 0146d57 (``--only bench,mutants -j 3``, 730 s for the mutants on 3 cores)
catches that mutant in the miller run and reaches 26 of 30 (26 needed) and 16 of 20 (14
needed). The control set lost the round-robin pick with ``served_last[3]`` inverted, which
the miller run no longer catches. We have not reproduced that mutant by hand (see the mutant
run record). The other control survivors
in the timing unit are the live loop's ``pilot_zero`` enable, bit 0 of channel 12's fill count
and the PROJ0 enable term (see the mutant run record). The table below is of the draw before
the replay.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 34 40 26

   * - Mutant
     - Reason it survives
     - Unit bench
   * - bit 5 of the 17-bit carrier-free value stuck at 0 in the compare
       ``value > 32767`` of the channel unit
     - the compare depends on bits 16 and 15 alone, so by reasoning the mutant is
       equivalent. The proof did not finish within its time
     - passes, as it must
   * - bit 8 of the FFT twiddle's ``out_real`` inverted in the cycle of the third
       product
     - ``out_real`` is held until the next element's last product, and the next stage
       reads it only in the two cycles after ``out_valid``, so with elements at least
       four cycles apart (an assertion) no output changes
     - passes. A flipped bit 8 in either rounding sum itself fails the filter bank
       bench's ``rounding`` case
   * - rotation CORDIC angle never loaded
     - the projection falls back to the quarter-turn axis, at most 1/8 turn off the
       tag. The 3 dB loss costs no bit at the interface's signal levels
     - fails in the channel unit bench
   * - vectoring CORDIC, lowest bit of a shift stuck at 1
     - one LSB in a step of the axis angle, and no decoded bit of any run depends on
       it
     - fails in the channel unit bench
   * - bit 13 of ``CRC_ERRORS`` stuck at 0
     - needs 8,192 bad replies, about 80 ms of 17-bit replies on all 16 channels
     - none
   * - PROJ0 port enable of the timing unit, one term stuck (control draw)
     - by reasoning, not proved, it changes no value at the pins: the first read of
       an odd channel's state also reads PROJ0 and loads ``dout0``, which an odd
       channel never selects and the next even channel's own reads load again before
       use, so it costs only an SRAM read
     - none

A pin-level check of the two CORDIC mutants would need a reply on the edge of
decoding, and the interface states no error rate there. The precision of the channel
datapath is instead held bit for bit to the reference model by the channel unit and
filter bank benches (``tests/units``), which run outside sign-off. The filter bank
bench gained a ``rounding`` case for this: 300 frames of full-scale noise with random
taps over the whole 16-bit range, 4,784 outputs, which must all match the model. The
five earlier cases matched the mutated twiddle sums.

The general set thus has no margin, and two of its four survivors cannot be caught
by any test.

The channel unit saturates the carrier-free sample to 16 bits. That sample is the input
less the carrier estimate, so it leaves 16 bits only while the estimate lies far from
the carrier, for example just after a sudden step of a strong carrier. The interface
gives each channel a constant carrier and promises decoding only 200 us after the
channel starts, and a tag within the ADC range moves the sample no further than its
own amplitude, so no input within the interface has an outcome that the bench could
check. The channel unit bench's ``extremes`` scenario does reach the upper bound: a
scratch copy of the RTL without it fails there.

Runs from a random initial state (Verilator ``+verilator+rand+reset+2``) were tried
with three seeds. One passes every run, and with the other two every run stops at the
FFT's range assertion about 5 us after receiving is enabled.


Gate-level checks
-----------------

Two short simulations run on the gate netlist of the whole chip with the PDK's cell,
pad and SRAM models and no delays: a scan flush through every chain (``make
scan-flush``) and a four-state reset (``make reset-x``). Both take the netlist as
``NETLIST=``, the routed one by default. The simulator and its options are
named in ``tools/``.

``scripts/scan_chains.py`` follows each chain from its ``scan_in`` pad to its
``scan_out`` pad through buffers and inverters. It takes scan flops at their scan
input, lockup latches at their data input and, at the end, the AND gate that holds
``scan_out`` low outside test mode. It fails when the netlist is missing or cannot be
read, when a chain stops, forks or meets a cell twice, when a flop's scan enable does
not come from ``scan_en``, and when a scan flop is on no chain. The length L of a
chain counts its flops alone. A lockup latch adds no cycle, and the ADC's falling-edge
flops behind the latch that opens on the falling edge take its old value, so each of
them is one stage like the rest.

``tb/gate/scan_flush_tb.sv`` holds ``test_mode`` and ``scan_en`` high and drives the
three clock pins with one 25 MHz waveform, as in shift mode. Each ``scan_in`` gets its
own pseudo-random sequence 5 ns after the rising edge, and ``scan_out`` is strobed 5
ns before the next one. Every bit must come out exactly L cycles after it went in,
over more than 2L cycles. Then ``scan_en`` is low for one clock, the capture must
change some bits of every chain, and a second flush of 2L cycles must again be exact.
On a failure the testbench prints the delay at which the output does follow the input,
if there is one, so that a wrong length can be told from a broken chain.

``tb/gate/reset_x_tb.sv`` starts the netlist from x (no random start state, SRAM
contents unknown) and runs the three clocks at their functional rates with
``test_mode`` and ``scan_en`` low. It fails if no control output is unknown at the
start, because the check would then prove nothing. ``rst_n`` is low for 500 ns, and
from 100 ns into the reset on, ``host_rx_ready``, ``host_tx_valid``, ``bist_done``,
``bist_fail`` and ``scan_out`` must never be unknown, nor ``host_tx_data`` while
``host_tx_valid`` is high. They are sampled every nanosecond and after each change.
After reset the identity and status registers are read over the host link, so that
``host_tx_valid`` does rise, and the run goes on to about 11.7 us. Each unknown output
is named with its first time.

Results on the placed netlist (3 ``scan_in`` sequences of 17,300 tester cycles, 0.69
ms simulated):

============================  ==========================================================  ======
Check                         Result                                                      Time
============================  ==========================================================  ======
Chain trace                   4,309, 4,310 and 4,310 flops, both lockup latches in chain   8 s
                              2, all 12,929 scan flops on a chain, no inversion
Scan flush                    8,639, 8,637 and 8,637 bits checked, none wrong; the         6 s
                              capture changed 2,070, 2,173 and 2,127 bits
Four-state reset              no unknown output in 11,627 samples, identity ``ED52``       1 s
============================  ==========================================================  ======

Every check was seen to fail once on a bad copy of the placed netlist or of the
testbench:

==============================================  =========================================================
Bad input                                       Outcome
==============================================  =========================================================
missing, truncated or binary netlist            the trace fails and names the cause
scan input of chain 1's 2,000th flop tied low   the trace stops after flop 1,999; the flush with the
                                                good lengths fails on chain 1 alone
data and scan inputs of one chain 0 flop        the trace stops; the flush fails on chain 0 alone
swapped
lockup latch ``scan_lockup_2_1`` removed        the trace passes; the flush fails because chain 2 follows
                                                its input after 4,309 cycles, not 4,310
testbench without the capture cycle             the flush fails: the capture changed no bit
``bist_done`` flop, reset pin tied high         the reset check fails and names ``bist_done``, and
                                                ``host_tx_data`` during the status answer
==============================================  =========================================================

A routed netlist of the same design, with its clock trees, gives the same chains and passes both checks (the capture changed 2,137, 2,195 and 2,134 bits), in 11 s and 1 s. Neither check looks at timing: the cells have no delays, and the simulator gives a flop the value that its input had before the clock edge even where the clock passes many more buffers than the data. That was checked on a small case with 40 clock buffers and a clock gate.


Not checked
-----------

The bench does not cover scan shift (``scan_en`` stays 0, and ``test_mode`` rises
only during a reset in the reset_core run, so ``scan_out`` is only seen held at 0;
the gate-level scan flush covers shifting), ``host_clk`` or ``clk_core`` stopped at reset,
``CONTROL[0]`` cleared during a reply, configuration writes during a reply, counter
saturation, sequence numbers past 255, a BIST that finds a fault, ``rst_n`` during
BIST, and a reply decoded after a core reset (the core-reset run ends after the
set-up, and the datapath-reset and BIST runs cover the restart). Clock ratios other
than the nominal ones are not run, apart from ``+period_ns``. No channel receives two
replies less than 10 us apart. Miller 8 at 40 kHz is run only at +5% and with one
data bit. A full command FIFO or transmit FIFO on the host side is not forced by a
stopped clock, and ``clk_core`` is stopped only once, right after a core reset.

The order of records from channels whose replies end together is not checked. The
interface fixes it only as the order in which the tracebacks finish, and gives neither
the length of a traceback nor where the allocator's round robin starts, so the bench
accepts any interleaving of channels.

A bin change without disabling the channel is not run, because the interface says
that the carrier estimate then takes milliseconds to move. In the RTL a reply 230 us
after such a change was indeed lost, while the same run passes with the channel
disabled around the change as the interface asks.


Release 1.1
-----------

Release 1.1 runs the same bench, patched (``eco/chip-bench.patch``), on the patched copy of the
sources that ``make eco-sources`` writes. The bench reads its case files from beside its own
copy, so that the copy's cases, written again from the patched model, are the ones it runs.
Every run of 1.0 is kept as it was. Sign-off allows twelve runs and 1.0 has twelve, so the wave
after noise that the request rules were weighed on is the second part of the mixed run. Once
1.0's mixed run has ended with all its checks, the bench clears the chip, loads the case
``wave`` and runs it through the same checks as any plain run: 16 replies at 250 kHz that start
within a sample of each other after 700 us of noise on every channel, three in four of them
Miller-2 at -5% or +5% and the others Miller-4, at seed 101, the first of the 96 seeds of the
run record Replay requests that expire with their pilot count. The run prints ``FIGURE
mixed_decoded`` for its first part (17 of 17 with 1.1 and with 1.0), which the 1.1
configuration's goal holds at 1.0's figure, and ``FIGURE wave_decoded`` and ``FIGURE
wave_miller2_decoded`` for the wave (16 and 12 with 1.1). The wave is one case. The rules' effect
on waves is the 96-seed figure of the run record, where the expiry decodes 1,515 of 1,536 replies
and 1.0's requests 1,514. ``+test=wave`` runs the wave alone while working, and
``tests/units/timing/waves.py`` builds the bench with ``wave_probe.sv`` on top to print the
projected samples that reach the timing unit.

In the miller run, channel 7's first two replies are listed, because the expiry loses both: a
replay of noise hands the channel an offset of +4.5% 24 us before its first reply at -5%.

The replay engine's busy share, which the change lowers, can't be measured in this bench. No pin
or register shows the engine's state, and a sign-off bench may not reach inside the design. The
timing unit's replay_busy run measures it and holds it to the specification's limits (Timing
unit, section Requests), and ``signoff/pending`` lists the gap.

The wave makes the mixed run about 2.5 times as long in simulated time (2,377 us against 961
us). In sign-off's bench check of the patched copy, under load from a layout build and two
testbench builds beside it, the twelve runs passed and took 60 s together, over the 40 s at
which sign-off notes that the gate-level and mutant checks slow down. The wave can't be
shortened without changing what the rules were weighed on: its replies end 36 us before the
stop. Before the change 1.0's bench took 18 s alone and 48 s under similar load.
