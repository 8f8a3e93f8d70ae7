# ------------------------------------------------------------------
# handoff_ports.tcl
# Port groups of the top and their worst slack
# ------------------------------------------------------------------

# Rules in order of precedence, each a group name and a pattern of port
# names. A PCS group takes its partition's number from the port name.
# Clock ports form no group. The mode pins, held by case analysis, form
# one that has no timed path.
set ::port_group_rules {
    {pcs%s     {^pcs([0-9]+)_}}
    {record    {^rec_}}
    {reset     {^(rst_n|reg_rst_n)$}}
    {register  {^reg_}}
    {scan      {^scan_(in|out)\[}}
    {mode      {^(scan_en|test_mode)$}}
}

# Group name -> ports, for every signal port of the current design that
# is not a clock source. A port that no rule takes is an error, so that
# a new port cannot pass unnoticed.
proc port_groups {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set groups [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [get_property $port direction] in {power ground}} continue
        set taken 0
        foreach rule $::port_group_rules {
            lassign $rule group pattern
            if {[regexp $pattern $name -> number]} {
                dict lappend groups [format $group $number] $port
                set taken 1
                break
            }
        }
        if {!$taken} {
            error "port groups: no group takes port $name"
        }
    }
    return $groups
}

# Worst slack of the paths from a group's inputs and to its outputs, in
# ps, with the endpoint and whether a path delay bounds it. An empty
# result means that the group has no constrained path of this kind.
proc group_worst {ports path_delay} {
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "output"} {
            lappend outputs $port
        } else {
            lappend inputs $port
        }
    }
    set ends {}
    if {[llength $inputs] > 0} {
        lappend ends {*}[find_timing_paths -from $inputs -path_delay $path_delay -group_path_count 1]
    }
    if {[llength $outputs] > 0} {
        lappend ends {*}[find_timing_paths -to $outputs -path_delay $path_delay -group_path_count 1]
    }
    set worst {}
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$end pin]] [$end is_path_delay]]
        }
    }
    return $worst
}

# Worst slack of a group's maximum-delay paths counted from the capture
# clock's arrival, as a view sees them: a maximum delay that ignores
# clock latency ends at a register inside the block, whose arrival the
# view's setup value holds already. A bounded path that ends on no
# register stops at a gate input that case analysis has cut off, and
# has no counterpart in the view.
proc group_worst_from_arrival {ports} {
    set worst {}
    foreach port $ports {
        if {[get_property $port direction] eq "output"} continue
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end is_unconstrained]} continue
            set slack [sta::time_sta_ui [$end slack]]
            if {[$end is_path_delay]} {
                if {[$end target_clk] eq "NULL"} continue
                set slack [expr {$slack + [sta::time_sta_ui [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]}]
            }
            if {$worst eq {} || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [$end pin]] [$end is_path_delay]]
            }
        }
    }
    return $worst
}

# One line per group and check: group, setup or hold, the worst slack
# of the top's own timing, the same as a view sees it, whether maximum
# delays bound the group, and the endpoint; or "none". The top takes a
# clock reconvergence credit between the register that stands for the
# logic outside and the register inside, which a view cannot claim.
proc write_group_slacks {channel} {
    set groups [port_groups]
    set worst [dict create]
    foreach credit {1 0} {
        sta::set_crpr_enabled $credit
        dict for {group ports} $groups {
            foreach {check path_delay} {setup max hold min} {
                dict set worst $group $check $credit [group_worst $ports $path_delay]
            }
        }
    }
    set kinds [dict create]
    dict for {group ports} $groups {
        dict set kinds $group clocked
        if {[lindex [dict get $worst $group setup 0] 2] eq "1"} {
            dict set worst $group setup 0 [group_worst_from_arrival $ports]
            dict set kinds $group bounded
        }
    }
    sta::set_crpr_enabled 1

    dict for {group ports} $groups {
        foreach check {setup hold} {
            set with [dict get $worst $group $check 1]
            set without [dict get $worst $group $check 0]
            if {$with eq {}} {
                puts $channel [format "slack %-10s %-5s none" $group $check]
            } else {
                puts $channel [format "slack %-10s %-5s %9.2f %9.2f %-7s %s" $group $check \
                    [lindex $with 0] [lindex $without 0] [dict get $kinds $group] [lindex $without 1]]
            }
        }
    }
}
