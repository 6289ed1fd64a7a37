ECO of release 1.1 on the routed 1.0 database
=============================================

Release 1.0 kept a replay request pending until the engine took its channel, however the pilot
count moved after the request, so noise on many channels kept the engine busy with stale
requests (run record Replay requests that expire with their pilot count). Release 1.1 clears a
pending bit at a write-back of its channel that leaves the pilot count below ``REPLAY_PILOT``. In
the RTL this is one more term in the pending-clear condition of ``timing_replay``
(``eco/rtl.patch``). The 1.0 sources stay as they are, and ``make eco`` builds 1.1 from them.

The change
----------

The replay engine's 16 pending flops were cleared by ``live_data``, a ``sg13g2_nor2_1`` of the
loop's write-back step and its search mode, which also drives the engine's drop term. The ECO
script (``eco/layout/edit.tcl``) finds that net by query, as the one net that depends on exactly
``u_loop.mode[1:0]`` and ``u_loop.step_later[9]`` and reaches every pending flop's D pin, and
checks its function and that of its two inputs over every value of the registers it depends on.
It then adds two cells:

=====================  ==================  ======================================================
Cell                   Type                Function
=====================  ==================  ======================================================
``eco_pilot_high``     ``sg13g2_or3_1``    pilot count of 4 or more, from ``u_loop.row[23:21]``
``eco_pending_clear``  ``sg13g2_a21oi_1``  write-back and (not searching, or pilot count below 4),
                                           from ``live_data``'s own inputs
=====================  ==================  ======================================================

The six loads of ``live_data`` that reach only pending flops move to ``eco_net_pending_clear``,
and the seventh, the engine's drop term, stays. The script checks the new net against its
intended function before it writes anything. A deliberately wrong expression stopped it once.

The cells were placed in free sites next to their fan-in and fan-out with every other cell
locked, the fillers there were taken out and put back, the touched nets were routed again
incrementally, and the antenna repair and filler placement ran as in 1.0. No changed path failed,
so no repair ran. The stage itself takes about a minute, the flow's final report and GDS merge
one more, and the fill about 18 minutes, as for 1.0.

What failed on the way
----------------------

The first sign-off run of the ECO (eco-1) stopped in its netlist reader: the script had named
each new net after its cell, and a Verilog reader refuses a wire and a cell of one name. The
nets are now ``eco_net_*``. Before that, a first form of ``make eco-equivalence`` called ``make
equivalence`` with the patched synthesis folder, which made the 1.0 floorplan depend on the
patched netlist and rebuilt the 1.0 layout from it. The target now repeats the equivalence steps
with the ECO's own files, and the 1.0 layout was rebuilt from its own netlist with the same thread
count. The ECO's DEF from that rebuild is byte for byte the one from the first build.

Before and after
----------------

Sign-off run eco-2 read the 1.1 layout of commit 28fb8d8 (``make eco-signoff``, 8 threads), and
sign-off run full-12 the 1.0 layout that ``make`` rebuilds the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (full-12)
     - 1.1 (eco-2)
   * - cells added, removed, resized, moved (``frozen``)
     - the start
     - 2, 0, 0, 0
   * - fillers added, removed, resized (``make eco-compare``)
     - the start
     - 3, 2, 2
   * - nets rerouted (``frozen``)
     - the start
     - 13
   * - setup at slow: func and bist, shift
     - +0.547 ns, +1.318 ns
     - +0.547 ns, +1.318 ns
   * - setup at fast: func and bist, shift
     - +2.969 ns, +4.844 ns
     - +2.969 ns, +4.844 ns
   * - hold at slow and at fast, every mode
     - +0.230 ns, +0.055 ns
     - +0.230 ns, +0.055 ns
   * - power at the workload
     - 91.31 mW
     - 91.32 mW
   * - static IR drop, VDD and VSS
     - 0.861%, 0.803%
     - 0.86% (10.3 mV), 0.80% (9.6 mV)
   * - current density, worst item at 1.25 times
     - 54.5% of the allowed current
     - 54.5% (release run release-3, commit f7d7064)

The changed paths, from the stage's own extraction (``eco_changed_paths_final.rpt``):

