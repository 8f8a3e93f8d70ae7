# ------------------------------------------------------------------
# power.tcl
# Tap cells and power grid of a partition
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# ==================================================================
# Taps
# ==================================================================

set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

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

# M1 and M2 rails under every row, M5 and M6 straps. The M6 straps
# are the partition's supply pins, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch: at 5.4 um the static drop over the adder
# cluster in the core centre read 1.10%, above the partition's 1.0%.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==================================================================
# Memory grids
# ==================================================================

# The ring's M4 supply bars join the core's M5 straps above them.
set ring_masters {}
foreach master_name $::env(MACROS) {
    if {[string match fakeram_* $master_name]} {
        lappend ring_masters $master_name
    }
}
define_pdn_grid -name ring -voltage_domains CORE -macro -cells $ring_masters \
    -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid ring -layers {M4 M5}

# The histogram memory draws about 9 mA in 234 um2, so it gets M5
# straps at a fifth of the core pitch over its M4 bars.
define_pdn_grid -name histogram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid histogram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid histogram -layers {M4 M5}
add_pdn_connect -grid histogram -layers {M5 M6}

pdngen

write_db $::env(OUTPUT_DB)
