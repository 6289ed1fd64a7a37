{
  "top": "edgerton_rx",
  "files": [
    "rtl/edgerton_pkg.sv",
    "rtl/lib/async_fifo.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_64x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/adc_capture.sv",
    "rtl/channel_buffer.sv",
    "rtl/channel_multiplier.sv",
    "rtl/channel_unit.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/decoder.sv",
    "rtl/decoder_alloc.sv",
    "rtl/decoder_xbar.sv",
    "rtl/edgerton_rx.sv",
    "rtl/host_link.sv",
    "rtl/host_packer.sv",
    "rtl/host_registers.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/mbist.sv",
    "rtl/metric_queues.sv",
    "rtl/pfb_fft.sv",
    "rtl/pfb_fft_stage.sv",
    "rtl/pfb_filter.sv",
    "rtl/pfb_twiddle.sv",
    "rtl/record_reader.sv",
    "rtl/rx_core.sv",
    "rtl/state_port.sv",
    "rtl/timing_loop.sv",
    "rtl/timing_replay.sv",
    "rtl/timing_state.sv",
    "rtl/timing_unit.sv",
    "rtl/viterbi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "adc_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "edgerton_rx_tb",
    "files": [
      "tb/edgerton_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fm0",
      "+test=miller",
      "+test=strong",
      "+test=config",
      "+test=reset_core",
      "+test=reset_datapath",
      "+test=adc_late",
      "+test=backpressure",
      "+test=crc_error",
      "+test=bist",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_traceback_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and FPGA implementation of a polyphase filter bank channelizer for UWB radio astronomy"
    ]
  }
}
