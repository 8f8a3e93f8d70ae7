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
steatite_gap,bench_line_gbps,403.36
steatite_gap,bench_record_latency_cycles,8
steatite_gap,cell_area_um2,3155.08
steatite_gap,core_area_um2,112288
steatite_gap,die_area_um2,113934
steatite_gap,excepted_endpoints,472
steatite_gap,exceptions,18
steatite_gap,hold_slack_ns,0.00787
steatite_gap,max_delays_ns,0.95
steatite_gap,period_ns,0.952
steatite_gap,power_mw,124.922
steatite_gap,setup_slack_ns,0.062501
steatite_gap,synth_cells,7607
steatite_gap,timed_endpoints,16717
steatite_gap,wire_length_um,331567
