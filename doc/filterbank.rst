Filter bank
===========

The filter bank splits the 16 MS/s complex input into 32 bins on the 500 kHz reader
raster and hands one 1 MS/s sample of each selected bin to the channel unit. It is a
polyphase filter bank in the form of *Design and FPGA implementation of a polyphase
filter bank channelizer for UWB radio astronomy*, section 3 (Polyphase filter bank): a
prototype low-pass filter split into 32 branches, followed by a DFT across the
branches. Ours is 2x oversampled, so a new frame starts every 16 samples rather than
every 32, and every bin is sampled at twice its spacing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``pfb_filter``
     - sample pairing, history and coefficient memories, 32 branches of 8 taps on four
       12 x 16 multipliers
   * - ``pfb_fft``
     - 32-point FFT, sign of the alternate frame, bin selection and channel output
   * - ``pfb_fft_stage``
     - one radix-2 butterfly stage with its delay line (five copies)
   * - ``pfb_twiddle``
     - serial W32 twiddle multiplier between the two halves of the FFT

The Python model ``model/pfb.py`` is bit-accurate to the RTL, and
``model/prototype.py`` designs the prototype.


Prototype filter
----------------

As in section 4.1 of the same paper, the prototype is a Kaiser-window design with
16-bit fixed-point coefficients. Ours is a windowed sinc of 256 taps (8 per branch)
with its cutoff at 480 kHz and a Kaiser window of beta 8.0. The taps are scaled so
that they sum to exactly 2^19. Rounding leaves a small residue, which is added to the
two centre taps. The figures below are measured on the quantized taps
(``python3 model/prototype.py`` prints them).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Reason
   * - passband edge
     - 325 kHz
     - main lobes of a 250 kHz FM0 or Miller-4 reply
   * - passband ripple
     - 0.004 dB
     -
   * - stopband edge
     - 650 kHz
     - above it, content aliases to beyond -350 kHz at 1 MS/s
   * - stopband attenuation
     - 79.5 dB
     - worst case from 650 kHz to 8 MHz
   * - -3 dB and -6 dB points
     - 449 kHz, 480 kHz
     -
   * - DC gain
     - 2^19
     - sets the overall gain of 8
   * - largest tap
     - 31,411
     - fits 16 bits
   * - largest sum of absolute taps in one branch
     - 35,728
     - sets the branch headroom

The stopband edge follows from the output rate. A channel is sampled at 1 MS/s, so
anything at a frequency f folds to f - 1 MHz. Content above 650 kHz therefore lands
below -350 kHz, outside the passband. Between 325 and 650 kHz a neighbouring bin's
signal passes partly, which is the price of the 2x oversampling and the reason the
passband is kept tight.


Channel definition
------------------

Samples are counted from the first one taken after ``clear`` falls or ``enable`` rises
(sample 0), and frame m holds samples 16m to 16m + 15. The output of bin k for frame m
is

.. math::

   y_k[m] = (-1)^k \, 2^{-16} \sum_{n=0}^{255} h[n] \, x[N-n] \,
            e^{-j 2 \pi k (N-n) / 32}, \qquad N = 16m + 15,

before rounding. So bin k is the input moved down by k x 500 kHz (bins 16 to 31 are
the negative frequencies (k - 32) x 500 kHz, and bin 16 sits at the band edge),
filtered by the prototype and taken every 16 samples. The factor (-1)^k is a
constant per bin and comes from our choice of branch numbering. The first frame with
a full history is frame 15, so the first output belongs to frame 15.

Because the DC gain is 2^19, a complex tone of amplitude A at a bin centre gives an
output of amplitude 8A. A full-scale tone (2047 on both I and Q, amplitude 2895)
gives 23,160, inside 16 bits. In the ``tones`` case of the unit testbench a tone of
amplitude 600 on bin 3 comes out at 4,800.


Polyphase filter
----------------

Branch p at tap depth d (0 for the newest sample, 7 for the oldest) multiplies
coefficient h[32d + 31 - p] with sample 16m + p - 16 - 32d. Branches 16 to 31 take
the newest 16 samples at depth 0 and branches 0 to 15 the 16 before them, so branch 0
at depth 7 holds the oldest sample of the 256 (16m - 240).

Samples arrive one at a time about every 8.5 cycles. The filter holds an even sample
until the odd one arrives and then writes both as one history word. Word w = (s >> 1)
mod 128 holds samples 2w and 2w + 1 of the circular history. Even words go to HIST0
and odd words to HIST1, both at address w >> 1.

