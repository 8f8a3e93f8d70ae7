# ------------------------------------------------------------------
# eco.tcl
# Functional patch placed into the routed partition
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

set db         [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Edits of the patch: new nets, new cells with their pins, pins moved
# onto other nets, and base cells that drive nothing afterwards
source $::env(ECO_PATCH)

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# ==================================================================
# Session of edits
# ==================================================================

remove_fillers
global_route -start_incremental

# Nets whose pins change lose their wires and are routed again.
set touched {}
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# ==================================================================
# New cells
# ==================================================================

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is already in the database"
    }
    odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
    lappend added $inst
}

# ==================================================================
# Moved pins and dead cells
# ==================================================================

foreach rewire $eco_rewires {
    lassign $rewire inst_name pin old_name new_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        error "eco: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $new_name]
    dict set touched $old_name 1
    dict set touched $new_name 1
}

set removed 0
foreach name $eco_dead {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}

# Nets left without any pin go with their cells.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "eco: [llength $added] cells added, [llength $eco_rewires] pins moved, $removed cells removed, $emptied nets removed"

# ==================================================================
# Placement of the new cells
# ==================================================================

# Each new cell starts at the mean of the cells and ports it connects
# to, then the legalizer finds it a free site. Every other cell is
# locked meanwhile, so none of them moves.
proc pin_centre {iterm skip} {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set centre [pin_centre $other $inst]
                if {$centre ne {}} {
                    lappend xs [lindex $centre 0]
                    lappend ys [lindex $centre 1]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {$xs eq {}} {
            lappend xs [expr {([$core xMin] + [$core xMax]) / 2}]
            lappend ys [expr {([$core yMin] + [$core yMax]) / 2}]
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# ==================================================================
# Limits on the changed nets
# ==================================================================

# The patch can give a base net more loads than the fanout limit (ECO B
# hangs 40 on one register). Repair buffers such nets, while every base
# cell keeps its size.
set base_cells [get_cells [dict keys $statuses]]
set_dont_touch $base_cells
estimate_parasitics -placement
repair_design

# The patch's cells come with the sizes that synthesis chose against
# its own estimate, and the base cells that they replace had been
# repaired (run r23). Setup repair sizes the patch's cells alone, up to
# the partition's setup margin.
repair_timing -setup -sequence size -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_touch $base_cells

foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
global_connect
check_placement -verbose

# ==================================================================
# Routes of the touched nets
# ==================================================================

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -verbose

# ==================================================================
# Placed cells
# ==================================================================

# The patch is timed on extracted wires once it is routed, in the
# final stage and in the slack report.
set out [open $report_dir/eco_cells.rpt w]
foreach inst $added {
    set box [$inst getBBox]
    puts $out [format "%-16s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $out

write_db $::env(OUTPUT_DB)
