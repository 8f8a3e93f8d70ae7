# ------------------------------------------------------------------
# load_level.tcl
# Final netlists, parasitics and constraints at one corner
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set corner   $::env(CHECK_CORNER)

# ==================================================================
# Libraries
# ==================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}

# The platform's release of each library is the oldest of its files.
# The memories have a typical view only, derated in the SDC.
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# ==================================================================
# Design
# ==================================================================

# A partition's netlist defines its module, so the top links through
# it. The hierarchy is kept, so that each copy's parasitics can be
# read below its instance.
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TOP)

# Linking names every copy after the first as a module of its own
# (gap_port_u_port1 and so on).
set partition_instances {}
if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
    foreach cell [get_cells *] {
        set module [get_property $cell ref_name]
        if {![get_property $cell is_hierarchical] || [string first / [get_full_name $cell]] >= 0} continue
        if {$module eq $::env(PARTITION) || [string match "$::env(PARTITION)_*" $module]} {
            lappend partition_instances [get_full_name $cell]
        }
    }
    if {[llength $partition_instances] == 0} {
        puts "FAIL  load: no instance of $::env(PARTITION) in $::env(TOP)"
        exit 1
    }
}

# ==================================================================
# Parasitics
# ==================================================================

# Each SPEF variable names a folder with CORNER.spef in it.
proc corner_spef {folder} {
    set file $folder/$::corner.spef
    if {![file exists $file]} {
        puts "FAIL  load: no parasitics $file"
        exit 1
    }
    return $file
}

read_spef [corner_spef $::env(TOP_SPEF)]
foreach instance $partition_instances {
    read_spef -path $instance [corner_spef $::env(PARTITION_SPEF)]
}

# ==================================================================
# Constraints
# ==================================================================

# Port budgets count from the mean arrival of the built tree. The top's
# sign-off sees each partition as a view, so its SDC takes the mean over
# the top's own registers, and chip integration builds the logic outside
# to that reference (integration notes, section 4). Read flat, the same
# SDC would take the mean over every register, the partitions' included,
# which lies about 15 ps earlier at FF and 24 ps at SS: the budgets would
# then move, and flat timing would no longer compare like with like. So
# with partitions loaded, each at_mean_arrival of the SDC is answered by
# top_mean_arrival below, over the top's own registers.
set ::clock_tree_built 1

proc top_mean_arrival {clock} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        puts "FAIL  load: the SDC's clock arrival procedures are not defined, so no budget reference"
        exit 1
    }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        puts "FAIL  load: clock $clock has arrivals at [dict size $found] corners, one expected"
        exit 1
    }
    set all [lindex $found 1]
    set own {}
    dict for {pin time} $all {
        set name [get_full_name $pin]
        set inside 0
        foreach instance $::partition_instances {
            if {[string first "$instance/" $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            dict set own $pin $time
        }
    }
    if {[dict size $own] == 0} {
        puts "FAIL  load: clock $clock reaches no register of the top itself"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    set flat [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
    set ranked {}
    dict for {pin time} $own {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
    puts [format "load: %s budgets from %s, at the mean %.1f ps over %d top registers (%.1f ps over all %d)" \
        $clock $name $mean [dict size $own] $flat [dict size $all]]
    set ::budget_reference($clock) [list -clock $clock -reference_pin $pin]
    set ::budget_mean($clock) $mean
    return $::budget_reference($clock)
}

set sdc_file $::env(CHECK_SDC)
if {[llength $partition_instances] > 0} {
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    set replaced [regsub -all {\mat_mean_arrival\M} $text top_mean_arrival text]
    set handle [file tempfile sdc_file flat_check.sdc]
    puts $handle $text
    close $handle
    puts "load: $replaced budget references of $::env(CHECK_SDC) taken over the top's own registers"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ==================================================================
# Budgets from the capturing registers
# ==================================================================

# The balanced case of an input crossing: the block outside launches at
# the mean clock arrival of the partition registers that capture the
# input, and the input's budget counts from there, the least delay
# being 0. Inputs are grouped by the partition copy that they reach.
proc capture_reference {clock ports max_delay} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set arrivals [dict create]
    dict for {pin time} [lindex [::clock_arrival::sinks $clock] 1] {
        dict set arrivals [get_full_name $pin] [list $pin $time]
    }
    set groups [dict create]
    foreach port [get_ports $ports] {
        foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
            foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint]] {
                set name [get_full_name $pin]
                if {![dict exists $arrivals $name]} continue
                set copy [lindex [split $name /] 0]
                dict set groups $copy registers $name [dict get $arrivals $name]
                dict set groups $copy ports [get_full_name $port] $port
            }
        }
    }
    if {[dict size $groups] == 0} {
        puts "FAIL  load: no register of clock $clock captures $ports"
        exit 1
    }
    dict for {copy group} $groups {
        set times [lmap entry [dict values [dict get $group registers]] {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set ranked {}
        dict for {name entry} [dict get $group registers] {
            lappend ranked [list [expr {abs([lindex $entry 1] - $mean)}] $name [lindex $entry 0]]
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
        set inputs [dict values [dict get $group ports]]
        set_input_delay -clock $clock -reference_pin $pin -max $max_delay $inputs
        set_input_delay -clock $clock -reference_pin $pin -min 0 $inputs
        puts [format "load: %d inputs into %s count from %s, at the mean %.1f ps over %d capturing registers" \
            [llength $inputs] $copy $name $mean [llength $times]]
    }
}

set reference top
if {[info exists ::env(BUDGET_REFERENCE)]} {
    set reference $::env(BUDGET_REFERENCE)
}
if {$reference eq "capture"} {
    capture_reference $::env(CAPTURE_CLOCK) $::env(CAPTURE_PORTS) $::env(CAPTURE_MAX_DELAY)
} elseif {$reference ne "top"} {
    puts "FAIL  load: unknown budget reference $reference"
    exit 1
}
