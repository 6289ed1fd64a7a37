Decoder
=======

The decoder turns the timing unit's metric words into records. Every channel has a
small queue of metric words. Each cycle an allocator picks one queued channel and hands
it to a free Viterbi engine, which reads the channel's path metrics from STATE, runs
one trellis step and stores the metrics back. The engine that runs the last step of a
reply stays with it, traces the whole reply back, checks its CRC and writes the record
into the reply's survivor slot. The record stream then reads finished records out of
the survivor banks in the order their tracebacks ended, so a slow host never holds up
an engine.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``decoder``
     - top, per-channel reply state, slot states, statistics, engine clock gates
   * - ``metric_queues``
     - 16 queues of 2 metric words, one clock gate per entry
   * - ``decoder_alloc``
     - two-level round-robin pick, one-hot, and engine choice, one cycle
   * - ``decoder_xbar``
     - STATE client and its list of reads in flight, crossbar input register, survivor
       bank arbitration and registers
   * - ``viterbi_engine``
     - engine input register, add-compare-select, traceback, CRC, record write-back
       (``NUM_ENGINES`` copies)
   * - ``record_reader``
     - list of finished records and the record stream

The chip builds three engines (``NUM_ENGINES`` is 4 by default in the module), and every value
from 3 to 6 is tested.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, asynchronous reset
   * - ``clear``
     - in
     - 1
     - datapath reset or STATE sweep (see below)
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``metric_valid``, ``metric_channel``, ``metric_word``
     - in
     - 1, 4, 64
     - one metric word, no back-pressure
   * - ``state_req``, ``state_we``, ``state_addr``, ``state_wdata``, ``state_bm``
     - out
     - 1, 1, 6, 64, 64
     - STATE request, held from a flop until ``state_gnt``, ``state_bm`` is all ones
   * - ``state_gnt``
     - in
     - 1
     - from a flop in the STATE port, the cycle after the port took the request
   * - ``state_rdata``, ``state_rvalid``
     - in
     - 64, 1
     - read data, two cycles after the port's access to the macro
   * - ``surv_men``, ``surv_wen``, ``surv_ren``, ``surv_addr``, ``surv_din``,
       ``surv_bm``
     - out
     - 2 of 1, 1, 1, 8, 32, 32
     - survivor banks, bank ``b`` serves channels with ``c mod 2 = b``, all from flops
   * - ``surv_dout``
     - in
     - 2 x 32
     - read data, taken into a flop with no logic in front of it
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - out
     - 1, 32, 1
     - record words, ``rec_last`` with the status word
   * - ``rec_ready``
     - in
     - 1
     - a word moves when ``rec_valid`` and ``rec_ready`` are both high
   * - ``stat_*``, ``traceback_done``, ``clear_done``
     - out
     - 1
     - one-cycle pulses, see Statistics
   * - ``traceback_cycles``, ``clear_cycles``
     - out
     - 16
     - valid with their ``*_done`` pulse


Metric path
-----------

A metric word is written into its channel's queue at the end of the cycle in which
``metric_valid`` is high. A queue entry has its own clock gate and is written only by
a push, so the 1,856 bits of storage need no multiplexer in front of them. The head is
read through a 32-way select at crossbar entry. A word that finds its queue holding
two words is lost and counted, even if a word leaves in the same cycle, which keeps
the allocator's pops off the clock-gate enables.

A channel can be picked when its queue is not empty and no step of it is in flight.
The allocator keeps two round-robin pointers. The first level holds the ordinary
steps and the steps that need no engine (below). The second level holds flagged last
steps and is served only when the first level is empty. A last step holds its engine
for a whole traceback, while an ordinary step frees it within a few cycles, so a
channel that is still receiving never waits behind a row of tracebacks. The picked
channel goes to the lowest-numbered idle engine. The pick, the engine choice and the
path-metric read request are made in one cycle.

STATE sits in the west macro column and the decoder in the middle of the east side, so
the request and its answer cross a long bus. Every signal on it leaves a flop, and the
grant passes only the port's own reset gate. The STATE port takes the decoder's request
into a register slice of its own and raises ``state_gnt`` a cycle later. The request is
held until then, and the next one may follow in the cycle after. The slice drives the
macro in the first cycle that the channel unit leaves free. Read data comes back from
the port's read register two cycles after that access with ``state_rvalid``, and the
decoder takes it straight into the crossbar input register.

