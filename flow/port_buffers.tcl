# ------------------------------------------------------------------
# port_buffers.tcl
# A buffer between every switching input and its logic
# ------------------------------------------------------------------

# Every port that switches meets a buffer first. Synthesis and repair
# left some inputs wired straight to logic (the partition's csr_valid,
# pcs_valid and rec_ready, the top's rec_ready and reg_req).
proc is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    foreach pattern $::env(INPUT_BUFFER_PATTERN) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# At the top, a port that feeds only register data pins takes no buffer,
# since the 51 register port inputs at the spine's east end are already
# registered at the pin.
proc is_register_data {iterm} {
    if {![info exists ::env(PORT_BUFFER_REGISTERS)] || $::env(PORT_BUFFER_REGISTERS) ne "0"} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && [[$iterm getMTerm] getName] in {D SI}}
}

set unbuffered $::env(CLOCK_PORT)
if {[info exists ::env(UNBUFFERED_PORTS)] && $::env(UNBUFFERED_PORTS) ne ""} {
    set unbuffered $::env(UNBUFFERED_PORTS)
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $unbuffered} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm] && ![is_register_data $iterm]} {
            set bare 1
        }
    }
    if {!$bare} continue
    lassign [$bterm getFirstPinLocation] found x y
    set name port_buffer_[incr port_buffers]
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $::env(INPUT_BUFFER) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    puts "port buffer on [$bterm getName]"
}
