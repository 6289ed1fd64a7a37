Die resized for 52%
===================

The die kept the 2,605 um outline of the RTL freeze while the timing unit's history and
replay engine added about 8,000 cells, so the placed core stood at 56.3% against the
requirements' 52%. The outline was sized again from the placed netlist (specification,
section Floorplan): cells of 1.430 mm2 after placement and setup repair and macros of
0.487 mm2 at 52% of the core less the monitor square give a core of 1,958 um (518 rows,
4,079 sites) and a die of 2,681 um. Only ``DIE_AREA`` and ``CORE_AREA`` changed. The pad
ring, the monitor keep-out, the macro column and bands, the power rings and grid, the
clock pads and the scan and pin checks follow from the database by query; no script held
a coordinate of the old die.

The floorplan check's band about 52% was narrowed from 5 points to 1 (commit 6151a26).
On the placement of the 2,605 um outline it then failed:

.. code-block:: text

   core 361.44 362.88 2244.00 2245.32
   utilization 56.3% (cells 1.427 mm2, macros 0.487 mm2, core less monitor 3.402 mm2)
   FAIL utilization 56.3% is more than 1.0 points from 52.0%
   1 failed

and on the new outline's placement it passes:

.. code-block:: text

   core 361.44 362.88 2319.36 2320.92
   utilization 52.1% (cells 1.430 mm2, macros 0.487 mm2, core less monitor 3.680 mm2)
   monitor square 1927.7 1928.4 2319.4 2320.9: 0 instances, 0 supply shapes
   floorplan and scan targets met

Runs
----

- resize-1 (commit ffcb78a): the flow from the floorplan to the sealed and filled GDS,
  with 10 threads. After placement and setup repair the router's timing gave +0.76 ns
  (no tree yet); after the tree +0.66 ns and +0.10 ns of hold. Global routing ended with
  7 gcell edges over their adjusted capacity by 7 tracks, each with free tracks left,
  and detailed routing with no violation. The band densities lie between 42% and 55%.
- resize-pre (layout of resize-1): sign-off's placement, routing, slack and power
  checks with ``--record``, which passed and wrote the new figures to
  ``runs/signoff.csv``.
- full-7 (commit a61d389): ``make signoff`` on a clean checkout into an empty build
  folder, stopped after 14 minutes so that the rows of ``signoff/pending``
  that the release carries could name the cause of the decode-rate miss. Its final DEF
  and netlist were byte for byte those of resize-1.
- full-8 (commit 49b3d37): the same, stopped after 7 minutes when density-2 found the
  Activ window below.
- density-2: the kit's density deck on the final GDS of resize-1, with the window
  minimum of Metal1 to Metal5 raised to 40% so that every window under it is listed
  (``make fill-windows`` runs the same). Every metal window held at least 26%, but the
  deck's own Activ rule AFil.g2 (at least 25% in any 800 um window) failed in one
  window, (1,600, 1,600) to (2,400, 2,400) um, with 22.9%. That window holds the whole
  monitor square, which took no fill of any kind, and on the larger die the pad ring
  lies almost wholly outside it: on the 2,605 um die it had held 115 um of pads on two
  sides, now 39 um. The core's cells and fillers there hold 34% of Activ, so the square
  alone, a quarter of the window, took it under the minimum. ``scripts/fill.py`` now
  puts Activ fill, and only Activ, into the square (commit 5fc0948); GatPoly and every
  metal still keep out of it, so no core metal crosses it.
- resize-2 (commit 5fc0948): ``make gds`` again, which redid only the seal ring and the
  fill.
- full-9 (commit 5fc0948): ``make signoff`` on a clean checkout into an empty build
  folder, stopped after 55 minutes, in its DRC, when its checkout was moved aside for
  full-10; its two failures were known and mended by then. Passed by then: lock, design, size, structure, placement, grid, equivalence,
  crossings, parasitics, electrical, slack, corners, bench, coverage, constraints,
  clocks, exceptions, routing, power, rtl, macros, gate-level simulation, IR drop,
  mutants and LVS; the density deck had ended with no marker on any layer, so the Activ
  fill in the monitor square cured AFil.g2. Failed:

  - ``rebuilt``: the committed typical Liberty view gave the reset pin's three timing
    arcs in another order than the one just built. The model writer's order changes
    from one session to the next, so ``scripts/liberty_order.py`` now sorts the timing
    groups of every pin when the view is written (commit f5b6486).
  - ``antenna``: one net, into PROJ0's ``A_BIST_ADDR[3]``, at a cumulative ratio of 254
    on Metal4 against 200. The router's own count of the same net was 172, and its
    repair had found nothing: the two counts read the wires at the macro's Metal2 pin
    differently. The ECO stage now repairs every net above 80% of the limit by the
    router's count (commit 56b2c32); it bridged 65 nets, and sign-off's count then found
    no net over.

