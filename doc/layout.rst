Physical design
===============

The layout is built flat from the synthesized netlist by the OpenROAD flow scripts,
with the router standing in for OpenROAD, and ends in a sealed and filled GDS of the
whole chip with its pad ring and bond pads. On 8 threads the whole flow, synthesis
included, takes about six minutes. The floorplan, the pad ring and the grid are
derived in the `specification <plan.rst>`_. This document covers what happens from
placement on and what each step left behind.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Make target
     - Scripts and settings
     - Result
   * - ``place``
     - ``flow/config.mk``, ``flow/scan_stitch.tcl``, ``flow/place_report.tcl``
     - scan chains stitched, setup repaired at the slow corner, DEF and netlist
   * - ``cts``
     - ``flow/clock.mk``, ``flow/cts.tcl``
     - three clock trees, setup and hold repaired at both corners
   * - ``route``
     - ``flow/route.mk``, ``flow/global_route.tcl``
     - global and detailed routing, antenna repair, filler cells
   * - ``repair``
     - ``flow/eco.tcl``
     - repair on extracted parasitics in the functional and shift modes
   * - ``finish``
     - the flow's final stage, ``scripts/final_database.tcl``
     - ``6_final`` database, DEF, netlist and merged GDS, and the database that
       sign-off reads
   * - ``gds``
     - ``scripts/seal_ring.py``, ``scripts/fill.py``
     - ``edgerton_rx.gds`` with seal ring and fill
   * - ``views``, ``pinout``
     - ``scripts/views.tcl``, ``scripts/pinout.py``
     - hand-off views (LEF, Liberty, netlists, SPEF, SDC, committed in part to
       ``views/``) and the `Pinout <pinout.rst>`_, see `Integration notes <integration.rst>`_

Each stage keeps a stamp with a hash of its inputs, so a stage runs again only when
the contents of its scripts or of an earlier stage change.

The table gives the layout of release 1.2, built from the RTL of commit cf2afc0 on the
2,681 um die with the floorplan, scripts and settings of release 1.0. The die was sized for
52% from the 2,605 um of the earlier layouts (run record Die resized for 52%). The figures
come from sign-off run record-14, which read that build, and from the current-density check
on its IR analysis. A clean clone built the same final DEF and netlist byte for byte. The
stage logs, clock trees and repair counts quoted in the sections after it are those of the
release 1.0 layout of commit 3bf0dd6 (sign-off runs full-10 and full-12), which the same
scripts built from an RTL that differs in the timing unit and the channel unit only.

.. list-table:: The layout of release 1.2 in sign-off run record-14 (commit cf2afc0)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die, core
     - 2,681 um (7,187,761 um2), 1,958 um
   * - cells, synthesized and placed
     - 67,195 synthesized by sign-off's count (signal pads included), 63,866 without
       buffers and ties, 80,770 standard cells placed
   * - registers
     - 13,956
   * - setup slack, slow corner
     - +0.358 ns in func and bist, +1.177 ns in shift
   * - setup slack, fast corner
     - +3.074 ns in func and bist, +4.831 ns in shift
   * - hold slack, every mode
     - +0.245 ns slow, +0.076 ns fast
   * - power at the workload
     - 101.97 mW over the window in which the engines trace back together (typical
       corner, SRAMs estimated)
   * - static drop at the workload
     - VDD 0.983% (11.8 mV), VSS 0.896% (10.7 mV), against 1.6%
   * - current density at 1.25 times
     - worst 55.8% of the allowed current (Metal1 cell pin), grid worst 31.7% (TopMetal1)
   * - routing
     - 0 violations, 0 of 81,276 signal nets open


Clock trees
-----------

The trees are built from the core side of the three clock pads. The tree builder is
bounded to 0.2 ns of skew, because left alone it spends skew on data paths, and the
registers that talk to the ADC and host pins must stay close to the mean arrival for
the port budgets.

.. list-table:: Clock trees after the ``cts`` stage (placement parasitics)
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
     - Latency
     - Skew
   * - ``clk_core``
     - 13,387
     - 3,196
     - 16
     - 1.87 to 2.46 ns
     - 0.59 ns
   * - ``adc_clk``
     - 239
     - 56
     - 9
     - 1.08 to 1.65 ns
     - 0.57 ns
   * - ``host_clk``
     - 282
     - 51
     - 7
     - 1.15 to 1.71 ns
     - 0.55 ns

