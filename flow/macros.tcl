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
# edge and its own side of the core (further ones of a kind stack
# southwards), turned so that its pin edge faces
# the logic. FinFET rows allow R0, R180, MX and MY only.
proc place_memory {master_name side} {
    global block dbu core halo
    set placed {}
    set top [expr {double([$core yMax]) / $dbu}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $master_name} continue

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
        set y [expr {floor(($top - $height) / 0.048) * 0.048}]
        set top [expr {$y - 2 * $halo}]
        if {$side eq "east"} {
            set x [expr {double([$core xMax]) / $dbu - $width}]
            set orientation [expr {$pins_west ? "R0" : "MY"}]
        } else {
            set x [expr {double([$core xMin]) / $dbu}]
            set orientation [expr {$pins_west ? "MY" : "R0"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        # Halo as a placement blockage
        set box [$inst getBBox]
        set margin [expr {round($halo * $dbu)}]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        puts [format "macro %s (%s): %.3f %.3f %s" [$inst getName] $master_name $x $y $orientation]
        lappend placed $inst
    }
    return $placed
}

# Record ring in the north-east, histogram memories in the north-west
place_memory fakeram_256x128 east
place_memory fakeregfile_64x64 west

write_db $::env(OUTPUT_DB)
