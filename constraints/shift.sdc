# Scan shift mode: the tester drives every clock pin with one 25 MHz waveform

# Clocks
# The three clocks share the tester's waveform, so they are timed together and the
# lockup latches carry each chain from one domain into the next.
create_clock -name clk_core -period 40.0 -waveform {0 20} [get_ports clk_core]
create_clock -name adc_clk -period 40.0 -waveform {0 20} [get_ports adc_clk]
create_clock -name host_clk -period 40.0 -waveform {0 20} [get_ports host_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
# test_mode bypasses the reset synchronizers and holds the clock gates open, and
# scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Tester timing
set tester_inputs [get_ports {adc_data[*] host_rx_valid host_rx_data[*] host_tx_ready rst_n test_mode scan_en scan_in[*] bist_start}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 1.0 $tester_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# Clock-domain crossings
# As in the functional mode, every crossing lands in the first stage of a
# two-flop synchronizer or is a word of a Gray-pointer FIFO. In this mode the
# clocks share one waveform, so the trees' different latencies would show as
# hold misses on paths that only a capture cycle could take and that the
# synchronizers are there to absorb. Each keeps the functional bound and has no
# hold check.
# The tester's pins into synchronizers keep their tester timing.
set synchronizers [get_pins {*sync.stage1*/D *_to_*.stage1*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [all_registers] -to $synchronizers
set_false_path -hold -from [all_registers] -to $synchronizers
# The scan outputs count from clk_core here, so the words' bounds name the
# reading registers rather than the clock, which would take in a chain's tail.
set core_side_words [get_cells {*u_capture.u_fifo.words* *u_command_fifo.words*}]
set_max_delay 7.0 -ignore_clock_latency -from $core_side_words -to [all_registers -clock clk_core]
set_false_path -hold -from $core_side_words -to [all_registers -clock clk_core]
set host_side_words [get_cells *u_transmit_fifo.words*]
set_max_delay 7.0 -ignore_clock_latency -from $host_side_words -to [all_registers -clock host_clk]
set_false_path -hold -from $host_side_words -to [all_registers -clock host_clk]