Most of the skew that the builder reports is the clock gates, which it taps about
1.5 ns before the last register so that their outputs arrive with the rest. The
registers themselves spread less. ``make clock-report`` times the routed layout one
corner at a time, without the derates, on parasitics that it extracts with the kit's
rules. On the layout of 3bf0dd6 (sign-off run full-10) it gave:

.. list-table:: Clock latency at the routed sinks (ns, ``make clock-report``)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow, min to max
     - Slow mean
     - Slow skew
     - Fast, min to max
     - Fast skew
   * - ``clk_core``
     - 13,378
     - 1.769 to 2.038
     - 1.912
     - 0.270
     - 0.819 to 0.978
     - 0.158
   * - ``adc_clk``
     - 238
     - 1.021 to 1.118
     - 1.088
     - 0.096
     - 0.446 to 0.485
     - 0.039
   * - ``host_clk``
     - 281
     - 0.990 to 1.080
     - 1.072
     - 0.090
     - 0.450 to 0.508
     - 0.058

The earliest ``host_clk`` sink is the gate of the lockup latch ``scan_lockup_2_1``, and
the earliest ``clk_core`` sinks are SRAM clock pins (SURV1 at the slow corner, COEF at
the fast one). The SRAM clock pins hang on the register tree and not on a tree of their
own. On the 2,605 um die of 3f46f0b the slow skew of ``clk_core`` was 0.200 ns, with a
lockup latch earliest. Sign-off's clock check, which holds every register on a port path
within 2% of the period or 300 ps of the mean arrival, passes for all three clocks. In
full-10 the worst port skew is 0.527 ns on ``adc_clk`` against its 1.875 ns, and the
worst clock slew 61.0 ps against 150 ps.

Many of the ``clk_core`` registers sit behind the 103 clock gates, and the builder pads
the free registers until they arrive with the gated ones. Leaner trees, with buffers in
place of inverter pairs and fuller leaves, took out up to 655 buffers and 6 levels and a
fifth of the clock power on the full-3 layout, but each left less hold at the SRAM
inputs. The closest of them, tree E, was routed again on the 2,605 um layout with the
replay engine (3f46f0b) and lost in setup (+0.536 against +0.617 ns) and in hold
(+0.074 against +0.086 ns), so no new tree was kept (run record Clock tree of
clk_core).

The stage runs with the flow's own repair switched off. ``flow/cts.tcl`` reads the
constraints again with the trees marked as built and the clocks propagated, because
the port budgets count from the clock at its pin, and then repairs setup and hold at
the slow and fast corners together. The hold margin of 0.1 ns covers the SRAMs, whose
hold times at the fast corner grow with the slew at their clock pins. In the build that
sign-off run full-10 read (commit 3bf0dd6) the repair added 92 buffers for setup and
1,470 delay cells for hold, against 32 and 1,589 on the 2,605 um die of 3f46f0b.


Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 for pin access only, on tracks
that follow the cells' own grid (0.48 um across and 0.42 um up). The platform's
tracks miss that grid, which made the router jog onto every pin. Global routing cuts
the capacity of Metal2 by 65% and of Metal3 by 50%, where pin access crowds, and of
Metal4 and Metal5 by 15%. The placer keeps the platform's lighter setting.

Global routing ends with a small overflow (7 tracks on 7 gcell edges for 3bf0dd6 after
its repairs, every edge with free tracks left), which detailed routing absorbs. The
repair at global route adds 347 buffers for slew and load, 847 buffers for setup and 232
delay cells for hold, and the antenna repair there 2 diodes. Detailed routing found 155
nets over an antenna rule, which took 164 jumpers and 5 diodes, and then one more net,
which took a jumper, and it closes with no marker from the router's checker. The ECO
stage repairs antennas once more, with a margin (section ECO stage). Filler cells
(``sg13g2_fill_8`` down to ``sg13g2_fill_1``) fill the rows afterwards. The kit's decap
cells are left out, because they break the Metal1 rules, and the wide fillers come first
because their poly counts towards GatPoly density, which fill cannot add over cells.

