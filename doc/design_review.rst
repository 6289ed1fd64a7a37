Design review
=============

The plan was reviewed before any design work, against the requirements alone, by
working concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the design's own
hazards. Only faults that could be shown with a failing case were recorded. The plan
was then fixed, and the fixed plan went through a second review (S1 to S4). Every
fix below is in the `Specification <plan.rst>`_. A fault marked serious would have
broken a reply, a port rule or a sign-off limit.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 35 9 28 23

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One FM0 metric with every engine idle. The batch loaded its path metrics from
       STATE over the long bus after the metric entered the crossbar, so the decisions
       landed in cycle 9 (7 without the register slice), over the limit of 6.
     - serious
     - Path metrics are read at the grant, before the metric enters the crossbar.
       Crossbar entry to survivor bank write is now 4 cycles, counting both.
     - decoder assertion on every uncontended metric, live in every bench run
   * - R2
     - 16 replies end together. Four engines need 16 x (300 + 7) = 4,912 engine
       cycles, so the last record was ready near cycle 1,243, not 1,200.
     - serious
     - Traceback, CRC and write-back budgeted at 280 cycles. The clear time is stated
       as ceil(16/E) x 300 cycles for E engines.
     - ``FIGURE clear_cycles`` of the workload run (894 cycles with three engines),
       and the goal of 300 on ``bench_max_traceback_cycles`` in every run (at most
       153)
   * - R3
     - Equal path metrics and branch metrics of 0 and 40,000. A modulo-2^16 compare
       reads 40,000 as negative and keeps the wrong survivor.
     - serious
     - Branch metrics saturate to 13 bits, so the spread stays below 2^15 and the
       modulo compare is exact. The model is bit-accurate through this arithmetic.
     - strong run against the model, and the path-metric spread assertion
   * - R4
     - Taps read in ascending order. The word for samples n+1 and n+2 must be written
       by about cycle 77, but its slot still holds samples n-255 and n-254, which tap 7
       of branches 30 and 31 reads in cycle 127.
     - serious
     - Taps are read oldest first (tap 7 first), so every slot is read before it is
       rewritten.
     - filter assertion against writes to unread slots in every run, and the workload
       run's replies against the model
   * - R5
     - The channel and timing units read and write three STATE words per channel
       sample, 96 accesses a frame rather than 64.
     - minor
     - 96 fixed slots for those units and up to 40 for path metrics, which need about
       8 a frame.
     - STATE slot schedule assertion in every run
   * - R6
     - ``bist_start`` rises during the workload. The filter reads COEF in 128 of 136
       cycles, so an A_BIST_EN edge meets an access, which the datasheet forbids.
       March C- leaves COEF at zero and host writes during BIST are lost.
     - serious
     - BIST starts with a datapath reset, holds ``host_rx_ready`` low and keeps the
       macros idle in the cycle before and after A_BIST_EN changes. Afterwards the
       coefficients are marked invalid until the host reloads them.
     - bist run (BIST in mid-traffic, reload, replies checked) and the A_BIST_EN
       assertion
   * - R7
     - The host holds ``host_tx_ready`` low for 20 us while 12 replies finish. The
       record FIFO fills, four engines hold records they cannot hand off, and a channel
       still receiving FM0 at 250 kHz loses its third metric.
     - serious
     - A traceback writes the decoded reply back into its survivor slot and the
       transmitter reads records from the banks, so no engine waits on the host. A
       reply that begins while both of its channel's slots are full is dropped and
       counted.
     - backpressure run with the drop counter checked, and the queue-overflow
       assertion
   * - R8
     - The last metric of channel 6 goes to engine 0 in cycle 1 and engine 1 starts the
       traceback in cycle 2. It reads the bank before engine 0's decisions land in
       cycle 5, so a clean reply fails its CRC.
     - serious
     - The engine that runs a reply's last step goes straight on to its traceback from
       the end state it holds.
     - strong run (one channel, idle engines) against the model, and the assertion
       that a traceback's first read follows the last decision write
   * - R9
     - A datapath reset in mid-traffic. The ADC FIFO kept taking samples while the logic
       behind it was in reset, resetting its read pointer alone would show 13 entries
       in an 8-entry FIFO, and COEF writes were taken during the reset.
     - serious
     - The reset level crosses into ``adc_clk`` and capture drops samples while it
       lasts. FIFO pointers are reset only by their own domain, and
       ``host_rx_ready`` stays low until the reset and the sweep end.
     - reset_datapath run with a sample and a host command in the first cycle after
       the reset ends
   * - R10
     - The VDDARRAY! stripes lie at each macro's far edge (45.5 um to 64.4 um in the
       64-word macros), and the Metal5 straps covered only the pin edge, so the array
       supply was open on all eight macros.
     - serious
     - Metal5 straps cross both supply groups of every macro and go up to TopMetal1.
     - early sign-off run after the floorplan, and the grid, drop and LVS checks of
       the first full run, which has not been made yet
   * - R11
     - The locked ceiling of 64,000 cells allows a netlist three times the planned
       32,000.
     - minor
     - None. The ceiling is twice the estimate on purpose, because synthesis settings
       alone move the count by half. ``NUM_ENGINES`` sets the real size, and the
       synthesized chip has 58,499 cells.
     - cell count by unit in the record of every synthesis (runs synth-e3 and
       synth-e3-units)
   * - R12
     - 5,500 FFT cells of about 20 um2 fill 71% of a 200 um band (76% with the pin-edge
       flops), while the timing band sat at 19%.
     - minor
     - The FFT band is about 300 um and the timing band about 515 um in the planned
       core, 389 um and 668 um in the core as built.
     - CI flow through placement, with band density from the floorplan check (42% to
       51% in run place-2). Global routing has not been run yet

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 35 9 28 23

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Three engines, 15 channels end replies together, and channel 15, last in
       round-robin order, still receives FM0 at 250 kHz. The 15 tracebacks take five
       rounds (about 1,400 cycles) while channel 15 sends a metric every 544 cycles,
       and its third metric finds both queue entries full.
     - serious
     - The allocator grants ordinary metrics before flagged last steps, so an ordinary
       metric waits about one traceback, under 544 cycles.
     - the decoder's priority_e3 unit run (three engines, a metric every 272 cycles),
       which loses a metric without the fix, the mixed run and the no-overflow
       assertion. At a real tag's rate and with tracebacks of about 150 cycles a plain
       round robin would not overflow either
   * - S2
     - Power averaged over the whole workload run hardly sees the tracebacks (0.4% of
       a 2 ms run), so grid sizing, IR drop and current density would pass on too low
       a current.
     - serious
     - The power window is the stretch of the workload run in which the engines trace
       back together, from the end of the first traceback to the start of the last,
       while the filter processes full-scale noise. The bench prints its start and end
       as ``FIGURE`` lines, and the sign-off power window uses them.
     - workload run, ``make power-window`` (two or more engines trace back in 95.9% of
       the window), and the sign-off power, IR-drop and current-density checks
   * - S3
     - BIST overwrote unsent replies, which the host then received as valid records,
       and the transmitter could read a bank next to an A_BIST_EN change. A host
       datapath reset had the same gap.
     - serious
     - Before BIST or a datapath reset takes the banks, record reads stop, unsent
       records are discarded and counted (``RECORDS_DISCARDED``), and a record partly
       sent is finished with zero data and the aborted bit.
     - bist and reset_datapath runs, and the A_BIST_EN assertion
   * - S4
     - A reply ending in state S2 on a channel. STATE's path metrics are cleared only
       by a reset and only last steps were flagged, so the next reply started from the
       old metrics and decoded its first bit wrongly without any noise.
     - serious
     - The first step of a reply is flagged too, and the engine then starts from fixed
       metrics (0 for the known state after the preamble, -8192 for the others)
       instead of STATE.
     - the decoder's restart_e3 unit run, which decodes the second reply wrongly
       without the fix, and the fm0, miller and backpressure runs (two replies on a
       channel)

