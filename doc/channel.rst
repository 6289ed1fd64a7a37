Channel unit
============

The channel unit turns each channel's complex samples into one real number per sample, the
projected sample that the timing unit correlates. In a channel, a tag reply is a constant
carrier plus a two-level backscatter, so the carrier-free samples lie along one line through
the origin. We remove the carrier with a slow average, track the direction of that line from the
I/Q covariance, and project every carrier-free sample onto it. The result is the tag's two-level
signal with its amplitude, ready for the FM0 and Miller metrics.

One unit serves all 16 channels. The filter bank delivers up to 16 samples per frame, which wait
in a 16-entry buffer and are taken one per 8-cycle slot, so a full frame takes 128 of its 136
cycles. Each channel keeps its estimates in three STATE words between samples.

Operation
---------

A channel sample goes through four steps. The reference model (``model/channel.py``) holds the
same arithmetic bit for bit, and the testbench compares the two.

Carrier removal
   The carrier estimate ``C`` has 9 fraction bits. The error ``e = x * 2^9 - C`` gives the
   carrier-free sample ``d = e >> 9``, saturated to 16 bits, and the estimate moves by
   ``e >> k`` (arithmetic shifts throughout). In steady state ``k`` is 9, a time constant of
   512 samples (512 us).

Covariance
   We keep the two terms that the axis needs rather than II, QQ and IQ separately:
   ``A = (dI^2 - dQ^2) / 2``, formed as ``(dI + dQ)(dI - dQ) >> 1``, and ``B = dI dQ``, which
   is ``2 dI dQ / 2``. Both are leaky averages with shift 5 (32 samples), as
   ``A += (product - A) >> 5``.

Principal axis
   The axis angle is ``theta = atan2(B, A) / 2``. ``A`` and ``B`` are scaled together by
   0, 4, 8, 12 or 16 bits so that the larger fits in 16 bits, turned by half a turn if ``A``
   is negative (ones' complement), and fed to an 8-step vectoring CORDIC (steps 0 to 7, angle
   in units of 2^-16 of a turn). Halving the angle leaves two candidates half a turn apart,
   and we keep the one within a quarter turn of the channel's previous axis. A positive dot
   product with the previous axis is the same test, and it keeps the projected polarity from
   flipping in the middle of a reply.

