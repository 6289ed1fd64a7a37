// Top of the chip testbench for tests/units/timing/waves.py --samples chip. It prints every
// projected sample that reaches the timing unit, with its channel and the channel enables, and
// every clear of the timing unit, so that the timing model can be run on the chip's own samples.
module wave_probe;
  edgerton_rx_tb bench ();

  always @(posedge bench.clk_core) begin
    if (bench.dut.u_core.u_timing.proj_valid)
      $display("TSAMPLE %0d %0d %0d", bench.dut.u_core.u_timing.proj_channel,
               $signed(bench.dut.u_core.u_timing.proj_sample),
               bench.dut.u_core.u_timing.channel_enable);
    if (bench.dut.u_core.u_timing.clear)
      $display("TCLEAR");
  end
endmodule
