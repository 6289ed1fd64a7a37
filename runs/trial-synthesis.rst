Trial synthesis and the engine count
====================================

The plan sized the chip at about 32,000 cells with four engines and asked for
``NUM_ENGINES`` to be set, after the first synthesis, to the count in 3 to 6 that
comes nearest 32,000. Each unit was first synthesized alone at the slow corner while
it was written, and the whole chip was then synthesized flat and once more with its
modules kept, to count cells by unit.

.. list-table:: Cells by unit, whole chip, three engines (commit 214ccd7)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - Decoder (queues, allocator, crossbar, engines)
     - 17,990
     - 11,400
   * - FFT
     - 10,427
     - 5,500
   * - Timing unit
     - 8,224
     - 4,500
   * - Channel unit
     - 7,422
     - 5,000
   * - Polyphase filter
     - 6,463
     - 4,500
   * - Host link and registers
     - 5,175
     - 2,500
   * - Memory BIST
     - 1,207
     - 1,200
   * - ADC capture
     - 1,006
     - 700
   * - STATE port
     - 476
     -
   * - Resets, synchronizers, pad glue
     - 618
     - 300
   * - Total
     - 59,185
     - 36,000 (four engines)

.. list-table:: Engine count against size
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Cells by unit
     - Decoder
   * - 3
     - 59,185
     - 17,990
   * - 4
     - 62,255
     - 21,012
   * - 5
     - 65,410
     - 24,083

Every count lies far above 32,000, so three engines come nearest, and the RTL default
is now 3. Each engine costs about 3,000 cells. The flat netlist holds 58,499 cells, of
which 12,929 are registers. It holds only two tie cells; the 9,934 ties that the layout
shows are made at the floorplan, one for each constant pin, and placement merges most
of them (run record "Cell account from synthesis to the routed chip"). The
locked ceiling of 64,000 lets the synthesized netlist hold 96,000, so the size check
has room. The estimates were low mainly in the decoder's queues (2,048 bits of metric
storage in flops), the FFT's delay lines and slot registers (about 2,500 flops), the
timing unit's per-channel loop state and the channel unit's 16-entry input buffer.

With three engines the workload clears its 16 replies in 894 cycles, inside both the
plan's ceil(16/3) x 300 = 1,800 and the 1,200 that four engines were planned for.
The figures in the unit documents were corrected from these counts.

Not done: a synthesis aimed below the period to leave margin (the unit syntheses show
that default synthesis spends spare time on area, so its slack estimate always ends
near zero), and a study of trimming the FFT and channel-unit buffers, which would save
about 1,250 cells.