- resize-3 (commit 3bf0dd6): ``make gds`` from the ECO stage and ``make views-commit``,
  then sign-off's antenna, rebuilt, routing and slack checks, which passed. Slack and
  wire length were unchanged at the reported precision.
- density-3 (GDS of resize-3): ``make fill-windows``, the same listing as density-2.
  No rule at the kit's own limits has a marker; the lowest window of each metal is
  given in the table below.
- full-10 (commit 3bf0dd6): ``make signoff`` on a clean checkout into an empty build
  folder, 90 minutes. Its final DEF equals that of resize-3 byte for byte. 31 checks
  passed, DRC with every deck and LVS among them, and the project's own checks passed
  (scan flush, four-state reset, floorplan and scan targets, strict antenna rules with
  no marker in 31 rules, current density). The verdict was SIGNOFF FAIL on the record
  alone::

     FAIL  record       18 of 19 items passed, 0 s
             fail excepted_endpoints: 3194, recorded as 3190 (within 0.02)

  The run resize-pre had renewed only the figures of the checks it ran, and the count
  of endpoints under an exception belongs to the exceptions check, so the record still
  held the count of the old die. Four more endpoints fall under the exceptions on the
  new layout. The exceptions check was run again with ``--record`` on the same layout
  (commit 424af64), which wrote 3,194.
- full-11 (commit 424af64): ``make signoff`` on a clean checkout into an empty build
  folder. It was cut off with its machine before its verdict, and its build was lost.
- full-12 (commit 6ec4756, which differs from 424af64 in documents and run records
  only): ``make signoff`` on a clean checkout into an empty build folder, with 10
  threads. SIGNOFF PASS, 32 checks passed, ``frozen`` and ``levels`` not applicable; own
  checks and current density passed (worst 54.5%, Metal1 pin); every figure of its
  report equals full-10's.
- release-2: ``signoff run signoff/edgerton_rx.toml --release -j 10`` on the build of
  full-12, alone on the machine. SIGNOFF PASS under the release bars (report marked
  release), 32 checks passed, in 49 minutes.

Before and after
----------------

The figures before are those of sign-off run full-4 (layout of 3f46f0b, equal to that
of full-6); the figures after are those of full-10.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,605 um die (full-4)
     - 2,681 um die (full-10)
   * - die
     - 2,605 x 2,605 um, 6,786,025 um2
     - 2,681 x 2,681 um, 7,187,761 um2
   * - core
     - 1,882.56 x 1,882.44 um
     - 1,957.92 x 1,958.04 um
   * - utilization, floorplan check (cells and macros over core less monitor)
     - 56.3%
     - 52.1%
   * - utilization, sign-off (routed cells and macros over the core)
     - 56.26%
     - 51.98%
   * - routed standard cells, cell area
     - 80,710, 1.506 mm2
     - 81,423, 1.506 mm2
   * - wire length, vias
     - 4,115,018 um, 618,905
     - 4,197,332 um, 629,156
   * - setup, slow: func, shift, bist
     - +0.617, +1.332, +0.617 ns
     - +0.547, +1.318, +0.547 ns
   * - setup, typical: func, shift, bist
     - +2.768, +3.607, +2.768 ns
     - +2.529, +3.581, +2.529 ns
   * - setup, fast: func, shift, bist
     - +3.131, +4.887, +3.131 ns
     - +2.969, +4.844, +2.969 ns
   * - hold, slow: func, shift, bist
     - +0.220, +0.220, +0.220 ns
     - +0.230, +0.230, +0.230 ns
   * - hold, typical: func, shift, bist
     - +0.140, +0.140, +0.140 ns
     - +0.139, +0.139, +0.139 ns
   * - hold, fast: func, shift, bist
     - +0.086, +0.086, +0.086 ns
     - +0.055, +0.055, +0.055 ns
   * - power at the workload
     - 91.36 mW (clock 17.26)
     - 91.31 mW (clock 17.36)
   * - static IR drop, VDD
     - 0.875% (10.5 mV)
     - 0.861% (10.3 mV)
   * - static IR drop, VSS
     - 0.787% (9.44 mV)
     - 0.803% (9.64 mV)
   * - current density at 1.25 times, worst item
     - 61.1% (a cell's Metal1 supply pin); grid 48.3% (TopVia1)
     - 54.5% (a cell's Metal1 supply pin); grid 28.3% (TopVia1)
   * - worst 800 um window, Metal1 to Metal5 (kit's minimum 25%)
     - 33.23%, 28.13%, 27.07%, 27.73%, 31.27% (run fill-margin, full-3 layout)
     - 26.64%, 27.00%, 26.09%, 26.97%, 30.81% (density-3)
   * - worst 800 um window, Activ (kit's minimum 25%)
     - not listed
     - 22.88% without fill in the monitor square (density-2); no marker after

The worst setup path moved from the host's register map to the timing unit's hand-back,
and the worst hold path from a write enable of SURV0 to an address pin of PROJ0
(`Worst paths of the final layout <worst-paths.rst>`_). The larger core took 2% more wire and
713 more routed cells.
