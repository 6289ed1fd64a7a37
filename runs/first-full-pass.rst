First full pass
===============

This pass took the trial netlist through clock trees, routing, the ECO stage and the
final stage to a sealed and filled GDS, and ran the whole sign-off on it twice. The
first run (full-1) found what was left to close, and the second (full-2) judged the
layout after those fixes. A third (full-3) repeated it on the committed state.

The commits that runs power-1 to drc-5 name are not in the project's history. They
were made on a machine that was replaced before they were merged, and their content
was committed again as commits a88e84c to 4f9a65f. That content is the state of
drc-5: the RTL, constraints and flow of full-2 with the reworked fill. The earlier runs
are kept here for their findings; the figures of the README come from full-3, which
read a layout rebuilt from those commits.

Full-1
------

Full-1 read the routed layout of commit d113d31 with the flow's merged GDS, before the
seal ring and fill existed, so its density figures were expected to fail. Timing met in
every mode at every corner, and the clock, electrical, power, IR drop, LVS, gate-level
simulation, equivalence and mutant checks passed. The run was stopped in the extra DRC
rules after about 95 minutes, once the main decks had reported.

.. code-block:: text

   FAIL  crossings  u_core.u_adc_reset_sync.stage2 (adc_clk) to u_core.u_capture.u_adc_reset_sync.stage1 (clk_core): no [[crossing]] entry
                    u_core.core_ready to u_core.u_host.u_rx.u_ready_sync.stage1: stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2_1, u_core.u_host.u_rx.u_ready_sync.q
                    rst_n reaches u_core.u_mbist.u_clock_gate.u_cell.GATE, which is no flip-flop
   FAIL  routing    top_layer: 39 nets above Metal5: adc_clk on TopMetal2 at 105.000 1303.000 um ...
   drc   density    M2Fil.h 36, M5Fil.h 19, M3Fil.h 16, M4Fil.h 16, AFil.g, GFil.g ... (no fill yet)
         extra5     Slt.c.TM2 7, Slt.c.TM1 3

Each finding had one cause:

- The reset pin reached the functional reset of every core flop. Synthesis had built
  the test-mode bypass of the reset synchronizers, ``test_mode ? rst_n : stage2``, with
  a consensus term of the pin and the synchronized reset, which case analysis on
  ``test_mode`` cannot remove. The bypass is now the kit's mux cell (RTL change in
  ``rtl/lib/reset_sync.sv``, now commit a88e84c), and the check then traced the pin to the
  synchronizers alone.
- The scan stitcher kept each synchronizer's first stage in front of its second only
  when the second came later in the location order. The host segment of chain 2 ended
  on the ready synchronizer's first stage, which then also fed the lockup latch. The
  stitcher now places every first stage right before the flop it feeds.
- The ADC domain's released reset, taken into the core clock through a two-flop
  synchronizer in the capture unit, had no entry. It is listed now.
- The signal ports came out of the bond pads on TopMetal2, the top layer of their pin,
  against the Metal5 ceiling that the limits put on signal nets, ports included. Each
  port now takes the bond pad's Metal5 square.
- The 65 um supply stubs needed slits, which the kit asks for in TopMetal wider than
  30 um. They are 28 um wide now.
- The bond pad against its I/O cell broke Pad.fR 705 times, which sign-off notes and
  does not count, as the kit's own pads do.

