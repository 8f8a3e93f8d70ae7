# ------------------------------------------------------------------
# cts.tcl
# Clock tree, memory clocks and timing repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/route_setup.tcl

# ==================================================================
# Port buffers
# ==================================================================

source $::env(FLOW_DIR)/port_buffers.tcl

# ==================================================================
# Memory clock pins
# ==================================================================

# The tree builder would put the memories on a macro tree of their own,
# clocked well apart from the registers around them. Their clock pins
# leave the clock net here and join the register tree once it is built.
set clock_port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
        lappend memory_clocks [list $iterm $net]
        $iterm disconnect
    }
}

# A memory behind its own clock gate keeps the gate, which moves beside
# its clock pin and is sized up: placed by its enable logic, the ring's
# gate drove 68 um of wire and clocked the memory 250 ps after the
# registers, and at its first size it gave the memory pin 310 ps of slew.
proc place_beside {inst iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    set memory_box [[$iterm getInst] getBBox]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set master [$inst getMaster]
    if {$x <= [$memory_box xMin]} {
        set x [expr {[$memory_box xMin] - $halo - [$master getWidth]}]
    } else {
        set x [expr {[$memory_box xMax] + $halo}]
    }
    $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# The gates of a memory named in MEMORY_CLOCK_TAP_MASTERS leave the
# tree too. As leaves they would clock the histogram memory one gate
# delay after its registers, and its 78 signal pins would then need hold
# buffers; on the early tap below they keep the memory ahead.
set gate_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_GATE)]
set tap_loads {}
foreach entry $memory_clocks {
    lassign $entry iterm net
    set memory [$iterm getInst]
    if {$net eq $clock_port_net} {
        lappend tap_loads [list $iterm $memory]
        continue
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set gate [$other getInst]
        $gate swapMaster $gate_master
        place_beside $gate $iterm
        puts "memory clock gate [$gate getName] beside [$iterm getName]"
        if {[lsearch -exact $::env(MEMORY_CLOCK_TAP_MASTERS) [[$memory getMaster] getName]] >= 0} {
            set gate_clock [$gate findITerm CLK]
            $gate_clock disconnect
            lappend tap_loads [list $gate_clock $memory]
        }
    }
}
detailed_placement

# ==================================================================
# Tree
# ==================================================================

set_cts_config -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# ==================================================================
# Memory clocks on the register tree
# ==================================================================

# Pins that came off the clock port, and the gates of tapped memories,
# get a buffer of their own beside the memory, fed from the tree a few
# levels above the leaf nearest to them. The memory is then clocked a
# little ahead of its registers and needs fewer hold buffers on its
# inputs. Hung on an upper net directly, its 50 fF slowed that branch by
# 40 ps. Any other pin behind a clock gate goes back to the gate, which
# the tree clocks as a leaf.
proc nearest_leaf_buffer {iterm} {
    global block
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        set driver ""
        set registers 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[[[$other getInst] getMaster] isSequential]} {
                incr registers
            }
        }
        if {$driver eq "" || $registers == 0} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {![sta::is_clock [sta::find_pin [$driver getName]]]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    return $best
}

set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set memory_nets {}
foreach entry $tap_loads {
    lassign $entry iterm memory
    if {![dict exists $memory_nets $memory]} {
        set tap [nearest_leaf_buffer $iterm]
        for {set level 0} {$level < $::env(MEMORY_CLOCK_TAP_LEVEL)} {incr level} {
            set tap_net [[$tap findITerm A] getNet]
            set driver [$tap_net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set tap [$driver getInst]
        }
        set name "clkbuf_memory_[llength [dict keys $memory_nets]]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set memory_net [odb::dbNet_create $block ${name}_clk]
        $memory_net setSigType CLOCK
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm Y] connect $memory_net
        place_beside $buffer $iterm
        dict set memory_nets $memory $memory_net
    }
    set net [dict get $memory_nets $memory]
    $iterm connect $net
    puts "memory clock [$iterm getName] on [$net getName]"
}
foreach entry $memory_clocks {
    lassign $entry iterm net
    if {$net eq $clock_port_net} continue
    $iterm connect $net
    puts "memory clock [$iterm getName] on [$net getName]"
}
detailed_placement

# ==================================================================
# Timing repair
# ==================================================================

# Port budgets follow the tree's mean arrival from here on.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)

estimate_parasitics -placement
report_stage cts