The signal ports sit on the bond pads. The bond pads bring their pin out on every layer
from Metal2 to TopMetal2, and the flow puts the port on the top one, so the pad ring
script moves each signal port to the same square on Metal5, the top signal layer.


Supply wiring at the pads
-------------------------

The grid is fed only from the ten core supply pads. Each joins the core ring with a
TopMetal stub 28 um wide that starts at the inner edge of its own net's ring and turns
to the layer of the pad's bus in the gap between the ring and the pad. Three details
only came out when the router's checker first read the supply wiring, which found 456
markers on it:

- The other net's straps run out to their ring across a stub's path. They are cut back
  3 um short of the stub and lose their vias there. Each is still fed at its far end
  and by every strap that crosses it.
- A stub near a core corner comes close to the other net's ring on its own layer. It
  is narrowed to keep 3 um from it, and a gap under 3 um to its own net's metal is
  filled.
- The bond pads of the supply pads join their pad's net, since they abut the pad's
  supply metal.

The stubs were 65 um wide at first. The kit wants slits in TopMetal wider than 30 um,
so they are 28 um now, which still carries ten times a pad's share of the current.
The monitor square's west edge moves out to the next site boundary, because a fifth of
the core edge lies off the manufacturing grid and the rails and the ring's notch end on
it.


Power at the workload
---------------------

Sign-off's power check runs the testbench's workload run on the final netlist and
averages the power over the window that the run prints (``power_from_ns`` and
``power_to_ns``, which ``[power]`` in the sign-off configuration takes as its
``from_ns`` and ``to_ns``). The window runs from the end of the first traceback of the
group to the start of the last, so the engines trace back together in it while the
filter still takes full-scale noise (`verification <verification.rst>`_, section Power
window). Averaged over the whole run the tracebacks would hardly show. The power is taken in the functional mode
at the typical corner (1.20 V, 25 C), with extracted parasitics and without glitches.

``make power-groups SIGNOFF_RUN=record-14 SIGNOFF_COMMIT=cf2afc0`` reads the run's
``report.json`` and printed:

.. code-block:: text

   Sign-off run record-14, commit cf2afc0, power window 2727.853 to 2732.191 us (4,338 ns)

   group             mW   share
   clock          18.90   18.5%
   registers      49.60   48.6%
   logic          11.17   11.0%
   SRAMs          17.32   17.0%  estimate, from the kit's Liberty model of the macros
   pads            4.99    4.9%
   total         101.97  100.0%

The window of release 1.0, which ran from the first reply's last data bit at the ADC pins
to the last record at the host pins (23.6 us), gave 91.31 mW on the layout of 3bf0dd6,
with 43.24 mW in the registers and 2.99 mW in the pads. The narrower window holds the
tracebacks for most of its length and no longer the quiet stretches before and after them,
which is where the 10.7 mW more comes from.

The clock group holds the cells of the clock trees, and the flops' own clock pins
count with the registers. The SRAM figure rests on the kit's Liberty model of each
macro, so it is an estimate.


Static drop and current density
-------------------------------

Sign-off's IR check loads each instance with the power that the power check found in
that window, at 1.0 times, and leaves the pads' own current out. It solves VDD and VSS
apart, fed at the pin shapes of the five core supply pads of each net (VDD on
TopMetal2, VSS on TopMetal1), with ideal supplies. IOVDD and IOVSS feed no logic and
are not analysed. Its ``ir`` folder holds, for each net, the node voltages
(``VDD.voltage.csv``), the current in every resistor of the grid
(``VDD.current.csv``), and the OpenROAD script and log. The log of record-14 shows the
load and the worst drop of each net:

.. code-block:: text

   Net              : VDD
   Total power      : 9.70e-02 W
   Worstcase IR drop: 1.18e-02 V
   Percentage drop  : 0.98 %

   Net              : VSS
   Total power      : 9.70e-02 W
   Worstcase IR drop: 1.07e-02 V
   Percentage drop  : 0.90 %

