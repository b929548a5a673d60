name,figure,value
sla,bench_burst_without_retry,40
sla,bench_idle_latency_cycles,7
sla,bench_snoops_per_cycle,1
sla,bench_update_lines_per_4_cycles,1
sla,cell_area_um2,2.89227e+06
sla,core_area_um2,6.91758e+06
sla,die_area_um2,7.16232e+06
sla,excepted_endpoints,140
sla,exceptions,12
sla,hold_slack_ns,0.064722
sla,max_delays_ns,7.8125
sla,period_ns,7.8125
sla,power_mw,225.952
sla,setup_slack_ns,0.6428
sla,synth_cells,101634
sla,timed_endpoints,101968
sla,wire_length_um,1.40014e+07
sla_eco,bench_burst_without_retry,40
sla_eco,bench_idle_latency_cycles,7
sla_eco,bench_snoops_per_cycle,1
sla_eco,bench_update_lines_per_4_cycles,1
sla_eco,cell_area_um2,2.95095e+06
sla_eco,core_area_um2,6.91758e+06
sla_eco,die_area_um2,7.16232e+06
sla_eco,excepted_endpoints,148
sla_eco,exceptions,10
sla_eco,hold_slack_ns,0.078693
sla_eco,max_delays_ns,7.8125
sla_eco,period_ns,7.8125
sla_eco,power_mw,250.917
sla_eco,setup_slack_ns,0.011765
sla_eco,synth_cells,105500
sla_eco,timed_endpoints,101158
sla_eco,wire_length_um,1.14849e+07
