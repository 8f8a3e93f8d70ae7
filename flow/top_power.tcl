# ------------------------------------------------------------------
# top_power.tcl
# Tap cells and power grid of the top level
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# ==================================================================
# Taps
# ==================================================================

# Row pieces in the channels between columns are shorter than the
# least row width and are dropped, so those channels hold wires only
# and no row is left without a tap.
set halo $::env(PARTITION_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# ==================================================================
# Supplies
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# M1 and M2 rails under the top's own rows, M7 straps over the whole
# die, and the M8 and M9 mesh with the supply pins on M9. VDD and VSS
# straps of a layer alternate at half the pitch.
proc add_straps {layer setting} {
    lassign $setting width pitch
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset [expr {$pitch / 4 - $width / 2}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_straps M7 $::env(STRAP_M7)
add_straps M8 $::env(STRAP_M8)
add_straps M9 $::env(STRAP_M9)
add_pdn_connect -grid core -layers {M1 M2}
# Default cut arrays put V6 cuts 34 nm apart, under the 45 nm of the
# rules; the 0.078 um pitch of the partition grid spaces them.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Default M8 to M9 cuts stand too close for the wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Partition grid
# ==================================================================

# The partitions' M6 straps are their supply pins. Default V6 cuts
# stand 34 nm apart, under the 45 nm that the rules ask.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions \
    -orient {R0 MX} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# ==================================================================
# Bumps
# ==================================================================

# Each rail's bumps stand on a square pitch, on the M9 straps of their
# own rail that lie one bump pitch apart, so each sits on a strap's
# centre line. VSS bumps take the next VSS strap east of a VDD bump and
# half a bump pitch north of it. The list goes to the IR analysis of
# the top.
proc strap_centres {net_name layer} {
    global block dbu
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

set vdd_x [strap_centres VDD M9]
set vss_x [strap_centres VSS M9]
set first_vdd [lindex $vdd_x 0]
foreach x $vss_x {
    if {$x > $first_vdd} break
}
set vss_x [lrange $vss_x [lsearch $vss_x $x] end]

set core       [$block getCoreArea]
set bump_pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set bumps [open [file dirname $::env(OUTPUT_DB)]/bumps.csv w]
puts $bumps "net,x,y"
foreach net {VDD VSS} centres [list $vdd_x $vss_x] first_y [list [expr {$bump_pitch / 4}] [expr {$bump_pitch * 3 / 4}]] {
    set columns {}
    foreach x $centres {
        if {$columns eq {} || $x - [lindex $columns end] >= $bump_pitch - $dbu} {
            lappend columns $x
        }
    }
    foreach x $columns {
        for {set y [expr {[$core yMin] + $first_y}]} {$y < [$core yMax]} {incr y $bump_pitch} {
            puts $bumps [format "%s,%.3f,%.3f" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
close $bumps

write_db $::env(OUTPUT_DB)
