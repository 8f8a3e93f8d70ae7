name,figure,value
gap_port,bench_line_gbps,403.36
gap_port,bench_record_latency_cycles,8
gap_port,cell_area_um2,3054.71
gap_port,core_area_um2,8041.61
gap_port,die_area_um2,10088.4
gap_port,excepted_endpoints,0
gap_port,exceptions,2
gap_port,hold_slack_ns,0.009089
gap_port,period_ns,0.952
gap_port,power_mw,15.3836
gap_port,setup_slack_ns,0.040945
gap_port,synth_cells,16834
gap_port,timed_endpoints,17914
gap_port,wire_length_um,83945.4
gap_port_eco_a,bench_line_gbps,403.36
gap_port_eco_a,bench_record_latency_cycles,8
gap_port_eco_a,cell_area_um2,3058.42
gap_port_eco_a,core_area_um2,8041.61
gap_port_eco_a,die_area_um2,10088.4
gap_port_eco_a,eco_cells_added_moved,42
gap_port_eco_a,excepted_endpoints,0
gap_port_eco_a,exceptions,2
gap_port_eco_a,hold_slack_ns,0.009082
gap_port_eco_a,period_ns,0.952
gap_port_eco_a,power_mw,15.3774
gap_port_eco_a,setup_slack_ns,0.039961
gap_port_eco_a,synth_cells,16954
gap_port_eco_a,timed_endpoints,17914
gap_port_eco_a,wire_length_um,84311.7
gap_port_eco_b,bench_line_gbps,403.36
gap_port_eco_b,bench_record_latency_cycles,8
gap_port_eco_b,cell_area_um2,3063.05
gap_port_eco_b,core_area_um2,8041.61
gap_port_eco_b,die_area_um2,10088.4
gap_port_eco_b,eco_cells_added_moved,80
gap_port_eco_b,excepted_endpoints,0
gap_port_eco_b,exceptions,2
gap_port_eco_b,hold_slack_ns,0.009092
gap_port_eco_b,period_ns,0.952
gap_port_eco_b,power_mw,15.3843
gap_port_eco_b,setup_slack_ns,0.031563
gap_port_eco_b,synth_cells,16938
gap_port_eco_b,timed_endpoints,17914
gap_port_eco_b,wire_length_um,84262.4
steatite_gap,bench_line_gbps,403.36
steatite_gap,bench_record_latency_cycles,8
steatite_gap,cell_area_um2,3255.82
steatite_gap,core_area_um2,112288
steatite_gap,die_area_um2,113934
steatite_gap,excepted_endpoints,472
steatite_gap,exceptions,18
steatite_gap,hold_slack_ns,0.011259
steatite_gap,max_delays_ns,0.95
steatite_gap,period_ns,0.952
steatite_gap,power_mw,124.947
steatite_gap,setup_slack_ns,0.065489
steatite_gap,synth_cells,7607
steatite_gap,timed_endpoints,16717
steatite_gap,wire_length_um,327179
steatite_gap_eco_a,bench_line_gbps,403.36
steatite_gap_eco_a,bench_record_latency_cycles,8
steatite_gap_eco_a,cell_area_um2,3255.82
steatite_gap_eco_a,core_area_um2,112288
steatite_gap_eco_a,die_area_um2,113934
steatite_gap_eco_a,excepted_endpoints,472
steatite_gap_eco_a,exceptions,18
steatite_gap_eco_a,hold_slack_ns,0.011259
steatite_gap_eco_a,max_delays_ns,0.95
steatite_gap_eco_a,period_ns,0.952
steatite_gap_eco_a,power_mw,124.865
steatite_gap_eco_a,setup_slack_ns,0.065639
steatite_gap_eco_a,synth_cells,7607
steatite_gap_eco_a,timed_endpoints,16717
steatite_gap_eco_a,wire_length_um,327179
steatite_gap_eco_b,bench_line_gbps,403.36
steatite_gap_eco_b,bench_record_latency_cycles,8
steatite_gap_eco_b,cell_area_um2,3255.82
steatite_gap_eco_b,core_area_um2,112288
steatite_gap_eco_b,die_area_um2,113934
steatite_gap_eco_b,excepted_endpoints,472
steatite_gap_eco_b,exceptions,18
steatite_gap_eco_b,hold_slack_ns,0.011259
steatite_gap_eco_b,max_delays_ns,0.95
steatite_gap_eco_b,period_ns,0.952
steatite_gap_eco_b,power_mw,124.952
steatite_gap_eco_b,setup_slack_ns,0.065489
steatite_gap_eco_b,synth_cells,7607
steatite_gap_eco_b,timed_endpoints,16717
steatite_gap_eco_b,wire_length_um,327179
