# ------------------------------------------------------------------
# func.sdc
# Functional mode constraints of steatite_gap_split
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk     -period 952  [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ==================================================================
# Mode
# ==================================================================

# Scan enable and test mode are held low in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have typical views only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports rec_ready]
set_load 4 [all_outputs]
set_load 8 [get_ports {rec_valid rec_data[*]}]

# ==================================================================
# Design rules
# ==================================================================

# Derived at the slow corner (specification, section 4.4)
set_max_transition 160 [current_design]
set_max_transition -clock_path 90 [all_clocks]
set_max_fanout 32 [current_design]

# ==================================================================
# Core clock interfaces
# ==================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PCS blocks
set pcs_inputs [get_ports {pcs*_data[*] pcs*_valid}]
set_input_delay {*}$core -max 380 $pcs_inputs
set_input_delay {*}$core -min 0 $pcs_inputs

# Record stream
set_input_delay {*}$core -max 500 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 500 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_data[*]}]

# Scan chains
# Chain 33 belongs to the register port's domain and is timed there.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Core reset
# The pin is asynchronous and enters through the reset synchronizers of
# both clocks, so its path is bounded instead of timed to a clock edge.
set_max_delay 950 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ==================================================================
# Register port interface
# ==================================================================

set register [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan chain of the register port's domain
set_input_delay {*}$register -max 200 [get_ports {scan_in[33]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$register -max 200 [get_ports {scan_out[33]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[33]}]

# Register port reset
# The pin is asynchronous and enters through its own synchronizer.
set_max_delay 950 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ==================================================================
# Clock crossings
# ==================================================================

# The two clocks are asynchronous. Every crossing goes through a
# synchronizer or is qualified by one, so each path is bounded to one
# core period without clock latency, and hold is not checked.
set_max_delay 950 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 950 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
