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
