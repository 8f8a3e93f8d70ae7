# ------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

set db          [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# ==================================================================
# Swap
# ==================================================================

# Flops with an asynchronous set or clear (the reset synchronizers)
# have no twin and stay plain, off the chains. The twin takes the
# flop's name and nets, with SE on the scan enable and SI open until
# the chains are stitched.
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        incr plain
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan swap: $swapped flops swapped, $plain sequential cells left plain"

write_db $::env(OUTPUT_DB)
