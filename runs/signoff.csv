name,figure,value
sla,bench_idle_latency_cycles,7
sla,bench_snoops_per_cycle,1
sla,bench_update_lines_per_4_cycles,1
sla,cell_area_um2,2.95092e+06
sla,core_area_um2,6.91758e+06
sla,die_area_um2,7.16232e+06
sla,excepted_endpoints,148
sla,exceptions,10
sla,hold_slack_ns,0.078693
sla,max_delays_ns,7.8125
sla,period_ns,7.8125
sla,power_mw,250.911
sla,setup_slack_ns,0.011819
sla,synth_cells,105669
sla,timed_endpoints,101158
sla,wire_length_um,1.14839e+07
