# ------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_db $::env(OUTPUT_DB)
