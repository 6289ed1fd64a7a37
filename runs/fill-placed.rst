Seal ring and fill on the placed design
=======================================

The routed layout does not exist yet, so the seal ring and fill scripts were developed on
the second placement (``3_place.def``), streamed to GDS with the flow's own streamer. That
design has no signal wires and no filler cells. For a closer picture of the final rows,
filler cells were also placed into a copy with the router's ``filler_placement``, once
with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` as the route stage has them today and once
with ``sg13g2_fill_8``, ``sg13g2_fill_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``.

The first fill kept out of the I/O filler cells. The kit's density deck then failed
M2Fil.h in the three 800 um windows at the northeast corner (20.8% to 23.6% against
25%), because the monitor square and the pad ring take most of them. Metal fill is now
allowed over the I/O filler and corner cells and those windows pass. The first
checkerboard (4.3 um squares on 5.4 um) left GatPoly at 14.24% with the small filler
cells. Squares of 5.0 um on 5.6 um raised it to 15.03%, a margin of 0.03 points, and the
larger filler cells raise it to 17.75%.

.. code-block:: text

   fill: 121 tiles of 250 um on 4 processes
   fill: wrote filled_fillers8.gds in 125 s
   Activ      Density % = 37.52%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.75%  [Min = 15.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

.. list-table::
   :header-rows: 1

   * - Layer (rule, %)
     - Placed, no fill
     - fill_1, fill_2, first pattern
     - fill_1, fill_2
     - fill_8 to fill_1
   * - Activ (35 to 55)
     - 26.08
     - 35.16
     - 35.94
     - 37.52
   * - GatPoly (15 min)
     - 4.76
     - 14.24 (fails)
     - 15.03
     - 17.75
   * - Metal1 (35 to 60)
     - 28.02
     - 38.18
     - 38.18
     - 38.18
   * - Metal2
     - 9.33
     - 41.82
     - 41.82
     - 41.82
   * - Metal3
     - 25.54
     - 53.29
     - 53.29
     - 53.29
   * - Metal4
     - 25.93
     - 53.93
     - 53.93
     - 53.93
   * - Metal5
     - 23.62
     - 51.12
     - 51.12
     - 51.12
   * - TopMetal1 (25 to 70)
     - 26.93
     - 44.47
     - 44.47
     - 44.47
   * - TopMetal2 (25 to 70)
     - 20.96
     - 39.72
     - 39.72
     - 39.72

The density deck ran alone in 6 to 9 minutes on the filled 2,605 um die. The kit's main
and extra rules ran on five windows clipped from the filled layout (core, south pads,
southwest corner, monitor corner, SRAM edge). Markers within 2 um of a window's edge come
from the clipping and were set aside. No fill rule fired inside the windows. What did fire
belongs to the layout: NWell spacing between placed cells without filler cells, drawn
Metal1 and TopMetal ends off the 5 nm grid at the monitor square's west edge
(x = 1,867.268 um), TopVia2 width and space in the power ring's stub vias near
(1,017, 336) and (1,130, 349) um, a 0.12 um TopMetal2 gap and an unslotted 75 x 65 um
TopMetal2 stub at (334, 345) um, and the bond pads' Pad.fR markers.

Not checked: the routed layout, where signal wires on Metal2 to Metal5 add to the metal
densities (Metal3 and Metal4 already stand at 53% to 54% of the 60% maximum), the whole
die against the main rules, and layout-versus-schematic with fill.
