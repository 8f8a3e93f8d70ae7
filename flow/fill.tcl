# ------------------------------------------------------------------
# fill.tcl
# Filler cells in every row gap
# ------------------------------------------------------------------

read_db $::env(INPUT_DB)

# Plain fillers of each threshold voltage, so that every implant runs
# on. Decap cells put in after routing can come too close to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
