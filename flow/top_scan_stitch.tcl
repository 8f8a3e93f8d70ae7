# ------------------------------------------------------------------
# top_scan_stitch.tcl
# Top scan chains by clock domain, stitched by location
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]

# ==================================================================
# Clock domain of each flop
# ==================================================================

# A clock net is traced back through clock gates (CLK pin) and
# buffers (A pin) to its port.
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set domain_of($inst) $domain
    lappend flops [list $inst $x $y]
}

set clocks {}
foreach entry $::env(SCAN_CLOCKS) {
    lappend clocks [lindex [split $entry :] 0]
}
foreach flop $flops {
    set inst [lindex $flop 0]
    if {$domain_of($inst) ni $clocks} {
        error "top scan stitch: [$inst getName] is clocked from '$domain_of($inst)', not from $clocks"
    }
}

# A flop whose D comes from a flop of another domain, straight or
# through buffers and inverters, receives a crossing: a synchronizer's
# first stage or a qualified capture register. It must not end a chain,
# because the scan output would then carry an unsynchronized value.
proc first_stage {inst} {
    global domain_of
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[info exists domain_of($driver)]} {
            return [expr {$domain_of($driver) ne $domain_of($inst)}]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# ==================================================================
# Chain order
# ==================================================================

# The scan ports stand at the west end of the spine. Each chain runs
# east through the southern half of its flops and back west through
# the northern half, in strips a few cells wide walked alternately
# north and south.
proc walk {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set strip [expr {$x / $band}]
        set along [expr {($strip % 2) ? -$y : $y}]
        lappend keyed [list [expr {$direction * $strip}] $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set band [expr {round($::env(SCAN_ROW_BAND) * $dbu)}]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]

foreach entry $::env(SCAN_CLOCKS) {
    lassign [split $entry :] clock chain
    set members {}
    foreach flop $flops {
        if {$domain_of([lindex $flop 0]) eq $clock} {
            lappend members $flop
        }
    }
    if {[llength $members] == 0} {
        error "top scan stitch: no scan flop on clock $clock"
    }
    set by_y [lsort -integer -index 2 $members]
    set half [expr {[llength $by_y] / 2}]
    set order [concat [walk [lrange $by_y 0 [expr {$half - 1}]] $band 1] \
                      [walk [lrange $by_y $half end] $band -1]]

    # The last flop that receives no crossing moves to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} break
    }
    if {$index < 0} {
        error "top scan stitch: every flop on clock $clock receives a crossing"
    }
    set last  [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]

    # Stitch
    set in_name  "$::env(SCAN_IN_PORT)\[$chain\]"
    set out_name "$::env(SCAN_OUT_PORT)\[$chain\]"
    set net [[$block findBTerm $in_name] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
            [$inst findITerm QN] connect $net
        }
    }

    # Scan outputs are tied low in the RTL. The tie cell goes, and a
    # buffer from the last flop's QN drives the port.
    set out_net [[$block findBTerm $out_name] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "top scan stitch: the tie net of $out_name also reaches [[$iterm getInst] getName]"
        }
        set tie [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $order] flops on $clock, from $in_name to $out_name, ending on [$last getName]"
}

# The output buffers are new instances
global_connect

write_db $::env(OUTPUT_DB)
