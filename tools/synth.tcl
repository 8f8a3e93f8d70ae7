# ------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ------------------------------------------------------------------

set top       $env(DESIGN)
set platform  $env(PLATFORM_DIR)
set out_dir   $env(SYNTH_DIR)
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

set_thread_count $env(THREADS)

# ==================================================================
# Libraries
# ==================================================================

# LVT comes first, so flops and clock buffers default to it and the
# first file sets the units (ps, fF). The memories come last.
foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
foreach macro $env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $env(MACROS) {
    read_lef $lef_dir/$macro.lef
}

# Flops without a scan twin, latches, scan flops and clock gates are
# left out. The flow swaps flops for scan flops after the floorplan, and
# clock gates stand in the RTL behind their wrapper. Flops stay LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_*
    DHL* DLL* SDF* ICG*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# ==================================================================
# Design
# ==================================================================

# Registers keep their names and polarity, so equivalence and the
# register checks of sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $env(RESET_INPUTS)

set rtl_options {}
foreach module $env(BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$env(RTL_FILES)

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# ==================================================================
# Build
# ==================================================================

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 10 > $out_dir/synth_paths.rpt
write_netlist $out_dir/1_synth.v
