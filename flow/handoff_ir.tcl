# ------------------------------------------------------------------
# handoff_ir.tcl
# Static IR drop of each rail of a routed level
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(IR_CORNER)

# ==================================================================
# Libraries and design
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
set design [$block getName]
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of a grid that uses them. They take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set report_dir $::env(HANDOFF_REPORT_DIR)
set summary [open $::env(OUTPUT_SUMMARY) w]
puts $summary "$design $::env(REVISION), static IR drop at $corner"

# ==================================================================
# Workload activity
# ==================================================================

# Every net of a scope of the simulator's SAIF, with its toggle count
# and its time high, in ps. The dump names the nets of the netlist.
proc read_activity {file} {
    set handle [open $file]
    set path {}
    set kinds {}
    set scopes [dict create]
    set unit 1.0
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> number scale]} {
            set unit [expr {$number * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $scale]}]
        } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)} $line -> duration]} {
            set ::activity_duration [expr {$duration * $unit}]
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend path [string map {\\ {}} $name]
            lappend kinds instance
        } elseif {$line eq "(NET" || $line eq "(PORT"} {
            lappend kinds list
        } elseif {[regexp {^\((\S+)\s+\(T0\s+[0-9]+\)\s+\(T1\s+([0-9]+)\).*\(TC\s+([0-9]+)\)\)$} $line -> net high toggles]} {
            dict lappend scopes [join $path /] [string map {\\ {}} $net] $toggles [expr {$high * $unit}]
        } elseif {$line eq ")"} {
            if {[lindex $kinds end] eq "instance"} {
                set path [lrange $path 0 end-1]
            }
            set kinds [lrange $kinds 0 end-1]
        }
    }
    close $handle
    if {![info exists ::activity_duration] || [dict size $scopes] == 0} {
        error "handoff ir: no activity in $file"
    }
    return $scopes
}

# Each net's toggle rate and duty go to every pin on it. Returns the
# number of nets of the scope that the design has.
proc annotate {nets} {
    set found 0
    foreach {name toggles high} $nets {
        set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
        if {$net eq ""} continue
        incr found
        set pins [get_pins -quiet -of_objects $net]
        if {$pins eq ""} continue
        set_power_activity -pins $pins -density [expr {$toggles / $::activity_duration}] \
            -duty [expr {min(1.0, $high / $::activity_duration)}]
    }
    return $found
}

proc total_power_mw {} {
    with_output_to_variable text {report_power -corner $::corner -digits 6}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.e+-]+)} $text -> watts]} {
        error "handoff ir: no total in the power report"
    }
    return [expr {$watts * 1e3}]
}

proc annotated_share {} {
    with_output_to_variable text {report_activity_annotation}
    set counts [regexp -all -inline -line {^(\S+)\s+([0-9]+)$} $text]
    set annotated 0
    set all 0
    foreach {match source count} $counts {
        incr all $count
        if {$source ne "unannotated"} {
            incr annotated $count
        }
    }
    return [expr {$all ? 100.0 * $annotated / $all : 0.0}]
}

# ==================================================================
# Power and drop under each activity
# ==================================================================

# Each memory or partition draws its locked power on top of the power
# of its Liberty view. A partition's view holds no power, so under the
# workload each copy draws what its own level computed for it.
set partition_power [dict create]
if {[info exists ::env(PARTITION_POWER)] && $::env(PARTITION_POWER) ne ""} {
    set handle [open $::env(PARTITION_POWER)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^copy\s+(\S+)\s+([0-9.]+)} $line -> copy milliwatts]} {
            dict set partition_power $copy $milliwatts
        }
    }
    close $handle
}

proc draw_locked_power {activity} {
    global summary
    foreach {master locked_mw} $::env(MACRO_POWER_MW) {
        set drawn {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set name [$inst getName]
            if {$activity eq "workload" && [dict size $::partition_power] > 0 && [[$inst getMaster] isBlock]
                && $master in $::env(PARTITIONS)} {
                if {![dict exists $::partition_power $name]} {
                    error "handoff ir: no workload power of partition $name in $::env(PARTITION_POWER)"
                }
                set milliwatts [dict get $::partition_power $name]
                set locked "the partition's own workload power"
            } else {
                with_output_to_variable text [list report_power -instances [get_cells $name] -corner $::corner -digits 6]
                set liberty_w 0.0
                regexp {([0-9.e+-]+)\s+\S+$} [string trim $text] -> liberty_w
                set milliwatts [expr {$liberty_w * 1e3 + $locked_mw}]
                set locked "$locked_mw mW locked"
            }
            set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}] -corner $::corner
            lappend drawn $milliwatts
        }
        if {[llength $drawn] == 0} {
            error "handoff ir: no instance of $master for its locked power"
        }
        set drawn [lsort -real $drawn]
        puts $summary [format "  %-8s %-18s %d drawing %.2f to %.2f mW, with %s" $activity \
            $master [llength $drawn] [lindex $drawn 0] [lindex $drawn end] $locked]
    }
}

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

