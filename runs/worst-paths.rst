Worst paths of the final layout
===============================

These are the paths with the least slack in sign-off run record-14, which read the layout
built from commit cf2afc0 (release 1.2, laid out from the RTL). The excerpts themselves are
in `Worst timing paths <worst-paths-excerpts.rst>`_, written by ``make worst-paths
SIGNOFF_RUN=record-14 SIGNOFF_COMMIT=cf2afc0`` from that run's timing reports. This page
says what limits each one.

Setup at the slow corner, func and bist modes (+0.358 ns)
---------------------------------------------------------

From the read pointer of the host link's command FIFO (``u_host.u_command_fifo.rd_binary``)
to the register of the host's answer (``u_host.u_registers.answer_data``), both on
``clk_core``. The pointer selects the command word, and the register map decodes its address
ahead of the answer register, in about 27 stages. Placement stretched it: five repair buffers
carry the pointer's decode to the FIFO's words, two fanout buffers spread the selection, and
an ``a21oi_1`` that drives the answer's last multiplexer takes 0.91 ns. bist mode runs the same
clock and gives the same path. On the layout of release 1.0 the worst path was the timing
unit's hand-back (+0.547 ns).

Setup at the slow corner, shift mode (+1.177 ns)
------------------------------------------------

From a word of the same FIFO (``u_host.u_command_fifo.words``, written on ``host_clk``) to the
same answer register. The path crosses between the clocks, so it is bounded by the 7 ns
``set_max_delay`` of the constraints rather than by a period; in shift mode the core clock's
own paths have 40 ns. Its second half is the path above.

Hold at the fast corner, every mode (+0.076 ns)
-----------------------------------------------

From the timing unit's PROJ1 enable register (``u_timing.port_men1``) to the macro enable of
the PROJ1 SRAM (``u_proj1.u_macro/A_MEN``). The SRAM's hold time there is 0.130 ns at the fast
corner, and its clock pin is reached 0.06 ns after the register's, so one ``and2`` (0.09 ns)
leaves 0.076 ns. The same path limits hold in func, shift and bist, since the three modes clock
PROJ1 alike. On the layout of release 1.0 the worst hold was +0.055 ns, on an address pin of
PROJ0.
