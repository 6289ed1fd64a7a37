Second placement
================

This placement was made by CI's own steps on a fresh clone of commit d98d1f4, with
three engines, the review fixes in, and the core set from the scan netlist: 1,883 um
on a side, die 2,605 um. It is the placement that the README's figures come from.

.. code-block:: text

   core 361.44 362.88 2244.00 2245.32
   utilization 52.6% (cells 1.300 mm2, macros 0.487 mm2, core less monitor 3.402 mm2)
   [INFO GPL-1019] Final overflow: 0.0991
   before repair:  wns max -2.65   tns max -512.27
   after repair:   wns max 0.00    tns max 0.00    worst slack max 0.78
   Verdict: EQUIVALENT (exit 0)

Before repair the worst paths all start at the metric queues' read pointers and end in
the crossbar's STATE address, the engines' step and slot registers and the decoder's
slot table (22 to 26 gates, up to 565 um). The pointers of the sixteen queues fan out
to the one-hot lookups of every engine, and at placement that net is still unbuffered.
Setup repair after detailed placement buffers it and closes every path, leaving
+0.78 ns at the slow corner, inside the trial target of -0.37 ns. Hold reads -0.69 ns
only because there is no clock tree yet.

The floorplan check met every target: 17, 18, 16 and 6 pads on the west, south, east
and north sides, ten core supply pads, no instance or supply shape in the monitor
square, the back-to-back macro pairs 3 um apart, band densities of 42% to 51%, and
three scan chains of 4,309 flops. The placed netlist, with scan chains, lockup latches
and repair buffers, was proved equal to the RTL, and the early sign-off run passed
lock, sdc, constrained and exceptions in every mode.

Not checked yet: clock tree, routing and global-route overflow (the figure above is
the placer's density overflow), DRC and the drop of the power grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Die
     - 2,700 um
     - 2,605 um
   * - Utilization (our measure)
     - 47%
     - 52.6%
   * - WNS before repair
     - -1.92 ns
     - -2.65 ns
   * - WNS after setup repair
     - not run
     - met, +0.78 ns worst slack

The same steps on commit 730b623 (place-3), after the random-start fixes and the
filter's case, gave -1.75 ns before repair and +0.65 ns after it at 52.4%, the
placement being the same in every respect the floorplan check reads. That run was
the CI run of the landing, green in 8 minutes 45 seconds with the mutant check
(26 of 30 and 17 of 20 caught).
