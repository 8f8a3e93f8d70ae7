# ------------------------------------------------------------------
# view_lef.tcl
# Abstract read back by the router and listed
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(VIEW_CELL)]
if {$master eq "NULL"} {
    puts "FAIL  view lef: no macro $::env(VIEW_CELL) in $::env(VIEW_LEF)"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    format "%.4f" [expr {double($value) / $::dbu}]
}

set listing [open $::env(OUTPUT_LISTING) w]
puts $listing "size [microns [$master getWidth]] [microns [$master getHeight]]"
lassign [$master getOrigin] origin_x origin_y
puts $listing "origin [microns $origin_x] [microns $origin_y]"
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    puts $listing "pin $pin [$mterm getSigType] [$mterm getIoType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $listing "box $pin [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
                [microns [$box xMax]] [microns [$box yMax]]"
        }
    }
}
foreach box [$master getObstructions] {
    puts $listing "obs [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
        [microns [$box xMax]] [microns [$box yMax]]"
}
close $listing
puts "view lef: [llength [$master getMTerms]] pins of $::env(VIEW_CELL) listed"
