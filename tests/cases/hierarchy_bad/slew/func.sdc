# ------------------------------------------------------------------
# func.sdc
# Clock slew limit on the small two-level design
# ------------------------------------------------------------------

create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_input_delay -clock clk 0 [get_ports in_data]
set_output_delay -clock clk 0 [get_ports out_data]

# No buffer of the platform drives a clock pin this fast.
set_max_transition 5 -clock_path [get_clocks clk]
