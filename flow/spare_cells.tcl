# ------------------------------------------------------------------
# spare_cells.tcl
# Spare gate clusters for metal-only changes
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set db   [ord::get_db]
set core [$block getCoreArea]

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ==================================================================
# Rows and what blocks them
# ==================================================================

# Every row is indexed by its height above the core's south edge.
# Placed cells do not block a row: only taps, memories, partitions,
# halos and the spares themselves do.
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    lappend rows_at($index) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc block_rows {x0 y0 x1 y1} {
    global core row_height blocked
    set first [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
    set last  [expr {($y1 - [$core yMin] - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend blocked($index) [list $x0 $x1]
    }
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nearest place for a run of the given width in one row, centred on
# target_x where it fits: {cost x orient} or an empty list
proc row_place {index width target_x} {
    global rows_at blocked
    if {![info exists rows_at($index)]} {
        return {}
    }
    set taken [expr {[info exists blocked($index)] ? [lsort -integer -index 0 $blocked($index)] : {}}]
    set best {}
    foreach row $rows_at($index) {
        lassign $row row_x0 row_x1 orient site
        set start $row_x0
        foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
            lassign $span span_x0 span_x1
            set gap_x0 [expr {$row_x0 + (max($start, $row_x0) - $row_x0 + $site - 1) / $site * $site}]
            set gap_x1 [expr {$row_x0 + (min($span_x0, $row_x1) - $row_x0) / $site * $site}]
            if {$gap_x1 - $gap_x0 >= $width} {
                set x [expr {$row_x0 + round(double($target_x - $width / 2 - $row_x0) / $site) * $site}]
                set x [expr {min(max($x, $gap_x0), $gap_x1 - $width)}]
                set cost [expr {abs($x + $width / 2 - $target_x)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $x $orient]
                }
            }
            set start [expr {max($start, $span_x1)}]
        }
    }
    return $best
}

# ==================================================================
# Cluster contents
# ==================================================================

# Entries of SPARE_CELLS are kind:master:count. Kinds in
# SPARE_HIGH_KINDS take their inputs from the high tie, the rest and
# the flop's D from the low one, which keeps each series stack off.
set cluster_cells {}
foreach entry [setting SPARE_CELLS] {
    lassign [split $entry :] kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    set separator [expr {[string is digit [string index $kind end]] ? "_" : ""}]
    for {set serial 0} {$serial < $count} {incr serial} {
        lappend cluster_cells [list $kind$separator$serial $kind $master]
    }
}
lappend cluster_cells [list tie0 tie [$db findMaster [setting SPARE_TIE_LOW]]]
lappend cluster_cells [list tie1 tie [$db findMaster [setting SPARE_TIE_HIGH]]]

# Widest first, dealt to the shorter of two rows
set halves {{} {}}
set half_widths {0 0}
foreach cell [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cluster_cells] {
    set side [expr {[lindex $half_widths 1] < [lindex $half_widths 0]}]
    lset halves $side [concat [lindex $halves $side] [list $cell]]
    lset half_widths $side [expr {[lindex $half_widths $side] + [[lindex $cell 2] getWidth]}]
}

# ==================================================================
# Cluster placement and wiring
# ==================================================================

set clock_net       [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set high_kinds      [setting SPARE_HIGH_KINDS]
set tie_limit       [setting SPARE_TIE_FANOUT]
set clusters        {}

# Two neighbouring rows nearest to the target, each holding one half
proc place_cluster {name target_x target_y} {
    global core row_height halves half_widths block rows_at
    set best {}
    set target_index [expr {double($target_y - [$core yMin]) / $row_height - 1.0}]
    set indices [lsort -integer [array names rows_at]]
    foreach index $indices {
        set rise [expr {abs($index - $target_index) * $row_height}]
        if {$best ne {} && $rise >= [lindex $best 0]} continue
        set lower [row_place $index [lindex $half_widths 0] $target_x]
        set upper [row_place [expr {$index + 1}] [lindex $half_widths 1] $target_x]
        if {$lower eq {} || $upper eq {}} continue
        set cost [expr {$rise + [lindex $lower 0] + [lindex $upper 0]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $index $lower $upper]
        }
    }
    if {$best eq {}} {
        error "spare cells: no room for cluster $name"
    }
    lassign $best cost index lower upper
    set insts {}
    foreach half $halves place [list $lower $upper] row [list $index [expr {$index + 1}]] {
        lassign $place cost x orient
        set y [expr {[$core yMin] + $row * $row_height}]
        foreach cell $half {
            lassign $cell suffix kind master
            set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend insts [list $inst $kind]
            set x [expr {$x + [$master getWidth]}]
        }
        block_rows [lindex $place 1] $y $x [expr {$y + $row_height}]
    }
    return $insts
}

proc wire_cluster {name insts} {
    global block clock_net scan_enable_net high_kinds tie_limit
    set low  [odb::dbNet_create $block spare_${name}_low]
    set high [odb::dbNet_create $block spare_${name}_high]
    [[$block findInst spare_${name}_tie0] findITerm L] connect $low
    [[$block findInst spare_${name}_tie1] findITerm H] connect $high

    # The flop stays free of dont_touch, which would stop the tree
    # builder at its clock pin.
    foreach entry $insts {
        lassign $entry inst kind
        if {$kind eq "tie"} {
            $inst setDoNotTouch 1
            continue
        }
        if {[$inst findITerm SI] ne "NULL"} {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable_net
            [$inst findITerm CLK] connect $clock_net
            continue
        }
        set net [expr {$kind in $high_kinds ? $high : $low}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
    }

    foreach net [list $low $high] {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $tie_limit} {
            error "spare cells: [$net getName] has $loads loads, over $tie_limit"
        }
    }
}

proc add_cluster {name x y} {
    global clusters dbu
    set insts [place_cluster $name $x $y]
    wire_cluster $name $insts
    set x0 {}
    foreach entry $insts {
        set box [[lindex $entry 0] getBBox]
        if {$x0 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend clusters $name
    puts [format "spare cluster %-12s %2d cells at %7.2f %7.2f to %7.2f %7.2f um, aimed at %7.2f %7.2f" $name \
        [llength $insts] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ==================================================================
# Clusters at logic cones
# ==================================================================

# Each cone's cells are found by name after global placement, and its
# two clusters stand either side of their centroid.
set cones [dict create]
foreach entry [setting SPARE_CONES] {
    set cut [string first : $entry]
    dict lappend cones [string range $entry 0 $cut-1] [string range $entry $cut+1 end]
}
set cone_distance [microns [expr {[setting SPARE_CONE_DISTANCE] ne "" ? [setting SPARE_CONE_DISTANCE] : 0}]]
dict for {cone patterns} $cones {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spare cells: no cell of cone $cone matches $patterns"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    puts [format "cone %s: %d cells, centroid %.2f %.2f um" $cone $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    add_cluster ${cone}0 [expr {$x - $cone_distance / 2}] $y
    add_cluster ${cone}1 [expr {$x + $cone_distance / 2}] $y
}

# ==================================================================
# Grid clusters
# ==================================================================

# The grid spans the bounding box of the rows' stretches free of
# macros and halos, which leaves out a memory that blocks one end of
# every row. A point on a macro moves to the nearest free rows.
set grid [setting SPARE_GRID]
if {[llength $grid] == 2} {
    lassign $grid grid_rows grid_columns
    set area_x0 [$core xMax]
    set area_x1 [$core xMin]
    set area_y0 [$core yMax]
    set area_y1 [$core yMin]
    foreach index [array names rows_at] {
        set y [expr {[$core yMin] + $index * $row_height}]
        foreach row $rows_at($index) {
            lassign $row row_x0 row_x1
            set x $row_x0
            foreach macro [lsort -integer -index 0 $macro_boxes] {
                lassign $macro x0 y0 x1 y1
                if {$y0 >= $y + $row_height || $y1 <= $y} continue
                if {$x0 > $x} {
                    set area_x0 [expr {min($area_x0, $x)}]
                    set area_x1 [expr {max($area_x1, min($x0, $row_x1))}]
                    set area_y0 [expr {min($area_y0, $y)}]
                    set area_y1 [expr {max($area_y1, $y + $row_height)}]
                }
                set x [expr {max($x, $x1)}]
            }
            if {$x < $row_x1} {
                set area_x0 [expr {min($area_x0, $x)}]
                set area_x1 [expr {max($area_x1, $row_x1)}]
                set area_y0 [expr {min($area_y0, $y)}]
                set area_y1 [expr {max($area_y1, $y + $row_height)}]
            }
        }
    }
    set pitch_x [expr {double($area_x1 - $area_x0) / $grid_columns}]
    set pitch_y [expr {double($area_y1 - $area_y0) / $grid_rows}]
    puts [format "spare grid: %d x %d over %.2f %.2f to %.2f %.2f um, %.2f x %.2f um apart" \
        $grid_rows $grid_columns [expr {$area_x0 / double($dbu)}] [expr {$area_y0 / double($dbu)}] \
        [expr {$area_x1 / double($dbu)}] [expr {$area_y1 / double($dbu)}] \
        [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $grid_columns} {incr column} {
            add_cluster g$row$column [expr {round($area_x0 + ($column + 0.5) * $pitch_x)}] \
                [expr {round($area_y0 + ($row + 0.5) * $pitch_y)}]
        }
    }
}

# ==================================================================
# Clusters along the spine of a top
# ==================================================================

# The spine is the band between the partition rows. Clusters stand
# along its middle, and stop short of the east spine region, whose
# west edge is the most crowded spot of the top's global route.
set spine_pitch [setting SPARE_SPINE_PITCH]
if {$spine_pitch ne ""} {
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set south [$core yMin]
    set north [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] + [$box yMax] < 2 * $centre_y} {
            set south [expr {max($south, [$box yMax])}]
        } else {
            set north [expr {min($north, [$box yMin])}]
        }
    }
    set spine_y [expr {($south + $north) / 2}]
    set east_edge [$core xMax]
    set east_region [$block findRegion east]
    if {$east_region ne "NULL"} {
        set east_edge [[lindex [$east_region getBoundaries] 0] xMin]
    }
    set limit [expr {$east_edge - [microns [setting SPARE_EAST_CLEARANCE]]}]
    set pitch [microns $spine_pitch]
    set half_width [expr {max([lindex $half_widths 0], [lindex $half_widths 1]) / 2}]
    puts [format "spare spine: y %.2f um, clusters west of %.2f um" [expr {$spine_y / double($dbu)}] \
        [expr {$limit / double($dbu)}]]
    set serial 0
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $half_width <= $limit} {incr x $pitch} {
        add_cluster s$serial $x $spine_y
        incr serial
    }
}

# ==================================================================
# Summary
# ==================================================================

set cells 0
set area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr cells
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts [format "spare cells: %d clusters, %d cells with ties, %.2f um2" [llength $clusters] $cells \
    [expr {$area / double($dbu) / $dbu}]]

global_connect

write_db $::env(OUTPUT_DB)
