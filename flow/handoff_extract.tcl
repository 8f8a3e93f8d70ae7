# ------------------------------------------------------------------
# handoff_extract.tcl
# Parasitics and power-pin netlist of a routed level
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ==================================================================
# Netlist with supply pins
# ==================================================================

write_verilog -include_pwr_gnd $::env(OUTPUT_PG_NETLIST)

# ==================================================================
# Parasitics
# ==================================================================

# The platform's rules hold a single model (index 0), so the
# extraction is the same at every corner and runs once, and each corner
# gets its own file. The platform's setRC.tcl is not read here: it sets
# the cut resistances of the technology to a thousandth (V1 0.0172 ohm
# for 17.2), which a written SPEF then carries.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

foreach {corner file} $::env(OUTPUT_SPEFS) {
    write_spef $file
    puts "handoff: $corner parasitics of [$block getName] written to $file"
}