Sign-off reports 0.983% (11.8 mV) on VDD, worst at (1,199.4, 1,318.9) um, and 0.896%
(10.7 mV) on VSS, worst at (1,247.5, 1,315.2) um, under two thirds of the limit. Both
points lie near the middle of the core. Over the window of release 1.0 the drop was
0.861% (10.3 mV) on VDD and 0.803% (9.64 mV) on VSS (full-10).

The specification's drop limit of 2% at 1.25 times the workload is 1.6% at the
folder's 1.0 times, because the static drop is linear in the load, and sign-off
judges it there. The current-density limit has no such check, so
``scripts/current_density.py`` multiplies every current in the folder by 1.25 before
it holds the segment to 70% of the technology LEF's DC limit (per um of width, or per
cut for a via). ``make current-density`` on record-14 judged every segment:

.. code-block:: text

   Current density at 1.25 times the workload's current against 70% of DCCURRENTDENSITY
   Sign-off run record-14, commit cf2afc0, power window 2727.853 to 2732.191 us
   VDD: 503158 segments read, 503158 judged, 0 of no length left out
   VSS: 492313 segments read, 492313 judged, 0 of no length left out

   layer             limit    items   over   worst
   Metal1          1 mA/um  867443      0  55.8%
   Via1          0.4 mA/cut  14834      0  16.0%
   Metal2          2 mA/um    2785      0   2.6%
   Via2          0.4 mA/cut  16672      0  16.0%
   Metal3          2 mA/um    4234      0   0.8%
   Via3          0.4 mA/cut  16672      0  16.0%
   Metal4          2 mA/um    5061      0   5.3%
   Via4          0.4 mA/cut  19805      0  16.0%
   Metal5          2 mA/um    6666      0  12.1%
   TopVia1       1.4 mA/cut  15179      0  31.3%
   TopMetal1      15 mA/um   13330      0  31.7%
   TopVia2        10 mA/cut   1901      0  14.3%
   TopMetal2      16 mA/um   10889      0  10.8%

   current density: PASS: 0 of 995471 items over, 0 not judged

The shares in the last column are of the allowed current (70% of the limit), so no
item is over. The worst Metal1 items are cells' own supply pins (0.092 mA in a pin
0.235 um wide, 55.8%, against 54.5% over the window of release 1.0). The worst grid
items are a TopMetal1 piece 1.34 um wide at the north edge of the core (31.7%) and
TopVia1 arrays (31.3%), against 27.2% and 28.3% over the old window.

``make power-maps`` draws the maps below from the same folder. Each names its run,
commit and window, its load (1.0 times for the drop, 1.25 times for the current
density), its limit and its worst figure. Because the SRAMs draw their Liberty power
at their LEF pins, and the analysis sees nothing of the grid inside them, the figures
are marked as estimates. The maps shown here are those of sign-off run record-14 (commit
cf2afc0), drawn with ``make power-maps SIGNOFF_RUN=record-14 SIGNOFF_COMMIT=cf2afc0
MAPS_DIR=doc/images``.

.. list-table::
   :widths: 50 50

   * - .. image:: images/vdd_ir_drop.png
          :width: 330
     - .. image:: images/vss_ir_drop.png
          :width: 330
   * - .. image:: images/vdd_current_density.png
          :width: 330
     - .. image:: images/vss_current_density.png
          :width: 330

The drop is known only at the typical corner, because that is the corner sign-off
reads.

ECO stage
---------

``flow/eco.tcl`` reloads the routed and filled database and reads the functional and
the shift constraints as two modes, with a slow and a fast scene each. The shift mode
times the reset pin, which reaches every flop directly in test mode, and the scan
paths at the tester's clock, neither of which the flow's single mode sees. The router's
own repair then mends setup, hold and electrical limits on extracted parasitics, routes
and extracts again after each round, and undoes a round that makes things worse. The
stage always starts from the flow's ``5_3_fillcell.odb`` and writes its result in place
of ``5_route.odb``, so the final stage takes it up.

