Metal2 fill margin
==================

The layout of full-3 passed every density rule, but its worst 800 um window of Metal2
held 25.2% against the kit's minimum of 25%. On the placed layout the lowest windows had
been those at the monitor square, which takes no fill. On the routed one the kit's
density deck put the lowest in the middle of the core, at (1,200, 1,200) to
(2,000, 2,000) um, where the routed wires leave only narrow room and the SRAMs, which
take no fill below Metal5, cover 10% of the window. The five lowest windows all lie in
the core.

A count on the old GDS gave that window 11.4% of drawn Metal2 and 13.8% of fill, while
21.5% of it was still free room at the fill's spacing, and about half of that was at
least 1 um wide. The strips that fill the channels between routed wires sit on one comb of
lines 1.44 um apart, and a channel whose width does not straddle a comb line by at
least 0.5 um on each side gets no strip. ``scripts/fill.py`` now combs the Metal2 room
twice more after the first strips: upright on lines shifted by half a pitch (0.72 um),
then across on lines 1.5 um apart. Each pass keeps the fill spacing of 0.5 um from the
squares and strips placed before it, in the tile's halo too, and its strips are cut
into pieces of 4.5 um and kept only as rectangles on the 5 nm grid, as before. The
other layers are filled exactly as before. A trial on the 16 tiles under that window
gave it 28.13%, against 25.17% for the old script on the same tiles.

``make gds`` redid the seal ring and the fill (fill 487 s on 4 processes, against
459 s before):

.. code-block:: text

   layer        squares  area mm2  of die
   Metal2        270611     1.766  26.02%      (before)
   Metal2        325311     1.862  27.44%      (after)

Density
-------

Both GDS files were judged with the kit's density deck (``run_drc.py --density_only``)
and a rule file that raises the window minimum (MFil_h) from 25% to 40%, so that every
window below 40% is reported with its coverage. All other rules, the maximum window
coverage of 75% and the global limits among them, kept the kit's values.

.. code-block:: text

   before  M2Fil.h 27 windows under 40%; lowest: 25.17% at (1200,1200), 25.63% at (1200,800), 25.75% at (1200,400)
   after   M2Fil.h 22 windows under 40%; lowest: 28.13% at (1200,1200), 28.80% at (1200,800), 29.07% at (1200,400)
           Metal2     Density % = 40.37%  [Min = 35.00%,  Max = 60.00%]
           Violated rules are : {'M1Fil.h', 'M3Fil.h', 'M2Fil.h', 'M5Fil.h', 'M4Fil.h'}   (the 40% listing only)

.. list-table::
   :header-rows: 1

   * - Figure (kit's limit)
     - Before (full-3 layout)
     - After
   * - worst Metal2 window (25% min)
     - 25.17%
     - 28.13%
   * - second and third Metal2 window
     - 25.63%, 25.75%
     - 28.80%, 29.07%
   * - Metal2 windows under 40%
     - 27
     - 22
   * - Metal2 of the die (35% to 60%)
     - 38.96%
     - 40.37%
   * - worst window, Metal1, Metal3, Metal4, Metal5
     - 33.23%, 27.07%, 27.73%, 31.27%
     - unchanged
   * - windows over 75%, global maxima
     - none
     - none

Every window of every metal now holds at least 27%. No window lies under 25%, so the
deck at the kit's own limits reports no density marker.

Fill rules
----------

The main deck's Metal fill table (MFil.c, fill 0.42 um from drawn metal, and MFil.a2,
no fill wider than 5 um) and its grid table ran on the new GDS in 10 minutes on one
core (``run_drc.py --table=metalnfiller --table=offgrid``):

.. code-block:: text

   Executing rule M2Fil.c ... M5Fil.a2      no marker
   Violated rules are : {'metal1_pin_Offgrid'}      7168 markers

The grid markers are Metal1 pin shapes inside the kit's SRAM layouts (the bit-line
drivers ``RM_IHPSG13_1P_BLDRV`` and the word-line drivers and buffers). The flow's own
``6_final.gds`` holds the same 5,376 off-grid pin shapes as the old and the new GDS, so
they do not come from the fill, and sign-off's DRC takes the SRAMs as black boxes.

The rules M2Fil.a1 (1 um least width) and M2Fil.b (0.42 um fill spacing) stand only in
the kit's extra rules, which run for over an hour on one core, and were not run. A
count of our own on the merged Metal2 fill of both GDS files, with KLayout's width and
space checks, found no shape narrower than 1 um, no two closer than 0.42 um, none wider
than 5 um and none off the 5 nm grid, among 270,611 shapes before and 325,311 after. The
next full sign-off run judges these rules with every deck.

Not run: the full DRC, LVS and the rest of sign-off on the new GDS. The fill is added
to the GDS alone, so the DEF, the database that sign-off extracts and times, and the
hand-off views other than the GDS are unchanged. As before, no extraction sees the
fill's capacitance.
