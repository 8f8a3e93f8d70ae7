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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Units
# ==================================================================

# Cells are coloured by unit. A register's unit is the first part of its
# name. Gates and buffers, which synthesis and repair leave without one,
# take the unit that most of the cells they drive belong to, or else the
# unit of most of the cells that drive them.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    lappend cells $inst
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)(\\?\[|\.|\$)} [$inst getName] -> name]} {
        set unit($inst) $name
    }
}

proc vote {inst outputs} {
    global unit
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] != $outputs} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [info exists unit($neighbour)]} {
                dict incr votes $unit($neighbour)
            }
        }
    }
    if {[dict size $votes] == 0} {
        return ""
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
}

foreach outputs {1 0} {
    while 1 {
        set found {}
        foreach inst $cells {
            if {[info exists unit($inst)]} continue
            set name [vote $inst $outputs]
            if {$name ne ""} {
                lappend found $inst $name
            }
        }
        if {[llength $found] == 0} break
        foreach {inst name} $found {
            set unit($inst) $name
        }
    }
}

# The DEF is flat, so each unit becomes a module of this session only,
# created in name order, and the module view gives each its own colour.
set top [$block getTopModule]
foreach inst [array names unit] {
    lappend members($unit($inst)) $inst
}
foreach name [lsort [array names members]] {
    set module [odb::dbModule_create $block $name]
    odb::dbModInst_create $top $module $name
    set x 0.0
    set y 0.0
    foreach inst $members($name) {
        $module addInst $inst
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $members($name)]
    puts [format "unit %-24s %6d cells, centre %7.2f %7.2f um" $name $count \
        [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}
puts "[expr {[llength $cells] - [array size unit]}] cells without a unit"

# ==================================================================
# Picture
# ==================================================================

# IMAGE_PIXELS across, with the supply nets, fill, taps and the mesh
# above M7 hidden so that cells and signal routing show.
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 2000}]
set die [$block getDieArea]
set resolution [expr {double([$die dx]) / $dbu / $pixels}]
set options [list -display_option [list {Misc/Module view} true]]
foreach item {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Endcap
              Instances/Physical/Welltap Layers/M8 Layers/M9 Layers/V8 Layers/V9 Layers/Pad} {
    lappend options -display_option [list $item false]
}
save_image -resolution $resolution {*}$options [file normalize $::env(IMAGE_FILE)]