Two more faults came out of shorter runs before full-1. The router's checker found 456
markers on the supply wiring round the pads (stubs across the other net's straps, via
arrays over other vias, the monitor square's edge off the manufacturing grid), and the
shift mode missed hold by up to 0.63 ns on crossings that share one clock waveform in
shift, and removal on the reset pin by 5 ps. The supply wiring was reworked, the shift
constraints give crossings their functional bound, and the ECO stage now repairs the
shift mode too (`Physical design <../doc/layout.rst>`_).

Full-2
------

Full-2 read the layout of commit 93b4233, sealed and filled, with the full decks. Every
check passed but the density rules and the run record, and the run took 99 minutes.
Its verdict was SIGNOFF FAIL, because the pending list still held 18 rows for checks
that had waited for a routed layout and now passed; those rows are gone.
The extra DRC rules, which took up to 80 minutes on one core each, found nothing.

.. code-block:: text

   power_mw=86.755 (clock 17.09, sequential 41.33, combinational 10.47, macro 14.87, pad 2.99)
   PASS  slack      func  slow +0.314 ns setup, +0.253 ns hold; fast +3.123, +0.081
                    shift slow +1.294, +0.253; fast +4.868, +0.081 (bist as func)
   PASS  ir         VDD 0.80% (9.57 mV), VSS 0.73% (8.77 mV), at most 1.6
   PASS  lvs, routing (no marker), antenna, crossings, gatesim, equiv, rtl, coverage, mutants
   drc   density    M2.j 1 (Metal2 31.70% of the die, at least 35), M2Fil.h 9, M3Fil.h 5,
                    M5Fil.h 5, M4Fil.h 1 (800 um windows under 25%)
   drc   back       Pad.fR 705 (the kit's bond pad against its I/O cell, noted and not counted)

Our own checks on the same layout: the current density of all 902,632 segments, via
rows and pins is under 70% of the DC limit at 1.25 times the workload (worst a cell's
supply pin at 48.5% of that, the worst grid item a TopVia1 array at 46%), the scan
flush and the four-state reset pass, and the routed netlist was proved equal to the
RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place-3 (730b623)
     - Full-2 (93b4233)
   * - setup, slow corner, func
     - +0.65 ns after repair, no tree
     - +0.31 ns
   * - hold, fast corner
     - -0.69 ns, no tree
     - +0.08 ns
   * - standard cells
     - 58,499 synthesized
     - 58,371 synthesized, 71,420 placed
   * - router markers
     - not routed
     - 0
   * - DRC
     - no GDS
     - 21 density markers

The density misses come from fill that found too little room between routed wires.
Fill of 1.2 um squares kept 0.6 um from every wire, which suits an empty floorplan, and
the placed layout on which the fill was developed passed the density rules. On the
routed core the wires took the room, so Metal2 ended at 31.7% of the die. The fix in
``scripts/fill.py`` keeps fill 0.45 um from wires, adds strips 1 um wide along each
layer's routing direction, and fills the pads and, on Metal5 and above, the SRAMs,
which hold no metal there.

Fill for the routed core
------------------------

Run drc-3 judged the DRC alone on the GDS of commit 95426a1, whose fill keeps 0.45 um
from wires, adds strips 1 um wide along each layer's routing direction and also fills
the pads and, on Metal5 and above, the SRAMs. The density deck passed with no marker
(Metal2 39.38% of the die, Metal3 48.05%, Metal4 49.40%, Metal5 51.23%), but the main
deck found the strips themselves at fault:

.. code-block:: text

   back   M3Fil.a2 6532, M2Fil.a2 3810, M4Fil.a2 3671, M5Fil.a2 3525,
          metal3_filler_Offgrid 1438, metal5_filler_Offgrid 848, Pad.fR 705 (noted)

The strips ran as long as the free room did, where no fill shape may span more than
5 um, and a strip whose centre line only touched the free room at its edge came out
1 nm off the grid. Commit c662075 cuts the strips into pieces of 4.5 um, 0.5 um apart,
and keeps only centre lines wholly inside the free room, which leaves Metal2 fill at
26.0% of the die against 26.5% before. Run drc-4 judged that GDS:

.. code-block:: text

   density  no marker; Metal2 38.97%, Metal3 47.63%, Metal4 49.00%, Metal5 50.89%
   back     metal5_filler_Offgrid 1627, metal3_filler_Offgrid 1289,
            metal2_filler_Offgrid 38, Pad.fR 705 (noted)
   extra1, extra2  no marker (the other extra decks had not finished)

The strips that still came out off the grid end on slanted room, mostly at the seal
ring's corners and in the pad ring. Commit 388258a keeps strips only as rectangles and
shrinks them onto the 5 nm grid. A count of that fill finds none of its 1,256,818
shapes off the grid, Metal2 fill at 26.0% of the die, and the worst 800 um window of
the core at 25.2% Metal2, 27.1% Metal3, 27.7% Metal4 and 31.3% Metal5. Run drc-5
judged that GDS with every deck:

.. code-block:: text

   density  no marker; Metal2 38.96%
   front, wells, back  no marker but Pad.fR 705 (noted, not counted)
   extra1 to extra5  no marker
   extra0  no marker

Its verdict was SIGNOFF FAIL only because it read the pending list of the time, whose
density rows no longer matched anything. The pending list is now empty.

Full-3
------

Full-3 ran ``signoff run signoff/edgerton_rx.toml -j 10 --record`` on commit 4f9a65f,
on a layout that ``make gds`` had rebuilt from an empty build folder on a new machine.
The run took 80 minutes and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack      func  slow +0.314 ns setup, +0.253 ns hold; typ +2.736, +0.155; fast +3.123, +0.081
                    shift slow +1.294, +0.253; typ +3.574, +0.155; fast +4.868, +0.081 (bist as func)
   PASS  ir         VDD 0.79733 % (at most 1.6), 9.57 mV; VSS 0.7305 %, 8.77 mV
   PASS  drc        ran 863 KLayout rules, density; 0 shapes of the database missing from the GDS
                    note: not counted: 705 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs, routing (0 violations, 0 of 71920 nets open), antenna, gatesim, equiv, rtl, mutants
   SIGNOFF PASS edgerton_rx: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures that full-2 reported are unchanged: 58,371 synthesized cells, 71,420
placed, 86.755 mW, the same IR drop and the same slack at the slow and fast corners of
every mode. ``runs/signoff.csv`` was written again, with the values that record-1 had
written and eight figures more (the bench's four and the constraint counts). The routed picture and the four supply maps that ``make picture`` and
``make power-maps`` drew from it are byte for byte those of full-2, so the flow rebuilt
the layout exactly. ``make current-density`` on its IR folder again found no item over
(worst a cell's Metal1 supply pin at 48.5% of the allowed current, TopVia1 at 46.0%),
and the scan flush, the four-state reset, the routed netlist's equivalence with the RTL
and the floorplan check passed on the rebuilt layout.

Antenna rules on the GDS
------------------------

Sign-off's antenna check reads the router's view, which holds no gate area for the
inputs of the bond pads and output pads, and the kit's antenna deck passes a whole net
once a diode lies anywhere on it. Run antenna-1 ran ``scripts/antenna_strict.py``,
which derives from the kit's deck one that credits a diode only where it is joined at
the layer being judged, on the full GDS of full-3 (``make antenna-strict``), pads and
SRAMs included. It took 25 minutes on one core:

.. code-block:: text

   antenna_strict: PASS: 0 markers in 31 rules

The same deck fails a small layout in which the kit's inverter takes its input over
3 mm of Metal2 (``Ant.b_Metal2`` and each layer above), which ``tests/antenna/run.sh``
checks in CI together with a passing stub and a missing GDS.

Not checked in this pass: timing with crosstalk, which no limit asks for, the drop at
the slow and fast corners (sign-off reads the typical one), and the antenna rules of
the pads' and bond pads' own inputs, whose LEF gives no gate area.
