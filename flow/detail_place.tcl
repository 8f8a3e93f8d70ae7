# ------------------------------------------------------------------
# detail_place.tcl
# Electrical repair and legal placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
repair_design

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