The port serves the decoder's requests in order, but the decoder cannot see when the
access happens. So the crossbar keeps a list of the reads that the port has taken
(engine and channel, at most three are in flight, the list holds four), and each
``state_rvalid`` belongs to the oldest of them. For the same reason a store unlocks
its channel as soon as the port has taken it, because any later read of that
channel reaches the macro after it.

The table follows one metric when the channel unit leaves STATE free in time. Cycle G
is the pick.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - G
     - allocator picks the channel, the STATE request register is loaded
   * - G+1
     - ``state_req`` high for word 4c+3, the STATE port takes it into its slice
   * - G+2
     - the slice drives the macro, ``state_gnt`` is high
   * - G+3
     - the macro output is taken into the port's read register
   * - G+4
     - ``state_rdata`` and ``state_rvalid`` valid, taken with the queue head into the
       crossbar input register, the queue entry is popped
   * - G+5
     - crossbar entry, the metric moves to the engine input register
   * - G+6
     - add-compare-select, the new path metrics and decisions are registered
   * - G+7
     - the decision write is arbitrated and loaded into the bank write register, and
       the path-metric store is requested
   * - G+8
     - the bank write register drives the survivor bank, and the masked write takes
       place at the end of the cycle

From crossbar entry (G+5) to the bank write (G+8) is 4 cycles, counting both, against
the limit of 6. The slice added one cycle between the pick and crossbar entry, which
lies outside that count. The channel unit leaves 2 of every 8 cycles free, both
together, and uses at most 6 in a row, so a request may wait up to 6 cycles in the
slice. A request on the bus is taken when the slice is empty or empties in the same
cycle, so two decoder requests can use both free cycles of one period. The channel
stays locked until its store has been taken, so its next read always sees the stored
metrics. The store of a reply's last step is left out, because the next reply starts
from fixed metrics and never reads it. Requests of several engines are served in turn
(stores first, then waiting reads by engine number, then the read of this cycle's
grant), and one read returns a cycle at most, so two metrics never enter the crossbar
in the same cycle and decision writes never meet.

The allocator's pick is one-hot. The decoder works out for every channel, ahead of the
pick, the slot and step that a grant would give it and the step count that follows, so
the pick drives only AND-OR lookups and the enables of the channel's own registers.


Trellis
-------

A state is the pair of half-bit levels of one bit's baseband symbol: S1 = (+,+),
S2 = (+,-), S3 = (-,+) and S4 = (-,-), numbered 0 to 3 in the metric word and in the
decision bits. For Miller the symbol is taken before the subcarrier. The branch metric
of a state is the correlation of the bit with that symbol, so with c1 and c2 the first-
and second-half correlations, S1 gets c1+c2, S2 c1-c2, S3 -c1+c2 and S4 -c1-c2.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * -
     - S1
     - S2
     - S3
     - S4
   * - FM0 predecessors
     - S2, S4
     - S2, S4
     - S1, S3
     - S1, S3
   * - FM0 data bit
     - 1
     - 0
     - 0
     - 1
   * - Miller predecessors
     - S3, S4
     - S1, S3
     - S2, S4
     - S1, S2
   * - Miller data bit
     - 0
     - 1
     - 1
     - 0

The start state of a reply is the state of the last preamble bit, as the timing unit
sees it. For example an FM0 reply whose last preamble bit is (-,-) starts in S4, and a
first data bit of 0 must then be S2, the only FM0 state of bit 0 that follows S4.

.. list-table:: Metric word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 12:0, 25:13, 38:26, 51:39
     - branch metrics of S1, S2, S3, S4, two's complement, -4096 to 4095
   * - 52
     - first step of a reply
   * - 53
     - last step of a reply
   * - 54
     - trellis, 0 for FM0 and 1 for Miller
   * - 56:55
     - start state (S1 to S4 as 0 to 3), read with ``first``
   * - 57
     - truncated, the reply was cut after 128 steps (read with ``last``)
   * - 63:58
     - zero, not stored

Arithmetic
----------

Branch metrics are 13-bit two's complement (-4096 to 4095) and are sign-extended to
16 bits. Path metrics are 16 bits and wrap. Two path metrics are compared by the sign
of their 16-bit difference, which is exact while the spread of the four is below 2^15.
For a state ``s`` with predecessors ``p`` (first listed) and ``q``::

    d(s)       = 1 if (pm[p] - pm[q]) mod 2^16 >= 2^15, else 0   (ties keep p)
    pm'(s)     = (pm[d ? q : p] + bm(s)) mod 2^16

