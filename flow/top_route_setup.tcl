# ------------------------------------------------------------------
# top_route_setup.tcl
# Top corners, partition views and clock reports
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

# Each partition view was written in a session of its own corner, so
# each corner reads its own.
foreach corner $corners {
    foreach partition $::env(PARTITIONS) {
        read_liberty -corner $corner $::env(PARTITION_DIR)/${partition}_$corner.lib
    }
}

# ==================================================================
# Clock arrivals
# ==================================================================

# Mean of early and late rising arrival of the main clock at a pin
proc clock_arrival {pin corner} {
    set clock $::env(CLOCK_PORT)
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $report -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc clock_slew {pin corner} {
    with_output_to_variable report [list report_slews -corner $corner -digits 3 $pin]
    set slew 0.0
    foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $report] {
        if {[string is double $value] && $value > $slew} {
            set slew $value
        }
    }
    return $slew
}

# The first quoted list of a Liberty attribute after a marker
proc quoted_after {text marker attribute} {
    set start [string first "$attribute\(\"" $text [string first $marker $text]]
    set start [expr {$start + [string length $attribute] + 2}]
    return [string range $text $start [expr {[string first "\"" $text $start] - 1}]]
}

# Internal insertion of a partition at one corner, as its view gives
# it at the pin's slew: earliest and latest clock pin inside, with the
# SDC's 5% derates taken out again, and the mean of the two.
proc partition_insertion {partition corner slew} {
    set file [open $::env(PARTITION_DIR)/${partition}_$corner.lib]
    set text [read $file]
    close $file
    set index [split [quoted_after $text "lu_table_template(template_2)" index_1] ,]
    set result {}
    foreach type {min_clock_tree_path max_clock_tree_path} derate {0.95 1.05} {
        set values [split [quoted_after $text "timing_type : $type;" values] ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set low [lindex $index [expr {$i - 1}]]
            set high [lindex $index $i]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
                break
            }
        }
        lappend result [expr {$value / $derate}]
    }
    lassign $result earliest latest
    return [list $earliest $latest [expr {($earliest + $latest) / 2}]]
}

# Partition clock pins of the main clock, and the top's own register
# clock pins behind the tree, gates included
proc partition_clock_pins {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] ni $::env(PARTITIONS)} continue
        lappend pins [$inst findITerm $::env(CLOCK_PORT)]
    }
    return $pins
}

proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -rise_clock $::env(CLOCK_PORT) -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        lappend pins $pin
    }
    return $pins
}

# Insertion from the clock pin to the partition clock pins, to the
# partitions' clock pins inside by their views, and to the top's own
# registers, with the skew over all of them
proc report_top_clock {file} {
    set out [open $file a]
    set registers [top_register_pins]
    foreach corner $::corners {
        set pins {}
        set inside {}
        set means {}
        foreach iterm [partition_clock_pins] {
            set pin [sta::find_pin [$iterm getName]]
            set arrival [clock_arrival $pin $corner]
            lappend pins $arrival
            set partition [[[$iterm getInst] getMaster] getName]
            lassign [partition_insertion $partition $corner [clock_slew $pin $corner]] earliest latest mean
            lappend inside [expr {$arrival + $earliest}] [expr {$arrival + $latest}]
            lappend means [expr {$arrival + $mean}]
        }
        set top {}
        foreach pin $registers {
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend top $arrival
            }
        }
        set pins [lsort -real $pins]
        set inside [lsort -real $inside]
        set top [lsort -real $top]
        set all [lsort -real [concat $inside $top]]
        puts $out [format "top clock corner %s: partition pins %.1f to %.1f (window %.1f)" \
            $corner [lindex $pins 0] [lindex $pins end] [expr {[lindex $pins end] - [lindex $pins 0]}]]
        puts $out [format "top clock corner %s: inside partitions %.1f to %.1f (mean %.1f), top registers %d at %.1f to %.1f (mean %.1f)" \
            $corner [lindex $inside 0] [lindex $inside end] [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
            [llength $top] [lindex $top 0] [lindex $top end] [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]]
        puts $out [format "top clock corner %s: insertion up to %.1f, skew over the hierarchy %.1f" \
            $corner [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
    }
    close $out
}

# ==================================================================
# Constraints of the top
# ==================================================================

# The scan and test enables are free in layout and timed against the
# core clock there, which also bounds them into the register clock's
# flops by the crossing limit, from the far west pins. They are held
# in functional mode and steady in scan mode, so that bound is
# dropped for setup in layout alone.
proc read_top_constraints {} {
    read_constraints
    set_false_path -setup -from [get_ports $::env(LAYOUT_FREE_PORTS)] -to [get_clocks reg_clk]
}
read_top_constraints
