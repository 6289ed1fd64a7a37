Mutant draws
============

The first mutant run was made on commit b64c970, before the review fixes, with
``signoff run signoff/edgerton_rx.toml --only mutants -j 4``. It took 12 minutes.
The bench caught 23 of the 30 mutants drawn over all modules (26 needed) and 15 of the
20 in control logic (14 needed), so the control set passed and the general set did not.
A second run on commit 93b7fed, after the review fixes, drew a slightly different set
and again caught 23 of 30 and 17 of 20.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 3 (all): rtl/channel_unit.sv:242: ... 'value > 17'sd32767' ...
   note: survivor 13 (all): rtl/pfb_twiddle.sv:126: bit 8 of ... '36'sd8192 + product' inverted
   note: survivor 15 (all): rtl/lib/sync_2ff.sv:12: ... u_wr_to_rd.q is never reset
   note: survivor 24 (all): rtl/cordic_rotate.sv:39: ... load stuck at 0 ...
   note: survivor 26 (all): rtl/cordic_vector.sv:56: ... x_shifted[0] stuck at 1 ...

The survivors fall into three groups. Precision bits of the FFT rounding and the two
CORDICs move a channel sample by an LSB or so and never change a decoded bit, so no
reply-level check sees them. The unreset synchronizer stage, the ADC FIFO's full flag
(which never fills, because the filter always reads) and bit 13 of a 16-bit counter
are not reachable by a short pin-level test. The rest are decoder choices that a
pin-level test can reach: a reply's first step arriving while an unfinished reply
still holds the channel (a channel disabled in mid-reply), and saturation of the
channel unit's carrier-free value. These get directed checks in the bench.

The config run then gained a sequence that cuts the first reply on ten channels by
moving them between bins and holds the host link low, so that each channel needs both
of its survivor slots. With it the bench caught the slot-pointer mutant and the
last-step round-robin mutant (a 35-bit record with a bad CRC and a clear time of
20,561 cycles), and the third draw passed both bars. Saturation of the carrier-free
value stays uncaught, because inside the interface's signal model (a constant carrier
and a tag within the ADC range) that value cannot pass 16 bits, so no outcome at the
pins can be stated for it. A new survivor in the timing unit's PROJ0 enable
(``timing_unit.sv:220``) has not been analysed yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All (of 30)
     - Control (of 20)
     - Time
   * - first draw
     - b64c970
     - 23
     - 15
     - 12 min, 4 cores
   * - after the review fixes
     - 93b7fed
     - 23
     - 17
     - 22 min, 2 cores
   * - with the cut-reply sequence
     - 50b9ef3 and the new bench
     - 26
     - 17
     - 7 min, 6 cores
   * - ADC FIFO held full
     - 14dd08b
     - 26
     - 18
     - 9.5 min, 3 cores


The fourth run, on commit 14dd08b, was made with ``signoff run signoff/edgerton_rx.toml
--only bench,mutants -j 3``. Its survivors are those of the third run less the FIFO
flag. It proved the unreset synchronizer stage equivalent and set aside two mutants
(``coef_data`` in the filter never reset, and the BIST macro enable), which were
redrawn. Both sets pass.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 568 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 3 (all): rtl/channel_unit.sv:251: u_core.u_channel.error[14] stuck at 0 in 'value > 17'sd32767' ...
   note: survivor 12 (all): rtl/pfb_twiddle.sv:126: bit 8 of the value after '2'd2: imag_sum <= 36'sd8192 + product;' inverted, in the logic of u_core.u_fft.u_twiddle.out_real ...
   note: survivor 24 (all): rtl/cordic_rotate.sv:39: u_core.u_channel.u_rotate.load stuck at 0 as the condition of 'load ? z_in : z' ...
   note: survivor 26 (all): rtl/cordic_vector.sv:56: u_core.u_channel.u_vector.x_shifted[0] stuck at 1 in 'y_source + x_shifted' ...
   note: survivor 103 (control): rtl/timing_unit.sv:220: u_core.u_timing.input_channel[0] stuck at 0 in '!input_channel[0]' ...
   note: survivor 108 (control): rtl/host_registers.sv:195: u_core.u_host.u_registers.crc_errors[13] stuck at 0 ...

The full flag of the ADC FIFO (``wr_full`` stuck at 0) is now caught in the reset_core
run. The bench stops ``clk_core`` for 2 us as ``host_rx_ready`` rises after the core
reset, so 32 pairs reach a FIFO of eight before the core takes any. The interface now
says that the full FIFO keeps its eight oldest pairs, which is what the RTL does, and
the first-sample rule then still names the sample that the core must take first. With
the flag stuck, the write pointer laps the read pointer and the core's first sample is
a later one. On a scratch copy of the RTL with the flag tied to 0 the run fails with

