# ------------------------------------------------------------------
# top_cts.tcl
# Clock trunk, H-tree, delayed taps and timing repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/top_route_setup.tcl

# ==================================================================
# Port buffers
# ==================================================================

source $::env(FLOW_DIR)/port_buffers.tcl

set db [ord::get_db]
set core_box [$block getCoreArea]

# ==================================================================
# Placement of clock cells
# ==================================================================

foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# A clock cell stands on the site grid at a point in microns. Inside a
# spine region it joins the region's group, so that legalising keeps
# it there.
proc place_clock_cell {inst x y} {
    global block dbu core_box site_width row_height
    set master [$inst getMaster]
    set x [expr {round($x * $dbu) - [$master getWidth] / 2}]
    set y [expr {round($y * $dbu) - $row_height / 2}]
    set x [expr {[$core_box xMin] + round(double($x - [$core_box xMin]) / $site_width) * $site_width}]
    set y [expr {[$core_box yMin] + round(double($y - [$core_box yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
            }
        }
    }
}

# A clock cell of the given master driving a new net from an input net
proc add_clock_cell {name master_name input_net x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    place_clock_cell $inst $x $y
    return $net
}

# ==================================================================
# Trunk and H-tree
# ==================================================================

# The H-tree is found from the partition clock pins: its centre is the
# middle of all of them, each half's node the middle of its columns,
# each column node the middle of the column's two pins. The trunk runs
# along the spine from the west pin to the centre.
set clock_bterm [$block findBTerm $::env(CLOCK_PORT)]
set clock_net   [$clock_bterm getNet]
set partition_pins [partition_clock_pins]

proc point_of {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set columns [dict create]
foreach iterm $partition_pins {
    lassign [point_of $iterm] x y
    dict lappend columns [format %.3f $x] $iterm
}
set column_x [lsort -real [dict keys $columns]]
set spine_y 0.0
foreach iterm $partition_pins {
    set spine_y [expr {$spine_y + [lindex [point_of $iterm] 1] / [llength $partition_pins]}]
}
set half [expr {[llength $column_x] / 2}]
set west_x   [expr {([lindex $column_x 0] + [lindex $column_x $half-1]) / 2}]
set east_x   [expr {([lindex $column_x $half] + [lindex $column_x end]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

set trunk_master $::env(CLOCK_TRUNK_BUFFER)
set spacing      $::env(CLOCK_REPEATER_DISTANCE)
set trunk_cells  {}
set trunk_nets   [list $clock_net]

# A straight run from a net to a node, with evenly spread repeaters
# where it is longer than the spacing, ending in the node's buffer
proc run_to {name input_net from_x from_y to_x to_y} {
    global trunk_master spacing trunk_cells trunk_nets block
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set cell_name [expr {$step == $steps ? $name : "${name}_repeater$step"}]
        set net [add_clock_cell $cell_name $trunk_master $net \
            [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]]
        lappend trunk_cells [$block findInst $cell_name]
        lappend trunk_nets $net
    }
    return $net
}

set pin_x [expr {double([lindex [$clock_bterm getFirstPinLocation] 1]) / $dbu}]
set root_x [expr {max($pin_x, double([$core_box xMin]) / $dbu) + 1.0}]

# The trunk starts ten rows north of the H-tree, so that its repeater
# halfway stands clear of the west half node. Side by side, the two
# crowded each other's pin access, and the west partitions came 8 ps
# behind the east ones.
set trunk_y [expr {$spine_y + 10.0 * $row_height / $dbu}]
set root_net   [add_clock_cell clock_trunk_root $trunk_master $clock_net $root_x $trunk_y]
lappend trunk_cells [$block findInst clock_trunk_root]
lappend trunk_nets $root_net
set centre_net [run_to clock_tree_centre $root_net $root_x $trunk_y $centre_x $spine_y]

set column_nets [dict create]
foreach side {west east} side_x [list $west_x $east_x] {
    set side_net [run_to clock_tree_$side $centre_net $centre_x $spine_y $side_x $spine_y]
    foreach x $column_x {
        if {($side eq "west") != ($x < $centre_x)} continue
        set column [lsearch $column_x $x]
        set net [run_to clock_tree_column$column $side_net $side_x $spine_y $x $spine_y]
        dict set column_nets $column $net
        foreach iterm [dict get $columns $x] {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
puts [format "clock trunk: %d cells, centre at %.3f %.3f, columns at %s" \
    [llength $trunk_cells] $centre_x $spine_y [join [lmap x $column_x {format %.3f $x}] " "]]

# ==================================================================
# Taps of the top's own registers
# ==================================================================

# Each column node drives the tap of its column beside the two
# partition pins. The centre node drives a tap at the centre through a
# delay cell, since its registers need the most delay, and a repeater
# of its own halfway to the tap at the east end, so that both half
# nodes carry the same load. The east registers sit behind the widest
# clock gates and need the least delay.
set tap_master   $::env(CLOCK_TAP_BUFFER)
set delay_master $::env(CLOCK_DELAY_CELL)
set tap_nets     [dict create]
set tap_points   [dict create]
set delay_cells  {}

dict for {column net} $column_nets {
    set x [lindex $column_x $column]
    dict set tap_nets column$column [add_clock_cell clock_tap_column$column $tap_master $net $x $spine_y]
    dict set tap_points column$column [list $x $spine_y]
}

set centre_head_net [add_clock_cell clock_tap_centre_head $delay_master $centre_net $centre_x $spine_y]
lappend delay_cells [$block findInst clock_tap_centre_head]
dict set tap_nets centre [add_clock_cell clock_tap_centre $tap_master $centre_head_net $centre_x $spine_y]
dict set tap_points centre [list $centre_x $spine_y]

# The east tap stands in the middle of the east spine region.
set east_region [$block findRegion east]
if {$east_region ne "NULL"} {
    set box [lindex [$east_region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set east_feed_net [run_to clock_tree_east_tap $centre_net $centre_x $spine_y \
        [expr {($centre_x + $x) / 2}] $spine_y]
    dict set tap_nets east [add_clock_cell clock_tap_east $tap_master $east_feed_net $x $spine_y]
    dict set tap_points east [list $x $spine_y]
}

# A register or clock gate of a spine region moves to that region's
# tap, any other to its nearest tap.
set moved [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst in $trunk_cells} continue
    set group [$inst getGroup]
    set best ""
    if {$group ne "NULL" && [dict exists $tap_nets [$group getName]]} {
        set best [$group getName]
    } else {
        lassign [point_of $iterm] x y
        dict for {tap point} $tap_points {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
    }
    $iterm disconnect
    $iterm connect [dict get $tap_nets $best]
    dict incr moved $best
}
puts "clock taps: $moved"

# ==================================================================
# Clock gate sizes
# ==================================================================

set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set resized 0
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [$inst getMaster] eq $gate_master} continue
    $inst swapMaster $gate_master
    incr resized
}
puts "clock gates sized to $::env(CLOCK_GATE_CELL): $resized"

# ==================================================================
# Trunk rule and legal places
# ==================================================================

# Trunk and H-tree nets get the wide rule on the trunk layers, and
# neither their cells nor their nets are changed by repair.
lassign [split $::env(CLOCK_TRUNK_LAYERS) -] trunk_bottom trunk_top
create_ndr -name clock_trunk -width [list $trunk_bottom:$trunk_top $::env(CLOCK_TRUNK_RULE_WIDTH)] \
    -spacing [list $trunk_bottom:$trunk_top $::env(CLOCK_TRUNK_RULE_SPACING)]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst [concat $trunk_cells $delay_cells] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst [concat $trunk_cells $delay_cells] {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# ==================================================================
# Leaf trees
# ==================================================================

# Trees are built below every clock gate first, then below the taps
# and on the register clock, so that the tap trees see the delay
# behind the gates. The trunk stays as it is.
proc gated_nets {} {
    global block
    set nets {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [[$output getNet] getName]
        }
    }
    return $nets
}

set_cts_config -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
clock_tree_synthesis -clk_nets [gated_nets] -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

set register_clock_net [[$block findBTerm reg_clk] getNet]
set leaf_nets [concat [lmap net [dict values $tap_nets] {$net getName}] [$register_clock_net getName]]
clock_tree_synthesis -clk_nets $leaf_nets -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# ==================================================================
# Tap delays
# ==================================================================

# Each tap's registers are brought to the partitions' mean internal
# insertion behind their clock pins, at the slow corner, by delay
# cells ahead of the tap buffer.
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints

set slow [lindex $corners 0]

proc partitions_mean {corner} {
    set total 0.0
    set pins [partition_clock_pins]
    foreach iterm $pins {
        set pin [sta::find_pin [$iterm getName]]
        set partition [[[$iterm getInst] getMaster] getName]
        set mean [lindex [partition_insertion $partition $corner [clock_slew $pin $corner]] 2]
        set total [expr {$total + [clock_arrival $pin $corner] + $mean}]
    }
    return [expr {$total / [llength $pins]}]
}

# Register clock pins behind a net, through buffers and gates
proc registers_behind {net} {
    set found {}
    set stack [list $net]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output [$inst findITerm GCLK]
            if {$output eq "NULL" && ![$master isSequential]} {
                set output [$inst findITerm Y]
            }
            if {$output ne "NULL" && ![$master isBlock]} {
                if {[$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            } elseif {[$master isSequential]} {
                lappend found [sta::find_pin [$iterm getName]]
            }
        }
    }
    return $found
}

# Arrivals at a tap's registers, earliest first
proc tap_arrivals {tap corner} {
    global tap_nets
    set arrivals {}
    foreach pin [registers_behind [dict get $tap_nets $tap]] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [lsort -real $arrivals]
}

# A delay cell goes in right behind the tap buffer, or the one there
# comes out. The first round takes a nominal delay a cell, later ones
# the delay that the tap's own cells were seen to add.
proc add_delay_cell {tap} {
    global block db delay_master tap_points delay_serial
    set output [[$block findInst clock_tap_$tap] findITerm Y]
    set tree_net [$output getNet]
    set name clock_tap_${tap}_delay[incr delay_serial($tap)]
    set cell [odb::dbInst_create $block [$db findMaster $delay_master] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $tree_net
    place_clock_cell $cell {*}[dict get $tap_points $tap]
}

proc remove_delay_cell {tap} {
    global block
    set output [[$block findInst clock_tap_$tap] findITerm Y]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match clock_tap_${tap}_delay* [$cell getName]]} {
            set tree_net [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            $output connect $tree_net
            return 1
        }
    }
    return 0
}

set delay_step [dict create]
foreach tap [dict keys $tap_nets] {
    dict set delay_step $tap 25.0
}
for {set round 1} {$round <= 4} {incr round} {
    set target [partitions_mean $slow]
    set changed 0
    dict for {tap net} $tap_nets {
        set arrivals [tap_arrivals $tap $slow]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$round > 1 && [dict get $last_count $tap] != 0} {
            dict set delay_step $tap [expr {max(5.0, ($mean - [dict get $last_mean $tap]) / [dict get $last_count $tap])}]
        }
        set count [expr {int(round(($target - $mean) / [dict get $delay_step $tap]))}]
        puts [format "tap %s round %d: registers at %.1f (%.1f to %.1f), partitions at %.1f, %+d delay cells of %.1f" \
            $tap $round $mean [lindex $arrivals 0] [lindex $arrivals end] $target $count [dict get $delay_step $tap]]
        dict set last_mean $tap $mean
        dict set last_count $tap $count
        for {set i 0} {$i < $count} {incr i} {
            add_delay_cell $tap
            set changed 1
        }
        for {set i 0} {$i < -$count} {incr i} {
            if {![remove_delay_cell $tap]} {
                dict set last_count $tap [expr {-$i}]
                break
            }
            set changed 1
        }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
    read_top_constraints
}
foreach inst [$block getInsts] {
    if {[string match clock_tap_*_delay* [$inst getName]]} {
        lappend delay_cells $inst
    }
}
foreach inst $delay_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $delay_cells {$inst getName}]]

# ==================================================================
# Timing repair
# ==================================================================

estimate_parasitics -placement
read_top_constraints
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)

estimate_parasitics -placement
report_stage cts
report_top_clock $::env(REPORT_DIR)/cts_timing.rpt
