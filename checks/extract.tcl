# ------------------------------------------------------------------
# extract.tcl
# Parasitics of a final DEF for every corner
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}
foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# The platform has one set of extraction rules, so every corner reads
# the same file. The platform's wire settings are not read here, because
# they lower the via resistance that the rules give.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set out_dir $::env(SPEF_DIR)
file mkdir $out_dir
write_spef $out_dir/slow.spef
foreach corner {fast typical} {
    file delete $out_dir/$corner.spef
    file link -symbolic $out_dir/$corner.spef slow.spef
}
