# ------------------------------------------------------------------
# clock_tree.tcl
# Core clock insertion and skew at one corner
# ------------------------------------------------------------------

source [file dirname [info script]]/load_level.tcl

set clock         $::env(CLOCK_PORT)
set insertion_max $::env(INSERTION_LIMIT)
set skew_max      $::env(SKEW_LIMIT)

# ==================================================================
# Arrival at every register
# ==================================================================

# Each register's latency is the midpoint of its early and late
# arrival, as in the flow's reports. Memories and clock gates are not
# registers, and the memories are listed apart.
set latencies {}
set memories {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts "FAIL  clock/$corner: no arrival at [get_full_name $pin]"
        exit 1
    }
    set latency [expr {($early + $late) / 2}]
    if {[get_property $cell ref_name] in $::env(MACROS)} {
        lappend memories [list $latency [get_full_name $pin]]
        continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
        continue
    }
    lappend latencies [list $latency [get_full_name $pin]]
}

if {[llength $latencies] == 0} {
    puts "FAIL  clock/$corner: no register on $clock"
    exit 1
}

# ==================================================================
# Judgement
# ==================================================================

set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]

foreach memory [lsort -real -index 0 $memories] {
    lassign $memory latency pin
    puts [format "note  clock/%s: memory %s at %.1f ps, not judged" $corner $pin $latency]
}
puts [format "note  clock/%s: earliest %s at %.1f ps, latest %s at %.1f ps" \
    $corner $earliest_pin $earliest $latest_pin $latest]

set failed 0
set line [format "insertion/%s: %d registers, %.1f to %.1f ps from %s (limit %s)" \
    $corner [llength $latencies] $earliest $latest $clock $insertion_max]
if {$latest > $insertion_max} {
    puts "FAIL  $line"
    set failed 1
} else {
    puts "pass  $line"
}
set line [format "skew/%s: %.1f ps (limit %s)" $corner $skew $skew_max]
if {$skew > $skew_max} {
    puts "FAIL  $line"
    set failed 1
} else {
    puts "pass  $line"
}
# ==================================================================
# Each partition copy from its own clock pin
# ==================================================================

if {[llength $partition_instances] > 0} {
    set copy_insertion_max $::env(PARTITION_INSERTION_LIMIT)
    set copy_skew_max      $::env(PARTITION_SKEW_LIMIT)
    foreach instance $partition_instances {
        set pin [get_pins $instance/$clock]
        set start [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set inside {}
        foreach entry $latencies {
            if {[string match "$instance/*" [lindex $entry 1]]} {
                lappend inside [expr {[lindex $entry 0] - $start}]
            }
        }
        if {[llength $inside] == 0} {
            puts "FAIL  insertion/$corner/$instance: no register"
            set failed 1
            continue
        }
        set inside [lsort -real $inside]
        set copy_skew [expr {[lindex $inside end] - [lindex $inside 0]}]
        set line [format "insertion/%s/%s: %d registers, %.1f to %.1f ps from its %s pin at %.1f ps, skew %.1f ps (limits %s and %s)" \
            $corner $instance [llength $inside] [lindex $inside 0] [lindex $inside end] $clock $start $copy_skew \
            $copy_insertion_max $copy_skew_max]
        if {[lindex $inside end] > $copy_insertion_max || $copy_skew > $copy_skew_max} {
            puts "FAIL  $line"
            set failed 1
        } else {
            puts "pass  $line"
        }
    }
}

exit $failed
