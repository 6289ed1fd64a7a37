rtl/edgerton_pkg.sv
rtl/lib/sync_2ff.sv
rtl/lib/reset_sync.sv
rtl/lib/async_fifo.sv
rtl/host_rx.sv
rtl/host_tx.sv
rtl/host_registers.sv
rtl/host_packer.sv
rtl/host_link.sv
tests/units/host/host_link_tb.sv
