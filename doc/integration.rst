Integration notes
=================

Edgerton-RX is a complete die in IHP SG13G2, a 2,681 um square with a 57-pad ring
around a 1,958 um core and one flat digital level with eight SRAM macros inside. It
runs from a 1.2 V core supply and a 3.3 V I/O supply. The board provides the ADC,
its forwarded clock, the 136 MHz core clock, the host and its 50 MHz clock. Pin
functions and the register map are in `Interface <interface.rst>`_, and the position
of every pad and bond pad is in the `Pinout <pinout.rst>`_.

The layout runs to a sealed and filled GDS. Unless another run is named, the figures
below are those of the routed design of commit 3bf0dd6 on the 2,681 um die, which
sign-off run full-10 read, and `Physical design <layout.rst>`_ describes how it was
built.


Pad ring and bonding
--------------------

Every side runs from a corner cell (``sg13g2_Corner``), with I/O fillers between the
pads and a bond pad on every pad. Inputs are ``sg13g2_IOPadIn``, the host link and
BIST outputs ``sg13g2_IOPadOut16mA`` and the scan outputs ``sg13g2_IOPadOut4mA``.
West and east sides are listed from south to north, south and north sides from west
to east. The `Pinout <pinout.rst>`_ gives every pad with its number, bond-pad centre,
cell, net and function, generated from the final layout by ``make pinout``, together
with the same table as ``doc/pinout.csv``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Side
     - Pads
     - Order
   * - west
     - 17
     - VDD, VSS, ``adc_data[0]`` to ``adc_data[5]``, ``adc_clk``, ``adc_data[6]`` to
       ``adc_data[11]``, IOVDD, IOVSS
   * - south
     - 18
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[2]``, VDD,
       VSS, ``clk_core``, IOVDD, IOVSS, ``bist_start``, ``bist_done``, ``bist_fail``,
       ``scan_out[0]`` to ``scan_out[2]``, ``host_clk``
   * - east
     - 16
     - VDD, VSS, ``host_tx_ready``, ``host_tx_valid``, ``host_tx_data[0]`` to
       ``host_tx_data[3]``, ``host_rx_ready``, ``host_rx_valid``, ``host_rx_data[0]``
       to ``host_rx_data[3]``, then IOVDD and IOVSS in the northern fifth
   * - north
     - 6
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS, all in the western four fifths

Every pad has its own bond pad (``bondpad_70x70``, 70 um square), placed 70 um inside
the die edge. The bond pads are 120 um to 121 um apart on the west side and 113 um to
114 um on the south side. On the east side they are 115 um apart up to
``host_rx_data[3]``, and the IOVDD and IOVSS pads in the northern fifth follow 165 um
and 216 um further on. The six on the north side are 268 um to 269 um apart. The seal
ring lies 32.2 um to 36.4 um inside the die edge. Every VDD and VSS pad must be bonded,
because the drop and current-density figures assume all ten.


Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 8 24 26

   * - Net
     - Nominal
     - Pad cell
     - Pads
     - Sides
     - Feeds
   * - VDD
     - 1.2 V
     - ``sg13g2_IOPadVdd``
     - 5
     - west, south, east, two on the north
     - core cells and SRAMs
   * - VSS
     - 0 V
     - ``sg13g2_IOPadVss``
     - 5
     - next to each VDD pad
     - core cells and SRAMs
   * - IOVDD
     - 3.3 V
     - ``sg13g2_IOPadIOVdd``
     - 4
     - one on each side
     - the I/O cells
   * - IOVSS
     - 0 V
     - ``sg13g2_IOPadIOVss``
     - 4
     - next to each IOVDD pad
     - the I/O cells

Timing is signed off from 1.08 V at 125 C to 1.32 V at -40 C on VDD, with the I/O
library at 3.0 V and 3.6 V at those corners. The core grid is fed only from the ten core
supply pads, through a core ring on TopMetal1 and TopMetal2. At the workload the core
grid carries 88.3 mW, about 74 mA from VDD, and the worst static drop is 0.861% (10.3
mV) on VDD and 0.803% (9.64 mV) on VSS, a little over half the limit of 1.6% (see
Physical design, sections Power at the workload and Static drop and current density).
The core has no decap cells, because the kit's decap cells break its Metal1 rules, so
the decoupling of VDD is left to the package and the board.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Frequency
     - Source
     - Notes
   * - ``clk_core``
     - 136 MHz
     - board oscillator, south pad
     - all core logic and the SRAMs
   * - ``adc_clk``
     - 16 MHz
     - forwarded by the ADC with its data, west pad
     - I on the rising edge, Q on the falling edge, 50% duty cycle
   * - ``host_clk``
     - 50 MHz
     - board clock shared with the host, south pad at the east end
     - system-synchronous with the host

