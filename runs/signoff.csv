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
