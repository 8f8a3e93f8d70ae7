# ------------------------------------------------------------------
# abstract.tcl
# Partition LEF abstract and one corner's timing view
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(ABSTRACT_CORNER)

# ==================================================================
# Libraries of one corner
# ==================================================================

# Each view is written in a session with its own corner alone, since
# with several corners loaded every view gets the slow clock-to-output.
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
# The platform's release of each library is the oldest of its files.
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ==================================================================
# Parasitics
# ==================================================================

source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ==================================================================
# Constraints
# ==================================================================

# A built tree is propagated, and the port budgets count from its mean
# arrival. Before the tree the clock port drives the registers itself.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        set ::clock_tree_built 0
    }
}

# The driving cells of the flow's SDC name the slow library and would
# count into every arc of the view, so they are left out here.
set source_sdc [open $::env(SDC_FILE)]
set view_sdc_name [file dirname $::env(OUTPUT_LIB)]/abstract_$corner.sdc
set view_sdc [open $view_sdc_name w]
foreach line [split [read $source_sdc] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

read_sdc $view_sdc_name
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is left free as in layout, so the view keeps its arcs.
foreach port $::env(LAYOUT_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -max $::env(LAYOUT_FREE_DELAY) [get_ports $port]
    set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -min 0 [get_ports $port]
}

# ==================================================================
# Views
# ==================================================================

write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUTPUT_LIB)
puts [format "abstract: %s view from %s, clock tree %s, %s parasitics" $corner \
    [file tail $::env(INPUT_DB)] [expr {$::clock_tree_built ? "propagated" : "ideal"}] \
    [expr {$routed ? "extracted" : "estimated"}]]

if {[info exists ::env(OUTPUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
