Worst paths of the final layout
===============================

These are the paths with the least slack in sign-off run full-10, which read the layout
of the 2,681 um die built from commit 3bf0dd6. The excerpts themselves are in
`Worst timing paths <worst-paths-excerpts.rst>`_, written by ``make worst-paths
SIGNOFF_RUN=full-10 SIGNOFF_COMMIT=3bf0dd6`` from that run's timing reports. This page
says what limits each one.

Setup at the slow corner, func and bist modes (+0.547 ns)
---------------------------------------------------------

From a bit of the replay engine's loop register (``u_timing.u_replay.u_loop.row``, the
lowest bit of the phase) to the live loop's register (``u_timing.u_loop.row``, phase bit
18). This is the hand-back: in the cycle that the live loop loads its state, it takes the
replay engine's state after that engine's last phase correction, a 20-bit subtraction.
Synthesis built the subtraction as a ripple carry, so about 34 of the path's 41 gate
stages are the carry (alternating ``nand2`` and ``o21ai``, 0.09 to 0.16 ns each); the
load selection adds five more. The clock reaches the capturing register 0.29 ns before
the launching one, of which the common part of the tree gives 0.155 ns back. bist mode
runs the same clock and gives the same path.

Setup at the slow corner, shift mode (+1.318 ns)
------------------------------------------------

From a word of the host link's command FIFO (``u_host.u_command_fifo.words``, written on
``host_clk``) to the register of the host's answer (``u_host.u_registers.answer_data``,
on ``clk_core``). The path crosses between the clocks, so it is bounded by the 7 ns
``set_max_delay`` of the constraints rather than by a period; in shift mode the core
clock's own paths have 40 ns. What limits it is the FIFO's read selection over its words
and the register map's decode ahead of the answer register, about 20 gate stages with
four repair buffers.

Hold at the fast corner, every mode (+0.055 ns)
-----------------------------------------------

From the timing unit's port address register (``u_timing.port_addr``) to an address pin
of the PROJ0 SRAM (``u_proj0.u_macro/A_ADDR[7]``). The SRAM's address hold time at the
fast corner is 0.291 ns, far longer than a flop's, and the macro's clock pin is reached
0.08 ns after the register's. Two buffers that the slew repair put on the net (0.28 ns)
cover it with 0.055 ns to spare. The same path limits hold in func, shift and bist, since the
three modes clock PROJ0 alike. On the 2,605 um die the worst hold was +0.086 ns, on a
write enable of SURV0.
