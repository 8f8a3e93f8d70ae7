# ------------------------------------------------------------------
# flat_timing.tcl
# Setup or hold across the hierarchy at one corner
# ------------------------------------------------------------------

source [file dirname [info script]]/load_level.tcl

# Setup at the slow corner, hold at the fast one
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

with_output_to_variable text [list report_worst_slack -$delay -digits 2]
regexp {worst slack \S+ (\S+)} $text -> slack
with_output_to_variable text [list report_tns -$delay -digits 2]
regexp {tns \S+ (\S+)} $text -> tns

report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/${check}_${corner}_paths.rpt
report_check_types -violators -${delay}_delay > $report_dir/${check}_${corner}_violators.rpt

set line [format "%s/func/%s: worst slack %s ps, total negative %s ps, %d partition copies" \
    $check $corner $slack $tns [llength $partition_instances]]
if {![string is double -strict $slack]} {
    puts "FAIL  $check/func/$corner: no slack reported"
    exit 1
}
if {$slack < 0} {
    puts "FAIL  $line"
    exit 1
}
puts "pass  $line"
