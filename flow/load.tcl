# ------------------------------------------------------------------
# load.tcl
# Libraries, design and constraints for a layout stage
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ==================================================================
# Design
# ==================================================================

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $lef_dir/$macro.lef
    }
}

# Hardened partitions of a top level
set partitions {}
if {[info exists ::env(PARTITIONS)]} {
    set partitions $::env(PARTITIONS)
}
if {![info exists ::env(INPUT_DB)]} {
    foreach partition $partitions {
        read_lef $::env(PARTITION_DIR)/$partition.lef
    }
}

# Slow corner only until the clock tree
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
foreach partition $partitions {
    read_liberty $::env(PARTITION_DIR)/${partition}_slow.lib
}

if {![info exists ::env(INPUT_DB)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)

# Scan and test enables are left free in layout, so that they get a
# buffer tree and shift paths get repaired like functional ones. They
# are timed like the scan ports meanwhile.
foreach port $::env(LAYOUT_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -max $::env(LAYOUT_FREE_DELAY) [get_ports $port]
    set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -min 0 [get_ports $port]
}

# ==================================================================
# Settings for every stage
# ==================================================================

source $platform/setRC.tcl

# Repair keeps to the cells that synthesis may use. Scan flops and
# clock gates enter only through the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* ICG*}

# Tracks exist from the floorplan on.
if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Settings of the layout tool itself
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
