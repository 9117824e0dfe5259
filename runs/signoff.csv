name,figure,value
rdoq,bench_coefficients_per_cycle,2.909
rdoq,bench_cycles,21425
rdoq,bench_level_latency_excess_cycles,25
rdoq,cell_area_um2,25317.9
rdoq,core_area_um2,56583.5
rdoq,die_area_um2,58663.4
rdoq,excepted_endpoints,670
rdoq,exceptions,21
rdoq,hold_slack_ns,0.009295
rdoq,max_delays_ns,13.75
rdoq,period_ns,1.25
rdoq,power_mw,63.6128
rdoq,setup_slack_ns,0.030127
rdoq,synth_cells,132903
rdoq,timed_endpoints,185090
rdoq,wire_length_um,1.51737e+06
rdoq_clear,bench_coefficients_per_cycle,2.909
rdoq_clear,bench_cycles,21425
rdoq_clear,bench_level_latency_excess_cycles,25
rdoq_clear,cell_area_um2,25338.3
rdoq_clear,core_area_um2,56583.5
rdoq_clear,die_area_um2,58663.4
rdoq_clear,excepted_endpoints,674
rdoq_clear,exceptions,21
rdoq_clear,hold_slack_ns,0.009295
rdoq_clear,max_delays_ns,13.75
rdoq_clear,period_ns,1.25
rdoq_clear,power_mw,63.6219
rdoq_clear,setup_slack_ns,0.03013
rdoq_clear,synth_cells,132824
rdoq_clear,timed_endpoints,185115
rdoq_clear,wire_length_um,1.52017e+06