Several suspicions could not be shown as faults, and the plan was tightened for them
anyway. The timing unit's history was too short for a 40 kHz Miller-8 bit, so
correlations now accumulate as samples arrive. PROJ and COEF are never reset, so no PROJ
word is read before it is written after a reset, and the receive path stays disabled
until COEF is loaded. The ADC's falling-edge flops lead their chain segment. A reply
longer than 128 steps is cut and flagged. The sign-off utilization counts the monitor
square, so our own script measures the 52%. Back-to-back macros keep the gap that DRC
needs. A 10 pF load on inputs was not a fault, because the port load applies only to
outputs.


Changes after the plan
----------------------

Building the design changed the architecture in seven places. Each change is listed
with the case that was checked for it, and the plan was updated to match.

.. list-table:: Changes after the plan
   :header-rows: 1
   :widths: 5 35 9 28 23

   * -
     - Case checked
     - Severity
     - Decision
     - Covered by
   * - C1
     - Three engines and the size. The whole chip synthesized by unit comes to 59,185
       cells with three engines, 62,255 with four and 65,410 with five, against the
       planned 32,000. In the planned 1,560 um core the netlist would fill about 76%.
     - serious
     - ``NUM_ENGINES`` is 3, the count nearest 32,000. The core is sized again at 52%
       from the scan netlist (1,883 um, die 2,605 um), and again after the timing
       history (1,958 um, die 2,681 um). The clear bound for three
       engines is 1,800 cycles.
     - runs synth-e3-units and place-2 (52.6%), the workload run (894 cycles) and the
       decoder's end16_e3 unit run (907)
   * - C2
     - PROJ without history. Nothing read the projected samples back, and writing them
       cost 16 writes a frame. A read-back confirmation of the preamble in the model
       raised FM0 at 250 kHz from 220 to at most 225 of 240 replies at 0.34 noise and
       gave 1 to 5 false replies in 2 s of noise.
     - minor
     - Superseded by the sample history. PROJ first held only three loop-state words
       a channel (words 28 to 30), which departed from the requirements' list of what
       the SRAMs hold. It now also holds 112 projected samples a channel (words 0 to
       27), which the replay engine reads back, so the departure is closed. Row H7 of
       the review of the history and replay covers the history's layout and fill.
     - the lane-level access check of the timing unit bench (row H7), which fails on
       any PROJ access to a word or lane not written since the last ``clear``
   * - C3
     - Decoder path to STATE. The first placement found -1.77 ns on the path from the
       metric queues to the crossbar's STATE address. With a register slice in the
       STATE port one uncontended metric enters the crossbar at G+5 and its decision
       is written at G+8.
     - minor
     - STATE requests from the decoder pass a register slice with a registered grant.
       Crossbar entry to survivor write is 4 cycles against the limit of 6. The store
       after a reply's last step is skipped, because the next reply starts from fixed
       metrics.
     - the decoder's 6-cycle assertion in every run, and the decoder's restart_e3
       unit run
   * - C4
     - Records in the survivor slot. Data word i of a 128-step reply lands on slot
       word 11+i, which holds steps 88+8i to 95+8i. These lie at or above step 32i
       for every i up to 3, so a data word only overwrites decisions already read.
     - minor
     - Data words go to slot words 11 to 14 during the traceback and the status word
       to word 15 last, so no engine holds a whole reply.
     - the decoder's slot assertion in every run, seen to fire on data words written
       40 steps early in the end16_e3 unit run
   * - C5
     - Reads during a datapath reset. A read of ``STATUS`` sent right behind a
       ``CONTROL[1]`` write was held, like every command, until ``clear`` fell (73
       core cycles after the write in a chip-level run), so it returned bit 2 clear
       and never showed the reset under way.
     - minor
     - While ``clear`` is high the core answers reads at once. The first write or
       unknown opcode waits with every command behind it until ``clear`` falls.
     - host link unit bench, whose read during ``clear`` must be answered within 200
       ``host_clk`` cycles with bit 2 set, and fails on the earlier logic
   * - C6
     - Test bypass of the reset synchronizers. Synthesis built ``test_mode ? rst_n :
       stage2`` with a consensus term of the pin and the synchronized reset, so the
       raw pin reached every core flop's reset in functional mode too, which case
       analysis on ``test_mode`` cannot remove.
     - major
     - The bypass is the kit's ``sg13g2_mux2_1`` instance in ``reset_sync``, which
       synthesis keeps as drawn.
     - sign-off's crossing check, which failed the reset scheme in sign-off run
       full-1 and passes in full-3 (commit 4f9a65f); the reset_core run, which raises
       ``test_mode`` during a reset and fails on a bypass that releases the reset
   * - C7
     - Replay requests raised in noise. In release 1.0 a pending request waited for the
       engine whatever its pilot count did next, so with noise on all 16 channels the
       engine was busy 60% of the time in FM0 and 99.9% in Miller-2 at 250 kHz, and a
       reply on one channel among 15 of noise decoded 651 of 720 Miller-2 replies
       against 683 alone.
     - serious
     - Release 1.1, as an ECO: a pending request expires at a write-back of its channel
       that leaves the pilot count below ``REPLAY_PILOT`` (two cells, no flop). Busy
       44% and 93%, 670 of 720 Miller-2 replies in the same case. Its own review is
       below (rows E1 to E8).
     - the timing unit's replay_busy run, the run record Replay requests that expire
       with their pilot count, and sign-off of the 1.1 configuration


