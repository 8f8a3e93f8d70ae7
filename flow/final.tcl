# ------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and reports
# ------------------------------------------------------------------

# Typical joins the reports for the clock slew limit.
set ::env(TIMING_CORNERS) $::env(FINAL_CORNERS)
source $::env(FLOW_DIR)/route_setup.tcl

# The database and DEF are written ahead of extraction, which drops
# the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

# ==================================================================
# Checks
# ==================================================================

set report_dir $::env(REPORT_DIR)
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_placement -verbose

# ==================================================================
# Timing on extracted wires
# ==================================================================

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_stage final

# ==================================================================
# Static IR drop
# ==================================================================

# Each memory draws its locked power on top of its Liberty power.
set ir_corner $::env(IR_CORNER)
foreach {master locked_mw} $::env(MACRO_POWER_MW) {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        with_output_to_variable text [list report_power -instances [get_cells $name] -corner $ir_corner -digits 6]
        regexp {([0-9.e+-]+)\s+\S+$} [string trim $text] -> liberty_w
        set_pdnsim_inst_power -inst $name -power [expr {$liberty_w + $locked_mw * 1e-3}] -corner $ir_corner
        puts [format "ir: %s draws %.2f mW (Liberty %.2f, locked %.1f)" $name \
            [expr {$liberty_w * 1e3 + $locked_mw}] [expr {$liberty_w * 1e3}] $locked_mw]
    }
}
report_power -corner $ir_corner > $report_dir/final_power.rpt

# The partition is fed over its M6 supply pins, which are the top
# straps of its grid.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
    with_output_to_variable text [list analyze_power_grid -net $net -corner $ir_corner -source_type STRAPS \
        -voltage_file $report_dir/ir_$net.csv]
    set out [open $report_dir/ir_$net.rpt w]
    puts $out $text
    close $out
    puts $text
}