The predecessors are those of the Trellis section. The engine input register holds the
four branch metrics and, for every state, the path metrics of its two predecessors,
sorted by the step's trellis as they are loaded. So the one-cycle add-compare-select
sees no FM0 or Miller multiplexer, and both sums are formed beside the compare. A step
flagged ``first`` loads 0 for its start state and 0xE000 (-8192) for the other three
instead of STATE's word, then applies its own branch metrics like any other step.

The best end state is found from the metrics after the last step with the same
compare, as ``max(max(S1, S2), max(S3, S4))`` with ties to the lower state. The six
pairwise compares run side by side and a small multiplexer picks the result, which
gives the same state as three compares in a row. With 13-bit branch metrics the
spread stays well inside the limit. The largest spread the model
found over 2,300 replies of random, noisy and extreme (all -4096 or 4095) metrics is
24,574, against 32,768.

A decoded bit comes from the state of its step. For FM0, S1 and S4 give 1. For Miller,
S2 and S3 give 1.


Traceback and CRC
-----------------

The traceback reads the reply's decision words from the newest to the oldest, 8 steps
a word, and takes one step a cycle: the decision bit of the current state selects its
predecessor. There is one word register. The next word is requested when at most four
steps of the current word are left, and it arrives three cycles after the bank accepts
the read, just as the last of those steps is taken, so a reply of N steps takes about
N cycles when the bank is not busy.

The traceback produces bits last to first, while the air interface's CRC runs first to
last. Because the CRC register is linear, we run it backwards. With A the CRC shift
with a zero input bit and P = 0x1021, the register after N bits is::

    crc(N) = A^N * 0xFFFF  xor  sum over k of  A^(N-1-k) * P * b(k)

The engine keeps ``A^j * P`` and ``A^j * 0xFFFF`` in two 16-bit registers, starting at
j = 0 with the newest bit, and adds the first into a sum whenever the decoded bit is 1.
At the end the residue is the sum xor the second register. A reply passes when it is
longer than 16 bits and the residue is 0x1D0F.

Data words go into the slot while the traceback runs, so no engine holds a whole
reply. Data word ``i`` (bits 32i to 32i+31) is complete once step 32i is done, and it
is written to slot word 11+i. Words that lie past the reply's length are zero and are
written first. The steps wait while a data word is written, which always happens right
after a decision word has been used up, so the word read that may be in flight is not
overwritten. Slot word 11+i holds steps 88+8i to 95+8i, which lie at or above step 32i
for every i up to 3, so a data word only ever lands on decision words that have
already been read. An assertion in the engine checks this. The status word goes to
slot word 15 last.

A 128-step reply takes about 150 cycles from the grant of its last step to the status
write (148 to 152 in the testbench), against the budget of 280.


Survivor slots and records
--------------------------

Channel ``c`` owns words ``(c >> 1) x 32`` to ``(c >> 1) x 32 + 31`` of bank ``c mod
2``, which are two slots of 16 words.

.. list-table:: Slot words
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - 0 to 15
     - decisions while the reply runs, step k at word k/8, bits 4(k mod 8) + s for
       state s, written with the bit mask
   * - 11 to 14
     - record data words 0 to 3 after the traceback
   * - 15
     - record status word after the traceback (length, channel, CRC good, truncated)

.. list-table:: Slot states
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning
   * - free
     - may take a new reply
   * - busy
     - a reply is being received or traced back in it
   * - ready
     - holds a record that has not been sent

A reply takes a free slot (slot 0 first) when its first step is picked. If both slots
are busy or ready, the reply is dropped and ``stat_drop`` pulses once, and its later
steps are popped from the queue without an engine. A step that arrives without a reply
under way is popped the same way, and a ``first`` step that arrives while a reply is
under way restarts the reply in the same slot. These popped steps take the
allocator's first level, so they never wait behind tracebacks.

When a traceback ends, the engine asks to finish. One engine is accepted a cycle
(lowest first), its slot becomes ready and its channel and slot join the record list,
a 32-entry first-in first-out list. The list order is the order in which tracebacks
finished.

The record reader takes the oldest entry, reads the status word first and then data
words 0 to 3, and sends data words 0 to 3 followed by the status word. It adds the
sequence number, which counts every record sent since ``rst_n`` (aborted ones
included) and is not cleared by ``clear``. The slot becomes free after the status
word has moved, unless the record was aborted (see Clear).