.. code-block:: text

   ERROR at 602.695 us: first sample after the core reset is ramp sample 55 (edge at 598.706 us), allowed 31 to 33

Each other survivor was applied by hand to a scratch copy of the RTL and run through
the chip bench and the unit benches.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Survivor
     - Finding
     - Test that fails on it
   * - 3, carrier-free saturation
     - The compare ``value > 32767`` of a 17-bit value depends on bits 16 and 15
       alone, so bit 5 stuck at 0 changes nothing. The proof did not finish, and by
       reasoning the mutant is equivalent
     - none can. The channel unit bench passes on it, as it must
   * - 12, twiddle
     - The stuck bit flips ``out_real[8]`` in the cycle after the next element's third
       product, and the next FFT stage reads ``out_real`` only in the two cycles after
       ``out_valid``. With elements at least four cycles apart, which an assertion
       checks, no output can change
     - none can. The filter bank unit bench passes on it. A flipped bit 8 in either
       rounding sum itself is caught by the unit bench's new ``rounding`` case (19
       and 16 mismatches)
   * - 24, rotation angle never loaded
     - The rotation starts from the leftover angle of the previous sample, close to
       0, so the projection falls back to the quarter-turn axis, up to 1/8 turn off
       the tag. By our estimate that 3 dB loss costs no bit at the signal levels that
       the interface specifies
     - channel unit bench (``mixed``, ``restart`` and ``extremes``), not the chip bench
   * - 26, vectoring CORDIC
     - One LSB in a step of the axis angle
     - channel unit bench (every scenario), not the chip bench
   * - 103, PROJ0 enable
     - left for the timing unit's redesign, as before
     - none
   * - 108, bit 13 of ``CRC_ERRORS``
     - needs 8,192 bad replies. Even 17-bit FM0 replies at 250 kHz on all 16 channels
       take about 80 ms for that, many times the bench's budget
     - none

The sign-off count is made with the chip bench alone, so the general set keeps no
margin (26 of 26 needed). Two of its four survivors cannot be caught by any test, and
the other two are caught only by the channel unit bench.


With the replay at the pins
---------------------------