Review of the timing unit's history and replay
----------------------------------------------

The specification of the timing unit's sample history and replay engine went through the same
kind of review before its model and RTL were written. The figures assume all 16 channels
deliver samples. The fixes are in `Timing unit <timing.rst>`_.

.. list-table:: Review of the history and replay
   :header-rows: 1
   :widths: 5 35 9 28 23

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Hand-back on channel 4, FM0 at 250 kHz. Sample N came after pass 2 had reached N-1,
       read state words about 15 samples stale, and had its write-back replaced by the
       engine's state after N-1, so N never entered the loop and the phase ended half a chip
       short. A hand-back between cycles 1 and 14 of a sample skipped that sample as well.
     - serious
     - The hand-back sample takes the engine's state in cycle 6 in place of the state read
       from PROJ and then runs and writes back as usual. The live loop is never frozen, so
       the state it replaces is always the one after the previous sample.
     - the exactly-once assertion in every unit run, the hand-back count in
       ``check_replay.py`` (every unit run), and the replay_handback unit run
   * - H2
     - A replay dropped at FM0 250 kHz because pass 2 found the preamble first. The live
       loop had been frozen for 14.5 samples, resumed 0.25 chip off with 7 half-bits missing,
       and lost a reply it would have found alone.
     - serious
     - The live loop keeps its own slots and accesses through a replay. A dropped replay
       leaves the live state as it is.
     - the replay_drop unit run, and the mixed run of the chip testbench (14 replays
       dropped in the model)
   * - H3
     - Miller-8 at 40 kHz. The history holds 1.12 half-bits, so a pass 2 restarted from zero
       can count at most 13 - ``REPLAY_PILOT`` pilot half-bits against 14 needed, and every
       reply with a replay was lost. Miller-4 at 40 kHz and Miller-2 failed the same way.
     - serious
     - A replay is asked for only when a half-bit is at most 4 samples (FM0 from 126 kHz,
       Miller-2 at 250 kHz), and its state is taken only when its pilot count is at least 2
       above the live one. Seeding the timing alone was measured and lost replies.
     - the replay_slow unit run (no request pending in any cycle), and the 40 kHz and
       Miller-4 rows of the decode rates
   * - H4
     - 16 simultaneous replies at 250 kHz. One engine whose requests were dropped while busy
       served at most 2 of 16 FM0 and 7 of 16 Miller-2 replies, and a channel that tracked
       well never asked again.
     - serious
     - Requests set a pending mask served round robin. One replay takes 17 samples of its
       channel, so 1 FM0 and 5 Miller-2 replies of 16 get theirs in time. The others are
       searched by the live loop alone, which decodes as the unit without history did.
     - the replay_16 unit run, whose stated hand-backs do not hold and are listed
       (1 FM0 and 1 Miller-2 of 16 each, against 1 and 5), and the chip testbench's
       mixed run (16 FM0 replies at 250 kHz starting together)
   * - H5
     - 4 samples a frame. Pass 2 ran one engine sample per live arrival and took 65 us, past
       the FM0 window. With one sample a frame it never caught up and held the engine until
       a ``clear``.
     - serious
     - The engine issues a sample every 8 cycles on its own count and reads words in free
       PROJ cycles. The hand-back is the 17th sample of the channel after the start, derived
       from the engine's worst case, and an engine that is not level with it by then is
       dropped (time-out).
     - the replay_sparse unit run with ``+jitter``, and the time-out assertion in
       every unit run
   * - H6
     - Utilization. 2,100 more cells at 22.2 um2 gave 53.9% against 52%, and the plan did
       not re-size.
     - serious
     - The die outline is fixed, so it is not grown. The unit synthesizes to 16,668 cells,
       and the placed chip measures 56.6%, inside the 5 points that the floorplan check
       allows. The figure is reported in the specification.
     - the floorplan check, which passes on run place-replay
   * - H7
     - ``REPLAY_DEPTH`` of 64 with the write pointer at 50 at a ``clear`` and 70 samples
       since. Pass 1 read positions 12 to 49, written before the ``clear``.
     - minor
     - Both passes start at the write pointer minus ``REPLAY_DEPTH`` (96), and a request
       needs a fill count of at least that.
     - the lane-level access check in every unit run (seen to fail on an engine that
       uses lanes not yet written), and the replay_fill and replay_reset unit runs
   * - H8
     - The size ceiling of 64,000 cells was cited from nowhere.
     - minor
     - The figure is the specification's limit of 64,000 cells, and sign-off's size check
       allows 1.5 times that.
     - sign-off's size check

