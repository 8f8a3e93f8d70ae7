# ------------------------------------------------------------------
# handoff_ir.tcl
# Static IR drop of each rail of a routed level
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(IR_CORNER)

# ==================================================================
# Libraries, design and activity
# ==================================================================

define_corners $corner
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
foreach view $::env(PARTITION_VIEWS) {
    read_liberty $view
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of a grid that uses them. They take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ==================================================================
# Locked power of memories and partitions
# ==================================================================

set summary [open $::env(OUTPUT_SUMMARY) w]
puts $summary "[$block getName] $::env(REVISION), static IR drop at $corner"

# Each memory or partition draws its locked power on top of the power
# of its Liberty view.
foreach {master locked_mw} $::env(MACRO_POWER_MW) {
    set drawn {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        with_output_to_variable text [list report_power -instances [get_cells $name] -corner $corner -digits 6]
        set liberty_w 0.0
        regexp {([0-9.e+-]+)\s+\S+$} [string trim $text] -> liberty_w
        set_pdnsim_inst_power -inst $name -power [expr {$liberty_w + $locked_mw * 1e-3}] -corner $corner
        lappend drawn [expr {$liberty_w * 1e3 + $locked_mw}]
    }
    if {[llength $drawn] == 0} {
        error "handoff ir: no instance of $master for its locked power"
    }
    set drawn [lsort -real $drawn]
    puts $summary [format "  %-18s %d drawing %.2f to %.2f mW, of which %.1f mW locked" \
        $master [llength $drawn] [lindex $drawn 0] [lindex $drawn end] $locked_mw]
}
report_power -corner $corner > $::env(HANDOFF_REPORT_DIR)/power_$corner.rpt

# ==================================================================
# Feed points
# ==================================================================

# A level without bumps is fed over its top supply straps, as its
# parent joins them. A level with bumps is fed at the points of the
# sign-off configuration's power sources, each a 2 um square on its
# strap, as the flow's own analysis takes them.
proc bump_sources {net} {
    set file [open $::env(BUMP_SOURCES)]
    set text [read $file]
    close $file
    if {![regexp -line "^sources\\.$net = (.*)\$" $text -> list]} {
        error "handoff ir: no sources of $net in $::env(BUMP_SOURCES)"
    }
    set points [regexp -all -inline {\[\s*"\w+"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list]
    set volts [expr {$net eq "VSS" ? 0.0 : $::env(SUPPLY_VOLTAGE)}]
    set vsrc_name $::env(HANDOFF_REPORT_DIR)/bumps_$net.vsrc
    set vsrc [open $vsrc_name w]
    foreach {match x y} $points {
        puts $vsrc [format "%s, %s, 2.0, %.2f" $x $y $volts]
    }
    close $vsrc
    return [list [expr {[llength $points] / 3}] $vsrc_name]
}

# ==================================================================
# Drop of each rail
# ==================================================================

foreach net {VDD VSS} {
    set report_name $::env(HANDOFF_REPORT_DIR)/ir_$net
    if {$::env(BUMP_SOURCES) eq ""} {
        set feed "its top straps"
        set options {-source_type STRAPS}
    } else {
        lassign [bump_sources $net] count vsrc_name
        set feed "$count bump points"
        set options [list -vsrc $vsrc_name]
    }
    with_output_to_variable text [list analyze_power_grid -net $net -corner $corner {*}$options \
        -error_file $report_name.errors -voltage_file $report_name.csv]
    set out [open $report_name.rpt w]
    puts $out $text
    close $out

    if {![regexp {Worstcase IR drop:\s*([0-9.e+-]+)} $text -> drop_v]
        || ![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> percent]
        || ![regexp {Average IR drop\s*:\s*([0-9.e+-]+)} $text -> average_v]} {
        error "handoff ir: no drop of $net in the analysis"
    }
    puts $summary [format "  %-4s fed at %-18s worst %5.2f mV (%.2f%%, limit %s%%), average %.2f mV" \
        $net $feed [expr {$drop_v * 1e3}] $percent $::env(IR_LIMIT) [expr {$average_v * 1e3}]]
}
close $summary
