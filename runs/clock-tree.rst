Clock tree of clk_core
======================

The layout of the first full pass (full-3) clocks its 12,428 ``clk_core`` sinks
through 3,015 buffers in 17 levels, and the clock network takes 17.1 of the 86.8 mW
at the workload. We read that routed tree to find where its depth comes from, tried
settings of the tree builder at global route, and routed the best of them through the
ECO and final stages.

The routed tree
---------------

We traced the tree from the core side of the ``clk_core`` pad through the final
netlist of commit f0fbc74, counting every buffer, inverter and clock gate on the way.
Its sinks are 12,411 scan flops, both clock pins of each of the eight SRAMs and one
scan lockup latch. At most 16 cells stand between the pad and a sink, which the tree
builder reports as 17 levels.

.. list-table:: Cells of the ``clk_core`` tree by depth from the pad
   :header-rows: 1

   * - Depth
     - Cells
     - Mostly
   * - 1 to 6
     - 10
     - a chain of four inverters from the pad (``inv_8``, then ``inv_16``), which
       branches at depth 5
   * - 7 to 11
     - 280
     - ``buf_8`` and ``buf_16``, and 60 of the 101 clock gates
   * - 12 and 13
     - 1,054
     - ``buf_4``, ``inv_4`` and ``inv_8``, and the other 41 gates
   * - 14 to 16
     - 1,772
     - leaf inverters, ``inv_4`` above all

Four things make it deep:

- The tree is mostly inverters (2,086 of the 3,015 cells), and a pair of inverters
  takes two levels where one buffer would take one.
- The leaves aim at a clock-pin slew of 84 ps, which the builder takes from the
  library. They hold 5.7 sinks on average: only 222 of the 2,170 leaf buffers drive
  the 8 that the kit's fanout limit allows, and 714 drive five or fewer.
- Two thirds of the sinks (8,302) sit behind the 101 clock gates, and 2,087 of the
  buffers are below them. A gate is a weak cell (``sg13g2_slgcp_1``), so the large ones
  need a tree of their own: the channel unit's gate drives 854 registers through 6
  levels, and the BIST gate, tapped at depth 7, drives 508 through 7. The builder taps
  each gate early (the earliest 1.5 ns before the last register, by its log) and pads
  the free registers until they arrive with the gated ones. The free registers sit at
  depth 12 to 14 and the gated ones at 13 to 16, while a trial in which the builder
  ignored the delay behind the gates put every free register at depth 10.
- The skew bound of 0.2 ns left no room. The builder keeps back 218 ps of it for what
  legalizing and routing may add, which uses up the whole bound, so it had to balance
  every branch in full.

Nothing else adds levels. Every cell on the clock nets is one of the tree builder's
own, since the repair put no buffer there, the SRAM clock pins hang on the register
tree at depth 12 to 14, and the two lockup latches (one on ``clk_core``, one on
``host_clk``) are plain leaves.

The clock report (``scripts/clock_report.py``), run on sign-off's parasitics of the
same layout, gives the latency at the sinks without the constraints' derates:

.. code-block:: text

   Corner slow
     clock       sinks     min    mean     max    skew
     clk_core    12420   1.808   1.969   2.081   0.273
   Corner fast
     clk_core    12420   0.780   0.864   0.927   0.147

The earliest sinks are SRAM clock pins and the latest are registers of the decoder's
metric queues. ``adc_clk`` spreads over 0.093 ns and ``host_clk`` over 0.087 ns at the
slow corner.

Trials at global route
----------------------

Each trial changed only the tree builder's settings and ran ``make grt THREADS=4``,
about 35 s. The router's own arguments for each row are listed in the tools notes
(section Clock tree trials). We then timed the global-routed database in a session of its own with the
functional constraints, estimated parasitics and the slow and fast corners, and took
the clock network's power at the typical corner with the activity that the clocks
alone give. That power reads 10% above sign-off's, and serves only to rank trials.
Every trial kept the flow's repair after the tree and after global route, which pads
fast-corner hold to its 0.1 ns margin, so the count of hold cells that the two repairs
inserted tells more than that slack.

