Edgerton-RX interface
=====================

Edgerton-RX takes complex baseband from a 12-bit ADC at 16 MS/s, follows the tag
replies on up to 16 channels of the 500 kHz reader raster and sends every decoded
reply, with its CRC status, to the host over a 4-bit link. The host sets the chip up
over the same link. Everything below is seen at the pins, and a testbench that drives
only the pins can check all of it. How each unit works inside is in its own document
(see `Specification <plan.rst>`_).


Pins
----

The ring holds 39 signal pads and 18 supply pads. The pad column names the cell of the
``sg13g2_io`` library (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` or
``sg13g2_IOPadOut4mA``). Times are at the pins, and every output drives 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 16 38

   * - Pin
     - Dir
     - Pad
     - Side
     - Clock
     - Timing
   * - ``clk_core``
     - in
     - In
     - south
     - own clock
     - 136 MHz (7.352 ns)
   * - ``adc_clk``
     - in
     - In
     - west
     - own clock
     - 16 MHz (62.5 ns), forwarded by the ADC, both edges used
   * - ``adc_data[11:0]``
     - in
     - In
     - west
     - ``adc_clk``, both edges
     - valid from 4 ns before to 4 ns after each edge
   * - ``host_clk``
     - in
     - In
     - south
     - own clock
     - 50 MHz (20 ns), shared with the host
   * - ``host_rx_valid``, ``host_rx_data[3:0]``
     - in
     - In
     - east
     - ``host_clk`` rising
     - valid from 8 ns after an edge until 2 ns after the next
   * - ``host_rx_ready``
     - out
     - Out16mA
     - east
     - ``host_clk`` rising
     - settles within 12 ns of the edge, does not change before it
   * - ``host_tx_valid``, ``host_tx_data[3:0]``
     - out
     - Out16mA
     - east
     - ``host_clk`` rising
     - as ``host_rx_ready``
   * - ``host_tx_ready``
     - in
     - In
     - east
     - ``host_clk`` rising
     - as ``host_rx_valid``
   * - ``rst_n``
     - in
     - In
     - south
     - none
     - active low, asserts asynchronously
   * - ``test_mode``
     - in
     - In
     - south
     - none
     - static, 1 only in scan shift
   * - ``scan_en``
     - in
     - In
     - south
     - none
     - static, 1 only in scan shift
   * - ``scan_in[2:0]``
     - in
     - In
     - south
     - all three clocks in shift
     - changes between 1 ns and 10 ns after the edge
   * - ``scan_out[2:0]``
     - out
     - Out4mA
     - south
     - all three clocks in shift
     - settles within 30 ns of the edge, held 0 while ``test_mode`` is 0
   * - ``bist_start``
     - in
     - In
     - south
     - none
     - a rising edge starts one BIST run, synchronized into ``clk_core``
   * - ``bist_done``, ``bist_fail``
     - out
     - Out16mA
     - south
     - ``clk_core``
     - static once ``bist_done`` is high

The three clocks are asynchronous to each other. ``adc_clk`` is assumed to have a 50%
duty cycle, so the ADC input delays are written from the preceding edge of the other
polarity (at most 27.25 ns, at least 4.0 ns, once for each edge). The host inputs have
an input delay of 2 ns to 8 ns and the host outputs an output delay of 0 ns to 8 ns,
all against the clock at its pin. In scan shift the tester drives all three clock pins
with one 25 MHz waveform.

The pad order on each side, and the supply pads, are given in the
`Integration notes <integration.rst>`_.


ADC input
---------

Every ``adc_clk`` period carries one complex sample. I is taken at the rising edge
and Q at the falling edge that follows it, and both are 12-bit two's complement
(-2048 to 2047). Sixteen samples make a 1 us frame, which is 136 core cycles.

The filter bank splits the input into 32 bins of 500 kHz spacing. Bin ``b`` is
centred at ``b`` x 500 kHz for ``b`` from 0 to 15 and at (``b`` - 32) x 500 kHz for
``b`` from 16 to 31. Each of the 16 channels is given one bin by its
``CHANNEL_CONFIG`` register, and two channels may name the same bin.

Inside its bin a channel carries a constant carrier (reader leakage, up to about
eight times the tag amplitude) plus the tag's two-level backscatter, so the complex
signal is the carrier plus ``A exp(j phi) s(t)`` with ``s`` = +1 or -1, plus noise.
Each tag's modulation is taken to stay within its channel's 1 MHz. An unfiltered square
subcarrier puts odd harmonics into other channels (the third harmonic of a 250 kHz
Miller-4 tag lands on the subcarrier of a 250 kHz tag in the channel 1 MHz away), and
the chip is not specified against that. The chip decodes the following replies.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Encoding
     - Bit length
     - Pilot
     - Preamble
   * - FM0
     - 1 / BLF
     - 12 data-0 bits, first half-bit +1
     - 1, 0, 1, 0, v, 1
   * - Miller M (2, 4, 8)
     - M / BLF
     - 16 data-0 bits
     - 0, 1, 0, 1, 1, 1

FM0 inverts the level at every bit boundary and a data-0 also inverts in the middle
of the bit. The bit marked v keeps the previous half-bit level for the whole bit, with
no inversion at its boundary or in its middle. Miller inverts in the middle of a
data-1 and at a boundary only between two data-0 bits, and its baseband is multiplied
by a square subcarrier of M cycles per bit whose first half-cycle in each bit is +1.

The preamble is followed by ``CHANNEL_LENGTH`` data bits and a dummy data-1. Where the
length exceeds 16 bits, the last 16 data bits are a CRC-16. The tag's link frequency
(BLF) is its own, within 5% of the nominal value in ``CHANNEL_CONFIG``, and constant
through a reply. Link frequencies from 40 kHz to 250 kHz are supported, with FM0 or
Miller 2, 4 or 8 on each channel.

A channel must carry the carrier alone for at least 200 us after it is enabled (or
after the receive path starts) before its first reply, because the carrier estimate
needs that time to settle. Two replies of one channel are at least 40 us apart. The chip
must then decode every reply whose tag amplitude is at least twice the RMS noise in its
channel's 1 MHz, with the ADC driven up to full scale (peaks near +/-2047 and rare
clipping), as in the workload.


Host link
---------

Both directions move one nibble in each ``host_clk`` cycle at whose rising edge both
valid and ready are high. The sender holds a nibble until it is taken. A packet is a
sequence of nibbles, most significant nibble first, and either side may leave gaps
(valid low) between nibbles inside a packet. There is no time-out.

.. list-table:: Host to chip
   :header-rows: 1
   :widths: 12 40 48

   * - Opcode
     - Followed by
     - Action
   * - ``0x1``
     - address (2 nibbles), data (4 nibbles)
     - register write
   * - ``0x2``
     - address (2 nibbles)
     - register read, answered with a ``0xA`` packet
   * - any other
     - nothing
     - ignored and counted in ``PROTOCOL_ERRORS``

.. list-table:: Chip to host
   :header-rows: 1
   :widths: 12 40 48

   * - Type
     - Followed by
     - Sent
   * - ``0xA``
     - address (2 nibbles), data (4 nibbles)
     - once for every register read
   * - ``0x5``
     - 40 nibbles: data words 0 to 3, then the status word
     - once for every record

The host keeps ``host_rx_valid`` low between packets, because a stray nibble is read
as an opcode. For example, ``1 0 1 0 0 0 1`` writes 0x0001 to ``CONTROL``, and
``2 0 0`` reads ``ID`` and is answered with ``A 0 0 E D 5 2``.

Commands are carried out in the order they arrive, so a read that follows a write to
the same register returns the written value. Read answers leave in the order of the
reads. A read answer that is waiting goes out before the next record, never inside
one. Records leave in the order in which their tracebacks finished.

Flow control is by the ready signals alone. ``host_rx_ready`` falls when the command
buffer is full, and while ``host_tx_ready`` is low read answers wait and the decoded
records stay in the survivor memory. No command, answer or record is lost to
back-pressure. A reply is dropped (and counted in ``REPLIES_DROPPED``) only when it
begins while both of its channel's record slots still hold unsent records, so a host
that stalls for long will see drops rather than stalled decoding.


Registers
---------

Registers are 16 bits wide. Reads of unused addresses return 0, writes to unused
addresses and to read-only registers are ignored, and unused bits read 0. Every
register takes its reset value on ``rst_n``. A datapath reset or BIST changes only the
fields that say so below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0xED52
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - see below
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000
     - see below
   * - 0x03
     - ``CHANNEL_ENABLE``
     - RW
     - 0x0000
     - bit ``c`` enables channel ``c``
   * - 0x04
     - ``COEF_INDEX``
     - RW
     - 0x0000
     - [7:0] index of the next coefficient
   * - 0x05
     - ``COEF_DATA``
     - WO
     - (reads 0)
     - writes h[``COEF_INDEX``], two's complement, then ``COEF_INDEX`` increments
       (255 wraps to 0)
   * - 0x10 + ``c``
     - ``CHANNEL_CONFIG`` ``c``
     - RW
     - 0x0000
     - see below
   * - 0x20 + ``c``
     - ``CHANNEL_LENGTH`` ``c``
     - RW
     - 0x0000
     - [7:0] reply length in data bits, 1 to 255
   * - 0x30
     - ``RECORDS_SENT``
     - RO
     - 0x0000
     - records sent, aborted ones included
   * - 0x31
     - ``REPLIES_DROPPED``
     - RO
     - 0x0000
     - replies that began while both of their channel's slots were full
   * - 0x32
     - ``CRC_ERRORS``
     - RO
     - 0x0000
     - records longer than 16 bits whose CRC check failed
   * - 0x33
     - ``RECORDS_DISCARDED``
     - RO
     - 0x0000
     - unsent records discarded by a datapath reset or BIST
   * - 0x34
     - ``LONGEST_TRACEBACK``
     - RO
     - 0x0000
     - longest traceback, in core cycles
   * - 0x35
     - ``LONGEST_CLEAR``
     - RO
     - 0x0000
     - longest time in core cycles from the end of the first of a group of replies
       until the records of the whole group are ready
   * - 0x36
     - ``FIRST_SAMPLE_I``
     - RO
     - 0x0000
     - I of the first sample taken after the last reset, datapath reset or BIST,
       sign-extended, and 0 until that sample reaches the core
   * - 0x37
     - ``QUEUE_OVERFLOWS``
     - RO
     - 0x0000
     - metric words lost to a full queue
   * - 0x38
     - ``PROTOCOL_ERRORS``
     - RO
     - 0x0000
     - host nibbles ignored as unknown opcodes

The counters at 0x30 to 0x35, 0x37 and 0x38 saturate at 0xFFFF and are cleared by
``rst_n`` and by ``CONTROL[2]``. A datapath reset and BIST leave them alone, so the
records that a reset discards stay counted. The exact grouping rule of
``LONGEST_CLEAR`` is given in `Decoder <decoder.rst>`_, section Statistics.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Meaning
   * - 0
     - receive enable
     - the receive path runs while this bit is 1 and the coefficients are valid
   * - 1
     - datapath reset
     - writing 1 starts one datapath reset, reads 0
   * - 2
     - clear statistics
     - writing 1 clears the counters once, reads 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Meaning
   * - 0
     - coefficients valid
     - set by the ``COEF_DATA`` write of index 255, cleared by ``rst_n`` and by BIST
   * - 1
     - receiving
     - ``CONTROL[0]`` and bit 0 are set and no datapath reset is under way
   * - 2
     - reset busy
     - a datapath reset or the STATE sweep after it is under way
   * - 3
     - BIST done
     - the last BIST run has finished (as the ``bist_done`` pin)
   * - 4
     - BIST fail
     - the last BIST run found a fault (as the ``bist_fail`` pin)
   * - 5
     - coefficients lost
     - BIST has overwritten the coefficients, cleared when bit 0 is set again

.. list-table:: CHANNEL_CONFIG c
   :header-rows: 1
   :widths: 10 30 60

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - bin
     - DFT bin of the channel, 0 to 31
   * - 6:5
     - encoding
     - 0 FM0, 1 Miller 2, 2 Miller 4, 3 Miller 8
   * - 15:8
     - link frequency
     - nominal BLF in units of 2 kHz, 20 to 125

The reset values of ``CHANNEL_CONFIG`` and ``CHANNEL_LENGTH`` are not usable settings,
so the host writes both before it enables a channel. Coefficients are invalid after
``rst_n`` and after BIST, and the receive path stays stopped until the host has
written them again up to index 255.


Records
-------

A record packet is type ``0x5`` followed by five 32-bit words, each sent most
significant nibble first. Data words 0 to 3 hold the decoded reply bits in the order
they arrived, the first bit at bit 31 of word 0 and the 33rd at bit 31 of word 1.
Bits past the decoded length are 0.

.. list-table:: Status word (word 4)
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - length
     - decoded length in bits, 0 to 128
   * - 11:8
     - channel
     - channel number
   * - 12
     - CRC good
     - the CRC check passed, always 0 for a reply of 16 bits or fewer
   * - 13
     - truncated
     - the reply was longer than 128 bits and was cut after bit 128
   * - 14
     - aborted
     - a datapath reset or BIST arrived while the record was being sent, its remaining
       data words are 0 and the other status fields are kept
   * - 15
     - (zero)
     -
   * - 23:16
     - sequence
     - count of records sent since ``rst_n``, modulo 256, starting at 0
   * - 31:24
     - (zero)
     -

The CRC is the air interface's CRC-16 (polynomial 0x1021, preset 0xFFFF, sent
inverted). A reply passes when the register, run over all its bits including the last
16, ends at 0x1D0F.

As an example, a 32-bit reply holding 0x3000 and its CRC 0xE765 on channel 5, as the
eighth record since reset, is sent as ``5``, ``3000E765``, three words of
``00000000``, then ``00071520``.


Resets
------

``rst_n`` asserts asynchronously in all three clock domains and resets everything.
Each domain leaves reset through its own reset synchronizer, two rising edges of its
own clock after ``rst_n`` rises, so the domains leave reset in any order. A domain
whose clock is not running stays in reset. A clock that stops after its domain has
left reset freezes that domain without resetting it. The ADC FIFO holds eight sample
pairs, so if ``clk_core`` stops while ``adc_clk`` runs, the FIFO keeps the eight oldest
pairs and drops the later ones, and the core takes the kept pairs first when
``clk_core`` runs again. ``clk_core`` may stop only while the receive path is stopped
(``CONTROL[0]`` clear, for example by a write of 0x0002 first), because the kept pairs
then reach the filter one a cycle, faster than its history can take them. If
``adc_clk`` stops while the receive path runs, the host restarts the path with a
datapath reset (0x0003 to ``CONTROL``) once the clock runs again, and the 200 us of
carrier alone count from there. While ``rst_n`` is low, ``host_rx_ready``,
``host_tx_valid``, ``bist_done``, ``bist_fail`` and ``scan_out`` are 0.

When the core leaves reset it holds the receive path in datapath reset and then runs
a 64-cycle sweep that clears the STATE memory. The other memories are not cleared.
The filter discards its output until 256 new samples have entered its history, and
the timing unit reads no PROJ word that it has not written since the reset.

No port takes a transfer while the logic behind it is in reset. ``host_rx_ready`` is
low while the host domain or the core domain is in reset, during a datapath reset
and the sweep after it, during BIST, and while the command buffer is full. The ADC
capture drops every sample while the ADC domain or the core domain is in reset,
during a datapath reset and its sweep, and during BIST. The pointers of each
clock-crossing FIFO are reset only by their own domain's reset, which is always
``rst_n``. The ADC FIFO's write pointer is reset only in the ADC domain, so the core
takes no sample from it until the ADC domain's reset release has passed a two-flop
synchronizer into the core.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Event
     - Effect
     - Seen at the pins
   * - ``rst_n``
     - everything reset, configuration lost, coefficients invalid
     - all outputs 0, no transfers until each domain is out of reset
   * - ``host_clk`` stopped at reset
     - host link held in reset, core and ADC capture run but the receive path stays
       stopped because ``CONTROL`` is 0
     - ``host_rx_ready`` and ``host_tx_valid`` stay 0
   * - ``adc_clk`` stopped at reset
     - ADC capture held in reset, no samples reach the core, the host link and the
       registers work
     - register traffic as usual, no records, ``FIRST_SAMPLE_I`` stays 0
   * - ``clk_core`` stopped at reset
     - core held in reset
     - ``host_rx_ready`` and ``host_tx_valid`` stay 0, samples are dropped
   * - datapath reset (``CONTROL[1]``)
     - receive path reset, unsent records discarded, then the STATE sweep
     - ``host_rx_ready`` low until the sweep ends, a record under way is finished as
       aborted
   * - BIST (``bist_start``)
     - datapath reset, then March C- over all eight memories, then the sweep,
       coefficients invalid
     - ``host_rx_ready`` low until the sweep ends, ``bist_done`` and ``bist_fail``

A datapath reset returns the filter, FFT, channel and timing units, the metric queues,
the engines and the record slots to idle and drops their work. The host link, the
registers, the counters and the coefficients are kept. Before the banks are taken,
record reads stop, every unsent record is discarded and counted in
``RECORDS_DISCARDED``, and a record that is partly sent is finished with zero data
and the aborted bit. The STATE sweep follows, and the receive path restarts with the
next sample taken after it if ``CONTROL[0]`` is still set.

Commands that were already taken when a datapath reset or BIST started stay in order in
the command buffer. Reads at its head are answered during the reset, so a read of
``STATUS`` sent right behind the ``CONTROL[1]`` write returns bit 2 set. The first
write or unknown opcode waits, with every command behind it, until the sweep has
ended.

The core leaves reset two ``clk_core`` edges after ``rst_n`` rises, holds its
datapath reset for 9 more cycles and then runs the sweep. Its ready level rises one
cycle after the sweep ends (about 75 core cycles after the reset ends), and it is the
only core state that the host and ADC sides see, each through its own two-flop
synchronizer. The first transfers follow these rules, in rising edges of the named
clock. Where the ready level changes inside the setup window of the first
synchronizer flop, it may be taken one edge later, so a testbench must accept the
count given or one more.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule
   * - ``host_rx_ready`` rises
     - at the third ``host_clk`` edge after the later of the host domain leaving reset
       and the core's ready level rising
   * - first host nibble
     - the nibble on ``host_rx_data`` at the first ``host_clk`` edge at which both
       ``host_rx_ready`` and ``host_rx_valid`` are high
   * - ``host_rx_ready`` falls
     - at the third ``host_clk`` edge after the core's ready level falls, or at the
       next edge after the command buffer passes five commands
   * - first ADC sample
     - the I taken at the third ``adc_clk`` rising edge after the later of the ADC
       domain leaving reset and the core's ready level rising, with the Q of the
       falling edge after it
   * - last ADC sample before a datapath reset
     - the I taken at the second ``adc_clk`` rising edge after the ready level falls,
       and that pair and any still in the FIFO are dropped in the core

A host that presents a packet from the first cycle after ``rst_n`` rises therefore
loses nothing, because it holds the first nibble until it is taken. A ``CONTROL[1]``
write is followed by 9 cycles of datapath reset and the 64-cycle sweep, which ends at
the 74th core edge after the edge that takes the write, and the ready level rises one
edge later. With all clocks running, ``host_rx_ready`` rises 40 ns to 60 ns after
that, and the first sample is the I of the third ``adc_clk`` rising edge, 125 ns to
190 ns after the ready level rises. ``FIRST_SAMPLE_I`` shows that sample's I, so a
testbench can tell which sample it was.

A ``rst_n`` pulse in mid-traffic cuts any packet under way in either direction. The
host discards a partial packet that it was receiving, and a partial command that it
was sending is lost. A host domain held in reset keeps ``host_rx_ready`` and
``host_tx_valid`` low, and since no command can arrive, the core has nothing to send.
If ``host_clk`` stops after the host domain has left reset, the core fills the
transmit FIFO and then keeps its records in the survivor memory.


Where requests meet
-------------------

The table lists every place where two requests can reach one address or resource in
the same cycle, and what happens. Where it says that the order is free, a testbench
must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - any SRAM
     - functional port and BIST port
     - BIST owns the macro while ``A_BIST_EN`` is high, and no functional access
       happens in the cycle before or after ``A_BIST_EN`` changes
   * - HIST0, HIST1
     - filter history write and tap read
     - every slot is read before the new sample that replaces it is written
   * - COEF
     - filter tap read and host coefficient write
     - the write waits for a spare COEF cycle while the filter keeps running, so a
       frame may mix old and new taps (the host clears ``CONTROL[0]`` while loading)
   * - STATE
     - channel unit, decoder, sweep
     - the channel unit has fixed slots (at most 6 of every 8 cycles), the decoder's
       requests wait in a register slice for the free cycles, at most 6, and the sweep
       runs alone after a reset
   * - STATE path metrics of a channel
     - decoder store and the next read of that channel
     - a channel is not picked again until the STATE port has taken its store, and
       the first step of a reply starts from fixed metrics instead of STATE
   * - PROJ0, PROJ1
     - timing unit writes and reads
     - one owner, no word is read before it has been written since the reset
   * - metric queues
     - several channels with queued metrics
     - the allocator picks one a cycle in round-robin order, ordinary metrics before
       flagged last steps, and gives it to the lowest-numbered free engine
   * - SURV0, SURV1
     - decision write, traceback read or write-back, record read
     - decision write first, then traceback read or write-back (lower-numbered engine
       first), then the host's record read
   * - record output
     - two tracebacks that finish in the same cycle
     - one is accepted a cycle, lower-numbered engine first, and records leave in that
       order
   * - host transmitter
     - read answer and record
     - an answer waiting goes before the next record, never inside one
   * - channel map
     - ``CHANNEL_CONFIG`` bin write, during a reply or between replies
     - the bin map is read every frame, so the new bin is used from the next frame and
       a reply under way is corrupted, and the channel's carrier estimate takes
       milliseconds to move to the new bin unless the channel restarts (see below)
   * - channel mode
     - encoding, link frequency or length written while the channel searches or
       during a reply
     - taken at the channel's next sample while it searches with a pilot count below
       the count its preamble needs, which a reply's pilot reaches at about its last
       bit. A reply keeps the settings that held from that point of its pilot on, and a
       later write waits for the end of the reply. A write that the count holds off in
       search is taken after 1.93 to 2.41 ms of waiting (262,144 to 327,680 cycles) plus
       one sample, which is longer than the slowest preamble. A new encoding or link
       frequency restarts the channel's search, so a reply whose pilot has begun when the
       write is taken is lost (see the timing unit's document, section Configuration
       changes)
   * - channel enable
     - ``CHANNEL_ENABLE`` bit cleared during a reply
     - the reply under way is lost or corrupted, no record is promised
   * - receive enable
     - ``CONTROL[0]`` cleared during traffic
     - the filter drops samples from then on and refills its history when the bit is
       set again, and every channel restarts its carrier and axis estimates and its
       timing search. Replies
       under way are lost or corrupted, so the host clears it with a datapath reset in
       one write (0x0002)
   * - datapath reset
     - ``CONTROL[1]`` written while a record is being sent
     - the record is finished with zero data and the aborted bit, unsent records are
       discarded and counted
   * - counters
     - status read and counter update in the same cycle
     - the read returns the value before the update
   * - counters
     - ``CONTROL[2]`` and a counted event in the same cycle
     - the clear wins and the event is lost
   * - counters
     - ``CONTROL[2]`` write and the command right behind it
     - a command taken in the cycle after the write reads the counters before the
       clear, and an unknown opcode counted in that cycle is lost
   * - coefficients
     - ``COEF_DATA`` write and BIST
     - a write still waiting for its COEF cycle when BIST starts is dropped, and one
       still in the command buffer is carried out after BIST


A channel restarts its carrier and axis estimates when it has had no sample for a
frame, and every channel restarts them when ``CONTROL[0]`` has been cleared since its
last sample. To move a channel to another bin, the host therefore clears its
``CHANNEL_ENABLE`` bit, writes ``CHANNEL_CONFIG``, and sets the bit again at least
2 us later, so that at least one whole frame passes without it. The 200 us of carrier
alone before the first reply then count from the new enable. A frame in which no
channel at all is enabled is not seen, so a channel that is the only one enabled is
moved with a datapath reset instead.


Test pins
---------

The chip has three modes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks
     - Use
   * - func
     - 0, 0
     - all at their rates
     - normal receive
   * - bist
     - 0, 0
     - all at their rates
     - memory BIST at 136 MHz, started by ``bist_start``
   * - shift
     - 1, 1
     - all three from one 40 ns waveform
     - scan shift at 25 MHz through three chains

A rising edge on ``bist_start``, after its synchronizer, clears ``bist_done`` and
``bist_fail``, puts the receive path into datapath reset and runs March C- over all
eight memories through their BIST ports, memories of one size in parallel. An edge
during a run is ignored, and a pin that is already high when the core leaves reset
counts as a rising edge, so ``bist_start`` must be low while ``rst_n`` is released.
A run takes 5,772 core cycles (42.4 us) from its start to ``bist_done``, which
then rises and ``bist_fail`` shows whether any memory failed, and both
stay until the next BIST run or ``rst_n``. BIST overwrites the coefficients, so the
host reloads them before receiving again.

``test_mode`` bypasses the reset synchronizers, so ``rst_n`` drives every reset
directly, and forces the clock gates on. ``scan_en`` selects the scan path of every
flop. The three chains run from ``scan_in[k]`` to ``scan_out[k]`` and are described in
the `Integration notes <integration.rst>`_.
