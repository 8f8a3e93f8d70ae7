# ------------------------------------------------------------------
# eco_spare_route.tcl
# Detailed route of the reconnected nets alone
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set handle [open $::env(TOUCHED_NETS)]
set touched {}
foreach name [split [string trim [read $handle]] "\n"] {
    dict set touched $name 1
}
close $handle

# ==================================================================
# Held wires
# ==================================================================

# The router moves other nets' wires to make way, even beside a few
# new ones. Each routed net near the touched ones is held instead: its
# wire is detached and drawn again as special wiring, which the router
# leaves alone, and is attached again unchanged after the route.
set margin [expr {round($::env(ECO_HOLD_MARGIN) * $dbu)}]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax] [[$block getDieArea] xMin] [[$block getDieArea] yMin]] \
    x0 y0 x1 y1
foreach name [dict keys $touched] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin] - $margin)}]
        set y0 [expr {min($y0, [$box yMin] - $margin)}]
        set x1 [expr {max($x1, [$box xMax] + $margin)}]
        set y1 [expr {max($y1, [$box yMax] + $margin)}]
    }
}

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set near 0
    set boxes {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            set near 1
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            lappend boxes [list $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}]]
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {!$near} continue
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        odb::dbSBox_create $special {*}$box NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts [format "eco spare route: %d nets held within %.2f %.2f to %.2f %.2f um" [llength $held] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# ==================================================================
# Route
# ==================================================================

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

foreach entry $held {
    lassign $entry net wire
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
}

# The held wires are back, so the check sees the whole layout.
detailed_route -check_only -output_drc $report_dir/eco_route_drc.rpt
if {[file size $report_dir/eco_route_drc.rpt] > 0} {
    error "eco spare route: the router's check finds violations, see $report_dir/eco_route_drc.rpt"
}

write_db $::env(OUTPUT_DB)
