Receive-path fixes and the power window of release 1.2
======================================================

Three faults lost or corrupted replies on legal input, and the power window of the workload
run held the tracebacks for about a quarter of its length. Release 1.1's request expiry had
been made as an ECO on the routed 1.0 database. The three fixes change the timing loop, the
timing unit's configuration take and the channel unit, which is more than an ECO can take
cleanly, so the 1.1 patches were folded into the sources (commit 77acde8) and the chip was
laid out again from the RTL. Each fix has a unit run that fails on the RTL before it and passes
after it. The unit runs compare the RTL with the model word for word, and both were changed
the same way.

Long replies after the cut
--------------------------

A reply longer than 128 bits was cut at bit 128, and the loop then went back to the preamble
search. Bits 129 to ``CHANNEL_LENGTH`` and the dummy bit were searched as carrier. A run of data
zeros looks like a pilot, so the search found a false preamble in the data, and the phantom reply
that followed covered the next reply's preamble. The loop now enters a tail mode (code 3, unused
before) after the cut. In it the loop follows the reply with its data settings and sends no metric
words, and it returns to the search after the dummy bit. The 7-bit count wraps at the cut, and
the tail ends at a count of ``CHANNEL_LENGTH - 128``. No flop was added, and the loop alone grew
by 19 cells in a unit synthesis.

The timing unit's run long_replies holds four FM0 channels of length 255 with two 255-bit replies
150 us apart, and a pair of 140-bit Miller-2 replies. The reply check now also fails on a record
that starts before its reply and on a metric word between a cut and 60 us after its reply's end.

.. code-block:: text

   before  long_replies: BENCH PASS; decoded 8 of 10 replies, 0 cut short, 14 failures, 0 listed
               channel 3 reply 0: 104 words after the cut
               channel 3 reply 1: WRONG (65 bit errors)
               channel 3 reply 1: STARTED at 982 us, before the reply
               channel 3: EXTRA reply of 128 steps ending at 2068 us
   after   long_replies: BENCH PASS; decoded 10 of 10 replies, 0 cut short, 0 failures, 0 listed

A stop of the receive path
--------------------------

With ``CONTROL[0]`` cleared and set again, the filter bank counts its samples from zero, which
turns the carrier of bin b by a multiple of 2 pi b / 32. The channel unit restarted a channel's
estimates only after a frame without its sample, and a stopped filter sends no frames, so every
channel went on from its old estimates. Bin 0 is not turned, which is why it still decoded. The
channel unit now takes ``receive_enable`` and keeps one flop on the free clock, set while the
enable is low and cleared by the first sample after it, and that sample restarts its channel as a
newly enabled one does (one flop and about three gates).

The timing unit had the same gap. A reply cut by the stop held its channel in data mode after
the restart, counting the carrier as its remaining bits, and the history and any pending replay
were kept. The timing unit now gates its channel enables with ``receive_enable``, so a stop holds
every channel idle as a low enable does.

The channel unit's run stop (seeds 6 and 7) holds channels 2, 7 and 11 on bins 13, 27 and 0 and
stops the receive path for 1 to 2,176 cycles between replies. The timing unit's run stop stops
it for 90 us while two FM0 replies of length 128 and a Miller-2 reply of length 64 run, their
tags falling silent, with replies from 200 us after the restart. On the RTL before, the new input
was left unconnected inside the unit.

.. code-block:: text

   channel unit, before   ERROR: channel 7 reply 2 not recovered (45 of 84 samples agree)
                          ERROR: channel 2 reply 2 not recovered (93 of 182 samples agree)
                          stop seed 6: BENCH FAIL
   channel unit, after    stop seed 6: BENCH PASS
                          stop seed 7: BENCH PASS
   timing unit, before    stop: BENCH PASS; decoded 1 of 4 replies, 0 cut short, 6 failures, 0 listed
   timing unit, after     stop: BENCH PASS; decoded 4 of 4 replies, 3 cut short, 0 failures, 0 listed

Mode writes in carrier alone
----------------------------

The timing unit took the registers' configuration only at a sample whose stored pilot count was
exactly 0. In carrier alone the count wanders between 1 and 7 for up to 0.4 ms at a time, so a
write could wait past the start of the next reply, and a write in the first bits of a pilot was
taken, since the count rises only after about 8 bits. A searching channel now takes the
configuration at every sample while its count is below what its preamble needs (6 in FM0, 14 in
Miller), which a pilot reaches at about its last bit. A new encoding or link frequency restarts
the search and drops the channel's replay, and the replay engine takes the configuration that
the live loop holds. Noise that follows the pilot's rhythm can hold a Miller count up for a long
time (3.9 ms was seen in Miller-4 at 40 kHz at a noise RMS of 1.0), so a write that has waited
through six ticks of a shared 65,536-cycle epoch is taken as if the count were low. A write is
therefore taken within 2.41 ms plus one sample, and never earlier than 1.93 ms by this path,
which is longer than the slowest preamble after its pilot has reached the count (1,458 us in
Miller-8 at 40 kHz, -4%). The rule and the bound are in the timing unit's document, section
Configuration changes. In unit syntheses the rule added 34 cells and the bound 334 more (65
registers, the epoch counter and the 48 age flops among them).

