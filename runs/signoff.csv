name,figure,value
vte,bench_addresses_per_lane_cycle,1
vte,bench_record_latency_cycles,10
vte,bench_records_per_cycle,4
vte,cell_area_um2,18395.2
vte,core_area_um2,62971.2
vte,die_area_um2,64120.7
vte,excepted_endpoints,1068
vte,exceptions,27
vte,hold_slack_ns,0.007319
vte,max_delays_ns,6.68
vte,period_ns,0.68
vte,power_mw,120.368
vte,setup_slack_ns,0.013943
vte,synth_cells,107392
vte,timed_endpoints,86682
vte,wire_length_um,1.27325e+06
vte_eco1,bench_addresses_per_lane_cycle,1
vte_eco1,bench_record_latency_cycles,10
vte_eco1,bench_records_per_cycle,4
vte_eco1,cell_area_um2,18352.2
vte_eco1,core_area_um2,62971.2
vte_eco1,die_area_um2,64120.7
vte_eco1,excepted_endpoints,1068
vte_eco1,exceptions,27
vte_eco1,hold_slack_ns,0.002023
vte_eco1,max_delays_ns,6.68
vte_eco1,period_ns,0.68
vte_eco1,power_mw,120.624
vte_eco1,setup_slack_ns,0.00506
vte_eco1,synth_cells,107653
vte_eco1,timed_endpoints,87638
vte_eco1,wire_length_um,1.28919e+06
vte_eco2,bench_addresses_per_lane_cycle,1
vte_eco2,bench_record_latency_cycles,10
vte_eco2,bench_records_per_cycle,4
vte_eco2,cell_area_um2,18789.9
vte_eco2,core_area_um2,62971.2
vte_eco2,die_area_um2,64120.7
vte_eco2,excepted_endpoints,1068
vte_eco2,exceptions,27
vte_eco2,hold_slack_ns,0.005908
vte_eco2,max_delays_ns,6.68
vte_eco2,period_ns,0.68
vte_eco2,power_mw,121.42
vte_eco2,setup_slack_ns,0.022172
vte_eco2,synth_cells,107653
vte_eco2,timed_endpoints,87638
vte_eco2,wire_length_um,1.30006e+06
