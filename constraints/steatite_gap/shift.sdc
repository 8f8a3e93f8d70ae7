# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of steatite_gap
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ==================================================================
# Mode
# ==================================================================

# Chains shift with scan enable high. Test mode bypasses both reset
# synchronizers, so the reset pins drive the resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have typical views only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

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

# Scan chains of the partitions and of the top's core logic
# Chain 33 belongs to the register port's domain and is timed there.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Functional ports of the core clock
set core_inputs [get_ports {pcs*_data[*] pcs*_valid rec_ready}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_data[*]}]

# Core reset
# The pin is asynchronous and reaches the resets of both clocks directly
# while test mode bypasses their synchronizers, so its path is bounded
# instead.
set_max_delay 950 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ==================================================================
# Register port interface
# ==================================================================

set register [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Register port reset
# The pin is asynchronous and reaches the domain's resets directly while
# test mode bypasses its synchronizer, so its path is bounded instead.
set_max_delay 950 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Scan chain of the register port's domain
set_input_delay {*}$register -max 3000 [get_ports {scan_in[33]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[33]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[33]}]

# ==================================================================
# Clock crossings
# ==================================================================

# The two clocks stay asynchronous in shift. Crossings are bounded to
# one core period without clock latency, and hold is not checked.
set_max_delay 950 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 950 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