.. list-table:: Trials at global route
   :header-rows: 1

   * - Tree settings
     - Buffers
     - Levels
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold cells
     - Clock (mW)
   * - skew bound 0.2 ns (full-3)
     - 3,015
     - 17
     - +0.698
     - +0.156
     - 1,508
     - 18.8
   * - bound 0.2 ns, leaf slew 130 ps
     - 2,719
     - 15
     - +0.760
     - +0.179
     - 1,941
     - 15.7
   * - bound 0.2 ns, leaf slew 110 ps
     - 3,035
     - 14
     - +0.679
     - +0.189
     - 1,478
     - 16.9
   * - bound 0.2 ns, leaves of 8 within 200 um
     - 2,763
     - 16
     - +0.727
     - +0.152
     - 1,535
     - 17.3
   * - the same with a leaf slew of 130 ps
     - 2,597
     - 14
     - +0.663
     - +0.120
     - 1,564
     - 15.4
   * - bound 0.2 ns, delay behind the gates ignored
     - 2,986
     - 20
     - +0.632
     - +0.209
     - 3,632
     - 15.8
   * - bound 0.2 ns, buffers up to 400 um apart
     - 3,051
     - 18
     - +0.691
     - +0.192
     - 2,190
     - 19.2
   * - bound 0.3 ns, leaf slew 130 ps
     - 2,803
     - 14
     - +0.737
     - +0.158
     - 1,421
     - 16.0
   * - bound 0.3 ns, leaf slew 120 ps
     - 2,958
     - 15
     - +0.885
     - +0.168
     - 1,535
     - 16.4
   * - bound 0.3 ns, leaf slew 130 ps, leaves of 8 within 200 um
     - 2,827
     - 15
     - +0.710
     - +0.172
     - 1,067
     - 15.6
   * - bound 0.3 ns, leaf slew 130 ps, buffers only
     - 2,611
     - 11
     - +0.661
     - +0.171
     - 1,434
     - 15.4
   * - bound 0.3 ns, leaf slew 120 ps, buffers only
     - 2,667
     - 11
     - +0.595
     - +0.119
     - 1,301
     - 15.9
   * - bound 0.3 ns, leaf slew 130 ps, leaves of 8 within 200 um, buffers only
     - 2,627
     - 11
     - +0.818
     - +0.211
     - 1,525
     - 15.2

Fast-corner hold read +0.098 to +0.100 ns in every trial. A bound of 0.3 ns alone,
with the library's leaf slew, left 3,015 buffers in 16 levels, and letting the builder
copy clock gates copied none and gave the full-3 tree unchanged. A looser leaf slew
saves the most buffers and power, buffers in place of inverter pairs take out the most
levels, and the looser skew bound lets the free registers stop waiting for the gated
ones. The last row had the most setup and hold of the trees with 11 levels and was
routed first.

Routed trials
-------------

We routed that tree (trial A), four other trees, and trial A once more with a higher
hold margin in the ECO stage, each through ``make route eco finish THREADS=4`` in
about 90 s, and read each layout with ``signoff run
signoff/edgerton_rx.toml --only slack,clocks,electrical -j 4``, each into its own
folder. Every run passed all three checks. The latency is sign-off's mean clock arrival
of ``clk_core`` at the slow corner, and the hold cells are those that the repairs after
the tree, after global route and in the ECO stage inserted together.

