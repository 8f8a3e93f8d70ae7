# ------------------------------------------------------------------
# pins.tcl
# Port placement by edge
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set die  [$block getDieArea]
set core [$block getCoreArea]
set pin_layer $::env(PIN_LAYER)

# ==================================================================
# Free span of the north edge
# ==================================================================

# Ports stay clear of the memories, whose halos reach the edges.
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set north_west $west
set north_east $east
set south_east $east
set south [expr {double([$core yMin]) / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_min [expr {double([$box xMin]) / $dbu - $::env(MACRO_HALO)}]
    set x_max [expr {double([$box xMax]) / $dbu + $::env(MACRO_HALO)}]
    if {$x_max < ($west + $east) / 2} {
        set north_west [expr {max($north_west, $x_max)}]
    } else {
        set north_east [expr {min($north_east, $x_min)}]
        # A memory that reaches down to the south rows closes the south
        # edge below it too.
        if {double([$box yMin]) / $dbu - $::env(MACRO_HALO) - $south < 10.0} {
            set south_east [expr {min($south_east, $x_min)}]
        }
    }
}

# ==================================================================
# Clock
# ==================================================================

set die_x_mid [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y_max [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name $::env(CLOCK_PORT) -layer $pin_layer -location [list $die_x_mid $die_y_max] -force_to_die_boundary

# ==================================================================
# South edge
# ==================================================================

# South ports in bit order from west to east, evenly spread over the
# span that the north-east memories leave free below them.
set south_ports {}
foreach pattern $::env(SOUTH_PORTS) {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[([0-9]+)\]$} $name -> index
            if {![info exists index]} { set index 0 }
            lappend bits [list $index $name]
            unset index
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend south_ports [lindex $bit 1]
    }
}
set die_y_min [expr {double([$die yMin]) / $dbu}]
set pitch [expr {($south_east - $west) / [llength $south_ports]}]
set x [expr {$west + $pitch / 2}]
foreach port $south_ports {
    place_pin -pin_name $port -layer $pin_layer -location [list $x $die_y_min] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# ==================================================================
# North edge
# ==================================================================

set north_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $::env(CLOCK_PORT) && $name ni $south_ports} {
        lappend north_ports $name
    }
}
set_io_pin_constraint -region [format "top:%.3f-%.3f" $north_west $north_east] -pin_names $north_ports
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $pin_layer

write_db $::env(OUTPUT_DB)
