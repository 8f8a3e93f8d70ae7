name,figure,value
gap_port,bench_line_gbps,403.36
gap_port,bench_record_latency_cycles,8
gap_port,cell_area_um2,3236.86
gap_port,core_area_um2,8041.61
gap_port,die_area_um2,10088.4
gap_port,excepted_endpoints,0
gap_port,exceptions,2
gap_port,hold_slack_ns,0.008684
gap_port,period_ns,0.952
gap_port,power_mw,9.85525
gap_port,setup_slack_ns,0.082346
gap_port,synth_cells,17220
gap_port,timed_endpoints,17978
gap_port,wire_length_um,87699.9
gap_port_eco_a,bench_line_gbps,403.36
gap_port_eco_a,bench_record_latency_cycles,8
gap_port_eco_a,cell_area_um2,3239.41
gap_port_eco_a,core_area_um2,8041.61
gap_port_eco_a,die_area_um2,10088.4
gap_port_eco_a,eco_cells_added_moved,51
gap_port_eco_a,excepted_endpoints,0
gap_port_eco_a,exceptions,2
gap_port_eco_a,hold_slack_ns,0.008686
gap_port_eco_a,period_ns,0.952
gap_port_eco_a,power_mw,9.84359
gap_port_eco_a,setup_slack_ns,0.082345
gap_port_eco_a,synth_cells,17475
gap_port_eco_a,timed_endpoints,17978
gap_port_eco_a,wire_length_um,88022.1
gap_port_eco_b,bench_line_gbps,403.36
gap_port_eco_b,bench_record_latency_cycles,8
gap_port_eco_b,cell_area_um2,3244.74
gap_port_eco_b,core_area_um2,8041.61
gap_port_eco_b,die_area_um2,10088.4
gap_port_eco_b,eco_cells_added_moved,79
gap_port_eco_b,excepted_endpoints,0
gap_port_eco_b,exceptions,2
gap_port_eco_b,hold_slack_ns,0.008683
gap_port_eco_b,period_ns,0.952
gap_port_eco_b,power_mw,9.85603
gap_port_eco_b,setup_slack_ns,0.067952
gap_port_eco_b,synth_cells,17431
gap_port_eco_b,timed_endpoints,17978
gap_port_eco_b,wire_length_um,88007.4
gap_port_eco_c,bench_line_gbps,403.36
gap_port_eco_c,bench_record_latency_cycles,8
gap_port_eco_c,cell_area_um2,3236.86
gap_port_eco_c,core_area_um2,8041.61
gap_port_eco_c,die_area_um2,10088.4
gap_port_eco_c,eco_cells_added_moved,0
gap_port_eco_c,excepted_endpoints,0
gap_port_eco_c,exceptions,2
gap_port_eco_c,hold_slack_ns,0.008684
gap_port_eco_c,period_ns,0.952
gap_port_eco_c,power_mw,9.85546
gap_port_eco_c,setup_slack_ns,0.072311
gap_port_eco_c,synth_cells,17313
gap_port_eco_c,timed_endpoints,17978
gap_port_eco_c,wire_length_um,87809.8
gap_port_split,bench_line_gbps,403.36
gap_port_split,bench_record_latency_cycles,8
gap_port_split,cell_area_um2,3249.49
gap_port_split,core_area_um2,9705.03
gap_port_split,die_area_um2,10161.1
gap_port_split,excepted_endpoints,0
gap_port_split,exceptions,2
gap_port_split,hold_slack_ns,0.009006
gap_port_split,period_ns,0.952
gap_port_split,power_mw,11.1304
gap_port_split,setup_slack_ns,0.081477
gap_port_split,synth_cells,17406
gap_port_split,timed_endpoints,18002
gap_port_split,wire_length_um,91714.4
steatite_gap,bench_line_gbps,403.36
steatite_gap,bench_record_latency_cycles,8
steatite_gap,cell_area_um2,2926.28
steatite_gap,core_area_um2,112288
steatite_gap,die_area_um2,113934
steatite_gap,excepted_endpoints,494
steatite_gap,exceptions,20
steatite_gap,hold_slack_ns,0.008107
steatite_gap,max_delays_ns,0.95
steatite_gap,period_ns,0.952
steatite_gap,power_mw,80.6779
steatite_gap,setup_slack_ns,0.117417
steatite_gap,synth_cells,7706
steatite_gap,timed_endpoints,16738
steatite_gap,wire_length_um,312391
steatite_gap_eco_a,bench_line_gbps,403.36
steatite_gap_eco_a,bench_record_latency_cycles,8
steatite_gap_eco_a,cell_area_um2,2926.28
steatite_gap_eco_a,core_area_um2,112288
steatite_gap_eco_a,die_area_um2,113934
steatite_gap_eco_a,excepted_endpoints,494
steatite_gap_eco_a,exceptions,20
steatite_gap_eco_a,hold_slack_ns,0.008107
steatite_gap_eco_a,max_delays_ns,0.95
steatite_gap_eco_a,period_ns,0.952
steatite_gap_eco_a,power_mw,80.5546
steatite_gap_eco_a,setup_slack_ns,0.117417
steatite_gap_eco_a,synth_cells,7706
steatite_gap_eco_a,timed_endpoints,16738
steatite_gap_eco_a,wire_length_um,312391
steatite_gap_eco_b,bench_line_gbps,403.36
steatite_gap_eco_b,bench_record_latency_cycles,8
steatite_gap_eco_b,cell_area_um2,2926.28
steatite_gap_eco_b,core_area_um2,112288
steatite_gap_eco_b,die_area_um2,113934
steatite_gap_eco_b,excepted_endpoints,494
steatite_gap_eco_b,exceptions,20
steatite_gap_eco_b,hold_slack_ns,0.008107
steatite_gap_eco_b,max_delays_ns,0.95
steatite_gap_eco_b,period_ns,0.952
steatite_gap_eco_b,power_mw,80.6842
steatite_gap_eco_b,setup_slack_ns,0.117417
steatite_gap_eco_b,synth_cells,7706
steatite_gap_eco_b,timed_endpoints,16738
steatite_gap_eco_b,wire_length_um,312391
steatite_gap_eco_c,bench_line_gbps,403.36
steatite_gap_eco_c,bench_record_latency_cycles,8
steatite_gap_eco_c,cell_area_um2,2926.28
steatite_gap_eco_c,core_area_um2,112288
steatite_gap_eco_c,die_area_um2,113934
steatite_gap_eco_c,excepted_endpoints,494
steatite_gap_eco_c,exceptions,20
steatite_gap_eco_c,hold_slack_ns,0.008107
steatite_gap_eco_c,max_delays_ns,0.95
steatite_gap_eco_c,period_ns,0.952
steatite_gap_eco_c,power_mw,80.6796
steatite_gap_eco_c,setup_slack_ns,0.117417
steatite_gap_eco_c,synth_cells,7706
steatite_gap_eco_c,timed_endpoints,16738
steatite_gap_eco_c,wire_length_um,312391
steatite_gap_split,bench_line_gbps,403.36
steatite_gap_split,bench_record_latency_cycles,8
steatite_gap_split,cell_area_um2,3003.07
steatite_gap_split,core_area_um2,118623
steatite_gap_split,die_area_um2,120419
steatite_gap_split,excepted_endpoints,494
steatite_gap_split,exceptions,20
steatite_gap_split,hold_slack_ns,0.015537
steatite_gap_split,max_delays_ns,0.95
steatite_gap_split,period_ns,0.952
steatite_gap_split,power_mw,90.9276
steatite_gap_split,setup_slack_ns,0.095242
steatite_gap_split,synth_cells,7706
steatite_gap_split,timed_endpoints,16740
steatite_gap_split,wire_length_um,358055
