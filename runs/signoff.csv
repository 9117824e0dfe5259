name,figure,value
rdoq,bench_coefficients_per_cycle,2.909
rdoq,bench_cycles,21425
rdoq,bench_level_latency_excess_cycles,25
rdoq,cell_area_um2,25323.4
rdoq,core_area_um2,56583.5
rdoq,die_area_um2,58663.4
rdoq,excepted_endpoints,674
rdoq,exceptions,21
rdoq,hold_slack_ns,0.005561
rdoq,max_delays_ns,13.75
rdoq,period_ns,1.25
rdoq,power_mw,63.2916
rdoq,setup_slack_ns,0.036279
rdoq,synth_cells,132824
rdoq,timed_endpoints,185115
rdoq,wire_length_um,1.4134e+06
rdoq_freeze,bench_coefficients_per_cycle,2.909
rdoq_freeze,bench_cycles,21425
rdoq_freeze,bench_level_latency_excess_cycles,25
rdoq_freeze,cell_area_um2,25363.2
rdoq_freeze,core_area_um2,56583.5
rdoq_freeze,die_area_um2,58663.4
rdoq_freeze,excepted_endpoints,674
rdoq_freeze,exceptions,21
rdoq_freeze,hold_slack_ns,0.006819
rdoq_freeze,max_delays_ns,13.75
rdoq_freeze,period_ns,1.25
rdoq_freeze,power_mw,63.1711
rdoq_freeze,setup_slack_ns,0.034255
rdoq_freeze,synth_cells,132364
rdoq_freeze,timed_endpoints,185075
rdoq_freeze,wire_length_um,1.39914e+06
