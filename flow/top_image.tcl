# ------------------------------------------------------------------
# top_image.tcl
# Picture of the placed top level
# ------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach partition $::env(PARTITIONS) {
    read_lef $::env(PARTITION_DIR)/$partition.lef
}
read_def $::env(DEF_FILE)

# Cells, partitions and the M9 straps; the lower layers hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options [file normalize $::env(IMAGE_FILE)]