.. code-block:: text

   before  config_write: BENCH PASS; decoded 8 of 10 replies, 0 cut short, 2 failures, 0 listed
               channel 3 reply 1: WRONG (22 bit errors)
               channel 6 reply 1: MISS
   after   config_write: BENCH PASS; decoded 10 of 10 replies, 0 cut short, 0 failures, 0 listed

   before the bound  config_bound: BENCH PASS; decoded 3 of 4 replies, 0 cut short, 1 failures, 0 listed
                         channel 3 reply 1: WRONG (22 bit errors)
   after             config_bound: BENCH PASS; decoded 4 of 4 replies, 0 cut short, 0 failures, 0 listed

Channel 3 of config_write is the case in which the write came 40 us before a 38-bit reply, and
channel 6 the one in which the link frequency changed. In config_bound a 3.52 ms pilot tone holds
the count up through the write. With the new rule, replay_16 decodes 31 of 32 replies in place of
27, and four listed misses of release 1.1 no longer occur.

The power window
----------------

The workload run's window opened at the first reply's last data bit at the ADC pins and closed at
the header of the last record at the host pins. That is 23.6 us, of which the tracebacks filled
about a quarter, because the receive path's latency lay before them and the link sending the
last records after them. The window now runs from the end of the first traceback (22 core cycles
before the first record's header) to the start of the last (``LONGEST_CLEAR`` less two
``LONGEST_TRACEBACK`` after that). ``make power-window`` measures it under a probe of the
engines' phases:

.. code-block:: text

   first release  window 2716.706 to 2740.315 us (23.61 us); tracebacks from 2726.847 to 2733.331 us
                  two or more engines tracing back 22.7% of the window, all 3 18.6%
                  FAIL: under 90%
   now            window 2727.853 to 2732.191 us (4.34 us); tracebacks from 2726.847 to 2733.331 us
                  two or more engines tracing back 95.9% of the window, all 3 78.0%
                  PASS

Unit and chip runs
------------------

All 18 runs of the timing unit's ``run.sh`` pass on the merged RTL, with every metric word,
replay count and busy count equal to the model's, and the wrong expected word still fails. All
seven runs of the channel unit pass. The chip testbench's twelve runs pass, through sign-off's
bench check, and the chip's case files written from the changed model equal the committed ones.

Layout and sign-off
-------------------

``make gds`` laid the chip out again on the floorplan of release 1.0 (run layout-14). The
recording run record-14 read that build and wrote the new figures into ``runs/signoff.csv``.
A clean clone of 35ec2da built the same final DEF and netlist byte for byte, and after it was
brought to 2945218 (views and record) ``make signoff`` ran the full sign-off on it (full-14),
beside the release run on the same build (release-5).

.. code-block:: text

   full-14    SIGNOFF PASS edgerton_rx: 32 passed; not applicable: frozen, levels
              sign-off exit 0, own checks exit 0, current density exit 0
   release-5  SIGNOFF PASS edgerton_rx: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-4)
     - Release 1.2 (full-14)
   * - setup at slow, func and bist
     - +0.547 ns
     - +0.358 ns
   * - hold at fast, every mode
     - +0.055 ns
     - +0.076 ns
   * - logic cells as sign-off counts them
     - 63,108 and 2
     - 63,866
   * - power at the workload
     - 91.32 mW over 23.6 us
     - 101.97 mW over 4.34 us
   * - static drop, VDD and VSS
     - 0.86%, 0.80%
     - 0.98%, 0.90%
   * - current density at 1.25 times, worst item
     - 54.5%
     - 55.8%

The new worst setup path is the host's register read from the command FIFO, which none of the
fixes touches. Both grid margins hold over the narrower window, so the grid was not changed.

Not checked, and weaknesses found
---------------------------------

- The chip testbench has no run for the three fixes, since sign-off takes twelve runs and
  release 1.1 already folds two cases into the mixed run. The tests are unit runs, which drive
  the units' own ports. The chip bench never clears ``CONTROL[0]`` during traffic, writes a mode
  in carrier alone or sends a reply longer than 128 bits, so a mutant in that logic would most
  likely survive sign-off's mutant check.
- The new unit runs have run in Verilator only, not in the four-state simulator.
- ``run.sh`` of the timing unit with a single run name in an empty work folder fails, because its
  check of a wrong expected word needs the clean run's vectors. Give ``clean`` with it.
- With every channel disabled, the filter bank sends no frame, so a channel enabled again keeps
  its old carrier estimates. The interface states this and tells the host to use a datapath
  reset to move the only enabled channel.
- The mode-write bound is 2.41 ms, set by the slowest preamble (Miller-8 at 40 kHz). A write that
  noise holds off can take that long at any link frequency. The 0.14% of writes that waited more
  than 40 us in Miller-4 at 250 kHz in carrier alone, and 3.9 ms in Miller-4 at 40 kHz at a noise
  RMS of 1.0, were measured on the model before the bound was added, not again after it.
- The 22-cycle record latency that places the power window was read from a probe of the chip in
  three runs (20.5 to 22.4 cycles on an idle link). It depends on the phase of ``host_clk``, so
  the window can open early or late by up to about one host-clock period.
