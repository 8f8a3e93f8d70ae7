# ------------------------------------------------------------------
# top_abstract.tcl
# Timing view of the top at one corner and mode
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(ABSTRACT_CORNER)
set mode     $::env(ABSTRACT_MODE)

# ==================================================================
# Libraries of one corner
# ==================================================================

# Each view is written in a session with its own corner alone, since
# with several corners loaded every view gets the slow clock-to-output.
define_corners $corner
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
foreach view $::env(PARTITION_VIEWS) {
    read_liberty $view
}

# ==================================================================
# Design and parasitics
# ==================================================================

# The corner's parasitics are the hand-off's own, as in the top's timing
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# ==================================================================
# Constraints
# ==================================================================

# The driving cells of the mode's SDC name the slow library and would
# count into every arc of the view, so they are left out here. The
# integrator's own drivers take their place.
set source_sdc [open $::env(SDC_FILE)]
set view_sdc_name $::env(VIEW_SDC)
set view_sdc [open $view_sdc_name w]
foreach line [split [read $source_sdc] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc_name
set_propagated_clock [all_clocks]

# ==================================================================
# Timing view
# ==================================================================

write_timing_model -library_name $::env(DESIGN)_${mode}_$corner $::env(OUTPUT_LIB)
puts [format "top abstract: %s view of mode %s from %s with %s" $corner $mode [file tail $::env(INPUT_DB)] \
    [file tail $::env(SPEF)]]
