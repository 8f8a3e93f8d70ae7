# ------------------------------------------------------------------
# write_guides.tcl
# Routing guides and placement of a global route
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

write_guides $::env(GUIDE_FILE)
write_def $::env(GUIDE_DEF)
