# ------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across the hierarchy at one corner
# ------------------------------------------------------------------

source [file dirname [info script]]/load_level.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ==================================================================
# Setup and hold
# ==================================================================

set failed 0
foreach {check delay} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 2]
    set slack ""
    regexp {worst slack \S+ (\S+)} $text -> slack
    with_output_to_variable text [list report_tns -$delay -digits 2]
    set tns ""
    regexp {tns \S+ (\S+)} $text -> tns

    set name ${check}_${corner}_$reference
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $report_dir/${name}_paths.rpt
    report_check_types -violators -${delay}_delay > $report_dir/${name}_violators.rpt

    set label "$check/func/$corner/$reference"
    if {![string is double -strict $slack] || ![string is double -strict $tns]} {
        puts "FAIL  $label: no slack reported"
        set failed 1
        continue
    }
    set line [format "%s: worst slack %s ps, total negative %s ps, %d partition copies" \
        $label $slack $tns [llength $partition_instances]]
    if {$slack < 0} {
        puts "FAIL  $line"
        set failed 1
    } else {
        puts "pass  $line"
    }
}

# ==================================================================
# Crossing inputs
# ==================================================================

# Worst setup and hold slack over the inputs alone, ignoring paths that
# no register captures
proc input_slacks {ports} {
    set worst_setup ""
    set worst_hold ""
    foreach port [get_ports $ports] {
        set hold [get_property $port slack_min]
        set setup [get_property $port slack_max]
        if {[string is double -strict $hold] && abs($hold) < 1e6 && ($worst_hold eq "" || $hold < $worst_hold)} {
            set worst_hold $hold
        }
        if {[string is double -strict $setup] && abs($setup) < 1e6 && ($worst_setup eq "" || $setup < $worst_setup)} {
            set worst_setup $setup
        }
    }
    return [list $worst_setup $worst_hold]
}

if {[info exists ::env(CAPTURE_PORTS)]} {
    set ports $::env(CAPTURE_PORTS)
    lassign [input_slacks $ports] setup hold
    if {$setup eq "" || $hold eq ""} {
        puts "FAIL  inputs/$corner/$reference: no timed path from $ports"
        set failed 1
    } else {
        puts [format "info  inputs/%s/%s: %s worst setup slack %.1f ps, hold slack %.1f ps" \
            $corner $reference $ports $setup $hold]
    }
}

# With the top's reference, the inputs' budgets are set again with a
# least delay of 0, and the window over which the block outside may
# launch runs from the hold slack before the reference to the setup
# slack after it. It must open at least WINDOW_EARLY ps before.
# An SDC without budget references counts from the clock's edge.
if {$reference eq "top" && [info exists ::env(CAPTURE_PORTS)]} {
    set clock $::env(CAPTURE_CLOCK)
    if {![info exists ::budget_reference($clock)]} {
        set ::budget_reference($clock) [list -clock $clock]
        set ::budget_mean($clock) 0.0
    }
    set inputs [get_ports $::env(CAPTURE_PORTS)]
    set_input_delay {*}$::budget_reference($clock) -max $::env(CAPTURE_MAX_DELAY) $inputs
    set_input_delay {*}$::budget_reference($clock) -min 0 $inputs
    lassign [input_slacks $::env(CAPTURE_PORTS)] late early
    if {$early eq "" || $late eq ""} {
        puts "FAIL  window/$corner: no timed path from $::env(CAPTURE_PORTS)"
        set failed 1
    } else {
        set line [format "window/%s: %s may launch from %.1f ps before to %.1f ps after the reference at %.1f ps (at least %s ps before)" \
            $corner $::env(CAPTURE_PORTS) $early $late $::budget_mean($clock) $::env(WINDOW_EARLY)]
        if {$early < $::env(WINDOW_EARLY) || $late < 0} {
            puts "FAIL  $line"
            set failed 1
        } else {
            puts "pass  $line"
        }
    }
}

exit $failed
