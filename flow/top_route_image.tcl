# ------------------------------------------------------------------
# top_route_image.tcl
# Picture of a routed level from its final DEF
# ------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# About 2,000 pixels across, with the supply mesh above M7 hidden so
# that the signal routing shows.
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / 2000}]
set options {}
foreach layer {M8 M9 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options [file normalize $::env(IMAGE_FILE)]
