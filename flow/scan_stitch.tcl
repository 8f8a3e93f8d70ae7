# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)

# ==================================================================
# Scan flops by place
# ==================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
    error "scan stitch: $count scan flops for $chains chains"
}

# ==================================================================
# Chain order
# ==================================================================

# The flops are cut into as many columns of equal count as there are
# chains, west to east. Each chain runs south down the west half of its
# column and back north up the east half, in rows of a few cell heights
# walked alternately east and west, so it starts and ends near its
# ports on the north edge.
proc walk {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set band [expr {round($::env(SCAN_ROW_BAND) * $dbu)}]
set by_x [lsort -integer -index 1 $flops]
set chain_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set down [walk [lrange $column 0 [expr {$half - 1}]] $band -1]
    set up   [walk [lrange $column $half end] $band 1]
    lappend chain_orders [concat $down $up]
}

# ==================================================================
# Stitch
# ==================================================================

# Scan outputs are tied low in the RTL. The tie cell goes, and a buffer
# from the last flop's QN drives the port, so the functional net stays
# as it is. Chains are matched to ports by the x order of their pins.
proc port_x {name} {
    global block
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set in_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend in_ports [list "$::env(SCAN_IN_PORT)\[$chain\]" [port_x "$::env(SCAN_IN_PORT)\[$chain\]"] $chain]
}
set in_ports [lsort -integer -index 1 $in_ports]

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
for {set column 0} {$column < $chains} {incr column} {
    lassign [lindex $in_ports $column] in_name in_x chain
    set order [lindex $chain_orders $column]

    set net [[$block findBTerm $in_name] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
            [$inst findITerm QN] connect $net
        }
    }

    set out_net [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan stitch: the tie net of $::env(SCAN_OUT_PORT)\[$chain\] also reaches [[$iterm getInst] getName]"
        }
        set tie [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last [lindex $order end]
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $order] flops, from $in_name to $::env(SCAN_OUT_PORT)\[$chain\]"
}

# The output buffers are new instances
global_connect

write_db $::env(OUTPUT_DB)
