name,figure,value
rdoq,bench_coefficients_per_cycle,2.909
rdoq,bench_cycles,21425
rdoq,bench_level_latency_excess_cycles,25
rdoq,cell_area_um2,27999.4
rdoq,core_area_um2,56583.5
rdoq,die_area_um2,58663.4
rdoq,excepted_endpoints,669
rdoq,exceptions,20
rdoq,hold_slack_ns,0.008755
rdoq,max_delays_ns,13.75
rdoq,period_ns,1.25
rdoq,power_mw,88.9287
rdoq,setup_slack_ns,0.033037
rdoq,synth_cells,164751
rdoq,timed_endpoints,183971
rdoq,wire_length_um,1.591e+06