Building the unit added one rule. In the chip testbench's miller run a hand-back during the
pilot took the engine's state for a pilot count only one higher, the live loop then missed the
preamble and found a false one in the data. The engine's count must now be at least 2 higher,
and the run passes.

The suspicions that could not be shown as faults were handled as follows. The third state
write of a sample is taken from the write buffer before the next sample loads it, which the
unit's assertion checks. Every PROJ output is gated off while ``clear`` is high, and ``clear``
empties the write buffer. The capture range was measured at -10% and +10% and is not met at
250 kHz, which stays open. Requests raised in noise do take the engine, and the rate is
stated. The engine takes its channel's configuration from the registers when it starts, and
the cycle 6 choice among the live state, the engine's state and a fresh start is in the
synthesized count.


Review of the request expiry
----------------------------

The change of release 1.1 went through the same kind of review before its RTL was written. The
reviewer got the requirements, the timing unit's specification with the change, and a page
describing the change, and worked the cases below through the written rules. No case lost a
reply or corrupted a state. The fixes are in `Timing unit <timing.rst>`_.

.. list-table:: Review of the request expiry
   :header-rows: 1
   :widths: 5 35 9 28 23

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Miller-2 on one channel whose count slips while it is served. The text said
       that the expiry never acts on a channel alone, and it left open which count the
       hand-back sample's request compares with when the engine's state is taken.
     - minor
     - A served channel asks for nothing until its hand-back sample, whose count before
       the sample is that of the state chosen in cycle 6. With a free engine a request
       is taken before the channel's next write-back, so the expiry acts only on a
       channel that waits. The single-reply rates were measured again with the expiry
       (681, 683 and 698 of 720, as in 1.0).
     - the model's design sets with the expiry (run record Replay requests that expire
       with their pilot count), and every unit run, which matches the model's replay
       counts and words
   * - E2
     - replay_16 after a long stretch of noise. Worked through the rules, the hand-backs
       before the preambles end range over 1 to 2 FM0 and 4 to 6 Miller-2 with the time
       of the first take, so the stated 1 and 5 was not what the rules give, and the
       text gave two causes for the shortfall of 1 and 1 listed in 1.0.
     - minor
     - The run now checks the model's count for its stimulus (1 FM0 and 6 Miller-2,
       with either rule) over replays taken on a reply's pilot. The 1.0 shortfall came
       from ``check_replay.py``, whose pattern missed the padded ``kept`` lines.
     - the replay_16 unit run
   * - E3
     - replay_fill. A Miller-2 reply that starts 40 samples after its channel is enabled
       reaches a pilot count of 4 after its fill count has reached 96, and then asks as
       usual, so "no request" could not hold.
     - minor
     - The outcome is now no request below a fill count of 96, which every unit run
       checks on each take. The stated rule was corrected, not the design.
     - the replay_fill unit run and the take check of every unit run
   * - E4
     - A replay taken at a fill count of 96 to 98 after a ``clear``, with the write
       pointer's lane not 0. The lanes of its first word below the start lane were not
       written since the ``clear``. The replay does not use them, but the specification
       named unused lanes only in the last word.
     - minor
     - The history layout now states that the lanes below the start lane of the first
       word are not used. This is release 1.0 text, and no unit run takes a replay in
       that window yet.
     - open: no run covers it
   * - E5
     - The engine takes its configuration from the registers at the take, while the live
       loop keeps the one under which its pilot began. A register change while a request
       is pending could run the passes under another encoding.
     - note
     - The engine now takes the configuration that the channel's live loop holds, and a
       new encoding or link frequency restarts the live search and drops its replay
       (Timing unit, section Configuration changes).
     - the config_write unit run, whose channel 5 restarts while it is served
   * - E6
     - The order within one cycle of a take and a ``clear`` or a falling enable of the
       channel taken was not stated.
     - note
     - ``clear`` wins over the take. A falling enable in the cycle of the take drops the
       replay in the next cycle, so the engine is not held.
     - the replay_reset unit run, which does not reach that cycle
   * - E7
     - The hand-back deadline assumes the channels' fixed order within a frame, which the
       unit's ports do not state.
     - note
     - The channel unit delivers the channels in a fixed order every 136 cycles, and the
       time-out assertion of every unit run holds the deadline.
     - the time-out assertion, and the replay_sparse run with ``+jitter``
   * - E8
     - The chip replay_16 row of the test table named a wave of 16 Miller-4 and Miller-2
       replies that the chip bench does not hold, and the Requests text cited a run record
       by its file name.
     - minor
     - Both corrected in the specification.
     - none needed
