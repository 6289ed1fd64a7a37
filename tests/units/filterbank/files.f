rtl/pfb_filter.sv
rtl/pfb_fft.sv
rtl/pfb_fft_stage.sv
rtl/pfb_twiddle.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_64x64.sv
tests/units/filterbank/sg13g2_slgcp_1.sv
tests/units/filterbank/pfb_tb.sv
