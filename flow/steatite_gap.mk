# ------------------------------------------------------------------
# steatite_gap.mk
# Layout settings of the steatite_gap top level
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================

# The partitions are hardened apart, so gap_port stays a black box.
RTL_FILES ?= $(addprefix rtl/,steatite_gap.sv timebase.sv relay_station.sv \
               record_collector.sv reg_port.sv reg_fabric.sv \
               clock_gate.sv sync_cell.sv reset_sync.sv gap_port.sv)
MACROS       = fakeram_256x128 fakeregfile_64x64
RESET_INPUTS = rst_n reg_rst_n
BLACKBOXES   = gap_port

# ==================================================================
# Floorplan
# ==================================================================

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# ==================================================================
# Scan
# ==================================================================

SCAN_ENABLE_PORT  = scan_en
LAYOUT_FREE_PORTS = scan_en test_mode
LAYOUT_FREE_DELAY = 200
