# ------------------------------------------------------------------
# equiv_netlist.tcl
# Placed netlist for eqcheck, without scan outputs
# ------------------------------------------------------------------

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# The reference has no scan outputs, so the copy loses them too.
foreach bterm [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells $::env(EQUIV_REMOVE_CELLS) $::env(EQUIV_NETLIST)
