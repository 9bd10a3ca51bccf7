name,figure,value
adf_stage,bench_cycles,21594
adf_stage,bench_headers_per_cycle,1
adf_stage,bench_operand_latency_cycles,3
adf_stage,bench_reg_ack_latency_idle_edges,6
adf_stage,bench_workload_from_ns,18114.6
adf_stage,bench_workload_to_ns,19182.6
adf_stage,cell_area_um2,5698.16
adf_stage,core_area_um2,19679.5
adf_stage,die_area_um2,20295.4
adf_stage,excepted_endpoints,241
adf_stage,exceptions,8
adf_stage,hold_slack_ns,0.012449
adf_stage,max_delays_ns,0.889
adf_stage,period_ns,0.889
adf_stage,power_mw,38.2335
adf_stage,setup_slack_ns,0.050707
adf_stage,synth_cells,27260
adf_stage,timed_endpoints,26335
adf_stage,wire_length_um,493152
adf_stage_eco,bench_cycles,21594
adf_stage_eco,bench_headers_per_cycle,1
adf_stage_eco,bench_operand_latency_cycles,3
adf_stage_eco,bench_reg_ack_latency_idle_edges,6
adf_stage_eco,bench_workload_from_ns,18114.6
adf_stage_eco,bench_workload_to_ns,19182.6
adf_stage_eco,cell_area_um2,5731.63
adf_stage_eco,core_area_um2,19679.5
adf_stage_eco,die_area_um2,20295.4
adf_stage_eco,excepted_endpoints,241
adf_stage_eco,exceptions,8
adf_stage_eco,hold_slack_ns,0.012455
adf_stage_eco,max_delays_ns,0.889
adf_stage_eco,period_ns,0.889
adf_stage_eco,power_mw,38.5924
adf_stage_eco,setup_slack_ns,0.02165
adf_stage_eco,synth_cells,27306
adf_stage_eco,timed_endpoints,26463
adf_stage_eco,wire_length_um,516379
adf_top,bench_cycles,21594
adf_top,bench_headers_per_cycle,1
adf_top,bench_operand_latency_cycles,3
adf_top,bench_reg_ack_latency_idle_edges,6
adf_top,bench_workload_from_ns,18114.6
adf_top,bench_workload_to_ns,19182.6
adf_top,cell_area_um2,4192.62
adf_top,core_area_um2,192765
adf_top,die_area_um2,193079
adf_top,excepted_endpoints,227
adf_top,exceptions,6
adf_top,hold_slack_ns,0.005889
adf_top,max_delays_ns,0.889
adf_top,period_ns,0.889
adf_top,power_mw,339.042
adf_top,setup_slack_ns,0.020764
adf_top,synth_cells,9484
adf_top,timed_endpoints,38595
adf_top,wire_length_um,679366
adf_top_eco,bench_cycles,21594
adf_top_eco,bench_headers_per_cycle,1
adf_top_eco,bench_operand_latency_cycles,3
adf_top_eco,bench_reg_ack_latency_idle_edges,6
adf_top_eco,bench_workload_from_ns,18114.6
adf_top_eco,bench_workload_to_ns,19182.6
adf_top_eco,cell_area_um2,4021.88
adf_top_eco,core_area_um2,192765
adf_top_eco,die_area_um2,193079
adf_top_eco,excepted_endpoints,227
adf_top_eco,exceptions,6
adf_top_eco,hold_slack_ns,0.006543
adf_top_eco,max_delays_ns,0.889
adf_top_eco,period_ns,0.889
adf_top_eco,power_mw,338.65
adf_top_eco,setup_slack_ns,0.039851
adf_top_eco,synth_cells,9386
adf_top_eco,timed_endpoints,38399
adf_top_eco,wire_length_um,676752
adf_top_timing,bench_cycles,21594
adf_top_timing,bench_headers_per_cycle,1
adf_top_timing,bench_operand_latency_cycles,3
adf_top_timing,bench_reg_ack_latency_idle_edges,6
adf_top_timing,bench_workload_from_ns,18114.6
adf_top_timing,bench_workload_to_ns,19182.6
adf_top_timing,cell_area_um2,4034.36
adf_top_timing,core_area_um2,192765
adf_top_timing,die_area_um2,193079
adf_top_timing,excepted_endpoints,227
adf_top_timing,exceptions,6
adf_top_timing,hold_slack_ns,0.003704
adf_top_timing,max_delays_ns,0.889
adf_top_timing,period_ns,0.889
adf_top_timing,power_mw,338.701
adf_top_timing,setup_slack_ns,0.032816
adf_top_timing,synth_cells,9386
adf_top_timing,timed_endpoints,38399
adf_top_timing,wire_length_um,676852
