# ------------------------------------------------------------------
# macros.tcl
# Memory placement at the north corners with halos
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

# ==================================================================
# Placement
# ==================================================================

# Each memory is found by its master and placed flush with the north
# edge and its own side of the core, turned so that its pin edge faces
# the logic. Further ones of a kind go in MEMORY_ROW from the first,
# MEMORY_CHANNEL apart, in reverse order of their names (the ring's
# upper half takes the corner). An entry may give a drop in um, which
# lowers its memories from the north edge to open a routing channel over
# them. FinFET rows allow R0, R180, MX and MY only.
proc place_memory {master_name side drop} {
    global block dbu core halo
    set placed {}
    set top [expr {double([$core yMax]) / $dbu}]
    set west_edge [expr {double([$core xMin]) / $dbu}]
    set east_edge [expr {double([$core xMax]) / $dbu}]
    set insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend insts [list [$inst getName] $inst]
        }
    }
    foreach entry [lsort -decreasing -index 0 $insts] {
        set inst [lindex $entry 1]
        set master [$inst getMaster]

        # Pin edge of the master, from its signal pins
        set pin_x 0.0
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set box [$mterm getBBox]
            set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
        set pins_west [expr {$pin_x / $count < [$master getWidth] / 2.0}]

        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        # Snap down to the M4 track pitch: the memories' pins lie on M4, and
        # off-track pins leave the router with no access point (DRT-0073).
        set y [expr {floor(($top - $drop - $height) / 0.048) * 0.048}]
        if {$side eq "east"} {
            set x [expr {$east_edge - $width}]
            set orientation [expr {$pins_west ? "R0" : "MY"}]
        } else {
            set x $west_edge
            set orientation [expr {$pins_west ? "MY" : "R0"}]
        }
        if {$::env(MEMORY_ROW) eq "south"} {
            set top [expr {$y - 2 * $halo}]
        } elseif {$side eq "east"} {
            set east_edge [expr {$x - $::env(MEMORY_CHANNEL)}]
        } else {
            set west_edge [expr {$x + $width + $::env(MEMORY_CHANNEL)}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        # Halo as a placement blockage
        set box [$inst getBBox]
        set margin [expr {round($halo * $dbu)}]
        # A dropped memory keeps the channel above it free of cells.
        set blocked_top [expr {$drop > 0 ? [$core yMax] : [$box yMax] + $margin}]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] $blocked_top
        puts [format "macro %s (%s): %.3f %.3f %s" [$inst getName] $master_name $x $y $orientation]
        lappend placed $inst
    }
    return $placed
}

# Record ring in the north-east, histogram memories in the north-west
foreach entry $::env(MEMORY_PLACEMENT) {
    lassign [split $entry :] master_name side drop
    place_memory $master_name $side [expr {$drop eq "" ? 0.0 : $drop}]
}

write_db $::env(OUTPUT_DB)
