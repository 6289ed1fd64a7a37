Release notes
=============

Release 1.2
-----------

Release 1.2 is laid out again from the RTL. It keeps release 1.1's request expiry, whose
patches are now part of the sources, and mends three faults that lost or corrupted replies on
legal input:

- A reply longer than 128 bits is followed to its last data bit and its dummy bit after the
  cut, without metric words, and the channel searches again only then. Before, the rest of the
  reply was searched as carrier, and a false preamble in its data gave a phantom record that
  covered the next reply.
- A stop of the receive path (``CONTROL[0]`` cleared and set again) restarts every channel's
  carrier and axis estimates and its timing search, as a newly enabled channel does. Before,
  every channel but those on bin 0 went on from estimates that the filter bank's restart had
  turned, and lost its replies for milliseconds.
- A mode write is taken at the channel's next sample while it searches below the pilot count
  that its preamble needs, and in any case within 2.41 ms while it has found no preamble. A new
  encoding or link frequency restarts the search. Before, a write was taken only at a pilot
  count of exactly 0, which carrier alone can avoid for 0.4 ms at a time, so the next reply
  could keep the old settings.

The interface (Where requests meet, channel mode and receive enable) and the timing and channel
units' documents state the rules as built. Each fix has a unit run that fails on the RTL before
it and passes after it (long_replies, stop and config_write with config_bound in the timing
unit's bench, stop in the channel unit's), and the run record Receive-path fixes and the power
window of release 1.2 gives their output.

The workload run's power window now holds only the stretch in which the engines trace back
together, from the end of the first traceback to the start of the last (4.34 us, two or more
engines tracing back in 95.9% of it by ``make power-window``). Before, it ran from the first
reply's last data bit at the ADC pins to the last record at the host pins (23.6 us), and the
tracebacks filled about a quarter of it. Over the narrower window the chip draws 102.0 mW in
place of 91.3 mW, and both grid margins still hold.

How it is built
~~~~~~~~~~~~~~~

``make gds`` builds release 1.2 from the sources, and ``make signoff`` signs it off with one
configuration, ``signoff/edgerton_rx.toml``, which holds the goal that the chip bench's mixed
run decodes its 17 replies. The ECO of release 1.1 stays in ``eco/`` (its patches, its stage
on the 1.0 database, its make targets and its sign-off configuration) for the record. It is no
longer part of the build or of CI, and it runs at commit 65d99e4.

.. list-table:: Release 1.2 against 1.1, both from sign-off (runs record-14 and release-4)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 1.2
   * - setup at slow: func and bist, shift
     - +0.547 ns, +1.318 ns
     - +0.358 ns, +1.177 ns
   * - setup at fast: func and bist, shift
     - +2.969 ns, +4.844 ns
     - +3.074 ns, +4.831 ns
   * - hold at slow and at fast, every mode
     - +0.230 ns, +0.055 ns
     - +0.245 ns, +0.076 ns
   * - synthesized cells, logic cells as sign-off counts them, registers
     - 66,448, 63,108, 13,887 in 1.0, and the ECO's 2 cells
     - 67,195, 63,866, 13,956
   * - power at the workload, over its window
     - 91.32 mW over 23.6 us
     - 101.97 mW over 4.34 us
   * - static IR drop, VDD and VSS (limit 1.6%)
     - 0.86%, 0.80%
     - 0.98% (11.8 mV), 0.90% (10.7 mV)
   * - current density at 1.25 times, worst item and worst grid item (limit 70%)
     - 54.5%, 28.3%
     - 55.8% (a Metal1 supply pin), 31.7% (TopMetal1)

