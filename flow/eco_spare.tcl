# ------------------------------------------------------------------
# eco_spare.tcl
# Spare cells reconnected in the routed partition
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Connections of the mapping: new nets, and pins that leave one net
# (or none) for another
source $::env(ECO_PATCH)

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco spare: no net $name"
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco spare: no instance $name"
    }
    return $inst
}

# Every cell, fill included, as the base left it
proc cell_list {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

set base_cells [cell_list]

# ==================================================================
# Connections
# ==================================================================

global_route -start_incremental

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco spare: net $name is already in the database"
    }
    odb::dbNet_create $block $name
}

# Spares are dont_touch, which bars any change of their pins. The flag
# is lifted for the edits and set again after them, so that no later
# repair resizes a spare.
set guarded {}
foreach connection $eco_connections {
    set inst [find_inst [lindex $connection 0]]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set guarded [$inst getName] $inst
    }
}

# A pin on a tie net is released from it. Both nets of every moved
# pin lose their wires and are routed again.
set touched {}
foreach connection $eco_connections {
    lassign $connection inst_name pin old_name new_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco spare: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    set present [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$present ne $old_name} {
        error "eco spare: $inst_name/$pin is on '$present', not on '$old_name'"
    }
    if {$net ne "NULL"} {
        $iterm disconnect
        dict set touched $old_name 1
    }
    $iterm connect [find_net $new_name]
    dict set touched $new_name 1
}
foreach inst [dict values $guarded] {
    $inst setDoNotTouch 1
}
puts "eco spare: [llength $eco_connections] pins reconnected, [llength $eco_nets] nets added,\
    [dict size $touched] nets touched"

foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -verbose

# ==================================================================
# Cells
# ==================================================================

# The patch is metal only: no cell may appear, go, move, turn or
# change its master.
set changed 0
set cells [cell_list]
foreach name [lsort -unique [concat [dict keys $base_cells] [dict keys $cells]]] {
    set before [expr {[dict exists $base_cells $name] ? [dict get $base_cells $name] : "absent"}]
    set after [expr {[dict exists $cells $name] ? [dict get $cells $name] : "absent"}]
    if {$before ne $after} {
        puts "eco spare: $name was $before, is $after"
        incr changed
    }
}
if {$changed} {
    error "eco spare: $changed cells differ from the base"
}

set out [open $report_dir/eco_touched.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out

write_db $::env(OUTPUT_DB)