.. list-table:: Routed layouts, functional mode (``signoff --only slack,clocks,electrical``)
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Latency (ns)
     - Hold cells
     - Clock (mW)
   * - full-3: skew bound 0.2 ns
     - 3,015
     - 17
     - +0.314
     - +0.253
     - +0.081
     - 1.943
     - 1,817
     - 17.1
   * - A: bound 0.3 ns, leaf slew 130 ps, leaves of 8 within 200 um, buffers only
     - 2,627
     - 11
     - +0.570
     - +0.212
     - +0.059
     - 2.079
     - 1,742
     - 13.7
   * - A with the ECO's hold margin at 0.1 ns
     - 2,627
     - 11
     - +0.570
     - +0.297
     - +0.065
     - 2.080
     - 2,989
     - not measured
   * - B: bound 0.3 ns, the library's leaf slew, leaves of 8 within 200 um, buffers only
     - 2,360
     - 11
     - +0.557
     - +0.214
     - +0.064
     - 2.010
     - 1,575
     - 15.2
   * - C: B with a leaf slew of 110 ps
     - 2,600
     - 12
     - +0.703
     - +0.195
     - +0.031
     - 2.079
     - 1,643
     - not measured
   * - D: bound 0.2 ns, the library's leaf slew, leaves of 8 within 200 um, buffers only
     - 2,538
     - 15
     - +0.878
     - +0.236
     - +0.059
     - 2.283
     - 1,832
     - not measured
   * - E: bound 0.3 ns, leaf slew 130 ps, leaves of 8 within 200 um, inverters kept
     - 2,827
     - 15
     - +0.559
     - +0.212
     - +0.076
     - 1.915
     - 1,278
     - 14.1

Every lean tree gains setup and clock power, and every one loses hold at the fast
corner, and all but one at the slow corner too. In each the worst hold paths end at
SRAM inputs (in D at the fast corner at a channel-buffer flop), from registers such as
``u_core.u_filter.write_data`` into ``u_hist1`` and ``u_core.u_timing.port_din`` into
``u_proj1``. Trial A's worst path at the fast corner:

.. code-block:: text

   Startpoint: u_core.u_filter.coefmem_men_q$_DFF_PN0_
   Endpoint: u_core.u_coef.u_macro
     0.8076 ^ u_core.u_filter.coefmem_men_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     1.0993   data arrival time
     0.8884 ^ u_core.u_coef.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
     0.1530    1.0399   library hold time
     0.0594   slack (MET)

These paths are padded by the flow's repair, not by the tree. The repairs after the
tree and after global route pad them to their 0.1 ns margin on estimated wires. The
ECO session ends with a worst hold of +0.086 ns (trial A) and +0.101 ns (full-3) on its
own extraction, both above its 0.05 ns margin, while sign-off reads the same layouts
20 to 35 ps lower. Raising the ECO's hold margin to 0.1 ns bought 6 ps at the fast
corner for 1,247 more delay cells, because the ECO already saw most of these paths
above 0.1 ns. We take the hold that each tree ends with to be set mostly by that error
at the SRAM inputs, which is as large as the differences between the trees, but we
did not prove it.

Clock power was taken with OpenROAD's ``report_power`` at the typical corner on
sign-off's typical SPEF of each layout, with the workload's activity from the full
sign-off run set on every pin whose name the layout still has (all but the new tree
and repair cells, whose activity follows from the clock). The same session gives the
full-3 layout 17.1 mW of clock and 86.1 mW in all, against sign-off's 17.09 and
86.76, and trial A 13.7 mW of clock and 82.3 mW in all.

Before and after
----------------

