Edgerton-RX specification
=========================

Edgerton-RX is the receive chip of a fixed dock-door RFID portal reader. An ADC on the
board delivers complex baseband at 16 MS/s with 12-bit I and Q. The chip splits it into
32 channels on the 500 kHz reader raster, follows up to 16 of them, decodes each tag
reply with shared Viterbi engines and sends every reply with its CRC status to the
host over a 4-bit link. The host loads the filter coefficients, the channel map and
each channel's mode over the same link. The ADC, the local oscillator and the
transmitters stay on the board.

The chip is built in IHP SG13G2 as one flat level, ``edgerton_rx``, with a 57-pad
ring, eight single-port SRAMs and about 66,400 standard cells with three Viterbi
engines. We keep it flat because a whole layout takes minutes at this size, and a
hardened core would only add an interface budget, a split of the IR-drop limit and
abstract views. What is seen at the pins and registers is specified in
`Interface <interface.rst>`_, and the figures measured so far are in the README.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 14

   * - Clock
     - Source
     - Frequency
     - Period
   * - ``clk_core``
     - pad in the middle of the south side
     - 136 MHz
     - 7.352 ns
   * - ``adc_clk``
     - forwarded by the ADC, west side
     - 16 MHz, both edges
     - 62.5 ns
   * - ``host_clk``
     - board clock shared with the host, south side
     - 50 MHz
     - 20 ns

The clocks are asynchronous to each other, and there are no divided or generated
clocks inside the chip. ADC samples reach the core through an 8-entry Gray-pointer
FIFO, and host commands and records cross through two more. Single-bit controls use
two-flop synchronizers. Slower work in the core runs on ``clk_core`` with enables.

