# ------------------------------------------------------------------
# top_partitions.tcl
# Partitions in two rows and spine unit regions
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set halo $::env(PARTITION_HALO)
set grid $::env(PARTITION_GRID)

# ==================================================================
# Port index of each partition
# ==================================================================

# A partition serves the PCS port whose valid input reaches its
# pcs_valid pin, so port p stands in column p modulo the column count,
# ports 0 to 3 in the south row and 4 to 7 in the north row.
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isBlock] && [$master getName] in $partitions)} continue
    set net [[$inst findITerm pcs_valid] getNet]
    set port ""
    foreach bterm [$net getBTerms] {
        regexp {^pcs([0-9]+)_valid$} [$bterm getName] -> port
    }
    if {$port eq ""} {
        error "top partitions: [$inst getName] has no PCS valid port"
    }
    lappend placed [list $port $inst]
}
set placed [lsort -integer -index 0 $placed]

# ==================================================================
# Rows and columns
# ==================================================================

# The same arithmetic as the floorplan: channels from the die edges,
# the column pitch widened to the grid, whole rows in y.
proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

set db [ord::get_db]
set columns $::env(PARTITION_COLUMNS)
set master  [[lindex $placed 0 1] getMaster]
set width   [expr {double([$master getWidth]) / $dbu}]
set height  [expr {double([$master getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set row_height [expr {double([$found getHeight]) / $dbu}]
    }
}
set west_x       [round_up $::env(CHANNEL_WIDTH) $grid]
set column_pitch [round_up [expr {$width + $::env(CHANNEL_WIDTH)}] $grid]
set south_y      [round_up $::env(EDGE_CHANNEL) $row_height]
set row_pitch    [expr {$height + [round_up $::env(SPINE_HEIGHT) $row_height]}]

# ==================================================================
# Placement
# ==================================================================

# The north row is mirrored about x, so its PCS edge faces the north
# die edge and its control edge faces the spine. Every position is on
# the grid already, so place_macro must leave it as it is, mirrored
# copies included.
foreach entry $placed {
    lassign $entry port inst
    set column [expr {$port % $columns}]
    set row    [expr {$port / $columns}]
    set x [expr {$west_x + $column * $column_pitch}]
    set y [expr {$south_y + $row * $row_pitch}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    set placed_x [expr {double([$box xMin]) / $dbu}]
    set placed_y [expr {double([$box yMin]) / $dbu}]
    if {abs($placed_x - $x) > 1e-3 || abs($placed_y - $y) > 1e-3} {
        error [format "top partitions: %s went to %.3f %.3f, not %.3f %.3f" \
            [$inst getName] $placed_x $placed_y $x $y]
    }
    puts [format "partition %s (port %d): %.3f %.3f %s" [$inst getName] $port $x $y $orientation]

    # Halo as a placement blockage
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ==================================================================
# Spine units
# ==================================================================

# The spine is the gap between the rows. A flop that takes its data
# from a partition pin, or gives it to one, directly or through one
# gate, stands under that partition's column: the relay stations and
# the column stages of the timebase and register fabric. The rest of
# the timebase stands at the centre, and the collector, register port
# and register fabric root at the east end, found by name.
set spine_south [expr {round(($south_y + $height + $halo) * $dbu)}]
set spine_north [expr {round(($south_y + $row_pitch - $halo) * $dbu)}]
set core [$block getCoreArea]

foreach entry $placed {
    lassign $entry port inst
    set column_of($inst) [expr {$port % $columns}]
}

proc net_columns {net depth} {
    global column_of
    set found {}
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[info exists column_of($inst)]} {
            lappend found $column_of($inst)
        } elseif {$depth > 0 && ![[$inst getMaster] isSequential]} {
            foreach other [$inst getITerms] {
                if {$other ne $iterm && [$other isOutputSignal] != [$iterm isOutputSignal]} {
                    lappend found {*}[net_columns [$other getNet] 0]
                }
            }
        }
    }
    return $found
}

proc flop_column {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        lappend found {*}[net_columns [$iterm getNet] 1]
    }
    set found [lsort -unique $found]
    return [expr {[llength $found] == 1 ? $found : ""}]
}

# Name patterns are split on blanks, not read as Tcl lists, so their
# backslashes stay. Names are matched with their brackets unescaped.
proc name_matches {setting name} {
    foreach pattern [regexp -all -inline {\S+} $::env($setting)] {
        if {[regexp $pattern [string map {\\ ""} $name]]} {
            return 1
        }
    }
    return 0
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$master isSequential]} {
        lappend logic $inst
        continue
    }
    set column [flop_column $inst]
    if {$column ne ""} {
        set region_of($inst) column$column
    } elseif {[name_matches SPINE_CENTRE_UNITS [$inst getName]]} {
        set region_of($inst) centre
    } elseif {[name_matches SPINE_EAST_UNITS [$inst getName]]} {
        set region_of($inst) east
    }
}

