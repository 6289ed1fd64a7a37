Closure after the timing unit's history and replay
==================================================

The timing unit was changed after the RTL freeze so that PROJ holds each channel's
projected-sample history and a replay engine re-searches the stored pilot (see the
Timing unit document and the design review's second table). The channel unit lost a
few constant registers on the way (Cell account). This record follows the layout of
that RTL through sign-off.

Layout
------

The flow was run once from synthesis on commit 57667e5 (run main-1). The whole chain
to the final database took about four minutes on 8 threads, and seal ring and fill
about eight more. Synthesis gave 66,448 cells, 8,100 more than at full-3, of which the
timing unit took 8,400. The placed core measures 56.3% against the 52% at which the
die was sized, inside the floorplan check's 5 points, and the die stays at 2,605 um,
the outline that the limits now lock.

On the layout of the channel unit change alone the ECO stage's third round had
stopped the router with an internal error (tool notes). With the repair held to two
rounds the stage ended cleanly on every later layout. On this one round 1 was kept at
+0.782 ns setup and +0.095 ns hold in the stage's own reading, and round 2 changed
nothing.

Tree E of the clock-tree trials was routed again on the same placement and lost in
setup and hold against the kept tree (Clock tree of clk_core), so the tree of full-3
stays.

Sign-off
--------

Run full-4 read the layout of commit 3f46f0b with ``--record``. Every check but one
passed. The mutant check caught 23 of 30 over all modules, since the bench did not yet
have the replies that only the replay decides, and stood in pending:

.. code-block:: text

   SIGNOFF OPEN edgerton_rx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record
   drop/VDD  0.87542 % (at most 1.6), 10.5 mV at load_slew17322 (1189.41, 1319.05)
   drop/VSS  0.78683 % (at most 1.6), 9.44 mV at clkbuf_0__000539_ (1328.62, 1262.81)

The bench then gained those replies and a planted fault that zeroes the replay's
history reads, and the mutant check reached 26 of 30 and 16 of 20 (Mutant draws).
A clean-checkout ``make signoff`` on commit 1c229a8, before the last of those
replies, was stopped in its sign-off step to start the one below on the commit that
has it. Its flow had already given a final DEF and netlist byte for byte equal to
those of full-4.

Run full-6 is ``make signoff`` on a clean checkout of commit ddd7522 into an empty
build folder, with 10 threads. The flow reproduced the final DEF and netlist of full-4
byte for byte, the views matched the committed ones, and the record check held every
figure to full-4's ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 4422 s
   PASS  faults       2 of 2 items passed, 215 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS edgerton_rx: 32 passed; not applicable: frozen, levels

The mutant check caught 26 of 30 and 16 of 20, the bench's twelve runs took 18.3 s,
and both planted faults were caught. Beside it the scan flush, the four-state reset,
the floorplan check and the strict antenna rules passed, and after it the current
density (no item over at 1.25 times). The whole target took about 90 minutes.

A release run was started on the same build beside full-6 and stopped after 15
minutes, with lock, rebuilt, design, equivalence, placement, crossings and antenna
passed, because the two runs together held 36 of the machine's 47 GB (run release-1).
It has no verdict.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - full-3 (4f9a65f)
     - full-4 (3f46f0b layout)
   * - setup, slow, func
     - +0.314 ns
     - +0.617 ns
   * - hold, fast
     - +0.081 ns
     - +0.086 ns
   * - synthesized cells
     - 58,371
     - 66,448
   * - routed standard cells
     - 71,420
     - 80,710
   * - utilization (sign-off)
     - 52.2%
     - 56.3%
   * - power at the workload
     - 86.8 mW
     - 91.4 mW (clock 17.3, SRAMs 16.8 as an estimate)
   * - IR drop, VDD and VSS
     - 0.80% and 0.73%
     - 0.88% and 0.79%
   * - current density at 1.25 times, worst
     - 48.5% of the allowed current
     - 61.1% (a cell's Metal1 supply pin); grid 48.3% (TopVia1)
   * - bench, twelve runs in sign-off
     - 32.3 s
     - 18.4 s
   * - worst Metal2 800 um window
     - 25.2%
     - 28.1%

The strict antenna rules found no marker in their 31 rules on the final GDS (run
antenna-2). The decode rates of the final model on indices 3000 to 3239, which were
not used while the replay was designed or tuned, are 233 (FM0), 226 (Miller-2) and 235
(Miller-4) of 240 at 250 kHz and 240 at 40 kHz (run rates-3000).

Not run
-------

Timing with crosstalk, the drop at the slow and fast corners, and a complete release
run (``signoff run --release``). The clock power of tree E on this layout was not measured.
