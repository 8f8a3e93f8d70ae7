# ------------------------------------------------------------------
# scan_cells.tcl
# Scan twins of plain flops
# ------------------------------------------------------------------

# DFFHQNxN and DFFLQNxN have scan twins SDFHxN and SDFLxN with the same
# QN polarity. DFFHQx4 has none and is barred in synthesis.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        return SDFLx${drive}_ASAP7_75t_$flavor
    }
    return ""
}
