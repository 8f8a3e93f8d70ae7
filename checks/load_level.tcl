# ------------------------------------------------------------------
# load_level.tcl
# Final netlists, parasitics and constraints at one corner
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set corner   $::env(CHECK_CORNER)

# ==================================================================
# Libraries
# ==================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}

# The platform's release of each library is the oldest of its files.
# The memories have a typical view only, derated in the SDC.
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# ==================================================================
# Design
# ==================================================================

# A partition's netlist defines its module, so the top links through
# it. The hierarchy is kept, so that each copy's parasitics can be
# read below its instance.
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TOP)

# Linking names every copy after the first as a module of its own
# (gap_port_u_port1 and so on).
set partition_instances {}
if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
    foreach cell [get_cells *] {
        set module [get_property $cell ref_name]
        if {![get_property $cell is_hierarchical] || [string first / [get_full_name $cell]] >= 0} continue
        if {$module eq $::env(PARTITION) || [string match "$::env(PARTITION)_*" $module]} {
            lappend partition_instances [get_full_name $cell]
        }
    }
    if {[llength $partition_instances] == 0} {
        puts "FAIL  load: no instance of $::env(PARTITION) in $::env(TOP)"
        exit 1
    }
}

# ==================================================================
# Parasitics
# ==================================================================

# Each SPEF variable names a folder with CORNER.spef in it.
proc corner_spef {folder} {
    set file $folder/$::corner.spef
    if {![file exists $file]} {
        puts "FAIL  load: no parasitics $file"
        exit 1
    }
    return $file
}

read_spef [corner_spef $::env(TOP_SPEF)]
foreach instance $partition_instances {
    read_spef -path $instance [corner_spef $::env(PARTITION_SPEF)]
}

# ==================================================================
# Constraints
# ==================================================================

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
