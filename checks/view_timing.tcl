# ------------------------------------------------------------------
# view_timing.tcl
# Timing view of the top timed as one instance
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set name     "view timing/$mode/$corner"

# ==================================================================
# Libraries of one corner and the view
# ==================================================================

# The cells give the SDC's drivers.
define_corners $corner
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
read_liberty $::env(VIEW_LIB)

set view_cells [get_lib_cells -quiet */$::env(VIEW_CELL)]
if {[llength $view_cells] != 1} {
    puts "FAIL  $name: [llength $view_cells] cells named $::env(VIEW_CELL) in the libraries"
    exit 1
}
set view_cell [lindex $view_cells 0]

# ==================================================================
# Netlist of one instance
# ==================================================================

# Every pin of the view becomes a port of the same name, so that the
# top's SDC applies unchanged.
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $view_cell] {
    set pin_name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin_name -> base index]} {
        if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
            dict set widths $base $index
        }
    } else {
        set base $pin_name
        dict set widths $base -1
    }
    dict set directions $base [get_property $pin direction]
}

set netlist [open $::env(WRAPPER) w]
puts $netlist "module view_check ([join [dict keys $widths] {, }]);"
dict for {base high} $widths {
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    puts $netlist "  [dict get $directions $base] $range$base;"
}
puts $netlist "  $::env(VIEW_CELL) u_view ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $::env(WRAPPER)
link_design view_check

# ==================================================================
# Top budgets
# ==================================================================

# The top's SDC counts every port budget from the register nearest the
# mean clock arrival, which an instance of the view cannot name. Each
# budget is moved by that register's arrival in the routed top, as the
# timer reads it there: late for input maximum and output minimum,
# early for input minimum and output maximum.
set top_ports [open $::env(TOP_PORTS)]
set top_lines [split [read $top_ports] "\n"]
close $top_ports

set references [dict create]
set top_slacks [dict create]
foreach line $top_lines {
    if {[regexp {^reference\s+(\S+)\s+([0-9.-]+)\s+([0-9.-]+)} $line -> clock early late]} {
        dict set references $clock [list $early $late]
    } elseif {[regexp {^slack\s+(\S+)\s+(setup|hold)\s+([0-9.-]+)\s+([0-9.-]+)\s+(clocked|bounded)\s} $line -> group check with without kind]} {
        dict set top_slacks $group $check [list $with $without $kind]
    } elseif {[regexp {^slack\s+(\S+)\s+(setup|hold)\s+none$} $line -> group check]} {
        dict set top_slacks $group $check none
    } elseif {$line ne "" && ![string match "#*" $line] && ![regexp {^reference\s+\S+\s+none$} $line]} {
        puts "FAIL  $name: unread line of $::env(TOP_PORTS): $line"
        exit 1
    }
}
if {[dict size $top_slacks] == 0} {
    puts "FAIL  $name: no port groups in $::env(TOP_PORTS)"
    exit 1
}

rename set_input_delay view_set_input_delay
rename set_output_delay view_set_output_delay

proc shifted_delay {command sides arguments} {
    set clock ""
    set delay_at -1
    set given {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock         { set clock [get_name [get_clocks [lindex $arguments [incr i]]]] }
            -reference_pin { incr i }
            -max - -min    { lappend given [string range $word 1 end] }
            default {
                if {$delay_at < 0 && [string is double -strict $word]} {
                    set delay_at $i
                }
            }
        }
    }
    if {$clock eq "" || $delay_at < 0 || ![dict exists $::references $clock]} {
        return [$command {*}$arguments]
    }
    if {$given eq {}} {
        set given {max min}
    }
    lassign [dict get $::references $clock] early late
    foreach side $given {
        set offset [expr {[dict get $sides $side] eq "late" ? $late : $early}]
        set words [list -$side]
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            if {$i == $delay_at} {
                lappend words [expr {$word + ($command eq "view_set_input_delay" ? $offset : -$offset)}]
            } elseif {$word ni {-max -min}} {
                lappend words $word
            }
        }
        $command {*}$words
    }
}
proc set_input_delay {args} {
    shifted_delay view_set_input_delay {max late min early} $args
}
proc set_output_delay {args} {
    shifted_delay view_set_output_delay {max early min late} $args
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The view's setup and hold values were derated when it was written,
# and its delays were not, so the SDC's derates apply to the delays alone.
foreach side {-early -late} {
    set_timing_derate -cell_check $side 1.0 $view_cell
}

# ==================================================================
# Comparison with the top
# ==================================================================

source $::env(PORT_GROUPS)
set tolerance [dict create clocked $::env(TOLERANCE) bounded $::env(BOUNDED_TOLERANCE)]
set failed 0
set view_slacks [dict create]
dict for {group ports} [port_groups] {
    foreach {check path_delay} {setup max hold min} {
        dict set view_slacks $group $check [lindex [group_worst $ports $path_delay] 0]
    }
}

set report [open $::env(OUTPUT_REPORT) w]
puts $report "# $name: $::env(VIEW_LIB) against $::env(TOP_PORTS)"
puts $report "# tolerance $::env(TOLERANCE) ps, $::env(BOUNDED_TOLERANCE) ps where maximum delays bound the group"
puts $report [format "# %-8s %-5s %10s %10s %12s %11s  %s" group check view top "top as view" difference kind]
dict for {group checks} $top_slacks {
    dict for {check figures} $checks {
        set label "$name/$group/$check"
        if {![dict exists $view_slacks $group $check]} {
            puts "FAIL  $label: no such port group in the view"
            set failed 1
            continue
        }
        set view [dict get $view_slacks $group $check]
        if {$figures eq "none" && $view eq ""} {
            puts $report [format "  %-8s %-5s %10s %10s %12s" $group $check none none none]
            continue
        }
        if {$figures eq "none" || $view eq ""} {
            puts "FAIL  $label: the [expr {$view eq "" ? "view" : "top"}] has no constrained path"
            set failed 1
            continue
        }
        lassign $figures top bare kind
        set difference [expr {$view - $bare}]
        set allowed [dict get $tolerance $kind]
        puts $report [format "  %-8s %-5s %10.2f %10.2f %12.2f %+11.2f  %s" $group $check $view $top $bare $difference $kind]
        if {abs($difference) > $allowed} {
            puts [format "FAIL  %s: view %.1f ps, top %.1f ps in the view's terms, %+.1f ps apart" \
                $label $view $bare $difference]
            set failed 1
        }
    }
}
dict for {group checks} $view_slacks {
    if {![dict exists $top_slacks $group]} {
        puts "FAIL  $name/$group: a port group of the view that the top lacks"
        set failed 1
    }
}

if {$failed} {
    close $report
    exit 1
}
set verdict "pass  $name: [dict size $top_slacks] port groups within tolerance of the top"
puts $report $verdict
close $report
puts $verdict