# Clock gates go with most of the flops that they clock.
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set votes [dict create]
    foreach iterm [[$output getNet] getITerms] {
        if {[info exists region_of([$iterm getInst])]} {
            dict incr votes $region_of([$iterm getInst])
        }
    }
    if {[dict size $votes] > 0} {
        set region_of($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
}

# Logic joins a region only if every held flop in its fan-in and
# fan-out cones is of that region. Logic shared between regions, such
# as the collector's input selects and the fabric's broadcast, stays
# free, so the placer puts it between them.
proc mark_cone {inst region forward} {
    global reached
    set stack [list $inst]
    set seen [dict create]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] != $forward || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] == $forward} continue
                set cell [$other getInst]
                set master [$cell getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $seen $cell]} continue
                dict set seen $cell 1
                dict set reached($cell) $region 1
                lappend stack $cell
            }
        }
    }
}

foreach inst [array names region_of] {
    mark_cone $inst $region_of($inst) 0
    mark_cone $inst $region_of($inst) 1
}
set free 0
foreach inst $logic {
    if {[info exists reached($inst)] && [dict size $reached($inst)] == 1} {
        set region_of($inst) [dict keys $reached($inst)]
    } else {
        incr free
    }
}

set members [dict create]
foreach inst [array names region_of] {
    dict lappend members $region_of($inst) $inst
}

# ==================================================================
# Regions
# ==================================================================

# Each region is as wide as its cells need at the region density, and
# at least the least region width, over the height of the spine. Other
# cells may enter a region. As exclusive fences they kept repair buffers
# out, which then piled up along the east region's west edge, where the
# router left over a thousand violations in a 0.1 um band (run r08). The
# east region stands at the east end of the core, the centre region at
# its middle, and each column region under the middle of its column,
# clear of the other two.
proc region_width {insts} {
    global dbu spine_south spine_north
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {$area / ($spine_north - $spine_south) / $::env(SPINE_REGION_DENSITY)}]
    return [expr {round(max($width, $::env(SPINE_REGION_MIN_WIDTH) * $dbu))}]
}

proc centred {middle width} {
    return [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}]]
}

set boxes [dict create]
set east_width [region_width [dict get $members east]]
dict set boxes east [list [expr {[$core xMax] - $east_width}] [$core xMax]]
dict set boxes centre [centred [expr {([$core xMin] + [$core xMax]) / 2}] \
    [region_width [dict get $members centre]]]
for {set column 0} {$column < $columns} {incr column} {
    set middle [expr {round(($west_x + $column * $column_pitch + $width / 2) * $dbu)}]
    lassign [centred $middle [region_width [dict get $members column$column]]] x_min x_max
    foreach other {centre east} {
        lassign [dict get $boxes $other] other_min other_max
        if {$other_max <= $x_min || $other_min >= $x_max} continue
        set shift [expr {$other_min + $other_max > $x_min + $x_max ? $other_min - $x_max : $other_max - $x_min}]
        set x_min [expr {$x_min + $shift}]
        set x_max [expr {$x_max + $shift}]
    }
    dict set boxes column$column [list $x_min $x_max]
}

dict for {name insts} $members {
    lassign [dict get $boxes $name] x_min x_max
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min $spine_south $x_max $spine_north
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %s: %d cells, x %.3f to %.3f um" $name [llength $insts] \
        [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
}
puts "spine: $free logic cells shared between regions or outside them"

write_db $::env(OUTPUT_DB)
