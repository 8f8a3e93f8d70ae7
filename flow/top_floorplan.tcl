# ------------------------------------------------------------------
# top_floorplan.tcl
# Top die from partition outlines, channels and spine
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# ==================================================================
# Partitions
# ==================================================================

set partition_master ""
set partition_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $partitions} {
        set partition_master $master
        incr partition_count
    }
}
if {$partition_count == 0} {
    error "top floorplan: no instance of $partitions"
}

set columns [expr {$::env(PARTITION_COLUMNS)}]
set rows    [expr {int(ceil(double($partition_count) / $columns))}]
set width   [expr {double([$partition_master getWidth]) / $dbu}]
set height  [expr {double([$partition_master getHeight]) / $dbu}]

# ==================================================================
# Grid
# ==================================================================

set db [ord::get_db]
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set grid       $::env(PARTITION_GRID)

proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ==================================================================
# Die
# ==================================================================

# Partitions sit on the placement grid in x (sites and the vertical
# tracks of M3 and M5) and on whole rows in y, so their column pitch
# is widened to the grid and every channel comes out at least as wide
# as asked.
set west_x       [round_up $::env(CHANNEL_WIDTH) $grid]
set column_pitch [round_up [expr {$width + $::env(CHANNEL_WIDTH)}] $grid]
set channel      [expr {$column_pitch - $width}]
set die_width    [expr {$west_x + ($columns - 1) * $column_pitch + $width + $channel}]

set edge         [round_up $::env(EDGE_CHANNEL) $row_height]
set spine        [round_up $::env(SPINE_HEIGHT) $row_height]
set die_height   [expr {2 * $edge + $rows * $height + ($rows - 1) * $spine}]

set margin_x [expr {round($::env(CORE_MARGIN) / $grid) * $grid}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "top floorplan: %d x %s (%.3f x %.3f um), die %.3f x %.3f um" \
    $partition_count [$partition_master getName] $width $height $die_width $die_height]
puts [format "top floorplan: column channels %.3f um, edge channels %.3f um, spine %.3f um" \
    $channel $edge $spine]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(OUTPUT_DB)