On the layout of 3bf0dd6 the routed database went into the stage with a worst hold
slack of -0.485 ns on the stage's own extraction, which the repairs on estimated wires
had not seen. The largest misses in its report are at the BIST address pins of HIST0
and HIST1 (-0.54 ns at the slow corner and -0.24 ns at the fast one). The stage ran
its two rounds. The first round added 10 buffers on 5 nets and 153 delay cells and was
kept, with +0.383 ns of setup and +0.089 ns of hold, and no hold miss was left in
either mode. The second round added 2 buffers on 2 nets, found no hold miss and was
kept with the same slacks. On the 2,605 um die of 3f46f0b the stage had started from
-0.706 ns of hold, and its second round had changed nothing. The pins still over their
library's slew or load limit are led by the scan output pads, whose board side drives
the 10 pF of the port budget. Sign-off holds the output pads' board side to their
delay tables, and its electrical check passes.

The stage ends with one more antenna repair, ``repair_antennas -ratio_margin 20``, so
that every net above 80% of a limit by the router's own count gets a metal bridge, or
a diode where no bridge serves. The margin is needed because sign-off counts the
antennas on the database written from the final DEF and reads the wires at a macro's
Metal2 pin differently. In run full-9, on the 2,681 um layout without the margin, its
antenna check put one net into PROJ0's ``A_BIST_ADDR[3]`` at a cumulative ratio of 254
against 200, where the router had counted 172. With the margin the stage bridged 65
nets (65 jumpers), and sign-off's antenna check passes in full-10. The bridges left
the slack and the wire length unchanged at the reported precision.


GDS
---

The flow's final stage merges the cells', pads' and memories' layouts into
``6_final.gds``. Two steps then work on the GDS alone, in its top cell:

- ``scripts/seal_ring.py`` draws the kit's seal ring round the die with the kit's own
  generator. Its metal lies 32.2 to 36.4 um inside the die edge and clears the bond
  pads by 33.6 um, 26.1 um more than the kit's minimum. The script fails if any
  clearance is short.
- ``scripts/fill.py`` adds fill for Activ, GatPoly, Metal1 to Metal5 and both TopMetal
  layers, in 250 um tiles on 4 processes, in five to twelve minutes. Squares come
  first, 0.45 um clear of every wire, via and pin. Between routed wires the room is
  long and narrow, so on Metal2 to Metal5 strips 1 um wide follow the routing
  direction, cut into pieces of 4.5 um and kept as rectangles on the 5 nm grid.
  Metal2 is combed twice more, upright half a pitch over and then across, which takes
  the channels that the first strips miss.
  Fill stays out of the seal ring and the bond pads, and puts no Activ or GatPoly
  over a cell. It goes over the pads' and I/O fillers' own metal with its spacing,
  and over the SRAMs on Metal5 and the TopMetal layers, where they hold no metal.
  The monitor square takes Activ fill alone, on the fill datatype 22, so that it can
  be taken out when the monitor is placed. GatPoly and every metal keep out of the
  square, so no core metal crosses it. The Activ fill is there because one 800 um
  window of the density rules always holds the whole square, and on the 2,681 um die
  the pad ring lies almost wholly outside that window. Without fill in the square its
  Activ fell to 22.9% against the kit's 25% (run density-2).

On the layout of the first full pass, squares alone left Metal2 at 31.7% of the die
against the 35% minimum, and 20 windows of the core under 25%. With the strips and the
pads the density rules pass, and with the two further combs the worst 800 um window of
Metal2 held 28.1% against the 25% minimum on the full-3 layout (Metal2 40% of the die,
run fill-margin). On the layout of 3bf0dd6 the fill took 532 s and drew 1.979 mm2 of
Metal2 fill (27.5% of the die, against 26.3% on the 2,605 um die of 3f46f0b), and the
density rules pass in sign-off run full-10. ``make fill-windows`` lists the lowest
800 um windows of each metal with the kit's density deck. On the same layout's GDS
(run density-3) they are:

.. list-table:: Lowest 800 um window of each metal, against the kit's minimum of 25%
   :header-rows: 1

   * - Layer
     - Lowest window
     - Lower left corner
   * - Metal1
     - 26.64%
     - (1,600, 1,600) um, over the monitor square
   * - Metal2
     - 27.00%
     - (1,200, 1,200) um
   * - Metal3
     - 26.09%
     - (1,200, 1,200) um
   * - Metal4
     - 26.97%
     - (1,200, 1,200) um
   * - Metal5
     - 30.81%
     - (1,200, 1,200) um

