# ------------------------------------------------------------------
# eco_spare_check.tcl
# Transition, fanout and slack of reconnected nets
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints

set handle [open $::env(TOUCHED_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

# Greatest slew at any pin of a net in one corner
proc worst_slew {net corner} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        with_output_to_variable text [list report_slews -corner $corner -digits 1 [sta::find_pin [$iterm getName]]]
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# Worst slack of the paths through a pin, or none
proc path_slack {pin delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pin -scenes $corner] 0]
    if {$path eq ""} {
        return "-"
    }
    return [format "%.1f" [get_property $path slack]]
}

# ==================================================================
# Reconnected nets
# ==================================================================

set slow [lindex $::corners 0]
set fast [lindex $::corners end]
set faults 0
set out [open $::env(CHECK_FILE) w]
puts $out [format "%-24s %-34s %5s %8s %9s %9s %10s %10s" net driver loads "wire um" "slew $slow" \
    "slew $fast" "setup $slow" "hold $fast"]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco spare check: no net $name"
    }
    set driver [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ($driver eq "NULL" ? 0 : 1)}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    if {$driver eq "NULL"} {
        puts $out [format "%-24s %-34s %5d %8.1f" $name "(none)" $loads $length]
        continue
    }
    set source "[$driver getName] ([[[$driver getInst] getMaster] getName])"
    set pin [sta::find_pin [$driver getName]]
    set setup [path_slack $pin max $slow]
    set hold [path_slack $pin min $fast]
    set slew_slow [worst_slew $net $slow]
    puts $out [format "%-24s %-34s %5d %8.1f %9.1f %9.1f %10s %10s" $name $source $loads $length \
        $slew_slow [worst_slew $net $fast] $setup $hold]
    with_output_to_variable text [list report_check_types -max_slew -max_fanout -max_capacitance -violators -net $net]
    if {[string trim $text] ne ""} {
        puts $out $text
        incr faults
    }
    foreach slack [list $setup $hold] {
        if {$slack ne "-" && $slack < 0} {
            incr faults
        }
    }
}

# ==================================================================
# Whole partition
# ==================================================================

puts $out ""
with_output_to_variable text {report_worst_slack -max -digits 1}
puts $out [string trim $text]
with_output_to_variable text {report_worst_slack -min -digits 1}
puts $out [string trim $text]
with_output_to_variable text {report_check_types -max_slew -max_fanout -max_capacitance -violators}
if {[string trim $text] ne ""} {
    puts $out $text
    incr faults
}
puts $out [expr {$faults ? "FAIL: $faults faults of transition, fanout, load or slack" \
    : "pass: no fault of transition, fanout, load or slack"}]
close $out
if {$faults} {
    error "eco spare check: $faults faults, see $::env(CHECK_FILE)"
}
