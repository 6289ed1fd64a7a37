# Edgerton-RX receive chip: the specification's limits for sign-off
kind = "block"
kit = "ihp-sg13g2"

# Planned size with three engines and the sample history, as measured at synthesis
# (about 63,000 logic cells); the first estimate of 32,000 was corrected
cells = 64000

# Corners: slow 1.08 V 125 C with max RC, typical, fast 1.32 V -40 C with min RC
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static IR drop: 2% per rail at 1.25 times the workload's power, so 1.6% at 1.0 times
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.0

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.352

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 62.5

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# ADC: valid from 4 ns before to 4 ns after each forwarded edge, counted from the preceding edge
[[timing.port]]
name = ["adc_data*"]
modes = ["func", "bist"]
input_ns = [4.0, 27.25]
both_edges = true
against = "pin"

# Host link, system-synchronous: inputs valid 8 ns after the edge and held 2 ns
[[timing.port]]
name = ["host_rx_valid", "host_rx_data*", "host_tx_ready"]
modes = ["func", "bist"]
input_ns = [2.0, 8.0]
against = "pin"

# Host link outputs settle within 12 ns of the edge into 10 pF
[[timing.port]]
name = ["host_rx_ready", "host_tx_valid", "host_tx_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
against = "pin"

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# Board drive and load on every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Traceback of a finished 128-bit reply, worst case over the bench's runs
[[goal]]
figure = "bench_max_traceback_cycles"
max = 300

# Sixteen replies that end together, decoded with three engines: ceil(16 / 3) x 300
[[goal]]
figure = "bench_clear_cycles"
max = 1800

# Outline after the history change: the placed cells and macros (1.915 mm2) at 52%
# of the core less the monitor square give a core of about 1,959 um and a square die
# of about 2,681 um; the window is 53% (2,662 um) to 51% (2,700 um)
[[goal]]
figure = "die_area_um2"
min = 7086244
max = 7290000
