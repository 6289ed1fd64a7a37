Host link and ADC capture
=========================

The host link moves register commands in and read answers and records out over two
4-bit ports on ``host_clk``. Only the nibble receiver and the nibble transmitter run
on ``host_clk``. Everything that knows about registers or records runs on the core
clock, and the two sides meet in two dual-clock FIFOs with Gray-coded pointers. The
ADC capture is built the same way, with a small ``adc_clk`` front end and an 8-entry
FIFO into the core. Packet formats, register fields and the reset table are in
`Interface <interface.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Job
   * - ``host_rx``
     - ``host_clk``
     - takes nibbles, drives ``host_rx_ready``, assembles whole commands
   * - ``async_fifo`` (command)
     - both
     - 8 commands of 26 bits from ``host_clk`` to the core
   * - ``host_registers``
     - core
     - decodes commands, holds the registers and counters, forms read answers
   * - ``host_packer``
     - core
     - turns read answers and decoder records into a nibble stream
   * - ``async_fifo`` (transmit)
     - both
     - 8 nibbles from the core to ``host_clk``
   * - ``host_tx``
     - ``host_clk``
     - output flops for ``host_tx_valid`` and ``host_tx_data``
   * - ``adc_capture``
     - ``adc_clk`` and core
     - takes I and Q, writes the pair into an 8-entry FIFO, delivers ``sample_valid``


Receiving commands
------------------

``host_rx_valid`` and ``host_rx_data`` are sampled into flops at every rising edge of
``host_clk``, and a nibble counts as taken when ``host_rx_valid`` was high at an edge
at which ``host_rx_ready`` was high. The assembler counts the nibbles of a packet from
its opcode. A write becomes one command after its seventh nibble and a read after its
third. An unknown opcode becomes an error command at once, so that the core can count
it in ``PROTOCOL_ERRORS``, and the next nibble is read as a new opcode.

``host_rx_ready`` comes straight from a flop. Because a nibble is first held in the
input flop and the command is written one edge later, the receiver keeps room for
three commands in flight. Ready is therefore high only while the command FIFO holds
five commands or fewer, as seen from ``host_clk``, and the core's ready level
(below) is high. In normal traffic the core empties the FIFO within a few core
cycles, so ready only falls for a long series of reads that wait behind a stalled
record, or while the receive path is reset.

The core takes one command at a time. While ``clear`` is high, that is during a
datapath reset, BIST or the STATE sweep, it takes only reads. A write or an unknown
opcode then waits at the head of the queue, with every command behind it, until
``clear`` falls. So a read of ``STATUS`` sent right behind a ``CONTROL[1]`` write is
answered during the reset, with bit 2 set. A write is done in the cycle the command is
taken. A read latches its answer in the same cycle, so the value returned is the
register before any update in that cycle. The next command waits until the answer has
been handed to the packer. A ``COEF_DATA`` write raises ``coef_write`` toward the
filter and holds it, with ``coef_index`` and ``coef_value`` stable, until the filter
pulses ``coef_ack``. Only then does ``COEF_INDEX`` step on and the next command get
taken. The write of index 255 sets the coefficients valid and clears ``STATUS[5]``,
and ``COEF_INDEX`` wraps to 0.

Every register resets to 0 except ``ID``. ``CONTROL[1]`` and ``CONTROL[2]`` act once
on the write that sets them and read as 0. A ``CONTROL[2]`` write clears all counters
and both longest-time registers in the next cycle, and an event counted in that same
cycle is lost. While ``bist_active`` is high the coefficients are marked invalid and
lost, and a coefficient write still waiting for its acknowledge is dropped, because
the filter is held in reset and BIST overwrites COEF anyway.


Sending answers and records
---------------------------

The packer is idle between packets. When idle it sends a waiting read answer first
(``A``, two address nibbles, four data nibbles). Otherwise, if the decoder offers a
record, it sends the ``5`` header and then the five words. It takes each word from the
decoder (``rec_valid`` and ``rec_ready`` high together) only when the previous word
has been pushed, and it returns to idle only after the word marked ``rec_last``. So an
answer never lands inside a record, and a stalled host leaves the records in the
survivor banks rather than in the link. While ``host_tx_ready`` is held low, at most
eight nibbles wait in the transmit FIFO and the rest of one word in the packer.

``host_tx`` refills its output flops from the FIFO whenever they are empty or their
nibble is taken in that cycle. ``host_tx_ready`` therefore reaches the FIFO read
pointer within the same ``host_clk`` cycle. This is the only input that is used
without a flop first, and it has the 12 ns left after the host's 8 ns. A record
streams at one nibble per ``host_clk`` cycle, 41 cycles (0.82 us) for a whole record.


ADC capture
-----------

The ADC data is taken into a flop at every rising edge of ``adc_clk`` (I) and the
following falling edge (Q). The falling-edge flop also carries the flag that the I was
taken, and the pair is written into the FIFO at the next rising edge, while the I flop
still holds the I of that pair. The core side pops every word as soon as it arrives
and registers it, so ``sample_valid`` is a one-cycle pulse about every 8.5 core
cycles. While ``clear`` is high the words are still popped but dropped, which empties
the FIFO before the receive path restarts. The FIFO cannot fill in normal operation.


Clocks and reset
----------------

``rst_n`` asserts every domain at once. Each domain has its own ``reset_sync`` and
leaves reset at the second rising edge of its own clock after ``rst_n`` rises. The
core then holds its datapath reset for 9 more cycles, and ``clear`` stays high through
the 64-cycle STATE sweep that follows. The core's ready level ``core_ready`` is a flop
that rises one core cycle after ``clear`` falls.

``rx_core`` does not send one ``clear`` net across the die. It works out a cycle ahead
whether ``clear`` will be high, from the ``CONTROL[1]`` request, ``bist_active``, the
reset counter and its own count of the sweep, and registers the answer into one flop
per unit: ``clear_capture``, ``clear_filter``, ``clear_fft``, ``clear_channel``,
``clear_timing``, ``clear_decoder`` and ``clear_host``. Each unit's enables therefore
start at a flop that placement can put beside the unit. The synthesis script keeps
registers apart even where they hold the same value, so the seven copies survive. All
of them equal ``sweep_busy`` of ``state_port`` in every cycle, which an assertion in
``rx_core`` checks, and ``STATUS[2]`` shows the host link's copy, so it covers both the
datapath reset and the sweep.

The clock gates of the units take ``scan_en | test_mode`` as their test enable
(``gate_test_enable`` in ``rx_core``). So ``test_mode`` alone holds every gate open,
which the scan capture cycles need, and ``scan_en`` does the same during shift. It is also low while the core domain
is in reset and during BIST, and it is the only state that the host and ADC sides see
of the core, each through its own ``sync_2ff``.

The rules below count rising edges of the named clock. Where ``core_ready`` changes
within the setup window of the first synchronizer flop, that flop may take it one edge
later, so a testbench must accept the count given or one more.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Rule
   * - ``host_rx_ready`` rises
     - at the third ``host_clk`` edge after the later of two moments: the host domain
       leaving reset, and ``core_ready`` rising
   * - first host nibble
     - the nibble on ``host_rx_data`` at the first ``host_clk`` edge at which both
       ``host_rx_ready`` and ``host_rx_valid`` are high
   * - ``host_rx_ready`` falls
     - at the third ``host_clk`` edge after ``core_ready`` falls, or at the next edge
       after the command FIFO passes five entries
   * - first ADC sample
     - the I taken at the third ``adc_clk`` rising edge after the later of two moments:
       the ADC domain leaving reset, and ``core_ready`` rising. Its Q is taken at the
       falling edge after it
   * - last ADC sample before a datapath reset
     - the I taken at the second ``adc_clk`` rising edge after ``core_ready`` falls.
       That pair and any still in the FIFO are dropped in the core
   * - ``FIRST_SAMPLE_I``
     - reads 0 from the start of ``clear`` until the first sample after it reaches
       the core, then that sample's I, sign-extended

``clear`` rises at the core edge after the one that takes a ``CONTROL[1]`` write and
falls at the 74th, and ``core_ready`` rises one cycle later. With both clocks already
running, ``host_rx_ready`` follows 40 to 60 ns after that, and the first sample is the
I on the third ``adc_clk`` rising edge, between 125 and 190 ns after ``core_ready``
rises. In the unit testbench the first nibble after ``rst_n`` was taken 31 ``host_clk``
edges after ``rst_n`` rose, because the stand-in's 72-cycle datapath reset set the pace.

A reset of one domain alone happens when its clock is not running while ``rst_n`` is
released, because its reset synchronizer then cannot release. The ADC domain in reset
writes nothing, and the core pops nothing until it has seen the ADC domain's reset
release through a ``sync_2ff`` of its own, so ``FIRST_SAMPLE_I`` stays 0. The core waits
for that release because the FIFO's write pointer is only reset by the ADC domain. In
simulation from a random start, a reset that is low from power-up makes no falling edge,
and with ``adc_clk`` stopped the pointer would keep its start value and look like data. The
host domain in reset keeps ``host_rx_ready`` and ``host_tx_valid`` low, and since no
command can arrive, the core has nothing to send. A clock that stops after its domain
has left reset freezes the domain instead. If ``host_clk`` stops, the core fills the
transmit FIFO and then leaves the records in the survivor banks. The core domain in reset keeps
``core_ready`` low, so the host sees ``host_rx_ready`` low and the ADC side drops every
pair. No FIFO pointer is ever reset on its own, because both sides of every FIFO are
reset only by ``rst_n``. A ``rst_n`` pulse in mid-traffic cuts a packet under way in
either direction. The host must discard a partial packet that it was receiving, and a
partial command that it was sending is lost.

A datapath reset (``CONTROL[1]`` or BIST) does not touch the host link, the registers
or the FIFO pointers. Commands taken before ``host_rx_ready`` falls stay in order in the
command FIFO. Reads at its head are answered at once, and the first write holds
itself and the rest until ``clear`` falls. A record that is being sent is
finished by the decoder with zero data and the aborted bit, and the packer sends it
like any other.


Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Scheme
     - Note
   * - FIFO Gray pointers (``u_wr_to_rd``, ``u_rd_to_wr``)
     - synchronizer
     - one bit changes per step
   * - FIFO words (``words``)
     - qualified
     - read through a mux selected by the read pointer, only behind the synchronized
       write pointer
   * - ``core_ready`` into ``host_clk`` and ``adc_clk``
     - synchronizer
     - level
   * - ``bist_start`` into the core
     - synchronizer
     - level, edge detected after the synchronizer
   * - ``rst_n``
     - reset
     - one ``reset_sync`` per domain


Verification
------------

The unit testbench of the host link (``tests/units/host``) drives ``host_link`` with both clocks at
their rates and stand-ins for the core around it: a datapath reset of 72 cycles, a
filter that acknowledges coefficient writes after 1 to 20 cycles, and a decoder that
offers records with random gaps. The host side leaves random gaps between nibbles and
drops ``host_tx_ready`` at random. It checks the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Check
   * - first nibble after ``rst_n``
     - ``host_rx_valid`` held high with a read of ``ID`` from the release of ``rst_n``,
       no nibble taken before both domains are ready, answer ``A00ED52``
   * - writes and reads
     - every writable register read back, unused bits 0, read-only and unused
       addresses ignored on write and 0 on read, configuration outputs
   * - unknown opcodes
     - three counted in ``PROTOCOL_ERRORS``
   * - coefficient writes
     - indices 254, 255 and 0 after the wrap, values, ``coef_write`` held until its
       acknowledge, ``STATUS`` and ``receive_enable`` after index 255
   * - statistics
     - each counter, both maxima, saturation at 0xFFFF after 65,537 events, clear by
       ``CONTROL[2]``
   * - records with ``host_tx_ready`` low
     - no nibble moves for 400 cycles, the decoder keeps its records, then four
       records arrive intact and in order
   * - answers between records
     - six reads while six records stream, every packet parsed whole
   * - datapath reset
     - a command sent right behind the reset is carried out after it, and
       ``FIRST_SAMPLE_I`` equals the first sample delivered after ``clear``
   * - read during ``clear``
     - a read of ``STATUS`` that reaches the core while ``clear`` is high is answered
       within 200 ``host_clk`` cycles, with bit 2 set and bit 1 clear
   * - BIST
     - ``host_rx_ready`` low throughout, ``STATUS`` 0x0028 afterwards
   * - ``rst_n`` inside a record
     - the first-nibble case again, then ``STATUS`` and ``CHANNEL_ENABLE`` back at
       their reset values
   * - ready rule
     - ``host_rx_ready`` never high in host reset, and never high more than three
       ``host_clk`` edges after the core stopped being ready

A second testbench drives ``adc_capture`` alone, with I and Q values that tell every
sample apart. It checks that each delivered sample pairs the I of a rising edge with
the Q of the falling edge after it, that samples arrive in order without gaps, that
none is delivered during ``clear``, and the first-sample rule after a late
``adc_clk``, a datapath reset and ``rst_n`` in mid-stream. It saw the first sample at
exactly the third rising edge in all three cases.

Both testbenches passed in Verilator (``tests/units/host/run.sh``, the host link with
three seeds) and in the four-state simulator. Each was also run once against a copy
of the RTL with a fault, and failed as it should: a ``host_rx`` whose ready ignored
the core failed on the first nibble, and an ``adc_capture`` that delivered samples
during ``clear`` failed at the first datapath reset. The read during ``clear`` fails on
the earlier ``host_registers``, which held every command until ``clear`` fell. The testbenches drive ``rst_n``
low after time 0, because a four-state simulator does not apply an asynchronous
reset that is low from the start to a domain whose clock is not yet running.
