# Floorplan settings with a wrong top layer and utilization
CORE_UTILIZATION  = 0.60
CORE_MARGIN       = 1.08
MACRO_HALO        = 2.0
MAX_ROUTING_LAYER = M7
CLOCK_PORT        = clk
SOUTH_PORTS       = pcs_data* pcs_valid
SCAN_IN_PORT      = scan_in
SCAN_OUT_PORT     = scan_out
SCAN_CHAINS       = 1