The three clocks may come from independent sources. The constraints allow 0.22 ns of
setup and 0.05 ns of hold uncertainty on every clock, which must cover the jitter of
the board's clocks.


Power-up and reset
------------------

The kit's I/O library documents no order for the core and I/O supplies, and we have
simulated neither order, so the order is left to the board. A board brings the chip
up as follows.

#. Hold ``rst_n``, ``test_mode``, ``scan_en`` and ``bist_start`` low while both
   supplies ramp.
#. Start the three clocks, in any order.
#. Release ``rst_n`` once the supplies are steady. The testbench holds it low for
   200 ns, and no shorter pulse was simulated.

``rst_n`` is asynchronous and active low. It resets all three domains at once, and
each domain leaves reset two edges of its own clock after ``rst_n`` rises. A domain
whose clock is not running stays in reset, so the clocks may start in any order
after ``rst_n`` is released. The core then clears its STATE memory and raises its
ready level about 75 core cycles after it has left reset, and ``host_rx_ready``
follows three ``host_clk`` edges later (see Interface, section Resets).

Once ``rst_n`` is high, a host brings the chip up as follows.

#. Wait for ``host_rx_ready``.
#. Read ``ID`` and check for 0xED52.
#. Write 0 to ``COEF_INDEX`` and write the 256 prototype coefficients to
   ``COEF_DATA``. ``STATUS[0]`` is set by the last one.
#. Write ``CHANNEL_CONFIG`` and ``CHANNEL_LENGTH`` for every channel in use, then
   ``CHANNEL_ENABLE``.
#. Write 1 to ``CONTROL``. Replies on a channel can start 200 us later.

To stop receiving, the host writes 0x0002 to ``CONTROL``, which clears the receive
enable and resets the datapath in one write.


Port timing at the pins
-----------------------

Every budget is counted from the clock at its pin, so the clock trees inside the chip
are already included. The board drives every input as through an ``sg13g2_buf_4``
and loads every output with 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Pins
     - Clock
     - At the pins
   * - ``adc_data[11:0]``
     - ``adc_clk``, both edges
     - valid from 4 ns before to 4 ns after each edge. The constraints write this as an
       input delay of 4.0 ns to 27.25 ns from the preceding edge of the other polarity.
   * - ``host_rx_valid``, ``host_rx_data[3:0]``, ``host_tx_ready``
     - ``host_clk`` rising
     - valid from 8 ns after an edge until 2 ns after the next
   * - ``host_rx_ready``, ``host_tx_valid``, ``host_tx_data[3:0]``
     - ``host_clk`` rising
     - settle within 12 ns of the edge (an output delay of 8 ns in the 20 ns period)
       and do not change before it
   * - ``rst_n``, ``bist_start``
     - none
     - asynchronous, each through its own synchronizer
   * - ``bist_done``, ``bist_fail``
     - none
     - static once ``bist_done`` is high
   * - ``test_mode``, ``scan_en``
     - none
     - static in each mode
   * - ``scan_in[2:0]``
     - shift clock
     - change between 1 ns and 10 ns after the rising edge
   * - ``scan_out[2:0]``
     - shift clock
     - settle within 30 ns of the rising edge

Sign-off run full-10 found no port path short of these budgets in any mode at the
slow, typical or fast corner. The 10 pF lies above the output pads' Liberty limit of
0.7 pF to 2.6 pF but inside their delay tables, which reach 10 pF to 30 pF, so
sign-off holds the load to the tables' range and does not judge the slew on the 11
output pads.


Test pins and modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Mode
     - Pins
     - Entry
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the normal state after reset
   * - bist
     - ``test_mode`` = 0, ``scan_en`` = 0
     - a rising edge on ``bist_start`` with all clocks running
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - set both pins and drive all three clock pins with one 25 MHz waveform

``test_mode`` bypasses the reset synchronizers and forces the clock gates on, so it
must stay 0 in func and bist. ``scan_out`` is held at 0 while ``test_mode`` is 0.


Scan
~~~~

