name,figure,value
vte,bench_addresses_per_lane_cycle,1
vte,bench_record_latency_cycles,10
vte,bench_records_per_cycle,4
vte,cell_area_um2,18429.9
vte,core_area_um2,62971.2
vte,die_area_um2,64120.7
vte,excepted_endpoints,1068
vte,exceptions,27
vte,hold_slack_ns,0.001531
vte,max_delays_ns,6.68
vte,period_ns,0.68
vte,power_mw,120.572
vte,setup_slack_ns,0.00506
vte,synth_cells,107413
vte,timed_endpoints,87638
vte,wire_length_um,1.2949e+06
