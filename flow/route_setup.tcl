# ------------------------------------------------------------------
# route_setup.tcl
# Timing corners and constraints from the clock tree on
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ==================================================================
# Corners
# ==================================================================

# Every corner gets the memories' typical views, which carry their
# derate in the SDC. The platform's release of each library is the
# oldest of its files.
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set corner_tag [dict get {slow SS fast FF typical TT} $corner]
    foreach flavor {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner \
                [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Settings for every stage
# ==================================================================

# Clock wires are priced as M5, where the tree is routed, in place of
# the platform's 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* ICG*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Settings of the layout tool itself
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# ==================================================================
# Constraints
# ==================================================================

# Port budgets count from the mean arrival of the built tree, so the
# SDC is read again whenever the tree or its wires change.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    foreach port $::env(LAYOUT_FREE_PORTS) {
        unset_case_analysis [get_ports $port]
        set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -max $::env(LAYOUT_FREE_DELAY) [get_ports $port]
        set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -min 0 [get_ports $port]
    }
}

# Before the tree the clock port drives the registers directly.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        set ::clock_tree_built 0
    }
}
read_constraints

# ==================================================================
# Reports
# ==================================================================

# Insertion and skew at the registers of the main clock, from the mean
# of early and late arrival, with memories and clock gates left out.
# Slew is the largest at any pin of the clock network.
proc report_clock_tree {file} {
    global block
    set clock $::env(CLOCK_PORT)
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        lappend registers $pin
    }
    set network {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![sta::is_clock [sta::find_pin [$driver getName]]]} continue
        foreach iterm [$net getITerms] {
            lappend network [sta::find_pin [$iterm getName]]
        }
    }
    set out [open $file a]
    foreach corner $::corners {
        set latencies {}
        foreach pin $registers {
            with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $report -> early late]} {
                lappend latencies [expr {($early + $late) / 2}]
            }
        }
        set latencies [lsort -real $latencies]
        set slew 0.0
        foreach pin $network {
            with_output_to_variable report [list report_slews -corner $corner -digits 3 $pin]
            foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $report] {
                if {[string is double $value] && $value > $slew} {
                    set slew $value
                }
            }
        }
        puts $out [format "clock %s corner %s: %d registers, insertion %.1f to %.1f, skew %.1f, slew %.1f" \
            $clock $corner [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
            [expr {[lindex $latencies end] - [lindex $latencies 0]}] $slew]
    }
    close $out
}

# Slack, clock insertion and skew at each corner
proc report_stage {name} {
    set report_dir $::env(REPORT_DIR)
    file mkdir $report_dir
    set file $report_dir/${name}_timing.rpt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach corner $::corners {
        report_clock_latency -corner $corner >> $file
        report_clock_skew -corner $corner >> $file
    }
    report_clock_tree $file
    report_checks -path_delay max -corner [lindex $::corners 0] -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > $report_dir/${name}_setup_paths.rpt
    report_checks -path_delay min -corner [lindex $::corners end] -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > $report_dir/${name}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
    report_design_area > $report_dir/${name}_area.rpt
}
