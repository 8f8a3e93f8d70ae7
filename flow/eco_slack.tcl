# ------------------------------------------------------------------
# eco_slack.tcl
# Slack of the paths that the ECOs change
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints

# ==================================================================
# Path groups
# ==================================================================

# Registers by name: the open train, the stage 6 pieces that feed it,
# and the bin index after the decoders.
proc registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

set loop_registers [registers {u_train_tracker.*}]
set piece_registers [registers {
    u_gap_measure.first_valid* u_gap_measure.first_joins* u_gap_measure.break_later* u_gap_measure.close_end*
    u_gap_measure.prefix_* u_gap_measure.tail_*
}]
set bin_registers [registers {u_gap_histogram.bin_index*}]

set groups [list \
    "train-state loop"     $loop_registers $loop_registers \
    "stage 6 train pieces" {}              $piece_registers \
    "deviation to bin"     {}              $bin_registers]

# ==================================================================
# Report
# ==================================================================

set period [get_property [get_clocks $::env(CLOCK_PORT)] period]
set out [open $::env(SLACK_FILE) w]
foreach {label from to} $groups {
    set arguments [list -path_delay max -to $to]
    if {$from ne {}} {
        lappend arguments -from $from
    }
    set path [lindex [find_timing_paths {*}$arguments] 0]
    if {$path eq ""} {
        error "eco slack: no path for $label"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    puts $out [format "%-6s %-22s setup slack %7.1f ps (%.1f%% of the period)  %s -> %s" \
        $::env(SLACK_LABEL) $label $slack [expr {100.0 * $slack / $period}] $start $end]
}
close $out

# ==================================================================
# Arrivals for the patch
# ==================================================================

# The latest arrival and the setup slack at the driver of each net,
# which the patch weighs against copies of its gates
proc arrival_line {pin name} {
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        set slack 1e6
    }
    return [format "%s %.1f %.1f" $name $late $slack]
}

if {[info exists ::env(ARRIVAL_FILE)]} {
    set out [open $::env(ARRIVAL_FILE) w]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            puts $out [arrival_line [sta::find_pin [$iterm getName]] [$net getName]]
        }
    }
    foreach port [all_inputs] {
        puts $out [arrival_line $port [get_full_name $port]]
    }
    close $out
}
