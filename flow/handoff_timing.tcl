# ------------------------------------------------------------------
# handoff_timing.tcl
# Timing of a routed level at one corner and mode
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set mode     $::env(MODE)

# ==================================================================
# Libraries of one corner
# ==================================================================

# The platform's release of each library is the oldest of its files.
# The memories have a typical view only, derated in the SDC.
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

# ==================================================================
# Design, parasitics and constraints
# ==================================================================

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
read_spef $::env(SPEF)

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The written copy has every budget resolved against this layout's
# tree, so it needs no procedure of the sign-off tools.
if {[info exists ::env(OUTPUT_SDC)]} {
    write_sdc -digits 3 $::env(OUTPUT_SDC)
}

# ==================================================================
# Summary
# ==================================================================

set title "[$block getName] $::env(REVISION), mode $mode, corner $corner"

proc figure {command} {
    with_output_to_variable text $command
    return [lindex [string trim $text] end]
}

set summary [open $::env(OUTPUT_SUMMARY) w]
puts $summary "$title, extracted parasitics, 5% OCV (times in ps)"
puts $summary [format "  %-6s worst slack %8s   total negative %9s   endpoints failing %d" setup \
    [figure {report_worst_slack -max -digits 1}] [figure {report_tns -max -digits 1}] [sta::endpoint_violation_count max]]
puts $summary [format "  %-6s worst slack %8s   total negative %9s   endpoints failing %d" hold \
    [figure {report_worst_slack -min -digits 1}] [figure {report_tns -min -digits 1}] [sta::endpoint_violation_count min]]

# Insertion at the registers of this level, from the mean of early
# and late arrival, with memories, partitions and clock gates left out
proc register_latencies {clock} {
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
            lappend latencies [expr {($early + $late) / 2}]
        }
    }
    return [lsort -real $latencies]
}

foreach clock [get_clocks *] {
    set name [get_name $clock]
    set latencies [register_latencies $name]
    if {[llength $latencies] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts $summary [format "  clock %-8s registers %6d at %6.1f to %6.1f (mean %.1f, skew %.1f)" $name \
            [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
            [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    }

    # Every clock pin, memories too, and each partition's registers
    # by the clock tree delay of its view
    with_output_to_variable text [list report_clock_latency -clock $name -include_internal_latency -digits 1]
    if {[regexp -line {^\s*([0-9.-]+)\s+([0-9.-]+) latency$} $text -> earliest latest]} {
        puts $summary [format "  clock %-8s all clock pins, memories and partition insides included, at %.1f to %.1f" \
            $name $earliest $latest]
    }
}

# Clock pins of the partitions at this level
set partition_arrivals {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::env(PARTITIONS)} continue
    with_output_to_variable text [list report_arrival -digits 3 [get_pins [$inst getName]/$::env(CLOCK_PORT)]]
    if {[regexp "\\($::env(CLOCK_PORT) \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        lappend partition_arrivals [expr {($early + $late) / 2}]
    }
}
if {[llength $partition_arrivals] > 0} {
    set partition_arrivals [lsort -real $partition_arrivals]
    puts $summary [format "  clock %-8s partition clock pins %d at %.1f to %.1f" $::env(CLOCK_PORT) \
        [llength $partition_arrivals] [lindex $partition_arrivals 0] [lindex $partition_arrivals end]]
}

with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $summary [format "  slew, capacitance and fanout: %d pins over their limit" \
    [regexp -all -line {\(VIOLATED\)$} $text]]
close $summary

# ==================================================================
# Worst paths
# ==================================================================

report_checks -path_delay $::env(PATH_DELAY) -group_path_count $::env(PATH_COUNT) -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(OUTPUT_PATHS)

# ==================================================================
# Port groups
# ==================================================================

# Port budgets count from the register nearest the mean clock arrival.
# That register's early and late arrival, with each port group's worst
# slack, lets a timing view be judged against this layout.
if {[info exists ::env(OUTPUT_PORTS)]} {
    source [file dirname [info script]]/handoff_ports.tcl
    set ports_report [open $::env(OUTPUT_PORTS) w]
    puts $ports_report "# $title"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        if {![dict exists $words -reference_pin]} {
            puts $ports_report [format "reference %-8s none" $name]
            continue
        }
        set pin [dict get $words -reference_pin]
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp "\\($name \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
            error "handoff timing: no rising arrival of $name at [get_full_name $pin]"
        }
        puts $ports_report [format "reference %-8s %9.3f %9.3f %s" $name $early $late [get_full_name $pin]]
    }
    write_group_slacks $ports_report
    close $ports_report
}