Arbitration
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Order
   * - survivor bank (one access a cycle)
     - decision writes, then traceback reads and data and status writes (lower engine
       first), then record reads
   * - STATE requests
     - stores (lower engine first), then waiting reads (lower engine first), then the
       read of this cycle's grant
   * - finished tracebacks
     - one a cycle, lower engine first
   * - allocator
     - ordinary steps and popped steps in round-robin order, then last steps in their
       own round-robin order


Clear
-----

``clear`` is a synchronous reset of the receive path. The decoder makes no STATE
request and no survivor access in any cycle in which it is high, because ``state_req``
and the survivor enables leave their flops through a gate with ``clear``. A bank access
that was loaded in the cycle before ``clear`` rose is dropped at the pins. While it is
high:

* the queues are emptied, the engines return to idle and drop their work, the list of
  STATE reads in flight is emptied, and replies under way are lost without a record or
  a count.
* every slot is freed, and every record still in the list is discarded with one
  ``stat_discard`` pulse per record, one record a cycle.
* a record whose first word has already been offered on ``rec_valid`` is finished.
  The word on offer stays until it moves, the remaining data words are sent as zero,
  and the status word keeps its length, channel, CRC and truncated bits and has the
  aborted bit set. It counts as sent. If the status word itself is on offer, its
  aborted bit is set in place.
* a record that the reader has taken from the list but not yet offered is discarded
  and counted like the others.

An aborted record never frees its slot when it ends. ``clear`` has already freed every
slot, and a host that stalls past the end of ``clear`` may take the status word when the
slot holds a new record.

After ``clear`` falls the decoder is idle and takes new metrics at once. The list is
emptied even if ``clear`` lasts fewer cycles than it has entries. In the core ``clear``
also covers the STATE sweep.


Statistics
----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Pulses when
   * - ``stat_record``
     - the status word of a record moves, aborted records included
   * - ``stat_drop``
     - a reply's first step finds no free slot
   * - ``stat_crc_error``
     - a traceback of a reply longer than 16 bits ends with a bad residue
   * - ``stat_discard``
     - a record is discarded under ``clear`` (may pulse on many cycles in a row)
   * - ``stat_queue_overflow``
     - a metric word finds its queue full and is lost
   * - ``traceback_done``
     - a traceback ends, with ``traceback_cycles``
   * - ``clear_done``
     - a group of finished replies is all ready, with ``clear_cycles``

``traceback_cycles`` counts from the grant of the last step (cycle 0) to the cycle in
which the status word is written into the bank. ``clear_cycles`` measures groups of
replies. The decoder counts the last steps that a queue has taken and whose records
are not yet written (a dropped reply leaves the count when its last step is popped, and
a last step lost to a full queue is never counted).
The time runs from the cycle in which such a last step enters while the count is zero
to the cycle in which the count returns to zero. Both saturate at 65,535.


Assertions
----------

Every assertion runs in every simulation and stops it with ``$error``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Check
     - Module
     - Rule
   * - 6 cycles
     - ``decoder_xbar``
     - a decision write that was never refused lands within 6 cycles of the metric's
       crossbar entry, counting both cycles
   * - spread
     - ``viterbi_engine``
     - the spread of the path metrics read (or loaded as start metrics) and of the new
       ones, worked out in full precision, is below 2^15
   * - overflow
     - ``metric_queues``
     - no metric word is lost to a full queue (``stat_queue_overflow`` also pulses)
   * - traceback
     - ``decoder_xbar``
     - an engine's first traceback read comes after its last-step decision write was
       accepted
   * - slot
     - ``viterbi_engine``
     - no data word is written over a decision word still to be read
   * - STATE
     - ``decoder_xbar``
     - ``state_rvalid`` comes only with a read in flight, and at most four are in flight
   * - length
     - ``decoder``
     - no reply gets more than 128 steps


Verification
------------

