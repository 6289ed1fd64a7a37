name,figure,value
edgerton_rx,bench_clear_cycles,894
edgerton_rx,bench_mixed_decoded,17
edgerton_rx,bench_power_from_ns,2.72785e+06
edgerton_rx,bench_power_to_ns,2.73219e+06
edgerton_rx,bench_traceback_cycles,152
edgerton_rx,bench_wave_decoded,16
edgerton_rx,bench_wave_miller2_decoded,12
edgerton_rx,cell_area_um2,1.50499e+06
edgerton_rx,core_area_um2,3.83369e+06
edgerton_rx,die_area_um2,7.18776e+06
edgerton_rx,excepted_endpoints,3190
edgerton_rx,exceptions,24
edgerton_rx,hold_slack_ns,0.075771
edgerton_rx,max_delays_ns,7
edgerton_rx,period_ns,7.352
edgerton_rx,power_mw,101.975
edgerton_rx,setup_slack_ns,0.357843
edgerton_rx,synth_cells,67195
edgerton_rx,timed_endpoints,100140
edgerton_rx,wire_length_um,4.07822e+06
edgerton_rx_eco,bench_clear_cycles,894
edgerton_rx_eco,bench_mixed_decoded,17
edgerton_rx_eco,bench_power_from_ns,2.71671e+06
edgerton_rx_eco,bench_power_to_ns,2.74032e+06
edgerton_rx_eco,bench_traceback_cycles,152
edgerton_rx_eco,bench_wave_decoded,16
edgerton_rx_eco,bench_wave_miller2_decoded,12
edgerton_rx_eco,cell_area_um2,1.50554e+06
edgerton_rx_eco,core_area_um2,3.83369e+06
edgerton_rx_eco,die_area_um2,7.18776e+06
edgerton_rx_eco,excepted_endpoints,3194
edgerton_rx_eco,exceptions,24
edgerton_rx_eco,hold_slack_ns,0.054645
edgerton_rx_eco,max_delays_ns,7
edgerton_rx_eco,period_ns,7.352
edgerton_rx_eco,power_mw,91.3152
edgerton_rx_eco,setup_slack_ns,0.546811
edgerton_rx_eco,synth_cells,66552
edgerton_rx_eco,timed_endpoints,99530
edgerton_rx_eco,wire_length_um,4.19858e+06
