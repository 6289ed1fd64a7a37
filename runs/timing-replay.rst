Timing unit with a sample history and a replay engine
=====================================================

The live chip loop loses most 250 kHz replies at the worst stated noise to slips in the pilot,
so the timing unit now keeps 112 samples a channel in PROJ and a replay engine with its own chip
loop searches the stored pilot again with a better frequency estimate. The design and its review
are in the timing unit's specification and the design review. This record keeps the runs that
set it.

The parameters were swept in the model on three design sets of 240 replies a case (indices 0,
500 and 1000 on), and the held-out indices 2000 to 2239 were run once with the frozen design.
The chip testbench's miller run then failed on that design:

.. code-block:: text

   ERROR at 1078.015 us: record on channel 2 arrived at sample 16480, 1778 samples after its reply ended
   ERROR at 1078.015 us: record on channel 2: d77a84da812b66e9... length 64 crc 0, expected 205f5dea136a04ad... crc 1

The projected samples of that run, taken from the simulation and stepped through the model, gave
the same failure, so model and RTL agreed. A hand-back at 340 us, inside the pilot, had taken the
engine's state for a pilot count one above the live one. The live loop then missed the preamble
at 481 us and found a false one 13 bits into the data. With the engine's count required to be at
least 2 above the live one, every channel of the run decodes the same bits as without the replay,
and all bench runs pass. The held-out set was not run again after that change.

.. list-table:: At 0.34, of 240 replies a case
   :header-rows: 1

   * - Case
     - No replay, 0 to 239
     - Margin 1, 0 to 239
     - Margin 2, 0 to 239
     - Margin 2, 720 design replies
     - Margin 1, 2000 to 2239
   * - FM0 250 kHz
     - 220
     - 222
     - 222
     - 681 (676 without replay)
     - 228
   * - Miller-2 250 kHz
     - 214
     - 227
     - 227
     - 683 (645 without replay)
     - 230
   * - Miller-4 250 kHz
     - 237
     - 237
     - 237
     - 698
     - 223

.. list-table:: Synthesis, same flow, three engines
   :header-rows: 1

   * - Figure
     - Before (9c9c89d)
     - With history and replay
   * - flat cells
     - 58,397
     - 66,959
   * - registers
     - 12,929
     - 13,954
   * - timing unit, modules kept
     - 8,224
     - 16,668
   * - estimate of the layout
     - clock missed by 0.010 ns (ADC pad to falling-edge flop)
     - the same path and figure
   * - placement, setup after repair
     - +0.78 ns (place-2)
     - +0.67 ns (place-replay)
   * - utilization, placed
     - 52.6%
     - 56.6%

What failed or stays open: 60 s of noise alone gave 2 false replies in FM0 at 250 kHz and 1 in
Miller-2 at 250 kHz, the same with and without the replay, so they come with the offset limit of
12.5%. A 10% offset at 250 kHz is not captured. The chip is above the specification's
limit of 64,000 cells (sign-off's size check passes at 63,682 logic cells against 96,000), and
the placed utilization is 56.6% against 52%. The placed netlist was proved equal to the RTL by
the equivalence checker, and sign-off's early run on the placed DEF passes. The layout was not
taken past placement, so the gate-level scan flush and four-state reset runs were not repeated. The unit-level runs of the
replay listed in the specification and a chip-level run of 16 simultaneous replies are still to
be written. The mutant check (sign-off's, design and mutants only) caught 23 of 30 mutants
against 26 needed and 15 of 20 in control logic. Seven of the twelve survivors are in the timing
unit, four of them in the replay. Coverage of the chip bench (sign-off's coverage check) left no new line of the timing
unit uncovered: its five misses are the metric saturation, the sample counts at 15 and the chip
magnitude limit, now in ``timing_loop.sv``.
