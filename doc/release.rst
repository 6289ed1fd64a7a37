Release 1.0
===========

Release 1.0 is the layout built from commit ddd7522: the sealed and filled GDS of the
2,605 um die, with its hand-off views. It is handed over as a candidate, because the
release run of the sign-off command has not been made and some requirements are not
met (Open items below).

Sign-off
--------

``make signoff`` on a clean checkout of commit ddd7522 into an empty build folder
(sign-off run full-6) rebuilt the chip to its sealed GDS and ended in SIGNOFF PASS, with
32 checks passed and ``frozen`` and ``levels`` not applicable. The project's own checks
(scan flush, four-state reset, floorplan and scan targets, strict antenna rules and
current density) passed with it. The run was started late in its session, after the
design changes of that session had landed on the branch.

The release run, ``signoff run signoff/edgerton_rx.toml --release``, was started on the
same build and stopped before its verdict to leave memory to full-6 (run release-1).
It has still to be made. Its bars allow nothing open, and ``signoff/pending`` still
lists the items below.

Targets
-------

The targets and their measured figures are the table in the README, each with its run
and commit. The layout figures come from sign-off run full-4, whose layout the clean
build of ddd7522 reproduced byte for byte in its final DEF and netlist.

Views
-----

``make views`` builds every view from the final database into ``build/views/``, and
``make views-commit`` copies the text views into ``views/``, where they are committed
and compared with a fresh build by sign-off's ``rebuilt`` check.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - View
     - Committed
     - Notes
   * - ``edgerton_rx.gds``
     - no
     - sealed, with the kit's seal ring and fill on every layer with a density rule
   * - ``views/edgerton_rx.lef``
     - yes
     - outline, 39 signal pins on Metal5, four supply pins on TopMetal2, the die
       blocked from Metal1 to TopMetal2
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

The pads are listed in the `Pinout <pinout.rst>`_ and the `integration notes
<integration.rst>`_ say how to connect, clock, reset and test the chip.

Open items
----------

Each stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - replies at the worst stated noise, 250 kHz
     - FM0 233, Miller-2 226, Miller-4 235 of 240 on held-out indices, against every
       reply (model, run rates-3000)
   * - false replies in noise alone
     - 2 in 60 s of FM0 and 1 in 60 s of Miller-2 noise at 250 kHz
   * - link-frequency offset of 10% at 250 kHz
     - partly captured: 175 FM0, 139 Miller-2 and 64 Miller-4 of 240 at 0.34
   * - replay outcomes stated in the specification
     - 1 FM0 and 1 Miller-2 hand-back of 16 simultaneous replies against 1 and 5, and
       a request that the specification rules out 40 samples after an enable
   * - size
     - 66,448 synthesized cells against the requirements' estimate of about 32,000

Known limitations
-----------------

- Timing with crosstalk was not analysed, and the drop only at the typical corner.
- DRC and LVS take the kit's SRAMs, pads and fillers as black boxes.
- The SRAMs' power rests on the kit's Liberty model, so power, drop and current
  density are estimates.
- The mutant check catches exactly the 26 of 30 mutants that it needs, and fast-corner
  hold is +0.086 ns.
- The order of the two supplies at power-up is not stated by the kit and was not
  simulated.