The worst setup path is now in the host's register read (`worst paths
<../runs/worst-paths.rst>`_), and the new logic is not on it. The logic cells are 134 under the
specification's 64,000; the mode-write bound's epoch counter and 48 age flops are most of the
growth.

Sign-off
~~~~~~~~

``make signoff`` on a clean clone of commit 35ec2da, into an empty build folder, built the
chip from its RTL to the sealed GDS. The clone was then brought to commit 2945218, which adds
the committed views and the record and leaves every build input as it was, so no stage ran
again, and ``make signoff`` ran the sign-off (run full-14). It ended in SIGNOFF PASS, with 32
checks passed, DRC with the kit's extra rules among them, and ``frozen`` and ``levels`` not
applicable. The project's own checks (scan flush, four-state reset, floorplan and scan targets,
strict antenna rules and current density) passed with it. Every figure of its report equals
that of the recording run record-14, which read the same layout from the working build. The
release run, ``signoff run signoff/edgerton_rx.toml --release`` on the same build (run
release-5), ended in SIGNOFF PASS under the release bars with the same 32 checks passed. The
two ran side by side and took 2 hours 43 minutes and 1 hour 53 minutes, most of full-14 in the
extra DRC rules on one core.

Open items
~~~~~~~~~~

The open items of release 1.1 below stand for 1.2, with its figures in ``signoff/pending``,
except that replay_16's channel 2 now decodes, so the request expiry loses four replies of the
timing unit's runs and two of the chip bench's miller run. The tests of the three fixes are
unit runs, and the chip bench does not reach their logic.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change in the timing unit, made as an ECO on the routed 1.0
database: a pending replay request now expires at a write-back of its channel that leaves the
pilot count below ``REPLAY_PILOT``. In 1.0 a request raised by chance in noise waited in the
pending mask until the engine took it, and then held the engine for 17 frames, so with noise on
many channels a reply's request waited behind stale ones. With noise alone on all 16 channels the
engine is now busy 42% of the time in FM0 and 95% in Miller-2 at 250 kHz (58% and 99.6% in 1.0,
the timing unit's replay_busy run), within the specification's limits of 47% and 96%. One reply
among 15 channels of noise decodes 685 FM0 and 670 Miller-2 of 720 replies, against 682 and 651
in 1.0 (model; the Miller-2 gain of 19 has a 95% interval of +8.2 to +29.8). In 96 waves of 16
Miller-2 and Miller-4 replies after noise, decoded by the model from the chip's own projected
samples, 1.1 decodes 1,515 of 1,536 replies and 1.0 1,514 (difference +1, interval -8.6 to
+10.6), so in waves the change neither gains nor loses beyond chance. Single replies decode as in
1.0. The specification (Timing unit, section Requests) gives the reasoning and the limits, the
run record Replay requests that expire with their pilot count the candidates and the 96-seed
and portal figures of every rule weighed, and the design review (rows C7 and E1 to E8) the
review of the change.

The change still loses two replies of the chip bench's miller run and five of the timing unit's
runs that 1.0 decodes. They stand in the open items.

How it is built
~~~~~~~~~~~~~~~

The 1.0 sources are unchanged, so ``make gds`` and ``make views`` still build release 1.0. The
RTL, model and test changes of 1.1 are patches in ``eco/``, which ``make eco-sources`` applies to a
copy of the sources in ``build/eco/src``. ``make eco`` synthesizes that copy (the reference for
equivalence), runs the ECO stage of ``eco/layout`` on the 1.0 final database as make builds it,
then the flow's final report and GDS merge, the seal ring, the fill and the database that
sign-off reads, and writes the 1.1 hand-off views into ``build/eco/views``. Its configuration is
``signoff/edgerton_rx_eco.toml``, with the same locked limits, a ``[frozen]`` table against the 1.0
database that sign-off reads, and a goal that the chip bench's mixed run decodes its 17 replies
as 1.0 does. The mixed run keeps 1.0's replies and then, after a power-on reset, runs one wave of
16 replies after noise (seed 101, the first of the 96), which both releases decode whole. The
engine's busy share reaches no pin, so it has no goal in sign-off.

Sign-off
~~~~~~~~

The release run of the 1.1 configuration (``signoff run signoff/edgerton_rx_eco.toml
--release``, run release-3) read the build of a clean clone at commit f7d7064. It passed 32
checks, among them frozen, equiv, rtl, slack, power, ir, DRC, LVS, bench, gatesim, coverage,
mutants (26 of 30 and 16 of 20), goals and both planted faults, and it failed ``record``,
because ``runs/signoff.csv`` had no row for the 1.1 configuration. So it ended in SIGNOFF FAIL,
and 1.1 is not yet signed off. A release run may not record, so the rows were written by a run
of their own (record-eco, commit f4df563). Release run release-4 on the same build then ended
in SIGNOFF PASS under the release bars, with 33 checks passed, record among them (22 of 22), and
``levels`` not applicable. A release run leaves out the kit's extra DRC rules, and they have not
run to the end on 1.1.

``make signoff`` on that build ran both configurations side by side. It failed at once the first
time, because the 1.1 half did not build the patched sources (fixed in f7d7064), and the second
time the two runs filled the machine's 47 GB and the 1.1 run was stopped by the kernel after 32
minutes. The 1.0 half was then stopped too, to give the machine to the release run, so release
1.0 keeps the verdicts of full-12 and release-2. Its layout from this build equals full-12's
byte for byte. The own checks of both layouts (scan flush, four-state reset, strict antenna
rules) passed. The run record ECO of release 1.1 on the routed 1.0 database gives the details.

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.1 against 1.0, both from sign-off (runs full-12 and release-3)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     - the start
     - 2, 0, 0, 0
   * - nets rerouted
     - the start
     - 13 (the 8 touched, 2 of them new, and 5 neighbours the router moved)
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
     - 54.5% (release-3, commit f7d7064)

The paths through the changed nets keep +1.82 ns of setup at the slow corner and +0.25 ns of
hold at the fast one (the ECO stage's own extraction), so no repair ran and the worst paths of
the chip are those of 1.0.

The picture shows ``eco_pending_clear`` (highlighted) among the timing unit's registers, drawn by
``make eco-picture`` from the ECO's DEF that run eco-2 read (commit 28fb8d8).

.. image:: images/eco_pending_clear.png
   :width: 420
   :alt: The ECO's clear cell among its neighbours

Views
~~~~~

``make eco-views`` writes the 1.1 views into ``build/eco/views/`` with the same sessions as 1.0,
and ``make eco-views-commit`` copies the Liberty and SDC views into ``views/eco/``. The abstract
LEF of 1.1 equals that of 1.0 byte for byte, since the ECO keeps the outline, the pins and the
blockages, so it is not committed twice. Sign-off's ``rebuilt`` check compares the committed 1.1
views with a fresh build. The SDC views equal 1.0's but for their first line, and the Liberty
views differ from 1.0's in a few timing figures only. The GDS, netlists and SPEF are built,
not committed.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - replies at the worst stated noise, 250 kHz
     - FM0 229, Miller-2 232, Miller-4 231 of 240 on fresh indices 4000 to 4239, against
       every reply (model, run rates-4000)
   * - false replies in noise alone
     - 2 in 60 s of FM0 and 1 in 60 s of Miller-2 noise at 250 kHz, as in 1.0
   * - link-frequency offset of 10% at 250 kHz
     - partly captured: 159 FM0, 130 Miller-2 and 66 Miller-4 of 240 at 0.34 (fresh
       indices)
   * - busy share of the replay engine on the chip
     - not measured in sign-off, since no pin or register shows it; the timing unit's
       replay_busy run holds it to 47% and 96% (42.3% and 94.5%)
   * - replies that 1.0 decodes and 1.1 loses
     - channel 7's first two replies of the chip bench's miller run, and five replies of
       the timing unit's runs (replay_16, replay_sparse, replay_capture)
   * - replay_drop's stated outcome
     - no Miller-2 replay of its wave is dropped with the expiry
   * - first history word after a ``clear``
     - no unit run takes a replay at a fill count of 96 to 98 (design review E4)
   * - mutants in the changed logic
     - the round-robin pick of turn 9 and bit 0 of channel 12's fill count survive, and so
       does 1.0's pilot-zero survivor, which the earlier 1.1 wave caught; the check
       passes with 26 of 30 and 16 of 20 (release-3)
   * - release of 1.1
     - release-4 passes (release-3 had failed only ``record``, which had no row); the
       kit's extra DRC rules on 1.1 and ``make signoff`` of both releases with enough
       memory (the two side by side were stopped) not yet made

Release 1.0's figures for the same items are in its own section below. Its listed replay
outcome of 1 and 1 hand-backs in replay_16 came from a fault of the unit's check, which counted
only the hand-backs whose state was taken, and the outcome it stated for replay_fill was wrong
by the rules (design review E2 and E3).

Release 1.0
-----------

Release 1.0 is the layout built from commit 6ec4756: the sealed and filled GDS of the
2,681 um die, with its hand-off views. The sign-off command passes it, in a full run
and in its release run. Some requirements that the command does not measure are not met
(Open items below), so the design is not signed off under the requirements' rule.

Sign-off
~~~~~~~~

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
~~~~~~~

The targets and their measured figures are the table in the README, each with its run
and commit. The layout figures come from sign-off run full-10, whose layout full-12
rebuilt with the same figures: every timing, power, drop, cell and wire-length figure in
its report equals full-10's. The worst paths are in the run record Worst paths of the
final layout.

Views
~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