proc rail_drop {net suffix} {
    if {$::env(BUMP_SOURCES) eq ""} {
        set feed "its top straps"
        set options {-source_type STRAPS}
    } else {
        lassign [bump_sources $net] count vsrc_name
        set feed "$count bump points"
        set options [list -vsrc $vsrc_name]
    }
    set report_name $::env(HANDOFF_REPORT_DIR)/ir_$net$suffix
    with_output_to_variable text [list analyze_power_grid -net $net -corner $::corner {*}$options \
        -error_file $report_name.errors -voltage_file $report_name.csv]
    set out [open $report_name.rpt w]
    puts $out $text
    close $out
    if {![regexp {Worstcase IR drop:\s*([0-9.e+-]+)} $text -> drop_v]
        || ![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> percent]
        || ![regexp {Average IR drop\s*:\s*([0-9.e+-]+)} $text -> average_v]} {
        error "handoff ir: no drop of $net in the analysis"
    }
    return [list $feed [expr {$drop_v * 1e3}] $percent [expr {$average_v * 1e3}]]
}

set rails {VDD VSS}
set drops [dict create]

# Default activity of the timer
draw_locked_power default
report_power -corner $corner > $report_dir/power_${corner}_default.rpt
set default_mw [total_power_mw]
foreach net $rails {
    dict set drops default $net [rail_drop $net _default]
}

set scopes [read_activity $::env(ACTIVITY_FILE)]
set scope $::env(ACTIVITY_SCOPE)

# A partition is annotated from each of its copies in the top's run,
# and the copy that draws most feeds its drop. Its copies are the
# scopes below the top's whose nets the partition holds.
set copies [dict create]
if {[string match */* $scope] && [file tail $scope] eq "*"} {
    set parent [file dirname $scope]
    set net_count [llength [get_nets *]]
    dict for {path nets} $scopes {
        if {[file dirname $path] ne $parent} continue
        set found [annotate $nets]
        if {$found < 0.9 * $net_count} continue
        dict set copies [file tail $path] [list $path $found [total_power_mw]]
    }
    if {[dict size $copies] == 0} {
        error "handoff ir: no copy of $design below $parent in $::env(ACTIVITY_FILE)"
    }
    set busiest [lindex [lsort -real -index {1 2} -stride 2 $copies] end-1]
    set scope [lindex [dict get $copies $busiest] 0]
} elseif {![dict exists $scopes $scope]} {
    error "handoff ir: no scope $scope in $::env(ACTIVITY_FILE)"
}

# Workload activity of the simulator
set found [annotate [dict get $scopes $scope]]
set share [annotated_share]
if {$share < $::env(ACTIVITY_MIN_PCT)} {
    puts [format "FAIL  handoff ir/%s: the workload gives %.1f%% of the pins their activity, less than %s%%" \
        $design $share $::env(ACTIVITY_MIN_PCT)]
    exit 1
}
draw_locked_power workload
report_power -corner $corner > $report_dir/power_$corner.rpt
set workload_mw [total_power_mw]
foreach net $rails {
    dict set drops workload $net [rail_drop $net {}]
}

# ==================================================================
# Summary
# ==================================================================

puts $summary [format "  activity of %s over %.1f us: %d nets, %.1f%% of pins annotated" \
    $scope [expr {$::activity_duration * 1e-6}] $found $share]
puts $summary [format "  power of the cells and memories at %s: %.2f mW workload, %.2f mW default" \
    $corner $workload_mw $default_mw]
puts $summary [format "  %-4s %-18s %-28s %-28s %s" rail "fed at" "worst, workload" "worst, default activity" limit]
foreach net $rails {
    set cells {}
    foreach activity {workload default} {
        lassign [dict get $drops $activity $net] feed drop_mv percent average_mv
        lappend cells [format "%5.2f mV %5.2f%% (mean %.2f)" $drop_mv $percent $average_mv]
    }
    puts $summary [format "  %-4s %-18s %-28s %-28s %s%%" $net $feed {*}$cells $::env(IR_LIMIT)]
}
if {[dict size $copies] > 0} {
    puts $summary "  workload power of the cells and memory views of each copy, the busiest feeding the drop:"
    dict for {copy figures} $copies {
        puts $summary [format "    %-10s %.2f mW" $copy [lindex $figures 2]]
    }
}
close $summary

# Each copy's workload power, with the locked power of its memories,
# for the level above
if {[info exists ::env(OUTPUT_POWER)]} {
    set locked 0.0
    foreach {master locked_mw} $::env(MACRO_POWER_MW) {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                set locked [expr {$locked + $locked_mw}]
            }
        }
    }
    set out [open $::env(OUTPUT_POWER) w]
    dict for {copy figures} $copies {
        puts $out [format "copy %s %.3f" $copy [expr {[lindex $figures 2] + $locked}]]
    }
    close $out
}
