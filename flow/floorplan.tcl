# ------------------------------------------------------------------
# floorplan.tcl
# Core outline from the synthesized cell area
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

# ==================================================================
# Cell area
# ==================================================================

# Flops count at the area of their scan twins, which replace them
# right after this stage.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ==================================================================
# Outline
# ==================================================================

# The core holds cells and macros at the target utilization, as near
# the aspect ratio (width over height) as the tallest macro allows.
set utilization $::env(CORE_UTILIZATION)
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set height      [expr {max(sqrt($core_area / $aspect), $::env(CORE_MIN_HEIGHT))}]
set width       [expr {$core_area / $height}]

foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set rows        [expr {int(ceil($height / $row_height))}]
set sites       [expr {int(ceil($width / $site_width))}]

# A frozen outline replaces the one derived from the area
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
    puts [format "floorplan: outline frozen at %d rows and %d sites, derived %d and %d" \
        $::env(CORE_ROWS) $::env(CORE_SITES) $rows $sites]
    set rows  $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
}

# The margin is a whole number of rows and sites, so the platform's
# tracks from the die origin stay in step with the rows.
set margin_x    [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_ux     [expr {$margin_x + $sites * $site_width}]
set core_uy     [expr {$margin_y + $rows * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_ux $core_uy]

set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, ratio %.2f, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(OUTPUT_DB)
