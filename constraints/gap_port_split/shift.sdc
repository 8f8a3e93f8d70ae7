# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of gap_port_split
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ==================================================================
# Mode
# ==================================================================

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [all_outputs]

# ==================================================================
# Design rules
# ==================================================================

# Derived at the slow corner (specification, section 4.4)
set_max_transition 160 [current_design]
set_max_transition -clock_path 90 [all_clocks]
set_max_fanout 32 [current_design]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
# Top budget of 3.0 ns plus the top's buffered route from the west end of the spine (300 ps).
set scan_delay [expr {3000 + 300}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# PCS blocks
# Top budget of 3.0 ns plus its port buffer and channel wire (40 ps).
set pcs_delay [expr {3000 + 40}]
set pcs_inputs [get_ports {pcs_data[*] pcs_valid}]
set_input_delay {*}$outside -max $pcs_delay $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs

# Spine ports
# These come from or go to registers of the top, as in functional mode.
set spine_inputs [get_ports {rst_n timebase[*] csr_valid csr_write csr_addr[*] csr_wdata[*] rec_ready}]
set_input_delay {*}$outside -max 350 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports {csr_rvalid csr_rdata[*] rec_valid rec_last rec_data[*]}]
set_output_delay {*}$outside -max 350 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