With the history and replay in the timing unit the draw changed, and the check caught 23 of 30
over all modules and 15 of 20 in control logic. Three of the seven general survivors were in the
timing unit, because every reply of the chip bench decoded the same with or without the replay.
We added a Miller-2 reply that only the replay decodes to the miller run, a reply with FM0 chip
sums between 2^14 and 2^15 to the strong run, and a reply on channel 15 of the mixed run that
starts with the other fifteen (see `Verification <../doc/verification.rst>`_). Each timing
survivor was first applied by hand to a scratch copy of the RTL and run through the chip bench.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - By hand
     - Sign-off's check
   * - hand-back's pilot-count compare stuck at 0 (``timing_unit.sv:380``)
     - miller fails, channel 6's reply never arrives
     - caught by miller
   * - bit 14 of the live loop's half-bit value stuck at 0 (``timing_loop.sv:390``)
     - strong fails from a zero and from an all-ones start
     - caught by strong
   * - round-robin pick with ``served_last[3]`` inverted (``timing_replay.sv:55``)
     - not tried
     - caught by miller
   * - history row of channel 7 selected by channel 3's writes
       (``timing_state.sv:71``, bit 2 of the constant)
     - passes, see below. With channel 3 disabled around channel 7's reply, miller fails
     - survives, then caught by miller (see Channel 7's history row)

A first try at the half-bit mutant used a 128-bit FM0 reply at 250 kHz and amplitude 1300. It
failed the strong run on a scratch bench started from zeros, but the mutant check starts the
RTL from all ones and the run passed there. FM0 chip sums at 250 kHz spread too much with the
pattern for the bit to decide every preamble half-bit. An 8-bit reply at 80 kHz, with six or
seven samples a chip, fails the run from both starts at amplitudes of 560 to 640 and passes at
720, so we used 600. Below about 500 the reply is lost even on the correct RTL, because the chip
amplitude average still follows the strong reply before it.

The mutant check was then run with ``signoff run signoff/edgerton_rx.toml --only
bench,mutants -j 3`` on commit c2cb091.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 171 s
   OPEN  mutants      1 of 2 items passed, 716 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 20 (all): rtl/timing_state.sv:71: bit 2 of a constant inverted in 'read_channel == 4'(c)', in the logic of u_core.u_timing.u_state.g_row[7].history_row
   note: survivor 91 (control): rtl/timing_loop.sv:427: 'step[4] && chip_end' inverted ..., in the logic of u_core.u_timing.u_loop.pilot_zero
   note: survivor 100 (control): rtl/timing_state.sv:73: u_core.u_timing.u_state.g_row[12].fill_value[0] inverted
   note: survivor 109 (control): rtl/timing_unit.sv:212: u_core.u_timing.input_channel[0] stuck at 0 in '!input_channel[0]', in the logic of u_core.u_timing.port_men0

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All (of 30)
     - Control (of 20)
     - Time
   * - with the replay
     - 0ec31f7
     - 23
     - 15
     - not recorded
   * - history-decided reply, strong reply at 250 kHz
     - 53a5e74
     - 24
     - 17
     - 12.4 min, 3 cores
   * - strong reply at 80 kHz
     - c2cb091
     - 25
     - 17
     - 11.9 min, 3 cores

The general set is still one short of the bar (26). Its other four survivors are the older ones
above (carrier-free saturation, twiddle, two CORDIC bits). The channel 7 mutant makes channel 7's
history pointer and fill count step on channel 3's history writes instead of its own. Every chip
run that enables channel 7 also enables channel 3, so the pointer still steps once a frame, but
32 cycles before channel 7's own sample is written. We tried it by hand on a scratch copy of the
RTL with the miller run's channels 6 and 7 swapped between bins 29 and 31, so that the
history-decided reply lands on channel 7 (that run passes on the correct RTL and fails with the
replay disabled). With the RTL's assertions in, the run stops at the unit's hand-back check
(``hand-back sample is not the next after the engine's last`` at 1906.6 us). Without them, as
the mutant check runs the RTL, the run passes, so the changed replay still decodes the reply.
The assertion is thus the only check that sees this mutant, and the mutant check does not count
assertions. The unit bench's clean, miller and replay_16 runs, which enable channels 3 and 7,
pass on it. A chip run that enables channel 7 but not channel 3 would stop channel 7's history
altogether, but none of the twelve does, and we have not added one.

Of the control survivors, the inverted ``step[4] && chip_end`` in the logic of ``pilot_zero``
and the fill count's bit 0 on channel 12 were not analysed. For the fill count, the request
compare is against 96, which is even, so swapping 2k and 2k+1 does not change it, and we expect
only the saturation at 112 to differ. The PROJ0 enable term is the same survivor as before.


Channel 7's history row
-----------------------

The channel 7 mutant needs a run in which channel 7 is enabled and channel 3 is not. The row
of channel 7 then never steps, so every sample of channel 7 is written to one lane, its fill
count stays where it was, and a replay on channel 7 reads back no pilot. In the miller run,
channels 6 and 7 now trade bins 29 and 31, so the history-decided reply is on channel 7, and
channel 3 is disabled from 1760 us to 2560 us, which covers that reply and none of channel 3's
own. The bench's cut of a channel now takes a length of its own, and plain runs take cuts.

On a scratch copy of the RTL with the mutant, run without assertions as the mutant check runs
it, the miller run fails with

.. code-block:: text

   ERROR at 5157.915 us: reply on channel 7 from sample 29400 to 39885 never arrived

With assertions it stops at ``replay engine not level at its hand-back sample`` (1866.6 us),
because the engine waits for a sample that the stalled pointer never reaches. The correct RTL
passes ``signoff run signoff/edgerton_rx.toml --only design,bench,faults -j 2`` on commit
0146d57 (bench 102 s, faults 126 s, with the planted zero-history fault now failing on channel
7). The mutant check then ran with ``--only bench,mutants -j 3`` on the same commit.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 188 s
   FAIL  mutants      2 of 3 items passed, 730 s
           fail pending/all: nothing fails under the pending row edgerton_rx:mutants:all: remove the row
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   note: survivor 94 (control): rtl/timing_replay.sv:55: u_core.u_timing.u_replay.served_last[3] inverted in 'served_last + 4'(turn)', ...

The only failure was the pending row, which is now removed. The draw is the same as on commit
c2cb091, and mutant 20 is caught by the miller run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All (of 30)
     - Control (of 20)
     - Time
   * - strong reply at 80 kHz
     - c2cb091
     - 25
     - 17
     - 11.9 min, 3 cores
   * - channel 7's reply with channel 3 idle
     - 0146d57
     - 26
     - 16
     - 12.2 min, 3 cores

The general set reaches its bar with no margin. Its survivors are the four older ones
(carrier-free saturation, twiddle, two CORDIC bits). The control set lost one catch: the
round-robin pick with ``served_last[3]`` inverted, which the miller run caught on commit
c2cb091, now survives. We did not reproduce it by hand. On scratch copies of the RTL, run
without assertions from the bench's own start, bit 3 inverted in the chosen channel alone
(so the engine serves channel c + 8 for a request on c) fails the miller run with the old and
the new case file alike (the history-decided reply never arrives). Bit 3 inverted in both the
pending index and the chosen channel (a round robin that starts from the other half) passes
with both files. The drawn mutant is probably narrower than either, one of the sixteen adders
of the unrolled loop, and which pick the old run relied on is not known. The control set still
passes (16 against 14 needed). The twelve runs took 19.1 s of
simulation in the mutant check's bench (sign-off's ``rtl_simulation_s``, 17.0 s on commit
c2cb091), with 5.2 s for miller in the bench run of commit 0146d57.


Release 1.1
-----------

Sign-off's mutant check on the 1.1 configuration (run mutants-eco, the patched copy with the
request expiry and its benches) caught 26 of 30 in all and 17 of 20 in control logic, in 17
minutes on 4 cores. Its survivors are the older ones (carrier-free compare, twiddle, two CORDIC
bits, the PROJ0 enable term) and the two in the logic that the expiry touches.

