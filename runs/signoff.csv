name,figure,value
cleome_mvr,bench_positions_per_cycle,8
cleome_mvr,bench_region_field_cycles,256
cleome_mvr,bench_result_latency,11
cleome_mvr,cell_area_um2,8485.02
cleome_mvr,core_area_um2,23692.5
cleome_mvr,die_area_um2,25052.5
cleome_mvr,excepted_endpoints,1438
cleome_mvr,exceptions,23
cleome_mvr,hold_slack_ns,0.006893
cleome_mvr,max_delays_ns,1
cleome_mvr,multicycles,7
cleome_mvr,period_ns,1
cleome_mvr,power_mw,114.923
cleome_mvr,search_cycles_times_positions,2048
cleome_mvr,setup_slack_ns,0.008937
cleome_mvr,synth_cells,45461
cleome_mvr,timed_endpoints,88746
cleome_mvr,wire_length_um,326639
