// Top of the chip testbench for window.py. It prints each change in the number of engines that
// trace back (the phases BEST, TRACE and STATUS) with its time.
module power_probe;
  edgerton_rx_tb bench ();

  localparam int BEST = 5;
  localparam int STATUS = 7;

  int tracing_last = -1;

  function automatic int tracing_back(int phase);
    return (phase >= BEST && phase <= STATUS) ? 1 : 0;
  endfunction

  always @(posedge bench.clk_core) begin
    int tracing;
    tracing = tracing_back(int'(bench.dut.u_core.u_decoder.g_engine[0].u_engine.phase))
            + tracing_back(int'(bench.dut.u_core.u_decoder.g_engine[1].u_engine.phase))
            + tracing_back(int'(bench.dut.u_core.u_decoder.g_engine[2].u_engine.phase));
    if (tracing != tracing_last)
      $display("TRACING %0d %0d", longint'($realtime), tracing);
    tracing_last = tracing;
  end
endmodule
