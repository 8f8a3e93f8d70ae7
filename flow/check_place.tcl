# ------------------------------------------------------------------
# check_place.tcl
# Constraint, macro and supply checks of a placed level
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set report   $::env(REPORT_DIR)
set failures 0

# ==================================================================
# Constraints
# ==================================================================

# Unconstrained endpoints, unclocked registers, loops and clocks
check_setup -verbose > $report/check_setup.rpt
set handle [open $report/check_setup.rpt]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
    puts "FAIL constraints: check_setup reports problems, see $report/check_setup.rpt"
    incr failures
} else {
    puts "pass constraints: check_setup is clean"
}

# ==================================================================
# Macros
# ==================================================================

set core [$block getCoreArea]
set legal_orientations {R0 R180 MX MY}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro $name: placement status [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$inst getOrient] ni $legal_orientations} {
        puts "FAIL macro $name: orientation [$inst getOrient]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name: outside the core"
        incr failures
    }
    foreach other $macro_boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            puts "FAIL macro $name: overlaps $other_name"
            incr failures
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "pass macros: [llength $macro_boxes] checked"

# ==================================================================
# Supplies
# ==================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            if {$open_supplies < 5} {
                puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    puts "FAIL supplies: $open_supplies supply pins unconnected"
    incr failures
} else {
    puts "pass supplies: every supply pin is on a net"
}

if {$failures > 0} {
    puts "PLACE CHECK FAIL ($failures)"
    exit 1
}
puts "PLACE CHECK PASS"
