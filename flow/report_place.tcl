# ------------------------------------------------------------------
# report_place.tcl
# Timing and area of the placed design
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement

set report $::env(REPORT_DIR)
report_design_area > $report/place_area.rpt
report_cell_usage > $report/place_cells.rpt
report_worst_slack -max > $report/place_slack.rpt
report_tns >> $report/place_slack.rpt
report_worst_slack -min >> $report/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end > $report/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/place_electrical.rpt
check_setup -verbose > $report/place_check_setup.rpt
