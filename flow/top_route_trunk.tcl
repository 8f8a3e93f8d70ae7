# ------------------------------------------------------------------
# top_route_trunk.tcl
# Clock trunk and H-tree routed ahead of all other nets
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

# The trunk nets are those under the trunk rule. Only they are routed
# here, on the trunk layers, so they take the straight tracks before
# any signal does.
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets] == 0} {
    error "trunk route: no net has the rule clock_trunk"
}
puts "trunk route: [llength $trunk_nets] nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_nets_to_route $trunk_nets

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion_trunk.rpt -verbose
detailed_route -output_drc $report_dir/route_drc_trunk.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# The router wires every net that has none, guide or not. All but the
# trunk lose their wires again and are routed in the next stages.
set cleared 0
foreach net [$block getNets] {
    if {[$net getName] in $trunk_nets || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "trunk route: wires of $cleared other nets cleared"

write_db $::env(OUTPUT_DB)
