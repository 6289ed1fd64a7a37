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
     - not yet computed (run eco-2 had not ended)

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

Not run: ``make signoff`` of both releases on a clean checkout into an empty build folder, and the
release run of the 1.1 configuration. The ECO stage's repair branch did not run on the real
change, since no changed path failed; it was forced once on a trial edit with a hold margin of
0.5 ns and added 40 hold buffers and one resize on the changed paths alone.