Projection
   The sample is rotated by minus the previous sample's axis. The top bits of the angle pick a
   quarter-turn step (swap and ones' complement negation), and an 8-step rotation CORDIC
   (steps 1 to 8, two guard bits) takes the remaining angle of at most 1/8 turn. The real part
   is the projection. The 8 steps have a gain of 1.1644, which we take out with
   ``x - x/8 - x/64`` (0.8594), so the projection has the tag's own amplitude to within 0.1%.
   After the guard bits are dropped it is saturated to 16 bits.

Using the previous sample's axis lets the projection run in parallel with the axis update. One
sample of delay (1 us) is far below the time the axis needs to settle.

For example, a channel whose tag sits at 30 degrees has ``A`` and ``B`` along 60 degrees, and the
vectoring CORDIC returns about 10923 (60 degrees as 1/6 of 65536). Halving gives 5461 or
5461 + 32768. If the previous axis was 5400 the first is kept, and if it was 38000 the second.

Number formats
~~~~~~~~~~~~~~

=========================  ===========================  ====================================
Quantity                   Format                       Note
=========================  ===========================  ====================================
Input sample I, Q          16-bit signed                from the filter bank
Carrier estimate           25-bit signed, 9 fraction
Carrier-free sample        16-bit signed                saturated, zero on a restart
Covariance ``A``, ``B``    32-bit signed                ``A`` within 2^29, ``B`` within 2^30
Angles                     16-bit unsigned              2^16 = one turn
Vectoring CORDIC x, y      18-bit signed
Rotation CORDIC x, y       19-bit signed                two guard bits
Projected sample           16-bit signed                saturated
=========================  ===========================  ====================================

STATE words
~~~~~~~~~~~

Channel ``c`` uses words ``4c`` to ``4c + 2``. Word ``4c + 3`` holds the decoder's path metrics
and is never touched by this unit. After a reset every word is zero, which reads as a channel
with no history.

=========  ========  ===================================================
Word       Bits      Field
=========  ========  ===================================================
4c         24:0      carrier estimate, I
4c         49:25     carrier estimate, Q
4c         58:50     start-up count, saturating at 511
4c         63:59     zero
4c + 1     31:0      ``A``
4c + 1     63:32     ``B``
4c + 2     15:0      axis angle
4c + 2     63:16     spare, not written (the write is masked)
=========  ========  ===================================================

Start-up and restart
~~~~~~~~~~~~~~~~~~~~

A shift of 9 cannot bring a zeroed estimate to the carrier within the 200 us of carrier that
precedes a reply, so each channel counts its samples and uses ``k = bit_length(count)`` for
the carrier and ``min(bit_length(count), 5)`` for the covariance. The first sample (count 0)
sets the carrier estimate to the sample itself and the covariance to zero, and its
carrier-free sample is zero. The estimate then behaves as a running mean, which is exact to
within noise after a few samples, and reaches the steady shift at sample 256.

A channel restarts its estimates as if its count were zero when its STATE words are stale.
That is the case at its first sample after any of these:

- a frame without a sample of the channel, which is how a newly enabled channel shows. The unit
  watches the order of the channels, and a channel number that is not above the previous one
  starts a new frame.
- a stop of the receive path (``receive_enable`` low, which is ``CONTROL[0]`` cleared or the
  coefficients not valid). The filter bank sends no frame during the stop and counts its
  samples from zero after it, which turns the channel on bin b by a multiple of b/32 of a
  turn, and the carrier estimate would take milliseconds to follow. The unit forgets every
  channel seen while ``receive_enable`` is low, so a sample taken during the stop restarts its
  channel as well.
- ``clear``, which also empties STATE through the sweep that follows it.

A frame in which no channel is enabled at all is not seen, so with the receive path running, a
channel re-enabled after such a gap continues from its old estimates.

Choice of constants
~~~~~~~~~~~~~~~~~~~

The carrier average must not follow the tag. An FM0 reply at 40 kHz holds one level for up to
37.5 us (the preamble's violation bit), and FM0 and Miller stay within a bit of zero mean
otherwise. With 512 samples the estimate moves by well under a tenth of the tag amplitude. The
covariance average must settle within an FM0 pilot at 250 kHz, which is 48 samples, and 32
samples is the longest average that does it with margin.

We checked these with the model and the testbench's signal generator, over 100 replies (FM0 at
40 and 250 kHz, Miller-2 and Miller-8 at 40 kHz, Miller-4 at 250 kHz) with the tag at twice the
noise RMS and the carrier at 8 times the tag. The axis came within 15 degrees of the tag's own
within 23 samples of the reply start and stayed within 12.7 degrees after 60. The carrier
estimate stayed within 0.083 tag amplitudes of the true carrier during the replies. A
covariance shift of 4 let the axis wander by up to 21 degrees late in a reply.

Schedule
--------

A sample is taken from the buffer at the end of phase 7 and lives for three slots (ages 0 to 2).
Every step sits at a fixed phase, so the three samples in flight never meet on a resource.

=====  ====================================  =============================  ===================
Phase  Age 0                                 Age 1                          Age 2
=====  ====================================  =============================  ===================
0      read carrier word                     multiply I Q, low half
1      read axis word                        multiply I Q, high half,
                                             covariance step of ``A``
2      read covariance word,                 ``A`` updated                  covariance write
       carrier word in                                                      data loaded
3      axis word in, carrier error of I      covariance step of ``B``       covariance write
4      covariance word in, carrier of I,     ``B`` updated
       carrier error of Q
5      carrier of Q, carrier-free sample     scaling for the vectoring
       complete, carrier write data loaded   CORDIC
6      carrier write, rotation CORDIC        projection out, vectoring      axis chosen,
       loads, multiply (I+Q)(I-Q), low half  CORDIC loads                   axis write data
                                                                            loaded
7      multiply (I+Q)(I-Q), high half        ``proj_valid`` high            axis write
=====  ====================================  =============================  ===================

The rotation CORDIC steps from phase 6 of age 0 to phase 5 of age 1, and the vectoring CORDIC
from phase 6 of age 1 to phase 5 of age 2.

The unit reads STATE at phases 0 to 2 and writes it at phases 3 (covariance), 6 (carrier) and
7 (axis). Phases 4 and 5 are left to the decoder, so in any 8 consecutive cycles the unit uses
STATE at most 6 times. When the buffer is empty the phase counter waits at 7, which keeps that
rule across idle gaps. A new sample of the same channel must start at least three slots after
the previous one, because the previous axis is written in its third slot. Channels come at
most once per frame, so this holds by a wide margin, and an assertion checks it.

From ``channel_valid`` to ``proj_valid`` takes 18 cycles when the unit is idle. The last
sample of a burst of 16 comes out 138 cycles after the first one entered.

The one multiplier is a 17 x 10 array used four times per sample: the low 9 and the high 8 bits
of the second operand for each of the two products, with the two partial products added a cycle
later. The carrier datapath is also shared, with I one cycle ahead of Q.

Interfaces
----------

==================  ===  =====  ==========================================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================================
``clk``             in   1      core clock
``rst_n``           in   1      asynchronous reset, active low
``clear``           in   1      datapath reset, synchronous, active high
``scan_en``         in   1      test enable of the clock gates
``receive_enable``  in   1      receive path running, low restarts every channel
``channel_valid``   in   1      one sample from the filter bank
``channel_index``   in   4      its channel
``channel_i``       in   16     I, two's complement
``channel_q``       in   16     Q, two's complement
``state_req``       out  1      STATE request, always granted
``state_we``        out  1      write
``state_addr``      out  6      word address
``state_wdata``     out  64     write data
``state_bm``        out  64     write bit mask
``state_rdata``     in   64     read data, valid with ``state_rvalid``
``state_rvalid``    in   1      read data valid, two cycles after the request
``proj_valid``      out  1      one projected sample
``proj_channel``    out  4      its channel
``proj_sample``     out  16     projected sample, two's complement
==================  ===  =====  ==========================================================

While ``clear`` is high the unit empties its buffer, drops the samples in flight and makes no
STATE request. A request or a projection issued in the cycle before ``clear`` rose is still
high in its first cycle. The STATE port drops such a request, and the timing unit is in
``clear`` as well. Samples offered while ``clear`` is high are dropped.

The unit runs on a clock gate whose enable is a flop. It is set for the next cycle while the
buffer holds a sample, a sample is in flight or ``clear`` is high, and it resets to 1, so the
gate is open in reset and every gated flop also takes its reset value at a clock edge. In
simulation from a random start, a reset that is already low at power-up makes no falling edge,
and ``state_req`` or ``proj_valid`` could otherwise start high. The buffer's pointers and
flags run on the free clock, so a sample can be taken in any cycle, and the sample only becomes
visible to the unit in the cycle after it was taken, by which time the gate is open. Each
buffer entry has its own gate, also with a flop as its enable. That flop is set in the cycle
the sample is taken, and the entry loads the sample from a staging register one cycle later.
Every flop but the staging register has a reset, and the staging register only reaches an
entry after a sample has been written into it, so no output is unknown after reset.

STATE port
----------

``state_port`` shares the STATE macro between the channel unit and the decoder, and clears it
after a reset. The channel client is always served and drives the macro from its own request
flops in the same cycle. The decoder sits across the die, so its requests cross a long bus into
a register slice in the port. A request is taken into the slice when the slice is empty or is
being served, and ``dec_gnt`` rises from a flop in the next cycle. The decoder holds the request
until then, and the port takes no request in the cycle of a grant, so none is taken twice. The
slice reaches the macro in a cycle in which the channel client does not request and no reset
or sweep is under way. The macro output is registered in the port, and ``rdata`` with
``rvalid`` is presented two cycles after the access, for the client to register. So no path
runs from a decoder flop to the macro pins, and none from the channel client's request back
into the decoder.

The channel unit requests at most 6 of 8 cycles, and at most 6 in a row, so a request waits at
most 6 cycles in the slice. Requests are served in the order they were taken. Because the
decoder cannot see the access cycle, it matches each ``dec_rvalid`` with its oldest read in
flight. While the slice holds a request the next one can wait on the bus, so the decoder can
use two free cycles in a row.

After ``rst_n`` and after ``datapath_reset`` falls, the port writes zero to all 64 words, one
per cycle. ``sweep_busy`` is high from the start of ``datapath_reset`` (or the reset) until the
sweep has written word 63, and no client is served meanwhile. A request in the slice is dropped
when ``sweep_busy`` rises, and a grant that would follow it in that cycle is withheld, so the
decoder only sees grants for requests that reach the macro. ``clear`` of the receive path is
``datapath_reset`` or ``sweep_busy``.

======================  ===  =====  =====================================================
Port                    Dir  Width  Function
======================  ===  =====  =====================================================
``clk``                 in   1      core clock
``rst_n``               in   1      asynchronous reset, active low, starts a sweep
``datapath_reset``      in   1      datapath reset, followed by a sweep
``ch_req``              in   1      channel unit request, served whenever no sweep is busy
``ch_we``               in   1      write
``ch_addr``             in   6      word address
``ch_wdata``            in   64     write data
``ch_bm``               in   64     write bit mask
``ch_rdata``            out  64     read data
``ch_rvalid``           out  1      read data valid, two cycles after the request
``dec_req``             in   1      decoder request, held until ``dec_gnt``
``dec_we``              in   1      write
``dec_addr``            in   6      word address
``dec_wdata``           in   64     write data
``dec_bm``              in   64     write bit mask
``dec_gnt``             out  1      request taken into the slice, the cycle after
``dec_rdata``           out  64     read data
``dec_rvalid``          out  1      read data valid, two cycles after the slice's access
``men``                 out  1      macro enable
``wen``                 out  1      macro write enable
``ren``                 out  1      macro read enable
``addr``                out  6      macro address
``din``                 out  64     macro write data
``bm``                  out  64     macro bit mask
``dout``                in   64     macro read data
``sweep_busy``          out  1      reset or sweep under way
======================  ===  =====  =====================================================

The port asserts the slot rule in every simulation: the channel client requests in at most 6
of any 8 consecutive cycles, the slice never reaches the macro in a channel cycle, and the
channel client does not request during a reset or sweep after its first cycle. The decoder's
unit testbench also runs through the port, beside a channel stand-in that takes six cycles of
every eight.

Verification
------------

The unit testbench (``tests/units/channel``) runs the channel unit, the STATE port and the
macro's functional model together. A generator builds each channel from a carrier, a rotated
FM0 or Miller reply at its own link frequency (within 5% of nominal) and Gaussian noise, feeds
it through the model, and writes the stimulus, the expected projections and the final STATE
contents. The testbench drives the samples as bursts, one frame every 136 cycles with random
gaps, and checks:

- every projection and its channel against the model, bit for bit,
- the STATE words of every channel at the end of the run against the model,
- that the sign of the projection follows the tag level after the first 48 samples of a reply,
  in at least 90% of samples, with no 16-sample block of the opposite polarity,
- that every reply of the run was checked in this way, against the count that ``run.sh`` gives,
- a decoder stand-in that reads and writes the path-metric words at random, checking its read
  data, its longest wait and that the channel unit never addresses those words.

``run.sh`` builds the testbench in Verilator and runs it seven times. The scenarios are:

mixed
   16 channels, FM0 and Miller-2, 4 and 8 at 40 to 250 kHz, tags of 150 to 3000 with carriers
   of 2 to 8 times the tag, noise RMS at half the tag amplitude.
restart
   three channels, one of them off for 40 frames, and a datapath reset in the middle of a
   reply, with samples in the buffer and in flight.
extremes
   a channel of full-scale noise (every saturation and the largest covariance scale), a carrier
   near full scale with a tag of 3900, and a tag of 40.
stop
   channels 2, 7 and 11 on bins 13, 27 and 0, with a carrier of 450 and tags of 150, one reply
   on each before and after a receive stop. The testbench holds ``receive_enable`` low for a
   random 1 to 2,176 cycles once every sample has come out, and the generator turns each
   channel from then on as a filter bank that restarts 9 samples away does (by 9b/32 of a
   turn on bin b).

The gap is the largest random gap between samples of a burst, in cycles. The first five runs
also passed in the team's four-state simulator on the testbench without the stop runs, which
have only run in Verilator.

=========  ====  ===  =======  =======  ==============  ======
Scenario   Seed  Gap  Samples  Replies  Lowest          Result
                                        agreement
=========  ====  ===  =======  =======  ==============  ======
mixed      1     2    19,200   16       97.9%           pass
mixed      2     0    19,200   16       97.9%           pass
restart    3     2    3,260    5        98.8%           pass
restart    4     5    3,260    5        98.8%           pass
extremes   5     1    2,800    3        98.8%           pass
stop       6     2    2,916    6        100%            pass
stop       7     4    2,916    6        100%            pass
=========  ====  ===  =======  =======  ==============  ======

In the restart runs the datapath reset drops 2 or 3 samples that were in the buffer or in
flight, and the rest match. The stops lasted 1,062 and 1,660 cycles. The decoder stand-in
waited at most 6 cycles in every run.

The checks were each seen to fail on a bad input: a projection one step off, one STATE bit
flipped, true levels inverted halfway through every reply, and a count of 7 replies for the
stop run. The stop runs fail on a unit that keeps its estimates across a stop, where the
second replies of channels 2 and 7 are not recovered (93 of 182 and 45 of 84 samples agree)
and that of channel 11, whose bin 0 is not turned, is. The assertions were seen to
fire on a unit that requests in 7 of 8 cycles, a port that ignores the channel's request, a
port that returns read data a cycle late, a frame that repeats a channel at once, and a frame
of 22 samples, which overflows the buffer.

The synthesized netlist of the unit, flat and with the kit's cell models, passed the first five
runs in the four-state simulator, from an unknown start, before the gate enables became flops.
The current RTL passes the seven runs in Verilator, and the netlist runs have not been repeated.

Size and timing
---------------

Synthesized alone against the slow corner (1.08 V, 125 C) at 7.352 ns, the unit meets the
clock by the synthesis estimate of layout. With the gate enables as flops the flat netlist has
7,415 cells and 0.03 ns to spare, and its latest path runs from the phase counter into the
rotation CORDIC. The figures are estimates before placement. The table below was taken
before that change and keeps the module boundaries, and the flat netlist then had 7,209 cells.
These figures predate the receive stop, which adds 4 cells (one flop) in the chip's synthesis
with the modules kept (``make units``), where the unit has 7,269 cells.

==================  =======  ====================================================
Module              Cells    Note
==================  =======  ====================================================
channel_buffer      1,256    576 entry flops, 16 clock gates
channel_multiplier  860      17 x 10 array, two-pass
cordic_rotate       640
cordic_vector       620
channel_unit        3,984    its own logic: control, carrier, covariance, scaling
Total               7,377    1,374 registers
state_port          965      64 read-data and 137 slice registers of 212
==================  =======  ====================================================

Where synthesis turns register enables into clock gates, the unit comes to 6,358 cells.

This is above the plan's estimate of 5,000 cells. The buffer and the multiplier are most of the
difference. A buffer of 8 entries would save about 600 cells, if the filter bank spreads its
outputs over at least half the frame.
