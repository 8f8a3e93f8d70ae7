# ------------------------------------------------------------------
# handoff_lef.tcl
# LEF abstract of the top with supply pins and bumps
# ------------------------------------------------------------------

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Supply pins
# ==================================================================

# The grid above the top routing layer is the block's supply interface.
# Its straps become pins of their rail and leave the obstructions, so
# that the abstract blocks the routing layers alone.
set top_routing [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc above_routing {layer} {
    global top_routing
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing
          || [$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= $top_routing}
}

set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
if {[llength $supply_nets] == 0} {
    error "handoff lef: no supply nets in [$block getName]"
}

set supply_layers {}
foreach net $supply_nets {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "handoff lef: [$net getName] has [llength $bterms] block terminals, not one"
    }
    set bterm [lindex $bterms 0]

    # Shapes the terminal holds already
    set pinned {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[above_routing [$via getBottomLayer]] || [above_routing [$via getTopLayer]]} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set layer [$box getTechLayer]
            if {![above_routing $layer]} continue
            set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$shape ni $pinned} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
                $bpin setPlacementStatus FIRM
                lappend pinned $shape
            }
            dict set supply_layers [$layer getName] [$layer getRoutingLevel]
            odb::dbSBox_destroy $box
        }
    }
}
if {[dict size $supply_layers] == 0} {
    error "handoff lef: no supply straps above $::env(MAX_ROUTING_LAYER)"
}

set raw_lef $::env(OUTPUT_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw_lef

# ==================================================================
# Bumps
# ==================================================================

# Each bump of the plan becomes a port of class BUMP on its rail: the
# part of the top strap under its pad, where the IR analysis feeds it.
set bump_layer [lindex [lsort -stride 2 -index 1 -integer $supply_layers] end-1]
set bump_level [dict get $supply_layers $bump_layer]
set half_pad [expr {round($::env(BUMP_PAD_SIZE) / 2.0 * $dbu)}]
set bump_ports [dict create]
set plan [open $::env(BUMP_PLAN)]
gets $plan
while {[gets $plan line] >= 0} {
    lassign [split $line ,] net_name x y
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
        error "handoff lef: the bump plan names $net_name, which is no supply pin"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] != $bump_level} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$strap eq {}} {
        error [format "handoff lef: the %s bump at %.3f %.3f is on no %s strap of its rail" \
            $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $bump_layer]
    }
    lassign $strap x_min y_min x_max y_max
    set rect [format "%.3f %.3f %.3f %.3f" [expr {double($x_min) / $dbu}] \
        [expr {double(max($y_min, $y - $half_pad)) / $dbu}] [expr {double($x_max) / $dbu}] \
        [expr {double(min($y_max, $y + $half_pad)) / $dbu}]]
    dict append bump_ports $net_name "    PORT\n      CLASS BUMP ;\n      LAYER $bump_layer ;\n        RECT  $rect ;\n    END\n"
}
close $plan

set raw [open $raw_lef]
set text [read $raw]
close $raw
dict for {net_name ports} $bump_ports {
    set at [string first "  END $net_name\n" $text]
    if {$at < 0} {
        error "handoff lef: no pin $net_name in the written abstract"
    }
    set text [string range $text 0 $at-1]$ports[string range $text $at end]
}
set lef [open $::env(OUTPUT_LEF) w]
puts -nonewline $lef $text
close $lef
file delete $raw_lef

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
set bumps [lmap {net_name ports} $bump_ports {format "%d %s" [regexp -all {CLASS BUMP} $ports] $net_name}]
puts "handoff lef: [$block getName] with $signal_pins signal pins, supply pins on\
    [dict keys $supply_layers], bumps [join $bumps {, }]"
