Cell account from synthesis to the routed chip
==============================================

The chip synthesizes to 58,397 instances, of which 58,332 are standard cells in the
core (the rest are 57 pads and 8 SRAMs), and the routed layout holds 71,420 standard
cells in the core. The table below follows every class through the three netlists.
It was made by ``make cell-account`` on the build of commit f0fbc74, the layout that
sign-off run full-3 passed, and it is generated into ``runs/cell-account-table.rst``
and ``runs/cell-account.csv``. The routed column reads ``6_final.def``, because the
routed Verilog leaves out the physical cells (fillers, antenna diodes, bond pads, pad
fillers and corners). The script recognizes the cells that the layout adds by the
names the flow gives them (``clkbuf_*``, ``hold*``, ``load_slew*``, ``max_cap*``,
``fanout*``, ``rebuffer*``, ``remap*``, ``ANTENNA_*``, ``scan_lockup_*``, a tie named
after its load), and it stops on any instance that fits neither a name nor a cell of
the kit.

.. include:: cell-account-table.rst

Where the cells go
------------------

Ties make the first large swing. The kit has no flip-flop without a reset pin, so each
of the 9,181 registers without a reset is mapped to ``sg13g2_dfrbpq`` with
``RESET_B`` tied high. The SRAMs add 744 constant pins (``A_DLY``, the all-ones bit
masks of HIST and PROJ and every ``A_BIST_BM``, and the 16 unused data bits of each
HIST word), and nine more come from register data pins and the scan tail gates.
Synthesis drives all of these from one ``sg13g2_tiehi`` and one ``sg13g2_tielo``.
The floorplan's tie repair then gives every load a tie cell of its own, and placement
merges most of them again:

.. code-block:: text

   floorplan  [INFO RSZ-0042] Inserted 38 tie sg13g2_tielo instances.
              [INFO RSZ-0042] Inserted 9896 tie sg13g2_tiehi instances.
              [INFO RSZ-0026] Removed 2950 buffers.
   placement  [INFO RSZ-9910] Removed 7498 tie cells whose loads a neighbour serves.

So 2,438 ties remain. The 744 at SRAM pins are never merged, and 1,689 serve the
reset pins of registers, about five each.

The 2,950 buffers of synthesis are removed at the floorplan, and placement's design
rule repair inserts 8,527 buffers in 2,021 nets. Of the 6,494 that reach the routed
chip, 1,469 sit behind the input pads (``scan_en`` alone has 12,929 scan-enable
loads, with ``rst_n`` and ``test_mode``), 775 behind the reset muxes, and most of the
rest on enables of register banks and on wide register outputs such as
``u_timing.metric_word`` (366). Setup repair adds 2,333 buffers and 175 rebuilt
gates, the clock trees 3,151 buffers and inverters on three clocks, and hold repair
1,823 cells after the trees (1,299 at the tree stage, 209 after global routing and
309 in the ECO). Routing adds 12 antenna diodes.

The placed figure of 71,420 is therefore 58,332 synthesized cells, less 3,343
synthesized cells removed (the 2,950 buffers, 265 inverters, 126 gates and the two
ties), plus 2,438 ties, 6,494 rule buffers, 2,508 setup cells, 3,151 tree cells, 1,823
hold cells, 12 diodes, 2 lockup latches and 3 scan gates. About 16,400 cells come from the layout, not 6,000, and the
largest share is the design rule buffers, not the trees. The 55,380 that sign-off
gives as the synthesized size is its count without buffers and ties, and its 58,371
leaves out the supply pads and SRAMs.

Registers and constants in synthesis
------------------------------------

The register record of the synthesis (``ladder.txt``) keeps 12,929 bits and removes
199 that nothing reads. A check of the netlist found no register output and no gate
output without a load. What ``set_keep_registers`` keeps are constants and copies: a
trial without it dropped 237 registers and 936 cells, 15 bits as constant and 222 as
equal to another. That trial also joined the top Gray bit of each FIFO pointer into
its binary twin, and the per-unit clears into one register, which the crossing list
of sign-off names. We kept the setting and mended the causes in the RTL instead.

The channel unit's vectoring input held three constant bits (``vector_x_in[17:15]``,
whose folded value is never negative) and two sign copies (``vector_y_in[17:16]``),
and its STATE bit mask was 64 flops for two distinct values (the low 16 bits and the
rest). The unit now stores 15 and 16 bits and two mask bits and widens them at the
CORDIC and STATE ports. The other constants lie in the timing unit
(``metric_word[63:58]``, ``port_addr[4:2]``), which is being redesigned, and in the
crossbar's owner fields, and the other copies are the byte masks of the STATE slice
and the survivor banks. These are left for later.

.. list-table:: Before and after the channel unit change
   :header-rows: 1

   * - Figure
     - f0fbc74
     - channel unit change
   * - synthesized instances
     - 58,397
     - 58,125
   * - registers
     - 12,929
     - 12,862
   * - standard cells in the core, synthesized
     - 58,332
     - 58,060
   * - channel unit, units netlist
     - 7,422
     - 7,251
   * - all units, units netlist
     - 59,189
     - 59,035
   * - standard cells in the core, placed
     - 66,175
     - 65,939
   * - ties after placement
     - 2,438
     - 2,444

What was run and what was not
-----------------------------

After the change ``make synth`` and ``make units`` ran, sign-off's design and size
checks passed (synthesized size 58,099), and the layout was run on. Placement passed
its own checks with a setup slack of +1.02 ns after repair. The run then stopped in the
ECO stage, where the router's buffer repair panicked with an index out of range
(``index out of bounds: the len is 499 but the index is 499``, one past the 498 rows).
No routed netlist of the changed RTL exists, so sign-off's equivalence and RTL checks
were not run on it, and the table above stays that of f0fbc74. Sign-off's bench passed
all 17 items on the changed RTL (clear time 894 cycles, traceback 152), and the early
run on the new placement passed its four checks, with no tap cells to judge since the
kit needs none. The ECO crash is a fault of the router, and the next layout must get
past it before this change can be signed off. The unit figures
come from names, so the logic of the flat netlist and the buffers of the layout, which
carry no unit name, are counted as unnamed.