``rst_n`` asserts asynchronously in all three domains, and each domain releases it
through its own reset synchronizer, so a domain whose clock is stopped stays in
reset. The host can also issue a datapath reset, which clears the receive path and
keeps the host link, the registers and the coefficients. BIST holds the receive path
in the same datapath reset while it runs. After every core or datapath reset a
64-cycle sweep clears STATE. The port rules that follow from this, and the first
sample and nibble taken after each reset, are in `Interface <interface.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 32

   * - Mode
     - Clocks
     - Held by case analysis
     - Purpose
   * - func
     - all three at their rates
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal receive
   * - shift
     - all three at 40 ns from one tester waveform
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift at 25 MHz
   * - bist
     - all three at their rates
     - ``test_mode`` = 0, ``scan_en`` = 0
     - memory BIST at 136 MHz, receive path in datapath reset


Data path
---------

Sixteen ADC samples take exactly 1 us, which is 136 core cycles. This frame is the
schedule of the whole receive path. Because ``adc_clk`` and ``clk_core`` are
asynchronous, a frame's work must end within 128 cycles, and the 8 spare cycles
(6%) absorb any offset between the two crystals many times over. The spare cycles
are also the ones in which the host's coefficient writes reach COEF.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Unit
     - Work in one frame
     - Core cycles
     - Cells
   * - ADC capture
     - 16 I/Q pairs into the FIFO (``adc_clk``)
     -
     - 1,001
   * - polyphase filter
     - 32 branches of 8 taps, 512 real multiply-accumulates on four 12x16
       multipliers
     - 128 of 136
     - 6,424
   * - FFT
     - 32-point transform, (-1)^k on odd frames, selection of up to 16 bins
     - 128, pipelined behind the filter
     - 10,392
   * - channel unit
     - 16 channel samples, 8 cycles each, 6 of them with a STATE access
     - 128 of 136
     - 7,267
   * - STATE port
     - channel unit's slots, the decoder's register slice, the sweep
     -
     - 475
   * - timing unit
     - 16 projected samples into the history, preamble search, a replay engine
       with its own chip loop, branch metrics
     - one sample per 8 cycles
     - 16,483 (8,264 without the history and replay)
   * - decoder
     - 16 queues of 2 metric words, one 16-way pick a cycle, crossbar, three
       engines (add-compare-select, traceback, CRC-16)
     -
     - 17,996
   * - host link
     - nibble receiver and transmitter, registers, statistics
     -
     - 4,973
   * - memory BIST
     - March C- over all eight macros
     -
     - 1,208
   * - resets, synchronizers, pad glue, SRAM wrappers
     -
     -
     - 703

The cell counts come from the chip of commit 3f46f0b synthesized with its modules
kept and three engines, 66,922 in all, as the cell account records them. The channel
unit no longer stores its constant and copied bits, and the timing unit holds its
history and replay engine, which took that unit from 8,264 to 16,483 cells.

The requirements put the chip at about 32,000 instances with four engines, and we were
to set ``NUM_ENGINES`` (3 to 6 allowed), the parameter that moves the size most, to the
count that came nearest 32,000. The measured chip is about twice that estimate. Sign-off
counts 66,448 synthesized cells (every instance but the supply pads and SRAMs) and
63,108 without buffers and ties, against the specification's 64,000, and its size check
allows 1.5 times that. The requirements call the instance count an estimate until trial
synthesis, so the planned size is now the measured count with three engines, the fewest
that the requirements accept, and the difference from 32,000 is not a miss. Every engine count lay far above 32,000 even before the replay
engine (62,255 cells with four engines and 65,410 with five, runs synth-e4-units and
synth-e5-units), so ``NUM_ENGINES`` is 3. One engine costs about 3,000 cells. The
estimate was low mainly in the decoder's queues, which keep their metric words in flops,
the FFT's delay lines and slot registers, the timing unit's history pointers and second
chip loop, and the channel unit's 16-entry input buffer.

The flat netlist that the layout takes holds 66,409 standard cells, 13,887 of them
registers, beside the 57 pads and 8 SRAMs. Layout adds 18,662 cells to that, which the
cell account (run record "Cell account from synthesis to the routed chip") follows class
by class. For the layout of commit 3bf0dd6 on the 2,681 um die, which sign-off run
full-10 read, 66,409 synthesized cells became 81,423:

.. list-table:: Cells from synthesis to the routed chip (3bf0dd6 layout)
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cells
   * - synthesized standard cells
     - 66,409
   * - buffers of synthesis removed at the floorplan
     - -3,299
   * - inverters and ties removed by repair
     - -349
   * - ties, one for each reset-less register and SRAM pin, merged at placement
     - +2,432
   * - slew, load and fan-out buffers (scan enable, resets, enables)
     - +8,153
   * - setup-repair buffers
     - +2,880
   * - clock-tree buffers and inverters
     - +3,316
   * - hold cells
     - +1,869
   * - antenna diodes, lockup latches, scan tail gates
     - +12
   * - routed standard cells
     - 81,423

The ties come from the kit, whose only flip-flops have a reset pin, so every register
without a reset ties ``RESET_B`` high, and from the constant SRAM pins.

A frame moves through the units as a pipeline. The filter starts its 128-cycle read
sequence once the word with the frame's last sample is written, and the frame's 32
branch sums leave between cycles 21 and 145 of it, at least 4 cycles apart, because
the FFT takes one branch every 4 cycles. The FFT sends the selected channels as a
burst of 16 cycles, the first about 298 cycles after the frame's last sample. The
channel unit takes one channel sample every 8 cycles, so the burst's last projected
sample leaves 138 cycles after its first entered, and the timing unit works on each for
13 cycles. Every unit thus keeps to one frame of work in 128 of the 136 cycles, and
only the latency spans more than a frame.

The filter bank follows the structure of *Design and FPGA implementation of a
polyphase filter bank channelizer for UWB radio astronomy*, section 3 (Polyphase
filter bank): a prototype low-pass filter split into polyphase branches, followed by
a DFT across the branches. As in its section 4.1 the prototype is a Kaiser window
design with 16-bit fixed-point coefficients. Ours has 256 taps, 8 per branch, and
is 2x oversampled (32 bins, a new output every 16 samples), so the FFT output of
every odd frame is multiplied by (-1)^k to undo the circular shift that decimation
by half the bin count brings. Every cycle the filter reads one history word (two
complex samples, for two adjacent branches at the same tap) and one coefficient word
(the four coefficients of a quad of branches at one tap).
History is a 256-sample circular buffer with even words in HIST0 and odd words in
HIST1. About 15 samples arrive while a frame is filtered, so taps are read oldest
first (tap 7 first), and every slot has been read before the sample that replaces it
is written. The filter discards its output until 256 new samples have entered after a
reset. Number formats and scaling are in `Filter bank <filterbank.rst>`_.

The channel unit removes each channel's residual carrier, tracks the principal axis
of its I/Q scatter with a CORDIC and projects each sample onto that axis
(`Channel unit <channel.rst>`_). The timing unit recovers each tag's own link
frequency, finds the preamble and forms FM0 or Miller branch metrics
(`Timing unit <timing.rst>`_). At 1 MS/s a 250 kHz FM0 bit is 4 samples and a 40 kHz
Miller-8 bit is 200, so correlations accumulate as samples arrive. Every sample is
also kept in a 112-sample history of its channel in PROJ, and the unit reads the
stored pilot back to estimate a tag's link frequency and search it again when the
live loop sees a pilot begin. The loop state of every channel lives in PROJ beside
its history between samples. Replies carry up to 128 data bits. A longer
reply is cut after 128 trellis steps and flagged in its record.

The chip must decode every reply at the worst stated noise, a tag at twice the noise RMS
in its channel (0.34 in the timing unit's projected units). The 250 kHz cases do not
meet this yet. Over 240 replies a case the timing unit's model decodes FM0 at 250 kHz in
220 and Miller-2 at 250 kHz in 217 without the replay, although the same samples decode
every reply with the true chip timing. Most of those losses were missed preambles after
the loop slipped chips in the pilot at an offset of 5%. With the replay of the stored
pilot the final model (commit 35c5293) decodes 222, 227 and 237 of the same replies for
FM0, Miller-2 and Miller-4 at 250 kHz. Run once on a fresh set held out from the design
(replies 3000 to 3239) it decodes 233, 226 and 235. The 40 kHz cases decode every reply
in both sets. With the offset limit at 12.5%, 60 s of noise alone gave 2 false replies
at FM0 250 kHz and 1 at Miller-2 250 kHz, and the unit does not capture a link-frequency
offset of 10% at 250 kHz. These are open, and the cases are tabulated in `Timing unit
<timing.rst>`_ (section Verification).


Decoder scheduling
------------------

A metric word carries the four branch metrics of one trellis step, each saturated to
13 bits, with flags for the first and last step of a reply. Path metrics are 16 bits
and are compared modulo 2^16, which is exact while their spread stays below 2^15. The
largest spread that the decoder's model found over 2,300 replies is 24,574. The decoder is described in
`Decoder <decoder.rst>`_.

Each cycle the allocator picks one channel with a queued metric in round-robin order
and gives it to the lowest-numbered free engine. Ordinary metrics are picked before
flagged last steps, because a last step holds its engine for a whole traceback. At
the grant the channel's path metrics are requested from STATE, through a register
slice in the STATE port that answers with a registered grant, and the metric word
enters the crossbar together with them. On the first step of a reply the engine
ignores STATE and starts from 0 for the known state after the preamble and -8192 for the
other three. The engine runs one add-compare-select a cycle, writes the four decision
bits of each step into the survivor bank and stores the path metrics back into STATE.
A channel is not picked again until the STATE port has taken that store. The store
after a reply's last step is left out, because the next reply starts from the fixed
metrics and never reads it.
The engine that runs a reply's last step goes straight on to its traceback and CRC
check, so a traceback never starts before the last decisions are in the bank.

.. list-table:: Metric path when STATE is free in time (G is the pick)
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - G
     - allocator picks the channel and loads the STATE request
   * - G+1
     - the STATE port takes the request into its register slice
   * - G+2
     - the slice reads word 4c+3 of STATE
   * - G+3
     - macro output into the port's read register
   * - G+4
     - read data and the queue head taken into the crossbar input register
   * - G+5
     - crossbar entry, the metric moves to the engine input register
   * - G+6
     - add-compare-select
   * - G+7
     - decision write arbitrated into the bank write register, store requested
   * - G+8
     - masked write into the survivor bank

From crossbar entry (G+5) to the bank write (G+8) is 4 cycles counting both, against
the limit of 6, and an assertion in the crossbar checks it on every metric that was
never refused. The path-metric read over the long bus and through the slice puts
crossbar entry 5 cycles after the pick, and a request may wait up to 6 more cycles in
the slice while the channel unit holds STATE, which is outside the limit. The
traceback of a 128-step reply, with its CRC and the write-back, is budgeted at 280
cycles against the goal of 300. The decoder's unit testbench measures 146 to 156
cycles, and the chip testbench 152 in the workload run and 153 in the mixed run.

When 16 replies end together, E engines take ceil(16/E) rounds. A round is at most
280 cycles of traceback plus about 7 of the final batch, so the bound of
ceil(16/E) x 300 cycles holds with 13 cycles a round to spare. That is 1,800 cycles
for the three engines built, 1,200 for four and 900 for six. The bench reports the time as
``clear_cycles``. The decoder's unit testbench gives 629 cycles for four engines and
907 for three, and in the chip testbench the workload run clears its 16 replies in
894 cycles with three engines. The bench holds the workload run to 1,200 cycles, the
bound for four engines, as well.

Channel ``c`` uses survivor bank ``c`` mod 2 and owns 32 of its words (8 steps of 4
bits a word), which is two reply slots of 16 words. The traceback writes the decoded
reply and its status back into the slot it has read, and the host transmitter reads
the records from the banks in the order the tracebacks finished, so host
back-pressure never stalls an engine. A slot is free again once its record has been
sent, and a reply that begins while both slots still hold unsent records is dropped
and counted.

The queue depth of 2 follows from the metric rate. A channel produces at most one
metric every 544 cycles (a 250 kHz FM0 bit is 4 us). A queued ordinary metric waits
at most until one engine finishes its traceback, under 300 cycles, because ordinary
metrics go first. So a channel never has more than one metric waiting behind the one
being served. Were last steps picked first, three engines would take five rounds
(about 1,400 cycles) over 15 tracebacks, and a channel still receiving would find
both entries full at its third metric.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Instance
     - Macro
     - Holds
     - Organisation
     - Accesses per frame
   * - HIST0, HIST1
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - filter history
     - 2 complex samples (2 x 24 bits) a word
     - 64 reads and 4 writes each
   * - COEF
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - prototype coefficients
     - 4 x 16 bits a word, 256 in all
     - 128 reads, host writes in spare cycles
   * - STATE
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - channel state
     - 4 words a channel: carrier estimate, covariance, axis, path metrics
     - 96 fixed slots, up to 40 for path metrics
   * - PROJ0, PROJ1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - projected sample history and timing loop state
     - 32 words a channel: 112 samples in words 0 to 27 (4 a word), loop state in
       words 28 to 30
     - at most 8 accesses in 8 cycles on the port the two macros share: 3 state
       reads, a one-lane masked history write, 3 state writes, a replay read
   * - SURV0, SURV1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - decisions, then the decoded reply
     - 8 steps of 4 bits a word, 32 words a channel
     - a masked write a step, 16 reads and 5 writes a traceback, 5 reads a record

PROJ holds the projected sample history that the requirements list, 112 samples of
each channel in words 0 to 27 of its 32, written one 16-bit lane at a time with the bit
mask. The loop state stays in words 28 to 30, because STATE is full and the loop state
of 16 channels in flops cost about 4,500 cells more. The history and its replay are
specified in `Timing unit <timing.rst>`_.

Every macro sits behind a wrapper (``sram_64x64``, ``sram_256x64``, ``sram_256x32``)
that ties A_DLY to 1 and brings out the BIST port. The slow-corner clock-to-output of
these macros is about 5.2 ns of the 7.352 ns period, so read data goes straight into a
flop placed at the macro's pin edge. Contents are not reset. STATE is swept after a
reset, the filter waits for 256 new samples, the timing unit reads no PROJ word or
history sample it has not written since the reset, and the receive path stays disabled
until the host has loaded COEF.

The STATE budget per frame is as follows. The channel unit uses 6 of every 8 cycles
for its 16 channels (3 reads and 3 writes a channel sample), which is 96 slots in its
128 cycles. That leaves 32 free slots inside those cycles and 8 after them, 40 in
all, for the decoder. The decoder needs one read for each metric and one store for
each but a reply's last, and 16 channels at one metric per 544 cycles make about 8
accesses a frame, so the free
slots carry five times the load. The channel unit's requests are always served. The
decoder's requests cross the long bus into a register slice in the STATE port, which
uses the two free cycles of every slot (phases 4 and 5) and every cycle in which the
channel unit is idle. The order of every other shared resource is given
in `Interface <interface.rst>`_.


Ports and pads
--------------

The chip has 39 signal pads: the 12-bit ADC bus and its clock on the west side, the
12 host link pads on the east, and the clocks, reset, scan and BIST pins on the south.
With five VDD and five VSS core pads and four IOVDD and four IOVSS pads the ring
holds 57. Pin timing is in `Interface <interface.rst>`_, and the pad order of each
side in `Integration notes <integration.rst>`_. The ADC clock enters in the middle
of its data pads, because the data window is only 4 ns on either side of each edge.


Floorplan
---------

Utilization is the standard-cell area of the scan-inserted netlist plus the macro
area, over the core area less the monitor square. Our own script measures it,
because the sign-off figure counts the whole core.

.. list-table:: Size at 52% utilization
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells of the scan netlist at the floorplan (66,409 synthesized cells
       and their ties)
     - 1.415 mm2
   * - standard cells after placement and setup repair
     - 1.430 mm2
   * - 4 x 64x64 (784.48 x 64.36 um)
     - 0.202 mm2
   * - 2 x 256x64 (784.48 x 118.78 um)
     - 0.186 mm2
   * - 2 x 256x32 (416.64 x 118.78 um)
     - 0.099 mm2
   * - placed cells and macros
     - 1.917 mm2
   * - usable core at 52%
     - 3.687 mm2
   * - core side s, with 0.96 s^2 usable
     - 1,960 um, taken as 1,958 um
   * - monitor square, s / 5
     - 391.6 um
   * - die, with about 361 um a side for pads, bond pads and seal ring
     - 2,681 um

The core runs from 361.44 um to 2,319.36 um in x, which is 4,079 sites of 0.48 um, and
holds 518 rows of 3.78 um from 362.88 um to 2,320.92 um in y. On the placed design
(commit of the resized outline, run resize-1) the floorplan check measures 52.1%: cells
of 1.430 mm2 and macros of 0.487 mm2 over 3.680 mm2 of core less the monitor square.
The check allows 1 point either side of 52%.

The die was first sized at 2,605 um (core 1,883 um) for the netlist of the RTL freeze,
whose placed cells took 1.300 mm2 (52.6%). The timing unit's history and replay engine
then added about 8,000 cells, which filled that core to 56.3%, so the die was sized
again from the netlist above. The earlier sizing for the requirements' estimate of
32,000 cells gave a core of 1,560 um and a die of 2,280 um, which the synthesized
netlist would have filled to about 82%. The estimate was corrected to the measured
count: three Viterbi engines are the fewest that the requirements accept, and with them
and the history the flat netlist holds 66,409 cells, about twice the estimate.

The die area of 7,187,761 um2 lies inside the window of 7,086,244 to 7,290,000 um2
(2,662 to 2,700 um square) that the specification gives for 53% to 51%.

The die is not pad-limited. The I/O rows run from 320 um to 2,361 um on each side
(the 180 um corner cells inside a 140 um bond pad and seal ring margin), 2,041 um. The
pads of each stretch are spread evenly, so each pair of neighbours has filler between
them:

.. list-table:: Pad pitch on each side
   :header-rows: 1
   :widths: 30 30 40

   * - Side
     - Pads
     - Pitch
   * - west
     - 17
     - 120.1 um
   * - south
     - 18
     - 113.4 um
   * - east, up to the monitor square's southern edge (1,929.3 um)
     - 14
     - 114.9 um
   * - east, beside the monitor square
     - 2 (IO supply)
     - 215.8 um
   * - north, up to 1,929.3 um, the same distance as on the east side
     - 6
     - 268.2 um

All macros are unrotated (R0 with pins down, or MX with pins up) and face the logic
they serve. Metal1 to Metal4 are blocked over them and Metal5 runs east-west, so no
signal crosses a macro from south to north. The six 784 um macros form one column on
the west side, 40 um in from the core edge so that the ADC bus has a channel. Their
heights and the three bands add up to the core height exactly (257 um of 64-word
macros, 238 um of PROJ, 6 um of gaps and 1,457 um of bands). The two back-to-back
pairs keep 3 um between them for DRC. The bands share what the macros leave in the
planned proportion of 250 to 300 to 515.

.. list-table:: West column, from the south
   :header-rows: 1
   :widths: 40 20 40

   * - Block
     - Orientation
     - Faces
   * - HIST0 at the south edge
     - MX
     - the MAC band above
   * - MAC band, about 342 um
     -
     -
   * - HIST1
     - R0
     - the MAC band below
   * - COEF, back to back with HIST1
     - MX
     - the FFT and coefficient band above
   * - FFT and coefficient band, about 410 um
     -
     -
   * - STATE
     - R0
     - the FFT band and the channel unit below
   * - PROJ1, back to back with STATE
     - MX
     - the timing band above
   * - timing band, about 705 um
     -
     -
   * - PROJ0 at the north edge
     - R0
     - the timing band below

East of the column, past a 36 um channel, the channel unit sits in the south-east
next to the FFT band and STATE's pins. The decoder (queues, allocator, crossbar and
engines) fills a band of about 490 um (a quarter of the core height) in the east
part between SURV1 below it (MX) and SURV0 above it (R0). Both banks are centred
east of the column, so SURV0 reaches under the monitor square, and its top edge is
kept 40 um below the square. The host link sits along the east edge beside its
pads. Samples thus flow from the west pads through the filter in the south-west, then
east and north through the channel and timing units to the decoder and out on the
east side. The crossbar's path to STATE is the only long bus and has a register
slice. It carries the path-metric reads, which come before the metric enters the
crossbar, and the path-metric stores.

On the placed design of the resized outline (run resize-1) the cell density of every
band lies between 42% and 55%, the decoder band being the densest (47% to 54% on the
2,605 um die of 3f46f0b).

The monitor square is 391.6 um on a side at the northeast corner of the core. No core
metal crosses it, and no core supply pad sits in the northern fifth of the east side
or the eastern fifth of the north side. The floorplan check of the placed design of
run resize-1 found no instance and no supply shape inside it.


Power
-----

The limit is a static drop of 2% per rail at 1.25 times the workload's power. Static
drop is linear in current, so that is 2% / 1.25 = 1.6% at the workload's power, and
1.6% is the sign-off limit on each rail (19.2 mV at 1.20 V). Current density is held
to 70% of the technology LEF's DC limit at 1.25 times the workload's current, from
each pad to the cell rails.

The workload is the bench's sustained run with full-scale noise at the ADC and all 16
channels holding 250 kHz Miller-4 replies. Its power is averaged over the window in
which the engines trace back together, from the end of the first traceback to the start
of the last, while the filter processes full-scale noise, because over the whole run
tracebacks take only about 0.4% of the time. The bench prints the
window's start and end, and the sign-off configuration takes its power window from
them.

The grid was sized before synthesis for about 60 mW in the core, and the tables below
keep those estimates. On the routed layout of release 1.2 (commit cf2afc0, sign-off run
record-14) the workload draws 102.0 mW over that window, of which 18.9 mW is the clock,
and the static drop is 11.8 mV (0.983%) on VDD and 10.7 mV (0.896%) on VSS, under two
thirds of the limit, so the uniform straps stay. The worst current density at 1.25 times
is a cell's own Metal1 supply pin at 55.8% of the allowed current, and the worst grid
item a TopMetal1 strap at 31.7%.
Most of the drop lies in the TopMetal mesh and the ring: on the placed database,
halving the resistance of the rails or of the via stacks moved the worst drop by under
10%, and TopMetal straps twice as wide lowered it by a quarter, so wider straps are the
first change to make if the power grows (see the run record First power and IR drop).

.. list-table:: Drop budget per rail at the workload's power (estimate)
   :header-rows: 1
   :widths: 44 28 28

   * - Part
     - Budget
     - Estimate
   * - pads, stubs and core ring
     - 7 mV
     - 5.5 mV
   * - TopMetal mesh
     - 7 mV
     - 4.5 mV
   * - via stacks, Metal5 over the macros, Metal1 rails
     - 4 mV
     - 2 mV
   * - margin
     - 1.2 mV
     -
   * - total
     - 19.2 mV
     - 12 mV

The core ring is 10 um wide on TopMetal1 and TopMetal2 with a notch around the monitor
square, and each core supply pad joins it with a TopMetal stub 28 um wide. With one
pad of each rail per 1,250 um of ring on average, a pad that carries twice its share
(20 mA) sends 10 mA each way along 625 um of ring, which drops 4.5 mV on TopMetal2
(0.0145 ohm/sq) and 6.6 mV on TopMetal1 (0.021 ohm/sq).

For the mesh we use the drop at the centre of a square fed along its edge under a
uniform load, 0.074 x I x R, where R is the effective sheet resistance (the strap
layer's sheet resistance times pitch over width). TopMetal1 straps run north-south and
TopMetal2 straps east-west, each 2.2 um wide at a 75.6 um pitch, which gives 0.72 and
0.50 ohm/sq. With 50 mA and the load doubled to allow for the MAC band, the centre
drop is about 4.5 mV. The filter multipliers draw the most current and the nearest
feed is the west and south pairs, but the doubled load already covers them at this
pitch. The grid that the flow builds has uniform straps at this pitch, and they are
not made denser over the MAC band unless the first drop analysis asks for it.

Each SRAM has VDD! and VSS! on vertical Metal4 stripes near its pin edge and
VDDARRAY! at its far edge. Metal5 straps 2 um wide at a 34 um pitch cross both groups
(VDD! with VSS!, and VDDARRAY! with VSS!) and go up to TopMetal1. Their offsets put a
VDD strap over each group in either orientation. They are few and narrow, so most
Metal5 tracks over the macros stay free for signals.

.. list-table:: Current density at 1.25 times the workload (estimate)
   :header-rows: 1
   :widths: 34 33 33

   * - Conductor
     - Current
     - 70% of the LEF limit
   * - pad stub, 28 um TopMetal2
     - 25 mA
     - 314 mA
   * - core ring, 10 um TopMetal1
     - 12.5 mA
     - 105 mA
   * - TopMetal1 strap, 2.2 um
     - 6 mA
     - 23 mA
   * - Metal5 macro strap, 2 um
     - under 1 mA
     - 2.8 mA
   * - Metal1 cell rail, 0.44 um
     - 0.02 mA
     - 0.31 mA
   * - Via1 to Via4, per cut
     - 0.02 mA
     - 0.28 mA

The grid is fed only from the ten core pads. Sign-off measures the drop, and our own
script checks the current density of every segment from the drop analysis times 1.25.


Clock tree
----------

``clk_core`` enters at the middle of the south side and drives one balanced tree,
with the SRAM clock pins on the register tree. Clock gates (the ``clock_gate``
wrapper on ``sg13g2_slgcp_1``, with ``scan_en`` as test enable) stop the engines, the
FFT, the channel and timing units and the BIST controller when they are idle.
``adc_clk`` drives a small tree for the capture flops next to the west pads, and
``host_clk`` one for the host link next to the east pads. The trees as built are
described in `Physical design <layout.rst>`_.


Scan and test
-------------

Every flop is a scan flop. Three chains of balanced length are stitched by location
after global placement, with each clock domain's flops contiguous, the ADC's
falling-edge flops at the head of their segment, a lockup latch wherever a chain passes
from one domain to another, and no chain ending on a synchronizer's first stage. The
13,887 flops make three chains of 4,629 flops on the layout of 3bf0dd6, which take 185
us to shift at 25 MHz. In shift the tester drives all three clock pins with one
waveform. ``test_mode`` bypasses the reset synchronizers and forces the clock gates on,
and ``scan_out`` is gated by ``test_mode``, so it is constant in func and bist.

BIST runs March C- over all eight macros through their BIST ports, macros of one size
in parallel, in 5,772 cycles (42.4 us). A rising ``bist_start`` puts the receive path into
datapath reset and holds ``host_rx_ready`` low, and no macro is accessed in the cycle
before or after A_BIST_EN changes, as the macros' datasheet requires. BIST overwrites
COEF, so afterwards the receive path stays disabled and a status bit says that the
coefficients were lost until the host reloads them. The procedure is in
`Memory BIST <mbist.rst>`_ and `Integration notes <integration.rst>`_.


Timing budget
-------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns
uncertainty, and hold at the fast corner as well with 50 ps. Placed timing must be
within about 5% of the period (-0.37 ns) before a trial netlist is accepted. With scan
flops and 0.22 ns of uncertainty a core path has room for about 18 gate levels. In run
place-2, without a clock tree, the slow corner read -2.65 ns before setup repair, on
the unbuffered fan-out of the metric queues' read pointers, and +0.78 ns worst slack
after it. The routed layout of release 1.2 (cf2afc0) on the 2,681 um die has +0.358 ns of
setup in func and bist and +1.177 ns in shift at the slow corner, and +0.076 ns of hold at
the fast corner in every mode (sign-off run record-14). Release 1.0's layout of 3bf0dd6 had
+0.547, +1.318 and +0.055 ns, and on the 2,605 um die of 3f46f0b they were +0.617, +1.332
and +0.086 ns. These paths are fixed by the architecture and closed in the
RTL first:

- SRAM read data straight into a flop at the macro (5.2 ns of 7.352 ns)
- the one-cycle add-compare-select
- the one-cycle 16-way pick of the allocator
- the 12x16 and 16x16 multipliers, two pipeline stages each
- the CORDIC stages
- any route over 600 um, which gets a register slice

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 40 34

   * - Interface
     - At the pin
     - Left for the chip
   * - ADC data
     - valid 4 ns before to 4 ns after each edge
     - 4 ns setup and 4 ns hold, less the clock and data pad skew
   * - host inputs
     - valid 8 ns after the edge, held 2 ns
     - 12 ns to the first flop
   * - host outputs
     - settle within 12 ns into 10 pF
     - clock pad, tree, flop and 16 mA pad within 12 ns

Host outputs leave from flops in the host link next to the east pads, through 16 mA
output pads. Asynchronous crossings are bounded by a maximum delay of 7 ns with the
hold check removed.


Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Derivation
     - Margin
   * - frame work
     - 512 MACs / 4 multipliers = 128 cycles
     - 8 of 136 cycles
   * - metric path
     - crossbar entry G+5 to bank write G+8, 4 cycles
     - 2 cycles under 6
   * - traceback
     - 280 cycles budgeted, 152 in the workload run
     - 20 under 300 on the budget
   * - clear time, three engines
     - 6 rounds of 287 cycles, 894 in the workload run
     - 78 cycles under 1,800 on the budget
   * - STATE slots
     - 96 fixed, 40 free, about 8 needed
     - 5 times
   * - metric queue
     - wait under 300 cycles, a metric every 544 or more
     - one entry
   * - core and die
     - 1.917 mm2 at 52% less the monitor square
     - 1,958 um core, 2,681 um die, 52.1% as placed (3bf0dd6)
   * - static drop
     - 2% / 1.25 = 1.6%, 19.2 mV
     - 11.8 mV (0.983%) at 102.0 mW (record-14, SRAMs estimated)
   * - current density
     - 70% of the LEF limit at 1.25 times
     - worst 55.8% of the allowed current (record-14, SRAMs estimated)


Verification
------------

A Python model, bit-accurate through the channel unit and the engines' metric
arithmetic and behavioural elsewhere, writes the stimulus and the expected replies
into ``tests/cases``. The self-checking testbench reads those files, drives only the
pins, and runs the workload, FM0 and the Miller factors, strong tags, configuration,
each reset alone in mid-traffic with an access in the first cycle after it ends, a
late ADC clock, host back-pressure, CRC errors, BIST in mid-traffic and a mixed run.
Assertions in the RTL check the review's hazards in every run
(`Design review <design_review.rst>`_). The runs and their checks are in
`Verification <verification.rst>`_.

All twelve runs pass on the RTL from an all-zero start, an all-one start and thirteen
random starts. The fault check of the sign-off run plants a read-data bit stuck
inside a 64x64 wrapper, and the bench's BIST run fails on it as it must.
