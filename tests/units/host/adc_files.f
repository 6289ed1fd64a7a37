rtl/lib/sync_2ff.sv
rtl/lib/reset_sync.sv
rtl/lib/async_fifo.sv
rtl/adc_capture.sv
tests/units/host/adc_capture_tb.sv