There are three chains, from ``scan_in[k]`` to ``scan_out[k]``. Every flop is a scan
flop. The flops are taken in the order core, host link and ADC (its falling-edge
flops first), each domain by location, and cut into three chains of equal length. A
lockup latch sits wherever a chain passes from one clock to another, and no chain
ends on a synchronizer's first stage. The 13,887 flops give three chains of 4,629
flops, and chain 2 carries the two lockup latches ``scan_lockup_2_0`` and
``scan_lockup_2_1``. ``make scan-chains`` traces them in the final netlist and writes
their order to ``build/gates/chains.txt``. No test patterns are delivered with the
chip. A tester checks the chains with a flush as follows.

#. Set ``test_mode`` and ``scan_en`` to 1, pulse ``rst_n`` low and leave it high. In
   test mode ``rst_n`` reaches every flop directly, so it must stay high while
   shifting.
#. Drive ``clk_core``, ``adc_clk`` and ``host_clk`` with one 40 ns waveform.
#. Change each ``scan_in[k]`` between 1 ns and 10 ns after a rising edge and strobe
   ``scan_out[k]`` from 30 ns after it.
#. Every bit must come out on ``scan_out[k]`` exactly as many cycles after it went in
   as the chain has flops (4,629), not inverted. A lockup latch adds
   no cycle.
#. To capture, hold ``scan_en`` low for one clock cycle with ``test_mode`` still 1,
   pulse only one of the three clocks in that cycle and hold the other two low, and
   then shift out. Each domain needs a capture of its own, because with two clocks
   pulsing together the paths between their domains act as paths of one clock, which
   no mode times for hold.

``make scan-flush`` runs steps 1 to 4 on the final netlist in the simulator without
delays. Its capture cycle pulses all three clocks and checks only that ``scan_en`` low
selects the functional inputs.

BIST
~~~~

#. Keep the chip in func with all three clocks running.
#. Raise ``bist_start`` and hold it high for at least four core cycles. It is
   synchronized into ``clk_core``, and one rising edge starts one run.
#. The receive path goes into datapath reset, unsent records are discarded and
   counted, a record being sent is finished as aborted, and ``host_rx_ready`` falls.
#. March C- runs over all eight macros, macros of one size in parallel. The run
   takes 5,772 core cycles (42.4 us) from its start to ``bist_done``.
#. ``bist_done`` rises and ``bist_fail`` shows whether any macro failed. Both hold
   until the next run or ``rst_n``, and the host can also read them in ``STATUS``.
#. ``host_rx_ready`` rises again after the STATE sweep. ``STATUS[5]`` is set because
   the coefficients were overwritten, and the host reloads them before receiving.

``bist_start`` may be lowered at any time after the run has started. It must be low
while ``rst_n`` is released, because a pin that is already high when the core leaves
reset counts as a rising edge and starts a run.

In sign-off run full-10 the testbench's BIST run saw ``bist_done`` rise 5,775 core
cycles after ``bist_start`` (the count includes the synchronizer), as on the 2,605 um
die, with ``bist_fail`` low and ``STATUS`` reading 0x0028 (BIST done, coefficients
lost). The same figures came from the synthesized and the final netlist, each from four
start states. On a tester the count can be a cycle longer, because ``bist_start`` is
asynchronous to ``clk_core``.


Monitor square
--------------

The northeast corner of the core is kept free for a process monitor with its own pads.
The square is a fifth of the core edge, 391.6 um on a side, in die coordinates from
(1,927.68, 1,928.40) to (2,319.36, 2,320.92). Its west edge lies on a site boundary and
its south edge 0.6 um above a row boundary, so it is 391.7 um wide and 392.5 um high. No
core metal of any layer crosses it, and the core ring and the grid are notched around
it. The square holds Activ fill (layer 1, datatype 22, squares of 5.0 and 1.4 um) and
nothing else, because one of the kit's 800 um density windows always holds the whole
square, and without fill there that window fell under the Activ minimum of 25%. The fill
is to be taken out of the square when the monitor is placed, and the monitor's own
layout then has to bring that window's Activ to the minimum. The floorplan check of the
placed design finds no instance and no supply shape inside it. No core supply pad sits
in the northern fifth of the east side or the eastern fifth of the north side. The only
pads in those stretches are the east side's IOVDD and IOVSS, so the rest of them is free
for the monitor's pads.


Hand-off views
--------------

