# Functional mode: the three clocks at their own rates

# Clocks
create_clock -name clk_core -period 7.352 [get_ports clk_core]
create_clock -name adc_clk -period 62.5 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
# Scan is off and the clock gates follow their enables in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# ADC bus
# I is taken at the rising and Q at the falling edge of the forwarded clock, and
# each word is valid from 4 ns before to 4 ns after its edge. The delays count from
# the preceding edge of the other polarity, so the window is 31.25 - 4 ns after it
# and the old word holds for 4 ns.
set adc_inputs [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -clock_fall -max 27.25 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 4.0 $adc_inputs
set_input_delay -clock adc_clk -max 27.25 -add_delay $adc_inputs
set_input_delay -clock adc_clk -min 4.0 -add_delay $adc_inputs

# Host link
set host_inputs [get_ports {host_rx_valid host_rx_data[*] host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_valid host_tx_data[*]}]
set_input_delay -clock host_clk -max 8.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs
set_output_delay -clock host_clk -max 8.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# Scan pins
# scan_in is idle in this mode and reaches only the scan inputs of the chains'
# first flops, so it is bounded like an asynchronous pin and has no hold check.
# The input delay of 0 only gives the bound a start.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock clk_core 0.0 $scan_inputs
set_max_delay 7.0 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Lockup latches
# A chain passes from one clock domain into the next only through a lockup
# latch, and the flop after it takes that path only while scan_en is high. In
# this mode the path is a crossing like any other, bounded and without a hold
# check. The latches exist once the chains are stitched.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups] > 0} {
    set_max_delay 7.0 -ignore_clock_latency -through $lockups
    set_false_path -hold -through $lockups
}

# Asynchronous pins
# rst_n and bist_start enter through synchronizers, and the BIST results are read
# by the tester long after bist_done rises, so each gets a bound and no hold check.
# The input delay of 0 only gives the bound a start.
set async_inputs [get_ports {rst_n bist_start}]
set_input_delay -clock clk_core 0.0 $async_inputs
set_max_delay 7.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set static_outputs [get_ports {bist_done bist_fail}]
set_max_delay 7.0 -ignore_clock_latency -to $static_outputs
set_false_path -hold -to $static_outputs

# Clock-domain crossings
# Every crossing lands in the first stage of a two-flop synchronizer or is a word
# of a Gray-pointer FIFO that the read side takes only after its pointer has
# passed through such a synchronizer. Each path is held to 7 ns so the word is
# settled before the pointer that releases it, and has no hold check.
set synchronizers [get_pins {*sync.stage1*/D *_to_*.stage1*/D}]
set_max_delay 7.0 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers
set core_side_words [get_cells {*u_capture.u_fifo.words* *u_command_fifo.words*}]
set_max_delay 7.0 -ignore_clock_latency -from $core_side_words -to [get_clocks clk_core]
set_false_path -hold -from $core_side_words -to [get_clocks clk_core]
set host_side_words [get_cells *u_transmit_fifo.words*]
set_max_delay 7.0 -ignore_clock_latency -from $host_side_words -to [get_clocks host_clk]
set_false_path -hold -from $host_side_words -to [get_clocks host_clk]