Sign-off reads an OpenROAD database written from the final DEF with every LEF, the
pads' and bond pads' included. Its reader of a DEF is given only the kit's cell and
memory LEFs, and OpenROAD cannot read the router's own database.


DRC, LVS and antennas
---------------------

In sign-off run full-10 the sealed and filled GDS of 3bf0dd6 is clean in DRC with
every deck, the kit's rules, its extra rules and the density rules (863 KLayout rules,
0 violations). LVS is clean as well, comparing 232,374 instances, 81,935 nets and 43
ports, with no open or short. Both take the kit's SRAMs, pads, corner cells and I/O
fillers as black boxes. DRC notes and does not count 705 Pad.fR markers inside them,
where a bond pad meets its I/O cell.

Sign-off's antenna check passes on the router's view, after the ECO stage's repair
with a margin (section ECO stage). Because that view holds no gate area for the inputs
of the bond pads and output pads, ``make antenna-strict`` also runs the kit's antenna
rules on the final GDS with a diode credited only where it is joined. On the GDS of
3bf0dd6, in the own checks of full-10, it gave no marker in 31 rules.


Scan
----

The 13,887 scan flops form three chains of 4,629 flops each. Chain 2 runs
through the core, host and ADC domains with lockup latches ``scan_lockup_2_0`` and
``scan_lockup_2_1``. A synchronizer's first stage is always followed in its chain by
the flop it feeds, wherever that flop lies, so no chain or segment ends on it. The
first stitch ended the host segment on the host's ready synchronizer, and sign-off's
crossing check failed it. ``scan_en`` reaches every scan enable through a tree of
buffers and inverters with at most 8 loads each (on the full-3 layout, 2,203 cells
22 levels deep).

``make scan-flush`` traces the chains in the final netlist from ``scan_in`` to
``scan_out`` and shifts twice each chain's length of random bits through them in the
four-state simulator, with one capture cycle in between. On the final netlist of
3bf0dd6, in the own checks of full-10, every chain returned its 9,275 bits as shifted
in. ``make reset-x`` starts the netlist from unknown values and checks that no control
output is unknown once reset has acted. Both run in under 15 s, and both have been seen
to fail on broken copies of the netlist (a cut chain link, a swapped pair of flop
inputs, a removed lockup latch, and a ``bist_done`` flop without its reset).


Sign-off and our own checks
---------------------------

``make signoff`` builds the hand-off views, then runs the sign-off command and our own
checks side by side: the scan flush, the four-state reset, the floorplan check and the
strict antenna rules, all on the final netlist and GDS. When sign-off is done it judges
the current density of that run at 1.25 times. The target fails if any of the three
fails. The own checks write their log to ``build/own_checks.log``, and the last lines of
it are printed with the result.


Functional ECO of release 1.1
-----------------------------

Release 1.1 changes the replay engine's pending-clear logic by script on the 1.0 final
database, as the router's flow variant ``eco`` (``eco/layout``). The stage starts from a copy
of ``6_final.odb`` and ``6_final.sdc`` as ``make`` builds them, reads the functional, shift and
BIST constraints as three modes with a slow and a fast scene each, and takes the fillers out.
The edit (``eco/layout/edit.tcl``) finds its nets from register names, checks their logic
over every register value, and adds two cells named ``eco_*`` with nets named ``eco_net_*``.
The new cells go into free sites next to their fan-in and fan-out with every other cell
locked. Only the touched nets are routed again (``global_route -start_incremental``, their
wires destroyed, ``-end_incremental``, ``detailed_route``), and a repair runs only when a path
through them fails, with every cell and net off those paths kept as they are. A new flop, had
the change needed one, would go on the nearest ``clk_core`` leaf with room under the fanout
limit and into its domain's scan chain after its nearest flop. The fillers then go back, and
the flow's final report and GDS merge, the seal ring, the fill and the sign-off database
follow as for 1.0.

The run record ECO of release 1.1 on the routed 1.0 database gives the figures. Sign-off's
``frozen`` check holds the result to the 1.0 database: ports, pins, their order, the outline,
the placement of every 1.0 cell and the clock tree.