.. list-table:: History word (HIST0 and HIST1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 11:0
     - I of the even sample
   * - 23:12
     - Q of the even sample
   * - 35:24
     - I of the odd sample
   * - 47:36
     - Q of the odd sample
   * - 63:48
     - zero

The coefficients are stored so that one word holds the four coefficients of a quad of
branches (4q to 4q + 3) at one depth. Coefficient h[i] belongs to depth d = i >> 5
and branch p = 31 - (i mod 32), and is stored at address 8d + (p >> 2) in lane
p mod 4 (bits 16 x lane + 15 down to 16 x lane). For example h[0] is branch 31 at
depth 0, in lane 3 of word 7, and h[255] is branch 0 at depth 7, in lane 0 of word 56.
A host write is one masked write of a single lane.

Once the word with the frame's last sample has been written, the filter starts a
read sequence of 128 cycles. In cycle c it works on quad q = c >> 4 and depth
d = 7 - ((c >> 1) mod 8). On even cycles it reads HIST0 for branches 4q and 4q + 1,
on odd cycles HIST1 for branches 4q + 2 and 4q + 3, at address
(4m + 4 + q + 8 x ((c >> 1) mod 8)) mod 64. It reads COEF at address 8d + q in every
cycle of the sequence. Each macro is therefore read every other cycle, and the new
words of the next frame are written in the free cycles between. The read data goes
straight into a flop, and the word of the macro read in that cycle moves on into the
operand register of the multipliers. Four multipliers (I and Q of two branches) each
take a 12-bit sample and a 16-bit coefficient in two halves split at bit 8, and the
halves are joined in the accumulator. Two accumulators per lane hold the pair read on even
cycles and the pair read on odd cycles.

We read the oldest tap first because of the samples that keep arriving. About 15
samples of the next frame arrive during the 128 cycles, and their words replace the
oldest words of the history. Those are exactly the words that branches 0 to 15 read
at depth 7 (samples 16m - 240 to 16m - 225). Quads 0 to 3 come first and each starts
at depth 7, so quad q reads these words in cycles 16q and 16q + 1. The word that
replaces them needs sample 16m + 4q + 17 or later, which arrives about 34q + 17 cycles
after the sequence starts, so the reads stay well ahead. Had the quads of branches
16 to 31 come first, the oldest words would be read from cycle 64 on, long after the
first new word is written. An assertion in ``pfb_filter`` keeps a map of the slots
read in the current sequence and fails on any history write to a slot not yet read.

The sums leave rounded and saturated to 18 bits, branch 4q + j at cycle 16q + 4j + 21
of the sequence. Holding registers space the four branches of a quad 4 cycles apart,
because the FFT's twiddle multiplier takes one element every 4 cycles. The last
branch leaves at cycle 145. The next sequence cannot start before cycle 129, and its
first branch leaves at its cycle 21, so branches of consecutive frames are at least 5
cycles apart.

Frames 0 to 14 are not filtered, because their history still holds samples from
before the reset, and ``branch_valid`` stays low until 256 new samples have been
written. ``frame_odd`` is m mod 2 with m counted as above, so the first frame out
(frame 15) is odd. While ``enable`` is low the filter drops samples and makes no
history access, and when it rises the history fills again as after ``clear``.

Coefficient writes use the COEF cycles that the read sequence leaves free: the
8 or so cycles between sequences, or any cycle while ``enable`` is low or before the
history is full. ``coef_write`` is a level held until ``coef_ack``, which pulses for
one cycle in the cycle the macro performs the write. A new write is accepted only
after ``coef_write`` has been low for at least one cycle. While ``clear`` is high the
filter makes no SRAM access at all, and its macro enables are gated with ``clear`` so
that this holds from the first cycle.


FFT
---

``pfb_fft`` is a radix-2^2 single-path delay-feedback FFT. It takes one branch per
step in branch order and needs the steps at least 4 cycles apart (an assertion checks
this). Bins leave in bit-reversed order while the next frame comes in. Element e of
the result (0 to 31) is bin k = bitrev5(e).

.. list-table:: Stages in stream order
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Operation
   * - butterflies, span 16
     - a + b and a - b, both halved with rounding ((v + 1) >> 1)
   * - -j
     - on elements 24 to 31
   * - butterflies, span 8
     - as above
   * - W32 twiddles
     - element 16 k1 + 8 k2 + n3 times W32^(n3 (k1 + 2 k2)), 1.0 = 2^14, rounded
   * - butterflies, span 4
     - as above
   * - -j
     - on elements with (e mod 8) of 6 or 7
   * - butterflies, span 2
     - as above
   * - W8 twiddles
     - odd elements times W8^u with u = e[2] + 2 e[1], 1/sqrt(2) = 11585 / 2^14, rounded
   * - butterflies, span 1
     - as above

Every butterfly halves, so the FFT computes the DFT divided by 32. Only the W32
twiddles need a general multiplier, and they come once per step, so one 19 x 16
multiplier takes xC, yS, xS and yC on four consecutive cycles. The W8 twiddles need
one constant multiplier, used for the real and then the imaginary part. Each
butterfly stage has one adder for the real and one for the imaginary part, which form
the sum in the first cycle of a step and the difference in the second, when the delay
line shifts. Every unit therefore holds its result until its next step.

Odd frames multiply bin k by (-1)^k, which undoes the shift of half a transform
length that comes with decimating by half the bin count. It is applied before the
final rounding, as an exact negation of the odd bins of odd frames. The output is then
rounded and saturated: ``channel_i`` = sat16((v + 1) >> 1).

Each channel has a 32-bit slot. As a bin leaves the FFT it is written into the slot
of every enabled channel whose ``channel_bin`` names it, and two channels may name
the same bin. ``channel_enable`` and ``channel_bin`` are taken once per frame, when
the frame's first bin leaves. After the frame's last bin a burst of 16 cycles sends
the channels in ascending order, channel c in cycle c of the burst with
``channel_valid`` high for that one cycle. A disabled channel leaves its cycle empty,
so a frame gives at most 16 outputs in 16 cycles, once every 136 cycles on average. Bins of the next frame that leave during
this burst wait in a queue of four. The first output of frame 15 leaves about 298
cycles after the last sample of that frame (296 to 299 in the unit testbench).

Each slot has its own clock gate, and its enable must come straight from a flop. So
the pop of a bin from the queue only registers which slots take it, together with
the bin itself, and the slots load it one cycle later. The burst waits one extra cycle
after the last bin's pop for the same reason. The queue then stays closed for 17
cycles after the last bin, while the next frame's bins arrive at most one every 4
cycles. The fifth of them cannot arrive before the queue reopens, so four entries
still suffice, with one cycle to spare. The queue assertion checks this in every run.

The transform of frame m is complete only when frame m + 1 has pushed it out. If more
than 32 cycles pass between the last branch of one frame and the first branch of the
next, as after ``enable`` falls, the frame still inside is dropped rather than
delivered late.

Every step carries a keep bit, which is set only for an element of a whole frame that
was pushed out in time. Elements without it are dropped before the bin queue. The
delay lines have no reset, so after power-up or ``clear`` the steps of the first frame
bring out elements made of words that no frame has written yet. Those elements can
hold any value, including sums wider than 19 bits at the twiddle multiplier, and they
reach no output because their keep bit is low. The range assertion in
``pfb_twiddle`` therefore checks kept elements only, and for those it also fails on
an unknown bit.


Number formats and scaling
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Value
     - Bits
     - Scale and arithmetic
   * - input sample, I and Q
     - 12
     - two's complement
   * - coefficient
     - 16
     - two's complement, sum 2^19 for the prototype
   * - product
     - 28
     - exact
   * - branch sum
     - 31
     - exact for any coefficients (at most 8 x 2^15 x 2^11 = 2^29)
   * - branch output
     - 18
     - (sum + 512) >> 10, saturated (only reachable with other coefficients)
   * - FFT words
     - 19
     - halved at each butterfly, so the result is the DFT / 32; 19 bits never
       overflow for 18-bit inputs, which an assertion checks at the twiddle output
       for every kept element
   * - channel output, I and Q
     - 16
     - (v + 1) >> 1 after the sign of the alternate frame, saturated

The overall scale is 2^-16 (2^-10 in the filter, 2^-5 in the FFT and 2^-1 at the
output). All shifts are arithmetic and all rounding adds half an LSB before the
shift, so ties round towards plus infinity.


Ports
-----

.. list-table:: pfb_filter
   :header-rows: 1
   :widths: 36 8 10 46

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, asynchronous reset
   * - ``clear``, ``enable``
     - in
     - 1
     - datapath reset, receive enable
   * - ``scan_en``
     - in
     - 1
     - unused here
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - in
     - 1, 12, 12
     - ADC samples from the capture FIFO
   * - ``coef_write``, ``coef_index``, ``coef_value``
     - in
     - 1, 8, 16
     - coefficient h[``coef_index``], held until ``coef_ack``
   * - ``coef_ack``
     - out
     - 1
     - one-cycle pulse when the coefficient is written
   * - ``hist0_*``, ``hist1_*``, ``coefmem_*``
     - out, in
     -
     - functional ports of HIST0, HIST1 and COEF (``men``, ``wen``, ``ren``,
       ``addr``, ``din``, ``bm``; ``dout`` in)
   * - ``branch_valid``, ``branch_index``, ``branch_i``, ``branch_q``
     - out
     - 1, 5, 18, 18
     - one branch, at least 4 cycles after the one before
   * - ``frame_odd``
     - out
     - 1
     - m mod 2 of the frame the branch belongs to

.. list-table:: pfb_fft
   :header-rows: 1
   :widths: 36 8 10 46

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``clear``
     - in
     - 1
     - as above
   * - ``scan_en``
     - in
     - 1
     - test enable of the 26 clock gates (stage registers, delay lines and slots)
   * - branch stream
     - in
     -
     - from ``pfb_filter``
   * - ``channel_enable``, ``channel_bin``
     - in
     - 16, 16 x 5
     - channel map, taken once per frame
   * - ``channel_valid``, ``channel_index``, ``channel_i``, ``channel_q``
     - out
     - 1, 4, 16, 16
     - one sample per enabled channel and frame, in ascending channel order


Verification
------------

The unit testbench in ``tests/units/filterbank`` runs ``pfb_filter`` and ``pfb_fft``
together on the kit's functional SRAM model and compares every branch and every
channel output, bit for bit and in order, with ``model/pfb.py``. The branches are
checked with their index and ``frame_odd``. ``make_vectors.py`` writes the stimulus
and the expected values from the model, and ``run.sh`` regenerates them and runs the
testbench in Verilator. Each case loads its coefficients through the ``coef_write``
handshake while ``enable`` is low, and runs with samples 7 to 10 cycles apart at
random, 16 in every 136 cycles. Between cases the testbench pulses ``clear``, except
after ``noise``, where only ``enable`` falls. That leaves a frame inside the FFT,
which must not come out. The assertions of both modules are live in every run.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - Case
     - Stimulus
     - Outputs
     - Covers
   * - ``tones``
     - tones on bins 3, 29 and 16, a tone 120 kHz off bin 7, low noise; 8 channels,
       two on bin 3
     - 152
     - both frame parities, bin 16, shared bins
   * - ``noise``
     - full-scale uniform noise on I and Q, 16 channels; the taps are rewritten with
       the same values throughout
     - 368
     - coefficient writes in the spare cycles while filtering
   * - ``extremes``
     - samples at -2048 and 2047, random full-range taps in steps of 256, 8 channels
     - 88
     - branch saturation, rounding ties in the branch sums
   * - ``saturation``
     - full-scale tone on bin 1 with all taps at 32,767
     - 80
     - output saturation in both directions
   * - ``ties``
     - sparse samples in steps of 512, taps of 16,384 at depths 0 and 1 only, so every
       branch is a multiple of 2^13; 16 channels on the odd bins
     - 176
     - rounding ties in both twiddle multipliers

All 2,368 branches and 864 channel outputs match in Verilator 5.046. They also
matched in the four-state simulator, with and without random initial register values,
and on the synthesized netlists of both modules with the kit's cell models, before the
slot writes were registered. Those three runs have not been repeated since. We checked that
the testbench fails on a bad input. Each of these changes made it fail: a corrupted
expected value, a branch rounding constant of 511, the operand select one cycle
early, the coefficient lanes swapped, a missing sign correction, a W32 twiddle off by
one LSB, a W8 constant of 11584, rounding constants of 8191 in either twiddle
multiplier (only the ``ties`` case catches these), the -j turn on the wrong elements,
a butterfly that adds where it should subtract, the channel map compare inverted,
the FFT gap rule removed, quads read in reverse order (through the history-slot assertion) and
branches 3 cycles apart (through the spacing assertion). The model itself was
checked against the formula above in floating point (within 1.6 LSB) and its FFT
against ``numpy.fft`` (within 2.2 LSB).

Not checked at this level: a change of the channel map in mid-frame (the map is taken
when a frame's first bin leaves), BIST on these macros, and ``scan_en`` high.
