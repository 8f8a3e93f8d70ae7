# ------------------------------------------------------------------
# route_detail.tcl
# Detailed route on the global guides
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

write_db $::env(OUTPUT_DB)
