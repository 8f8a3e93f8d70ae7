# ------------------------------------------------------------------
# clock_slew.tcl
# Slew on the clock network against the SDC's limit
# ------------------------------------------------------------------

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# ==================================================================
# Limit
# ==================================================================

# Only a set_max_transition with -clock_path limits the tree. The
# value is the first number after the command, in the SDC's units.
set handle [open $::env(CHECK_SDC)]
set text [read $handle]
close $handle
set limit ""
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} continue
    foreach word [lrange $line 1 end] {
        if {[string is double -strict $word]} {
            if {$limit eq "" || $word < $limit} {
                set limit $word
            }
            break
        }
    }
}
if {$limit eq ""} {
    puts "FAIL  clock slew/$mode/$corner: $::env(CHECK_SDC) sets no set_max_transition -clock_path"
    exit 1
}

source [file dirname [info script]]/load_level.tcl

# ==================================================================
# Slew at every pin of the clock network
# ==================================================================

# Buffers, gates, muxes and register clock pins all sit on clock nets.
set pins 0
set over 0
set worst 0.0
set worst_pin ""
set clock_pins [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        dict set clock_pins [get_full_name $pin] 1
        set slew [get_property $pin slew_max]
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
}

# ==================================================================
# Slew on data nets, for the record
# ==================================================================

# Sign-off holds data pins to their limits. The worst is printed here
# beside the clock's, at the same corner and mode.
set data_pins 0
set data_worst 0.0
set data_worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [dict exists $clock_pins [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    incr data_pins
    if {$slew > $data_worst} {
        set data_worst $slew
        set data_worst_pin [get_full_name $pin]
    }
}
puts [format "info  data slew/%s/%s: %d pins, worst %.1f ps at %s" $mode $corner $data_pins $data_worst $data_worst_pin]

if {$pins == 0} {
    puts "FAIL  clock slew/$mode/$corner: no pin on the clock network"
    exit 1
}
set line [format "clock slew/%s/%s: %d pins, worst %.1f ps at %s, %d over %s ps" \
    $mode $corner $pins $worst $worst_pin $over $limit]
if {$over > 0} {
    puts "FAIL  $line"
    exit 1
}
puts "pass  $line"
