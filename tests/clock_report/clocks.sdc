create_clock -name clk_core -period 7.352 [get_ports clk_core]
create_clock -name adc_clk -period 62.5 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