``model/decoder.py`` is bit-accurate through the path-metric arithmetic, the
add-compare-select, the best-state choice, the traceback and the CRC, and it builds
metric words from sampled FM0 and Miller symbol streams with Gaussian noise. Its
scheduling is behavioural: it decides which records must appear, not when.
``tests/units/decoder/gen_vectors.py`` writes the vectors, and
``tests/units/decoder/run.sh`` builds the unit testbench in Verilator for each engine
count and runs it. The testbench drives the metric words at the model's cycles, uses
the kit's functional SRAM model for both banks and for STATE, and reaches STATE
through the real ``state_port`` beside a channel stand-in that takes six cycles of every
eight. As in the core, the testbench's clear is the port's datapath reset, and the
decoder stays in clear through the sweep that follows. It checks every record word for
word against the model (sequence numbers by count), the drop, discard, abort and
overflow counts, the traceback time, where set the clear time and the longest queue wait
of an ordinary step, and that no STATE request or survivor access happens in any cycle
of clear. The queue wait runs from the push of a metric word to its pop and leaves out
flagged last steps, which may wait for an engine. The host side takes words at random,
or holds ``rec_ready`` low and then releases it.

.. list-table:: Unit testbench runs
   :header-rows: 1
   :widths: 12 8 48 16 16

   * - Run
     - E
     - Traffic
     - Longest traceback
     - Clear time
   * - random
     - 4
     - random branch metrics, 2 replies a channel of 16 to 160 bits
     - 146
     - 147
   * - fm0
     - 4
     - FM0 with noise, good and bad CRC
     - 147
     - 148
   * - miller
     - 4
     - Miller 2, 4 and 8 with noise
     - 147
     - 209
   * - short
     - 4
     - 1 to 20 bits, cut replies, stray steps
     - 48
     - 55
   * - end16
     - 4
     - 16 replies of 128 bits ending together (limit 1,200)
     - 151
     - 629
   * - end16_e3
     - 3
     - the same (limit 1,800)
     - 151
     - 907
   * - end16_e5
     - 5
     - the same (limit 1,200)
     - 152
     - 603
   * - end16_e6
     - 6
     - the same (limit 900)
     - 156
     - 477
   * - mixed_e3
     - 3
     - 15 replies end together while channel 15 receives FM0 every 544 cycles
     - 153
     - 773
   * - priority_e3
     - 3
     - 15 last steps 2 cycles apart while channel 15 receives a metric every 272
       cycles, ordinary steps wait at most 300 cycles
     - 153
     - 779
   * - restart_e3
     - 3
     - two noise-free Miller replies on channel 6, the second starting in S3 where
       the first left S2 ahead
     - 50
     - 51
   * - drop
     - 4
     - records held back, a third reply on one channel is dropped
     - 58
     - 139
   * - clear
     - 4
     - clear after 2 records and 2 words while 8 replies still arrive or trace back,
       17 records discarded, one aborted, then new traffic
     - 98
     - 129
   * - clear_write
     - 4
     - clear rises in the cycle after the 40th decision write was accepted, then new
       traffic
     - 72
     - 113
   * - clear_status
     - 4
     - clear while a status word is on offer, the host stalls until two new records of
       the same channel wait, takes that one word and stalls again, so a third reply
       must be dropped
     - 38
     - 39
   * - overflow_last
     - 4
     - a reply's last step is lost to a full queue, then one good reply, whose clear
       time must be measured (the overflow assertion fires and the run goes on)
     - 38
     - 39
   * - overflow
     - 4
     - bad input, four metric words for one channel in four cycles
     - overflow fires
     -
   * - bad_state
     - 4
     - bad input, STATE returns metrics spread by 2^15
     - spread fires
     -

All runs pass in Verilator and in the four-state simulator, where the clock gates use
the kit's cell model. The runs clear_write, clear_status and overflow_last were each
seen to fail with the earlier logic put back. Without the gate on the enables a
survivor access came in the first cycle of clear. Without the abort of a status word
on offer that word left without its aborted bit and the stalled host freed a slot that
held a waiting record, so the third reply was not dropped. With every last step
counted the clear time was never measured again after the lost one.

Two runs check the allocator's order and the fixed start metrics. Each was also run on
a copy of the RTL with that logic taken out.

.. list-table:: Directed runs with and without the logic they check
   :header-rows: 1
   :widths: 14 22 26 38

   * - Run
     - Logic taken out
     - On the design
     - On the copy
   * - priority_e3
     - one round robin over ordinary and last steps
     - passes, longest ordinary wait 120 cycles, no metric lost
     - channel 15 waits 728 cycles, its third metric after the last steps is lost
       (overflow assertion, one ``stat_queue_overflow`` pulse) and its record comes out
       with 89 bits and a bad CRC
   * - restart_e3
     - the engine loads STATE's metrics on a ``first`` step
     - passes, both records match
     - the second reply decodes as 1, 1 for its first two bits instead of 0, 0, and
       its CRC fails

