# ------------------------------------------------------------------
# gap_port.mk
# Layout settings of the gap_port partition
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================

RTL_FILES ?= $(addprefix rtl/,gap_port.sv lane_classifier.sv frame_tracker.sv \
               boundary_encoder.sv gap_measure.sv train_tracker.sv record_former.sv \
               record_ring.sv ring_sram.sv gap_histogram.sv bin_decoder.sv hist_sram.sv \
               port_counters.sv port_registers.sv clock_gate.sv sync_cell.sv reset_sync.sv)
MACROS       = fakeram_256x128 fakeregfile_64x64
RESET_INPUTS = rst_n
BLACKBOXES   =

# ==================================================================
# Floorplan
# ==================================================================

# The upright ring (84.0 um) and its halo set the least core height.
CORE_UTILIZATION = 0.46
CORE_ASPECT      = 2.0
CORE_MIN_HEIGHT  = 86.0
CORE_MARGIN      = 1.08
MACRO_HALO       = 2.0

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# ==================================================================
# Pins
# ==================================================================

CLOCK_PORT           = clk
SOUTH_PORTS          = pcs_data* pcs_valid
PIN_LAYER            = M5
PIN_LAYER_HORIZONTAL = M4

# ==================================================================
# Scan
# ==================================================================

SCAN_ENABLE_PORT  = scan_en
LAYOUT_FREE_PORTS = scan_en
LAYOUT_FREE_DELAY = 500
SCAN_IN_PORT     = scan_in
SCAN_OUT_PORT    = scan_out
SCAN_CHAINS      = 4
SCAN_ROW_BAND    = 1.08
SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L

# ==================================================================
# Placement
# ==================================================================

PLACE_DENSITY = 0.60
CELL_PAD      = 0