.. code-block:: text

   slow max, clk_core
   u_core.u_timing.u_loop.row[6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)            10.45    8.63    1.82 (MET)
   u_core.u_timing.u_replay.pending[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.48    8.33    2.15 (MET)

Sign-off run eco-2 (``make eco-signoff`` on commit 28fb8d8, 8 threads) passed every check that had ended when this was written, two hours in: lock, rebuilt (the 1.1 views), design, size, structure, equiv, rtl, crossings, frozen, placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power, ir, bench, coverage, gatesim, mutants (26 of 30 and 17 of 20) and LVS. DRC was still running its extra rules on one core, and goals, faults and the record had not yet run, so the run has no verdict yet and the current density, which reads the end of the run, is not yet computed. The equivalence checker proved the 1.1 netlist equal to the
patched RTL (``make eco-equivalence``, exit 0); the 1.0 netlist against the same RTL ended
without a proof (exit 2, 11 differing points). The scan flush through all three chains (13,887
flops), the four-state reset and the strict antenna rules (0 markers in 31 rules) passed on the
1.1 layout beside eco-2. The chip bench's twelve runs took 47 s together in eco-2, with other work
on the machine, against the 40 s at which sign-off notes that its gate-level and mutant checks
slow down.

The ECO stage's repair branch did not run on the real change, since no changed path failed; it
was forced once on a trial edit with a hold margin of 0.5 ns and added 40 hold buffers and one
resize on the changed paths alone.

Release runs
------------

A clean clone of commit 23e2284 with an empty build folder rebuilt the 1.0 layout and views
(``make views``, 10 threads, 38 minutes). The committed views and the final DEF came out byte
for byte as before, and so did the ECO's DEF from ``make eco-layout eco-views``. The clone was
then brought to commit f79f47e, whose changes lie outside the 1.0 sources and the ECO's layout
scripts, so make kept those stages by their inputs' content.

``make signoff`` (run full-13, 10 threads) started both configurations side by side. The 1.1
half failed at once, because ``eco-signoff`` did not build the patched sources it reads; commit
f7d7064 makes it depend on ``eco-synth``, and the run was started again. The second time the two
sign-off runs, their own checks and a CI dry run beside them filled the machine's 47 GB, and the
kernel stopped the 1.1 run after 32 minutes (lock, rebuilt, design, size, structure, placement,
antenna, crossings, grid, frozen, bench, equiv, parasitics, electrical, corners, slack and routing
had passed). The CI dry run was stopped, and so was the 1.0 half after 47 minutes, with 22 checks
passed (every check up to routing and coverage, DRC and the checks after it not reached), to give
the machine to the release run of 1.1. So ``make signoff`` of both releases has no verdict on this
commit, and release 1.0's verdicts remain those of full-12 and release-2, on a layout that this
build reproduced byte for byte. Under the same load both benches took 46 s.

The own checks that ``make signoff`` starts beside the two runs went on to the end on both
layouts: the scan flush through all three chains (13,887 flops), the four-state reset and the
strict antenna rules (0 markers in 31 rules) passed on 1.0 and on 1.1, and the floorplan check
on 1.0.

The release run of the 1.1 configuration (``signoff run signoff/edgerton_rx_eco.toml --release
-j 10`` on the same build, run release-3, 78 minutes alone) passed 32 checks and failed one,
``record``, because ``runs/signoff.csv`` had no row for the 1.1 configuration yet. So it ended in
SIGNOFF FAIL, and release 1.1 is not yet signed off. Sign-off refuses ``--record`` in a release
run, so the rows were written by a run of their own on the same build (run record-eco, ``--only
bench,size,placement,routing,power,slack,constrained,exceptions --record``, commit f4df563).
Release run release-4 on the same build (``--release -j 8``, started beside the recording run,
80 minutes) read them and ended in ``SIGNOFF PASS edgerton_rx_eco: 33 passed; not applicable:
levels``, with ``record`` 22 of 22 and the same figures.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 745 s
   PASS  bench        17 of 17 items passed, 650 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 3264 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 3486 s
   PASS  lvs          27 of 27 items passed, 4108 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 478 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edgerton_rx_eco: run once with --record, and commit it
   SIGNOFF FAIL edgerton_rx_eco (not signed off): 32 passed; failed: record; not applicable: levels

Its figures equal eco-2's: setup +0.547 ns and hold +0.055 ns, 91.32 mW, IR drop 0.861% on VDD
(10.3 mV) and 0.803% on VSS, 2 cells added and 13 nets rerouted, and ``bench_mixed_decoded`` 17
against the goal of 17. The current density from that run (``make eco-current-density
SIGNOFF_RUN=release-3 SIGNOFF_COMMIT=f7d7064``) has no item over: the worst is a cell's Metal1
supply pin at 54.5% of the allowed current and the worst grid item a TopVia1 array at 28.3%, as
in 1.0. The mutant check caught 26 of 30 and 16 of 20 in control logic. Its control survivors
are those of 1.0 (the pilot-zero condition in ``timing_loop.sv:427``, the round-robin turn 9, channel
12's fill count and the PROJ0 enable term). The earlier 1.1 bench caught the first of them with its
traded-bin wave at seed 9, which the bench no longer holds.

Not run on 1.1 to the end: the kit's extra DRC rules, which the release run leaves out by rule
and which the stopped plain runs never reached. They ran clean on 1.0 in full-12, and the ECO
adds two cells in sites of removed fillers.