priority_e3 needs a metric period shorter than a real tag's. With a plain round robin
channel 15 is served only after the fifteen last steps, that is after five tracebacks of
about 150 cycles. That is less than the two metric periods of a 250 kHz FM0 reply
(1,088 cycles, or 1,036 at +5%), so at the real rate no metric is lost: the copy passes
mixed_e3, with ordinary steps waiting up to 646 cycles against 110 in the design. The run
therefore sends channel 15 a metric every 272 cycles. Against the measured tracebacks
this is the ratio of 544 cycles to the traceback budget of 300, where five tracebacks
take 1,500 cycles and a plain round robin would lose metrics at the real rate. The
run's wait limit of 300 cycles, one traceback, would also fail the copy at the real
rate.

In restart_e3 the first reply ends in a run of ones with S2 at its second-last step and
S3 at its last. STATE keeps the metrics after the second-last step, because the last
store is left out, and those are S1 to S4 = -4000, 0, -12000, -16000 relative to S2.
Started from them, the second reply's first step (S1, branch metrics 4000, 0, 0, -4000)
leaves S3 ahead by 4000, and the traceback follows it. From the fixed start metrics S1
leads by 4000 after that step. The fm0 and miller runs also fail on this copy, because
their replies start from whatever metrics STATE holds.

Every assertion was seen to fire on a copy with a planted fault, in the fm0 or
end16_e3 run unless noted. None of these copies is kept.

.. list-table:: Assertions fired on planted faults
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Planted fault
   * - 6 cycles
     - the engine raises its decision-write request 3 cycles after the compare
   * - spread
     - a ``first`` step loads 0x8000 instead of 0xE000 for the states other than the
       start state
   * - overflow
     - one round robin over ordinary and last steps (priority_e3)
   * - traceback
     - the engine holds its last decision write back for the BEST cycle and lets its
       first traceback read go ahead of it
   * - slot
     - data words are written 40 steps early (end16_e3)
   * - STATE
     - the crossbar forgets the reads of channel 5 in flight
   * - length
     - a ``first`` step does not restart the step count, so a channel's second reply
       runs past 128 steps (fm0)

The overflow and bad_state runs fire the overflow and spread checks from bad input on
the design itself.

The runs check the decoder alone, with metric words made by the model. The decoder
together with the timing unit and the host link is left to the top-level testbench.


Size and timing
---------------

Synthesis of ``decoder`` alone at the slow corner (1.08 V, 125 C), with the clock at
7.352 ns, 0.22 ns uncertainty and 1 ns at the ports, gives these counts. They are
estimates from the synthesis layout model, before scan insertion and placement.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - Engines
     - Cells
     - Registers
     - Slack, area first
     - Slack, aimed at 93%
   * - 3
     - 16,986
     - 4,162
     - 0.09 ns
     - 0.62 ns (17,403 cells)
   * - 4
     - 19,907
     - 4,591
     - 0.08 ns
     - 0.57 ns (20,401 cells)

By default synthesis spends spare time on area, so its slack says little about depth.
Aimed at 93% of the period it leaves at least 0.5 ns on every path for about 2.5% more
cells. Built for speed, the four-engine decoder runs at 3.45 ns, where the version
before the STATE slice, the one-hot lookups and the sorted predecessors needed 4.29 ns.
Counted on those speed builds without wires, the longest chains shrank as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Into
     - Cells before
     - Cells now
   * - ``steps`` (grant, lookups, +1, per-channel write)
     - 30
     - 23
   * - ``slot_state``
     - 27
     - 23
   * - ``path`` (add-compare-select)
     - 27
     - 23
   * - ``trace_state`` (best end state, traceback step)
     - 24
     - 22

Placed alone with the slow library and estimated wires (no clock tree, scan or
derate), the four-engine decoder keeps 1.06 ns by default and 1.38 ns when aimed at
93%, against 1.06 ns and 1.21 ns for the earlier version. The layout of the whole chip
has not been run with this version.

One engine adds about 2,900 cells, most of them its 430 flops (the sorted predecessor
metrics take 128 of them) and their load enables. The list of reads in flight costs
about 40 flops in the decoder, and the slice 137 in the STATE port.
