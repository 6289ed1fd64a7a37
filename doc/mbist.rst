Memory BIST
===========

The BIST controller tests all eight SRAM macros through their own BIST ports, so the
functional paths to the macros carry no test multiplexers. It runs March C- with a
solid data background, the four 64x64 macros (HIST0, HIST1, COEF, STATE) together,
then the two 256x64 macros (PROJ0, PROJ1), then the two 256x32 macros (SURV0, SURV1).
Every macro of a group gets the same address, data and enables, and each has its own
read flop, compare and mismatch flop. A whole run takes 5,772 core cycles at 136 MHz (42.4 us).

.. list-table:: March C-
   :header-rows: 1
   :widths: 12 18 20 50

   * - Element
     - Order
     - Operations
     - Cycles for 64 and 256 words
   * - 0
     - up
     - w0
     - 64, 256
   * - 1
     - up
     - r0, w1
     - 128, 512
   * - 2
     - up
     - r1, w0
     - 128, 512
   * - 3
     - down
     - r0, w1
     - 128, 512
   * - 4
     - down
     - r1, w0
     - 128, 512
   * - 5
     - up
     - r0
     - 64, 256

That is 640 cycles for the first group and 2,560 for each of the others, 5,760 in
all, plus 12 cycles of entry and exit. Every word ends at 0, so COEF must be reloaded
after a run.


Operation
---------

``bist_start`` is asynchronous. It passes a ``sync_2ff`` on the core clock, and a
rising edge after the synchronizer starts a run when none is under way. An edge during
a run is ignored. A pin that is already high when the core leaves reset counts as a
rising edge, because the synchronizer resets to 0. The edge sets the run flag, a flop
that is ``bist_active`` and also the enable of the controller's clock gate. In the next
cycle the sequencer leaves IDLE and clears ``bist_done`` and ``bist_fail``.
``bist_active`` becomes the datapath reset in rx_core, so every unit stops using its
macros and ``host_rx_ready`` falls.

The macros' datasheet forbids any access in the cycle before or after A_BIST_EN
changes. The controller therefore waits until no functional MEN has been high for four
cycles in a row, raises A_BIST_EN on all eight macros together, and waits two more
cycles before its first access. At the end it waits two cycles after its last access,
drops A_BIST_EN and holds ``bist_active`` for four more cycles. The datapath reset
lasts 9 cycles past that, and the STATE sweep only starts after it, so the functional
side stays quiet on both sides of each A_BIST_EN edge.

.. list-table:: Phases
   :header-rows: 1
   :widths: 14 20 66

   * - Phase
     - Cycles
     - What happens
   * - IDLE
     - 1 after a start
     - clock gated off (except in reset) until the run flag is set, then clears the result
   * - DRAIN
     - 4 or more
     - counts cycles with every functional MEN low, then raises A_BIST_EN
   * - ENTER
     - 1
     - clears the sequencer, the first access follows two cycles after A_BIST_EN
   * - MARCH
     - 5,760
     - one access a cycle
   * - FLUSH
     - 2
     - the last access, then A_BIST_EN falls
   * - LEAVE
     - 4
     - the last compare and its mismatch bits, then ``bist_done`` rises and the run
       flag, and with it ``bist_active``, falls

Accesses leave from flops (``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr`` and
the data bit, which is copied to every data input). BM is tied to all ones on the BIST
side. A_DOUT of every macro goes straight into a flop of its own at the edge after the
access cycle, as on the functional side, and is compared one cycle later with the
expected solid word. The compare sits beside the read flop and sets that macro's
mismatch flop, and the eight mismatch flops are ORed into ``bist_fail`` one cycle
after that. So no path runs from the read flops, which are spread over the die, into
one flop, and the last compare of a run reaches ``bist_fail`` in the second LEAVE
cycle. ``bist_fail`` holds to the end of the run.
``bist_done`` and ``bist_fail`` come from flops and stay until the next run or
``rst_n``. STATUS bits 3 and 4 show the same two flops. STATUS bit 5 is set when a run
starts and stays set until the host has loaded the coefficients up to index 255.

Everything but the start synchronizer, its edge detector and the run flag runs on a
clock from ``clock_gate``. Its enable is the run flag or the core reset, both straight
from flops. The gate is open during reset so that the gated flops also take their reset
values at a clock edge. This matters in simulation from a random start, where a reset
that is already low at power-up makes no falling edge, and ``bist_done``, ``bist_fail``
and A_BIST_EN would otherwise keep their start values. In ``test_mode`` and during scan
shift the gate is held open.

An assertion in ``mbist`` checks every cycle that no macro, on either port, is
accessed in the cycle before, the cycle of or the cycle after a change of A_BIST_EN.
It is live in every testbench run that includes the controller.


Coverage and limits
-------------------

March C- with a solid background finds stuck-at faults, transition faults, address
decoder faults and coupling faults between words. It does not find coupling faults
between bits of one word, which a checkerboard background would need. BM is held high
on the BIST side, so the bit-mask logic of the macros is not tested, and neither is
the functional port multiplexer inside each macro. A failing run gives one bit and no
address or macro.


Verification
------------

The unit testbench (``tests/units/mbist``) connects the controller to the eight
wrappers with the PDK's SRAM models (``FUNCTIONAL``) and drives random functional
traffic on all eight macros that stops two cycles after ``bist_active`` rises and
resumes two cycles after it falls, which is quicker than the real units. Each test
runs BIST twice in mid-traffic and then applies ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 48 16 18

   * - Test
     - Fault
     - ``bist_fail``
     - Result
   * - pass
     - none, COEF read back as all zeros after the run
     - 0
     - pass
   * - stuck_hist0
     - HIST0 word 37 bit 63 held at 1
     - 1
     - pass
   * - stuck_proj1
     - PROJ1 word 200 bit 0 held at 0
     - 1
     - pass
   * - stuck_surv0
     - SURV0 word 255 bit 17 held at 1
     - 1
     - pass
   * - intrude
     - a unit accesses HIST0 in the cycle after A_BIST_EN rises
     - not read
     - assertion fires, as intended

The stuck bit is written back into the model's memory array at every falling clock
edge, so it survives the controller's writes. All four regular tests passed in
Verilator (``tests/units/mbist/run.sh``) and in the four-state simulator, and every
run took 5,772 cycles from ``bist_active`` to ``bist_done``. The intrude test is not part of the runner, because it is meant to fail.
