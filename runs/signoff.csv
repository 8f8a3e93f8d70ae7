name,figure,value
gap_port,bench_line_gbps,403.36
gap_port,bench_record_latency_cycles,8
gap_port,cell_area_um2,3206.9
gap_port,core_area_um2,8041.61
gap_port,die_area_um2,10088.4
gap_port,excepted_endpoints,0
gap_port,exceptions,2
gap_port,hold_slack_ns,0.009307
gap_port,period_ns,0.952
gap_port,power_mw,15.5207
gap_port,setup_slack_ns,0.086837
gap_port,synth_cells,17066
gap_port,timed_endpoints,17962
gap_port,wire_length_um,84575.8
gap_port_eco_a,bench_line_gbps,403.36
gap_port_eco_a,bench_record_latency_cycles,8
gap_port_eco_a,cell_area_um2,3210.91
gap_port_eco_a,core_area_um2,8041.61
gap_port_eco_a,die_area_um2,10088.4
gap_port_eco_a,eco_cells_added_moved,48
gap_port_eco_a,excepted_endpoints,0
gap_port_eco_a,exceptions,2
gap_port_eco_a,hold_slack_ns,0.009307
gap_port_eco_a,period_ns,0.952
gap_port_eco_a,power_mw,15.5161
gap_port_eco_a,setup_slack_ns,0.040156
gap_port_eco_a,synth_cells,17138
gap_port_eco_a,timed_endpoints,17962
gap_port_eco_a,wire_length_um,85019.3
gap_port_eco_b,bench_line_gbps,403.36
gap_port_eco_b,bench_record_latency_cycles,8
gap_port_eco_b,cell_area_um2,3214.54
gap_port_eco_b,core_area_um2,8041.61
gap_port_eco_b,die_area_um2,10088.4
gap_port_eco_b,eco_cells_added_moved,73
gap_port_eco_b,excepted_endpoints,0
gap_port_eco_b,exceptions,2
gap_port_eco_b,hold_slack_ns,0.009307
gap_port_eco_b,period_ns,0.952
gap_port_eco_b,power_mw,15.5213
gap_port_eco_b,setup_slack_ns,0.061152
gap_port_eco_b,synth_cells,17137
gap_port_eco_b,timed_endpoints,17962
gap_port_eco_b,wire_length_um,84903.5
gap_port_eco_c,bench_line_gbps,403.36
gap_port_eco_c,bench_record_latency_cycles,8
gap_port_eco_c,cell_area_um2,3206.9
gap_port_eco_c,core_area_um2,8041.61
gap_port_eco_c,die_area_um2,10088.4
gap_port_eco_c,eco_cells_added_moved,0
gap_port_eco_c,excepted_endpoints,0
gap_port_eco_c,exceptions,2
gap_port_eco_c,hold_slack_ns,0.009307
gap_port_eco_c,period_ns,0.952
gap_port_eco_c,power_mw,15.5209
gap_port_eco_c,setup_slack_ns,0.082836
gap_port_eco_c,synth_cells,17116
gap_port_eco_c,timed_endpoints,17962
gap_port_eco_c,wire_length_um,84636.8
gap_port_split,bench_line_gbps,403.36
gap_port_split,bench_record_latency_cycles,8
gap_port_split,cell_area_um2,3206.8
gap_port_split,core_area_um2,9705.03
gap_port_split,die_area_um2,10161.1
gap_port_split,excepted_endpoints,0
gap_port_split,exceptions,2
gap_port_split,hold_slack_ns,0.009256
gap_port_split,period_ns,0.952
gap_port_split,power_mw,16.7025
gap_port_split,setup_slack_ns,0.0948
gap_port_split,synth_cells,17026
gap_port_split,timed_endpoints,17986
gap_port_split,wire_length_um,89370.2
steatite_gap,bench_line_gbps,403.36
steatite_gap,bench_record_latency_cycles,8
steatite_gap,cell_area_um2,2864.96
steatite_gap,core_area_um2,112288
steatite_gap,die_area_um2,113934
steatite_gap,excepted_endpoints,472
steatite_gap,exceptions,18
steatite_gap,hold_slack_ns,0.010418
steatite_gap,max_delays_ns,0.95
steatite_gap,period_ns,0.952
steatite_gap,power_mw,126.066
steatite_gap,setup_slack_ns,0.09722
steatite_gap,synth_cells,7736
steatite_gap,timed_endpoints,16731
steatite_gap,wire_length_um,317099
steatite_gap_eco_a,bench_line_gbps,403.36
steatite_gap_eco_a,bench_record_latency_cycles,8
steatite_gap_eco_a,cell_area_um2,2864.96
steatite_gap_eco_a,core_area_um2,112288
steatite_gap_eco_a,die_area_um2,113934
steatite_gap_eco_a,excepted_endpoints,472
steatite_gap_eco_a,exceptions,18
steatite_gap_eco_a,hold_slack_ns,0.010416
steatite_gap_eco_a,max_delays_ns,0.95
steatite_gap_eco_a,period_ns,0.952
steatite_gap_eco_a,power_mw,126
steatite_gap_eco_a,setup_slack_ns,0.097738
steatite_gap_eco_a,synth_cells,7736
steatite_gap_eco_a,timed_endpoints,16731
steatite_gap_eco_a,wire_length_um,317099
steatite_gap_eco_b,bench_line_gbps,403.36
steatite_gap_eco_b,bench_record_latency_cycles,8
steatite_gap_eco_b,cell_area_um2,2864.96
steatite_gap_eco_b,core_area_um2,112288
steatite_gap_eco_b,die_area_um2,113934
steatite_gap_eco_b,excepted_endpoints,472
steatite_gap_eco_b,exceptions,18
steatite_gap_eco_b,hold_slack_ns,0.010418
steatite_gap_eco_b,max_delays_ns,0.95
steatite_gap_eco_b,period_ns,0.952
steatite_gap_eco_b,power_mw,126.071
steatite_gap_eco_b,setup_slack_ns,0.09722
steatite_gap_eco_b,synth_cells,7736
steatite_gap_eco_b,timed_endpoints,16731
steatite_gap_eco_b,wire_length_um,317099
steatite_gap_eco_c,bench_line_gbps,403.36
steatite_gap_eco_c,bench_record_latency_cycles,8
steatite_gap_eco_c,cell_area_um2,2864.96
steatite_gap_eco_c,core_area_um2,112288
steatite_gap_eco_c,die_area_um2,113934
steatite_gap_eco_c,excepted_endpoints,472
steatite_gap_eco_c,exceptions,18
steatite_gap_eco_c,hold_slack_ns,0.010418
steatite_gap_eco_c,max_delays_ns,0.95
steatite_gap_eco_c,period_ns,0.952
steatite_gap_eco_c,power_mw,126.068
steatite_gap_eco_c,setup_slack_ns,0.09722
steatite_gap_eco_c,synth_cells,7736
steatite_gap_eco_c,timed_endpoints,16731
steatite_gap_eco_c,wire_length_um,317099
steatite_gap_split,bench_line_gbps,403.36
steatite_gap_split,bench_record_latency_cycles,8
steatite_gap_split,cell_area_um2,2975.3
steatite_gap_split,core_area_um2,118623
steatite_gap_split,die_area_um2,120419
steatite_gap_split,excepted_endpoints,472
steatite_gap_split,exceptions,18
steatite_gap_split,hold_slack_ns,0.010558
steatite_gap_split,max_delays_ns,0.95
steatite_gap_split,period_ns,0.952
steatite_gap_split,power_mw,135.598
steatite_gap_split,setup_slack_ns,0.111554
steatite_gap_split,synth_cells,7736
steatite_gap_split,timed_endpoints,16733
steatite_gap_split,wire_length_um,355792