``make views`` writes the hand-off views of the final layout to ``build/views/`` with
OpenROAD, from ``edgerton_rx.odb``, the database that sign-off reads, and ``make
views-commit`` copies the LEF, Liberty and SDC views into ``views/``, where they are
committed. Sign-off's ``rebuilt`` check compares the committed copies with a fresh
build, so both commands must be run again whenever the layout changes. Each committed
view names on its first line the command that wrote it. The views hold no date, and two builds
from the same database give identical files.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - File
     - Committed
     - Contents
   * - ``edgerton_rx.gds``
     - no
     - the sealed layout with cells, macros, pads, seal ring and fill merged, a copy of
       the ``make gds`` output
   * - ``edgerton_rx.lef``
     - yes
     - abstract of the die: the 2,681 um outline, the 39 signal pins on Metal5 and the
       four supply pins at their bond pads (VSS on TopMetal1, the other three on
       TopMetal2), and every layer from Metal1 to TopMetal2 blocked over the die
   * - ``edgerton_rx_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - yes
     - timing model of the chip in the functional mode at each corner
   * - ``edgerton_rx_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - yes
     - the constraints of each mode, read from ``constraints/`` on the final database
       and written again with propagated clocks and every collection expanded
   * - ``edgerton_rx.v``, ``edgerton_rx_power.v``
     - no
     - the final netlist with scan, pads and fill cells, without and with supply pins
   * - ``edgerton_rx_slow_1p08V_125C.spef``, ``_fast_1p32V_m40C.spef``
     - no
     - parasitics extracted with the platform's RC rules

Each timing model is written in an OpenROAD session of its own. With several corners
loaded, the fast model takes the slow corner's delays and hides hold misses at the
board. The models read the functional constraints without their ``set_driving_cell``
lines, because the model would otherwise count the board's ``sg13g2_buf_4`` into every
arc, clock ports included, and the board's own drive is added where the model is used.
The port delays of the functional mode are read as they are. Case analysis holds the
chip in that mode, so ``test_mode``, ``scan_en`` and ``scan_out`` have no arcs, and
``scan_in``, ``rst_n`` and ``bist_start`` have only the setup checks of their 7 ns
bounds, with no hold check.

The models give the clock insertion from each clock pin to the registers, which a board
or package design balances against. For a rising edge at the pin and the registers
that take that edge, they read as follows (ns, the least and the most arrival).

.. list-table::
   :header-rows: 1

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk_core``
     - 1.47 to 1.74
     - 1.00 to 1.18
     - 0.70 to 0.86
   * - ``adc_clk``
     - 0.74 to 0.82
     - 0.49 to 0.54
     - 0.33 to 0.37
   * - ``host_clk``
     - 0.69 to 0.79
     - 0.47 to 0.54
     - 0.33 to 0.39

The platform's RC rules hold a single model, so the SPEF files of the two corners carry
the same extraction, and only their names differ. Sign-off extracts its corners afresh
and does not read them. The shift constraints run to 4.3 MB because their crossing
bounds are written out register by register.

``make gds`` writes the final GDS (``edgerton_rx.gds``, sealed and filled), DEF,
netlist and SPEF to ``build/layout/results/ihp-sg13g2/edgerton_rx/base/``, together with
``edgerton_rx.odb``. The SPEF there is the router's single nominal extraction. The full
sign-off run writes the IR-drop analysis at the workload under
``build/signoff/edgerton_rx/ir``. ``make power-maps SIGNOFF_RUN=record-14
SIGNOFF_COMMIT=cf2afc0`` draws the IR-drop and current-density maps of VDD and VSS
from it, and each map names its run, commit, power window, load, limit and worst
figure. ``make current-density`` judges the same folder at 1.25 times, and for record-14
it found no item over, the worst at 55.8% of the allowed current (a cell's Metal1
supply pin). The maps in Physical design, section Static drop and current density, are
those of record-14.


Not checked
-----------

- Timing with crosstalk, which no limit asks for.
- The static drop at the slow and fast corners, because sign-off reads the typical
  one, and any dynamic drop.
- The drop on IOVDD and IOVSS, which feed no logic cell and are not analysed, and the
  pads' own current on VDD and VSS.
- The inside of the kit's SRAMs, pads, corner cells and I/O fillers, which sign-off's
  DRC and LVS take as black boxes. Sign-off notes and does not count 705 Pad.fR
  markers inside them, where a bond pad meets its I/O cell.
- Antenna rules at the inputs of the bond pads and output pads, whose LEF gives no
  gate area.
- The SRAMs' power, which rests on the kit's Liberty model of each macro, so the
  power, drop and current-density figures are estimates. Glitch power is left out.
- Any order of the two supplies at power-up.
