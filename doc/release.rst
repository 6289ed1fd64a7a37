Release 1.0
===========

Release 1.0 is the layout built from commit 6ec4756: the sealed and filled GDS of the
2,681 um die, with its hand-off views. The sign-off command passes it, in a full run
and in its release run. Some requirements that the command does not measure are not met
(Open items below), so the design is not signed off under the requirements' rule.

Sign-off
--------

``make signoff`` on a clean checkout of commit 6ec4756 into an empty build folder
(sign-off run full-12) rebuilt the chip from its RTL to the sealed GDS and ended in
SIGNOFF PASS, with 32 checks passed and ``frozen`` and ``levels`` not applicable. The
project's own checks (scan flush, four-state reset, floorplan and scan targets, strict
antenna rules and current density) passed with it. The run took 41 minutes in the flow
and about 2 hours 10 minutes in sign-off, most of it the extra DRC rules on one core
(DRC ended 7,504 s in).

The release run, ``signoff run signoff/edgerton_rx.toml --release``, was then made on
the same build and alone on the machine (run release-2) and ended in SIGNOFF PASS under
the release bars, with the same 32 checks passed. It took 49 minutes, with its reports
in ``build/signoff-release`` beside those of full-12, and its setup, hold, power and
drop figures equal full-12's. Its bars differ from a full run's in what the command's
help states: nothing may be open, an extra bench does not count (this project has none),
faults marked for a release are planted too (none are), and on IHP the extra DRC rules
are left out above 10,000 cells, which full-12 ran and passed.

Two earlier full runs led to these. Run full-10 (commit 3bf0dd6), the first of the
2,681 um layout, passed every check but the record, which still held the count of
endpoints under exceptions of the old die (3,190 against 3,194); commit 424af64 renews
it. Run full-11, on a clean checkout of 424af64, was cut off with its machine before
its verdict, and the release run after it was never started; both were made again as
full-12 and release-2. Commits after 424af64 and up to 6ec4756 change documents and run
records only.

Targets
-------

The targets and their measured figures are the table in the README, each with its run
and commit. The layout figures come from sign-off run full-10, whose layout full-12
rebuilt with the same figures: every timing, power, drop, cell and wire-length figure in
its report equals full-10's. The worst paths are in the run record Worst paths of the
final layout.

Views
-----

``make views`` builds every view from the final database into ``build/views/``, one
OpenROAD session for each corner or mode, and ``make views-commit`` copies the text
views into ``views/``, where they are committed and compared with a fresh build by
sign-off's ``rebuilt`` check. The timing groups of each Liberty pin are sorted when the
view is written, since the model writer's order of a pin's arcs changes between
sessions. The GDS, netlists and SPEF are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - View
     - Committed
     - Notes
   * - ``edgerton_rx.gds``
     - no
     - sealed, with the kit's seal ring and fill on every layer with a density rule;
       the monitor square holds Activ fill alone, to be taken out when the monitor is
       placed
   * - ``views/edgerton_rx.lef``
     - yes
     - the 2,681 um outline, 39 signal pins on Metal5, the supply pins on TopMetal1
       and TopMetal2, the die blocked from Metal1 to TopMetal2
   * - ``views/edgerton_rx_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - yes
     - functional mode, with the port budgets of ``constraints/func.sdc``
   * - ``views/edgerton_rx_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - yes
     - the constraints of each mode as the flow last read them
   * - ``edgerton_rx.v``, ``edgerton_rx_power.v``
     - no
     - final netlist without and with supply pins
   * - ``edgerton_rx_slow_1p08V_125C.spef``, ``_fast_1p32V_m40C.spef``
     - no
     - the kit gives one set of extraction rules, so both hold the same extraction

To build them from a clean checkout: ``make views`` (about three minutes after ``make
gds``), or ``make signoff``, which writes them before it runs sign-off. The pads are
listed in the `Pinout <pinout.rst>`_, and the `integration notes <integration.rst>`_ say
how to connect, clock, reset and test the chip.

Open items
----------

Each stands in ``signoff/pending`` with its figure. Sign-off does not judge these rows,
since their keys name none of its checks, so neither verdict above rests on them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - replies at the worst stated noise, 250 kHz
     - FM0 233, Miller-2 226, Miller-4 235 of 240 on held-out indices, against every
       reply (model, run rates-3000); the timing recovery limits it, and three
       attempts (the soft FM0 preamble search, the batch acquisition from a stored
       history and the history with the replay engine) missed it
   * - false replies in noise alone
     - 2 in 60 s of FM0 and 1 in 60 s of Miller-2 noise at 250 kHz
   * - link-frequency offset of 10% at 250 kHz
     - partly captured: 175 FM0, 139 Miller-2 and 64 Miller-4 of 240 at 0.34
   * - replay outcomes stated in the specification
     - 1 FM0 and 1 Miller-2 hand-back of 16 simultaneous replies against 1 and 5, and
       a request that the specification rules out 40 samples after an enable

The synthesized size, 66,448 cells against the requirements' first estimate of about
32,000, is no longer listed: the requirements call that figure an estimate until trial
synthesis, and the planned size is now the measured count with three engines, the
fewest that they accept.

Known limitations
-----------------

- Timing with crosstalk was not analysed, and the drop only at the typical corner.
- DRC and LVS take the kit's SRAMs, pads and fillers as black boxes.
- The SRAMs' power rests on the kit's Liberty model, so power, drop and current
  density are estimates.
- The mutant check catches exactly the 26 of 30 mutants that it needs, and fast-corner
  hold is +0.055 ns, on an address pin of PROJ0.
- The monitor square holds Activ fill, which has to come out when the monitor goes in;
  the monitor's own layout then has to keep that 800 um window at 25% of Activ.
- The router's antenna count and sign-off's differ next to the SRAMs' pins, so the
  layout keeps a margin of 20% by the router's count.
- The order of the two supplies at power-up is not stated by the kit and was not
  simulated.
- The layout holds no spare cells, so no later fix can be made in metal alone. Every
  change after release places new cells and so changes the base layers.
