# ------------------------------------------------------------------
# top_route_global.tcl
# Global route around the trunk, with timing repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/top_route_setup.tcl

# ==================================================================
# Layers
# ==================================================================

set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==================================================================
# Route
# ==================================================================

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# ==================================================================
# Repair on routed wires
# ==================================================================

estimate_parasitics -global_routing
read_top_constraints
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt -verbose
check_placement -verbose

write_db $::env(OUTPUT_DB)

estimate_parasitics -global_routing
report_stage global_route
report_top_clock $report_dir/global_route_timing.rpt
