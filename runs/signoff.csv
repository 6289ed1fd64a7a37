name,figure,value
edgerton_rx,bench_clear_cycles,894
edgerton_rx,bench_power_from_ns,2.71671e+06
edgerton_rx,bench_power_to_ns,2.74032e+06
edgerton_rx,bench_traceback_cycles,152
edgerton_rx,cell_area_um2,1.50552e+06
edgerton_rx,core_area_um2,3.83369e+06
edgerton_rx,die_area_um2,7.18776e+06
edgerton_rx,excepted_endpoints,3194
edgerton_rx,exceptions,24
edgerton_rx,hold_slack_ns,0.054651
edgerton_rx,max_delays_ns,7
edgerton_rx,period_ns,7.352
edgerton_rx,power_mw,91.3108
edgerton_rx,setup_slack_ns,0.546767
edgerton_rx,synth_cells,66448
edgerton_rx,timed_endpoints,99528
edgerton_rx,wire_length_um,4.19733e+06
