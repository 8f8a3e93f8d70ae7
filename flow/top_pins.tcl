# ------------------------------------------------------------------
# top_pins.tcl
# Top ports by edge and PCS port buffers
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set db   [ord::get_db]
set die  [$block getDieArea]
set die_y_min [expr {double([$die yMin]) / $dbu}]
set die_y_max [expr {double([$die yMax]) / $dbu}]
set die_y_mid [expr {($die_y_min + $die_y_max) / 2}]

# ==================================================================
# Spine
# ==================================================================

# The spine is the gap between the rows of partitions, and the edge
# channels lie between the rows and the die edges.
set spine_south $die_y_min
set spine_north $die_y_max
set south_edge  $die_y_max
set north_edge  $die_y_min
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y_min [expr {double([$box yMin]) / $dbu}]
    set y_max [expr {double([$box yMax]) / $dbu}]
    if {$y_max < $die_y_mid} {
        set spine_south [expr {max($spine_south, $y_max)}]
        set south_edge  [expr {min($south_edge, $y_min)}]
    } else {
        set spine_north [expr {min($spine_north, $y_min)}]
        set north_edge  [expr {max($north_edge, $y_max)}]
    }
}
set spine_region [format "%.3f-%.3f" $spine_south $spine_north]
puts [format "top pins: spine from %.3f to %.3f um" $spine_south $spine_north]

# ==================================================================
# PCS ports
# ==================================================================

# Each port that reaches a partition pin on the partition's outer edge
# (its south edge before mirroring) is placed on the nearer die edge
# straight across from that pin, on the same layer and track.
set pcs_ports {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set south_row [expr {[$box yMax] < $die_y_mid * $dbu}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[[$mterm getBBox] yMin] != 0} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {$south_row ? $die_y_min : $die_y_max}]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER) -location [list $x $y] \
                -force_to_die_boundary
            lappend pcs_ports [list [$bterm getName] $iterm $x $south_row]
        }
    }
}
puts "top pins: [llength $pcs_ports] PCS ports opposite their partition pins"

# ==================================================================
# Clock
# ==================================================================

set die_x_min [expr {double([$die xMin]) / $dbu}]
set spine_mid [expr {($spine_south + $spine_north) / 2}]
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(PIN_LAYER_HORIZONTAL) \
    -location [list $die_x_min $spine_mid] -force_to_die_boundary

# ==================================================================
# West and east ends of the spine
# ==================================================================

proc match_ports {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $::env(CLOCK_PORT) || [$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set west_ports [match_ports $::env(WEST_PORTS)]
set east_ports [match_ports $::env(EAST_PORTS)]
set_io_pin_constraint -region left:$spine_region -pin_names $west_ports
set_io_pin_constraint -region right:$spine_region -pin_names $east_ports
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER)

# ==================================================================
# PCS port buffers
# ==================================================================

# One delay cell for each PCS port, in the edge channel between its pin
# and the partition pin, so the partition sees a known driver. The edge
# channels are fenced for these cells alone, which keeps the spine's
# logic out of them. A plain buffer left the shortest PCS paths 13 ps of
# hold at FF (run r18), less than the 13 to 21 ps by which the partition
# registers that capture them are clocked ahead of the top's own. The
# delay cell adds about 17 ps at FF and 30 ps at SS, where the PCS paths
# have at least 97 ps of setup slack. Repair keeps it as it is, since
# hold buffers cannot join it in the fenced channel.
set halo  $::env(PARTITION_HALO)
set edges [odb::dbRegion_create $block edges]
$edges setRegionType EXCLUSIVE
odb::dbBox_create $edges [$die xMin] [$die yMin] [$die xMax] [expr {round(($south_edge - $halo) * $dbu)}]
odb::dbBox_create $edges [$die xMin] [expr {round(($north_edge + $halo) * $dbu)}] [$die xMax] [$die yMax]
set buffers [odb::dbGroup_create $edges edges]

set buffer_count 0
foreach entry $pcs_ports {
    lassign $entry port iterm x south_row
    set pin_box [$iterm getBBox]
    set partition_y [expr {double($south_row ? [$pin_box yMin] : [$pin_box yMax]) / $dbu}]
    set edge_y [expr {$south_row ? $die_y_min : $die_y_max}]
    set y [expr {($partition_y + $edge_y) / 2}]
    set name [string map {[ _ ] ""} $port]
    set buffer [insert_buffer -buffer_cell $::env(PCS_PORT_CELL) -net [get_nets -of_objects [get_ports $port]] \
        -location [list $x $y] -buffer_name port_buffer_$name -net_name port_$name]
    $buffers addInst [sta::sta_to_db_inst $buffer]
    set_dont_touch $buffer
    incr buffer_count
}
puts "top pins: $buffer_count PCS port cells of $::env(PCS_PORT_CELL)"

write_db $::env(OUTPUT_DB)
