RTL coverage by the bench
=========================

The sign-off command measures line and branch coverage over all twelve bench runs
together, and both must reach 90%. The first measurement was made on commit 42bac81 with
``signoff run signoff/edgerton_rx.toml --only coverage -j 2``, which took 37 s. Both bars
were already met:

.. code-block:: text

   lines pass 98.255 % (at least 90), 2196 of 2235 covered
   branches pass 97.258 % (at least 90), 993 of 1021 covered

So the work went into the 28 branches that no run reached. We sorted them by cause:
case arms for state codes that no machine uses, guards that other logic keeps from
firing, a memory fault that only the planted-fault check produces, and code that
legal inputs can reach but no run did. The first three kinds got written exclusions,
and the last got new stimulus where a pin-level check could follow it.

Bench changes
-------------

The strong run gained a second reply after the long 250 kHz one: eight bits of FM0 at
80 kHz on bin 24, driving the ADC about 6 dB into clipping. The filter bank smooths a
250 kHz reply too much for the channel's covariance to pass 2^27, even when the ADC
clips (a trial at 3,000 on bin 7 reached 2^27 - 4,097), and only the slower
full-scale reply takes the axis CORDIC into its largest block-scaling step. On bin 24
the clipping harmonics stay on bins 8 and 24, and the covariance's size does not
depend on where the chip's frames start. The record is checked against the model like
any other. The run grew from 880 us to 1,240 us of stimulus.

The core reset in mid-traffic (reset_core run) now raises ``test_mode`` for 1 us in the
middle of the reset. ``test_mode`` takes every reset straight from the pin, so the
outputs must keep their reset levels throughout, and the window is longer than a STATE
sweep, so a domain released early would raise ``host_rx_ready``. This check was seen to
fail on copies of the RTL whose reset synchronizer releases its reset under
``test_mode``, both in its earlier form and with the kit mux it has now:

.. code-block:: text

   ERROR at 509.856 us: outputs in reset with test_mode high: rx_ready 1 tx_valid 0 bist 00
   BENCH FAIL

The reset_datapath and bist runs used to let out 12 nibbles of a held record before
the reset, as the reset_core run still does. They now let out 4 and 20, so that the
abort finds data word 2 and the status word on offer instead of data word 3. The first
case covers the zero fill of the words not yet read, the second the aborted bit set on
a status word that is already on offer. The existing checks on aborted records (a
prefix of the reply, then zeros, and the aborted bit) apply unchanged, and the check
that a record was under way now takes the number let out.

Exclusions
----------

The exclusions stand at the end of the sign-off configuration, each with its reason.

.. list-table::
   :header-rows: 1

   * - Module
     - Code
     - Why it cannot be reached
   * - pfb_twiddle
     - table rows 11 and 13
     - the twiddle power n3 (k1 + 2 k2) is never 11, 13, 27 or 29
   * - mbist, host_packer, record_reader, viterbi_engine
     - ``default`` arms
     - the state codes are not all used (6 of 8, 3 of 4, 6 of 8, 9 of 16)
   * - mbist
     - IDLE without ``running``
     - the sequencer's clock gate is closed then, unless ``test_mode`` or ``scan_en``
       holds it open for scan
   * - mbist
     - functional access during DRAIN
     - every functional macro enable is masked by its unit's clear, which rises as DRAIN
       begins
   * - mbist
     - compare mismatch
     - the memory models have no faults, and the planted stuck bit takes this arm in its
       own check
   * - host_registers
     - QUEUE_OVERFLOWS count
     - an overflow fails the decoder's assertion, and the queue depth covers the metric rate
   * - decoder
     - LONGEST_CLEAR saturation
     - 65,535 cycles without a break in finished replies, against about 36,000 cycles of
       tracebacks that 16 channels can give in that time

Results
-------

The final run was
``signoff run signoff/edgerton_rx.toml --only bench,coverage,mutants -j 2``, which took
18 minutes, and every check in it passed. The new stimulus reaches three branches that
no run reached before: the block-scaling step of the channel unit, and the zero fill and
late aborted bit of the record reader. In the meantime the reset synchronizer's bypass
became a kit mux cell, which coverage does not count, so its ``test_mode`` arm, a
fourth branch reached by the new reset_core run in the earlier measurements, left the
totals. The ``test_mode`` check passes on the new form. No other RTL changed, and the
mutant check kept the same four survivors over all modules and the same three in
control logic.

.. code-block:: text

   lines pass 99.187 % (at least 90), 2195 of 2213 covered
   branches pass 98.705 % (at least 90), 991 of 1004 covered
   all pass 86.667 % (at least 85), 26 of 30 caught
   control pass 85 % (at least 70), 17 of 20 caught

The bench's run time is the sum over the twelve runs in the simulator. The machine was
loaded by other jobs during the final run (load average 13 to 16 on 15 cores), so the
simulated time is the steadier figure. It grew by 362 us (2%), all in the strong run,
which comes to about 22.3 s at the speed of the first measurement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - lines
     - 98.255 % (2196 of 2235)
     - 99.187 % (2195 of 2213)
   * - branches
     - 97.258 % (993 of 1021)
     - 98.705 % (991 of 1004)
   * - mutants caught, all
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - simulated time, 12 runs
     - 16.90 ms
     - 17.27 ms
   * - bench run time, 12 runs
     - 21.8 s
     - 28.7 s (loaded machine)

Still missed
------------

Thirteen branches remain, none excluded, because legal inputs can reach them:

* The filter's output saturation (``pfb_filter.sv:366`` and ``368``). With the
  prototype's coefficients no branch sum of 12-bit samples passes 71,427, below the
  limit of 131,071, but the host may load a set of larger gain. No result at the pins
  would tell a saturated branch from a wrapped one, so no run does this.
* Contention in the decoder: a decision write refused in favour of another engine
  (``decoder_xbar.sv:368``), an engine held in STEP_END by its decision write or its
  path-metric store (``viterbi_engine.sv:269``), two engines finishing in one cycle
  (``viterbi_engine.sv:287``) and the record packer waiting for the reader's next word
  (``host_packer.sv:83``). Each needs two engines, or an engine and the reader, to meet
  on one bank or one STATE slot in one cycle, which no run arranges from the pins.
* The record reader's discard of a record whose status is being read, and its abort
  while a later data word is fetched (``record_reader.sv:122`` and ``124``). Both need
  the reset within the four cycles of a bank read while records flow.
* The timing unit's 13-bit metric saturation (``timing_unit.sv:595`` and ``597``). The
  half-bit values are shifted by the tracked amplitude, so a metric saturates only when
  the signal rises far above that amplitude within a few chips, which a reply of
  constant amplitude does not do.
* The timing unit's sample counts at 15 and its chip magnitude limit
  (``timing_unit.sv:656``, ``659`` and ``681``). A half-chip holds about 7 samples at the
  lowest supported link frequency, so these need a CHANNEL_CONFIG below 40 kHz.

The test of ``test_mode`` has not been run on the netlists, because gate-level
simulation was not part of this run.