The round-robin survivor (``timing_replay.sv:57``) inverts ``served_last[3]`` in the adder of one
turn of the unrolled loop, turn 9. When the nearest pending channel lies exactly 9 after the last
served, the engine replays ``served_last + 1``, which did not ask, for 17 frames. On a hand copy
built as sign-off builds it, the same change in turn 4 fails the mixed run (channel 4) and in
turn 1 passes. In the timing model fed with the chip's projected samples, turn 9 changed a decode
in only one of the seeds and wave times tried, and never where the two request rules also differ.

The fill-count survivor (``g_row[12].fill_value[0]``) is wider than the reason given above. The
inverted bit also feeds the increment, the compare with 112 and the hold, so bit 0 toggles in
every cycle while the count holds, and the count moves by 2, 1 or 0 a sample with the parity of
the cycle in which the sample arrives. A hand copy that inverts the bit without the toggle fails
the new mixed run. The drawn mutant survives because channel 12's count happens to be 96 or more
when its reply asks. A search over wave times from 640 to 800 us found no stimulus that keeps the
difference between the two rules and catches either mutant, so both stay survivors and are
listed in ``signoff/pending``.

The bench was then changed to keep 1.0's mixed run whole and to run the wave of seed 101, with
channel n on bin 2n + 1, as its second part. In release run release-3 the check caught 26 of 30
and 16 of 20 in control logic. The control survivors are now those of release 1.0 (91, 94, 100
and 109): the pilot-zero condition of ``timing_loop.sv:427``, which the traded-bin wave of seed 9
had caught, survives again. No run aimed at it has been added yet.


Release 1.2
-----------

Sign-off's mutant check on the sources of release 1.2, with the three receive-path fixes in
the RTL, caught 26 of 30 in all and 16 of 20 in control logic (run so-ci-final, the sources of
cf2afc0, in 28 minutes on 4 cores beside other runs, and the CI dry run of cf2afc0). The
survivors are those of release 1.1's release run, at the lines where the changed files now
hold them:

.. code-block:: text

   note: survivor 3 (all): rtl/channel_unit.sv:267: u_core.u_channel.error[14] stuck at 0 in 'value > 17'sd32767' ...
   note: survivor 13 (all): rtl/pfb_twiddle.sv:126: bit 8 of the value after '2'd2: imag_sum <= 36'sd8192 + product;' inverted ...
   note: survivor 26 (all): rtl/cordic_rotate.sv:39: u_core.u_channel.u_rotate.load stuck at 0 ...
   note: survivor 28 (all): rtl/cordic_vector.sv:56: u_core.u_channel.u_vector.x_shifted[0] stuck at 1 ...
   note: survivor 91 (control): rtl/timing_loop.sv:433: 'step[4] && chip_end' inverted ... u_core.u_timing.u_loop.pilot_zero
   note: survivor 94 (control): rtl/timing_replay.sv:55: u_core.u_timing.u_replay.served_last[3] inverted ...
   note: survivor 100 (control): rtl/timing_state.sv:74: u_core.u_timing.u_state.g_row[12].fill_value[0] inverted ...
   note: survivor 109 (control): rtl/timing_unit.sv:233: u_core.u_timing.input_channel[0] stuck at 0 ...

One mutant was drawn into the new logic, ``'idle || restart'`` stuck at 0 in the timing unit's
start state (``timing_unit.sv:458``), and the fm0 run caught it. The chip bench never stops the
receive path, writes a channel mode in carrier alone or sends a reply longer than 128 bits, so a
mutant of the channel unit's ``stopped`` flop, of the timing loop's tail mode or of the
mode-write bound would most likely survive it. The unit runs long_replies, stop, config_write and config_bound are the tests
of that logic.
