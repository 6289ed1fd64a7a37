First placement
===============

The first placements of the whole chip were made on the RTL as first written (commits
up to b64c970), at a die of 2,700 um and 47% utilization, with scan flops, clock
gates, 5% derates and 0.22 ns of setup uncertainty at the slow corner, and no clock
tree. Slack is read after detailed placement and before any timing repair.

.. code-block:: text

   tns max -264.92
   wns max -1.92
   u_engine.step[4]      <- u_queues.read_pointer[2]   -1924 ps  23 gates  3.9 ns of wire
   u_xbar.state_addr[5]  <- u_queues.read_pointer[2]   -1772 ps  20 gates
   u_timing.port_bm[19]  <- u_channel.proj_channel[1]  -1586 ps  12 gates  64 endpoints
   u_engine.trace_state  <- u_engine.path[17]          -1124 ps  25 gates
   u_channel.error[24]   <- u_channel.phase[1]         -1039 ps  19 gates

An earlier placement of the same RTL showed two more groups: 24 of 43 failing endpoint groups
started at the datapath reset, which reached enables and priority logic in every unit
through gates (worst -2.63 ns over 1.26 mm), and the BIST compare of all eight macros'
read flops fed one ``bist_fail`` flop (-3.26 ns over 1.04 mm).

The causes were in the RTL, and the fixes went in before the next placement. Every
unit now takes its own registered copy of the datapath clear. BIST registers a
mismatch bit beside each macro. The decoder's pick drives one-hot lookups precomputed
per channel, the best-end-state search runs its six compares side by side, and the
add-compare-select sees no encoding mux. The timing unit registers its inputs and
each channel's configuration before any lookup. STATE requests from the decoder pass
a register slice. The second placement (second-placement.rst) shows the result.

.. list-table::
   :header-rows: 1

   * - Path group
     - First placement
     - Second placement, before repair
   * - Datapath clear into the units
     - -2.63 ns
     - not among the failing paths
   * - BIST compare into ``bist_fail``
     - -3.26 ns
     - not among the failing paths
   * - Timing unit from the channel unit and registers
     - -1.59 ns
     - not among the failing paths
   * - Decoder pick into the engines and crossbar
     - -1.92 ns
     - -2.65 ns
   * - Best end state
     - -1.12 ns
     - met after repair