.. list-table:: ``clk_core`` in full-3 and in trial A, routed (latency and skew by the clock report on sign-off's parasitics)
   :header-rows: 1

   * - Figure
     - full-3
     - Trial A
   * - buffers
     - 3,015
     - 2,627
   * - levels
     - 17
     - 11
   * - latency at the slow corner (min, mean, max)
     - 1.808, 1.969, 2.081 ns
     - 1.819, 2.105, 2.297 ns
   * - skew at the slow corner
     - 0.273 ns
     - 0.478 ns
   * - latency at the fast corner (min, mean, max)
     - 0.780, 0.864, 0.927 ns
     - 0.786, 0.900, 1.003 ns
   * - skew at the fast corner
     - 0.147 ns
     - 0.217 ns
   * - setup, slow corner
     - +0.314 ns
     - +0.570 ns
   * - hold, slow corner
     - +0.253 ns
     - +0.212 ns
   * - hold, fast corner
     - +0.081 ns
     - +0.059 ns
   * - clock power at the workload
     - 17.1 mW
     - 13.7 mW
   * - total power at the workload
     - 86.1 mW
     - 82.3 mW

Trial A takes out 388 buffers and 6 levels, and a fifth of the clock power, but its
latency is later and its skew wider, since buffers are slower stages than inverters
and the looser bound lets the branches spread. Hold falls at both corners, so by our
rule (setup, hold and clock power must all improve) the tree is not kept.
The tree builder keeps its bound of 0.2 ns, and the build folder was rebuilt with it:
its final DEF and netlist are byte for byte those of full-3. The next step is the hold
at the SRAM inputs, where the routed repair reads 20 to 35 ps more slack than sign-off,
and not the tree. Once that repair holds these pins to sign-off's figure, trial B (the
fewest buffers) or trial E (the earliest latency and the fewest hold cells) should be
routed again.

The clock report
----------------

``scripts/clock_report.py`` times each corner in an OpenROAD session of its own
(``scripts/clock_report.tcl``) on the final DEF, with the corner's Liberty of cells,
pads and SRAMs. It extracts the wires with the kit's rules, or reads a folder of corner
SPEFs (``CLOCK_PARASITICS=DIR``), and takes the derates off, so that each sink has one
latency. ``make clock-report`` on the rebuilt full-3 layout took 95 s:

.. code-block:: text

   Corner slow
     clock       sinks     min    mean     max    skew
     clk_core    12420   1.762   1.921   2.015   0.253
     adc_clk       238   1.246   1.288   1.332   0.087
     host_clk      281   0.913   0.981   0.998   0.085
   Corner fast
     clk_core    12420   0.792   0.886   0.955   0.162
   clock_report: PASS: 3 clocks at 2 corners

Our extraction reads the mean slow latency 2.4% under sign-off's parasitics, and the
fast one 2.5% over, because sign-off scales the capacitance by 1.12 at the slow corner
and by 0.88 at the fast one. The sinks are the pins that the timer lists as register
clock pins, which takes one clock pin of each SRAM (``A_CLK``), so the count is
12,420 against the 12,428 pins on the tree.

The report fails when a clock has no sinks, is missing from the constraints, has a
sink it does not reach or a sink net without parasitics, or when a corner's section
is missing; it cannot run (exit 2) without its inputs or when a session fails. The
first version timed an extraction that it never read back and reported a slow mean
of 1.461 ns on bare wires; the check on sink nets without parasitics was added for
that. ``tests/clock_report/run.sh``, in ``make script-tests``, runs it on a small
layout with all three clocks and on five bad inputs. On the layout without the net
behind ``clk_core``'s root buffer it fails as it should:

.. code-block:: text

   Misses
     slow: clk_core: no sinks
     fast: clk_core: no sinks

   clock_report: FAIL: 2 misses

Tree E on the layout with the replay engine
-------------------------------------------

Once the timing unit's history and replay engine had added about 8,500 cells, the
closest of the five routed trials, E (skew bound 0.3 ns, leaf slew 130 ps, leaves of
8, inverters allowed), was routed again beside the kept tree on commit 57667e5, both
from the same placement, and read by sign-off's slack, clocks and electrical checks.
The kept tree was better in setup and in hold, so it stays.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Run
   * - kept (skew bound 0.2 ns)
     - +0.617
     - +0.086
     - main-1
   * - E
     - +0.536
     - +0.074
     - clock-e2

The clock power of these two layouts was not measured.

Not checked
-----------

Only sign-off's slack, clocks and electrical checks read the trial layouts, and none
of them was rebuilt to a sealed GDS. Equivalence, the scan flush, the four-state
reset, IR drop and DRC were not run on them. The clock power comes from our own
``report_power`` session, not from sign-off's power check. Our own extraction uses the one set of rules that the kit gives at both corners, with
no scaling for the corner.
