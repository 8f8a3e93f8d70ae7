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

# Outline frozen at RTL freeze: 319 rows (86.13 um) by 2,076 sites
# (112.104 um), the core that 46% gave for the placed area of run r05.
CORE_ROWS        = 319
CORE_SITES       = 2076
MACRO_HALO       = 2.0

# Record ring in the north-east corner, histogram memory in the north-
# west, each turned with its pins to the logic
MEMORY_PLACEMENT = fakeram_256x128:east fakeregfile_64x64:west
MEMORY_ROW       = south
MEMORY_CHANNEL   = 0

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
# Spare cells
# ==================================================================

# Clusters of kind:master:count, each with a low and a high tie cell
# that feed at most SPARE_TIE_FANOUT inputs
SPARE_CELLS      = nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:2 inv:INVx1_ASAP7_75t_L:3 \
                   aoi21:AOI21x1_ASAP7_75t_L:2 oai21:OAI21x1_ASAP7_75t_L:2 aoi22:AOI22x1_ASAP7_75t_L:1 \
                   oai22:OAI22x1_ASAP7_75t_L:1 xnor2:XNOR2x1_ASAP7_75t_L:1 buf:BUFx2_ASAP7_75t_L:1 \
                   flop:SDFHx1_ASAP7_75t_L:1
SPARE_TIE_LOW    = TIELOx1_ASAP7_75t_L
SPARE_TIE_HIGH   = TIEHIx1_ASAP7_75t_L
SPARE_HIGH_KINDS = nor2 oai21 oai22
SPARE_TIE_FANOUT = 32

# Rows and columns of the even grid, and two clusters at each cone,
# SPARE_CONE_DISTANCE um apart, whose cells are found by instance name
# as cone:pattern
SPARE_GRID          = 4 4
SPARE_CONES         = train:u_train_tracker.open* train:u_train_tracker.small_frames* \
                      deviation:u_gap_histogram.bin_index* deviation:u_port_registers.hist_nominal* \
                      length:u_gap_measure.count_long_frames* length:u_gap_measure.count_short_frames* \
                      counters:u_port_counters.*
SPARE_CONE_DISTANCE = 8.0

# No spine clusters in a partition, whatever a top's make passes down
SPARE_SPINE_PITCH    =
SPARE_EAST_CLEARANCE =

# ==================================================================
# Placement
# ==================================================================

PLACE_DENSITY = 0.60
CELL_PAD      = 0

# ==================================================================
# Clock tree
# ==================================================================

# Repair from the clock tree on sees both corners at once.
TIMING_CORNERS = slow fast

# The tree is routed on M5 (19 ohm/um), and its estimate follows.
CLOCK_WIRE_LAYER = M5
CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MAX_SKEW     = 40
CTS_MAX_SLEW     = 55

# Clock gate or buffer of a memory, beside its clock pin. The buffer
# is fed from this many levels above the memory's nearest leaf. The
# ring's gate at ICGx4 gave its memory 85 ps of clock slew at SS,
# against the clock path limit of 90 ps.
MEMORY_CLOCK_GATE        = ICGx5_ASAP7_75t_L
MEMORY_CLOCK_BUFFER      = BUFx12_ASAP7_75t_L
MEMORY_CLOCK_TAP_LEVEL   = 2
MEMORY_CLOCK_TAP_MASTERS = fakeregfile_64x64

# Buffer between an input port and its logic
INPUT_BUFFER         = BUFx2_ASAP7_75t_L
INPUT_BUFFER_PATTERN = BUF*

# Hold margin at the fast corner, for the top's flat timing. Setup
# repair keeps 60 ps in hand at the slow corner. Without a margin it
# never reached the bin decoders' adder chains, which their real loads
# left at +29.8 ps, and with it they came to +81.2 ps (run r23). The
# top routes clean on these views once its crosstalk buffers are off
# (run r30).
SETUP_SLACK_MARGIN = 60
HOLD_SLACK_MARGIN  = 10

# ==================================================================
# Routing
# ==================================================================

# Pairs of layer and derated share. Global routes used at most 14% of
# a layer, with the tightest gcell at 75%, so none is derated.
CLOCK_MIN_ROUTING_LAYER  = M4
ROUTING_LAYER_ADJUSTMENT =
DETAIL_ROUTE_ITERATIONS  = 64

# ==================================================================
# Fill and final reports
# ==================================================================

FILL_CELLS    = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*
FINAL_CORNERS = slow fast typical

# Memories without a layout of their own stay empty in the GDS.
GDS_ALLOW_EMPTY = fake.*

# Static IR drop at typical, with the locked memory power in mW
IR_CORNER      = typical
MACRO_POWER_MW = fakeram_256x128 3.0 fakeregfile_64x64 1.0
