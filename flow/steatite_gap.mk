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

# Abstract and slow timing view of each partition
PARTITIONS     = gap_port
PARTITION_DIR ?= $(BUILD)/gap_port
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),\
                    $(PARTITION_DIR)/$(partition).lef $(PARTITION_DIR)/$(partition)_slow.lib)

# ==================================================================
# Floorplan
# ==================================================================

# Partitions stand in PARTITION_COLUMNS columns, the south row upright
# and the north row mirrored. The spine carries the record links and
# register buses of all eight partitions to its east end, and 892
# wires cross it just west of the collector. At 60% of the M4 and M6
# tracks they take 41 um, so the spine is 50 um with the halos and the
# spine's own cells. The
# channels between columns hold no rows, and the edge channels hold the
# PCS port buffers. Channels are widened to the placement grid, so
# these are the least widths.
PARTITION_COLUMNS = 4
CHANNEL_WIDTH     = 4.32
EDGE_CHANNEL      = 5.40
SPINE_HEIGHT      = 50.22
CORE_MARGIN       = 1.08
PARTITION_HALO    = 1.08
PARTITION_GRID    = 0.432

# Spine units that are not held to a column, by instance name
SPINE_CENTRE_UNITS     = ^u_timebase\.
SPINE_EAST_UNITS       = ^u_record_collector\. ^u_reg_port\. ^u_reg_fabric\.
SPINE_REGION_DENSITY   = 0.40
SPINE_REGION_MIN_WIDTH = 10.0

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# ==================================================================
# Pins
# ==================================================================

CLOCK_PORT           = clk
WEST_PORTS           = clk rst_n test_mode scan_en scan_in* scan_out*
EAST_PORTS           = rec_* reg_*
PIN_LAYER            = M5
PIN_LAYER_HORIZONTAL = M4
PCS_PORT_CELL        = HB3xp67_ASAP7_75t_R

# ==================================================================
# Power grid
# ==================================================================

# M7 straps cross the partitions' M6 supply pins and reach the rails
# of the top's own rows. M8 and M9 form the mesh under the bumps, each
# rail's bumps on a 50 um pitch, so every bump lands on an M9 strap of
# its own rail. With 1.6 um M8 and M9 straps at 25 um sign-off read
# 2.04% (VDD) and 2.34% (VSS) at the partitions' supply pins, above the
# top's 2.0%, so the mesh takes straps of the widest legal 2.0 um at
# half the pitch (runs r07, r08).
TAP_DISTANCE    = 25
ROW_MIN_WIDTH   = 14.0
STRAP_M7        = 0.544 10.8
STRAP_M8        = 2.0 12.5
STRAP_M9        = 2.0 12.5
BUMP_PITCH      = 50.0

# ==================================================================
# Scan
# ==================================================================

SCAN_ENABLE_PORT  = scan_en
LAYOUT_FREE_PORTS = scan_en test_mode
LAYOUT_FREE_DELAY = 200
# One chain for each clock, on the scan port bit after the colon
SCAN_IN_PORT      = scan_in
SCAN_OUT_PORT     = scan_out
SCAN_CLOCKS       = clk:32 reg_clk:33
SCAN_ROW_BAND     = 1.08
SCAN_OUT_BUFFER   = BUFx2_ASAP7_75t_L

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

# Clusters along the middle of the spine, SPARE_SPINE_PITCH apart. They
# end SPARE_EAST_CLEARANCE west of the east spine region, since global
# route is 135 to 137% full at x = 429 um, just west of it (run r23).
SPARE_SPINE_PITCH    = 60.0
SPARE_EAST_CLEARANCE = 32.0

# A top has no grid or cone clusters. These stay empty here, since a
# make that builds a partition first passes its settings down.
SPARE_GRID           =
SPARE_CONES          =
SPARE_CONE_DISTANCE  =

# ==================================================================
# Placement
# ==================================================================

# The east region's west edge, where the record links, the collector's
# input selects and the fabric's registers meet, reached 103% of its
# routing at global route with 0.50. Lower densities spread that edge's
# cells: 0.35 gave 95% on the release 1.2 partitions but 100% on those
# with spare cells and the setup margin, and 0.30 gave 95% (run r30).
# On the partitions of run r39, 0.30 gave 100% and 102% after repair,
# with more repair buffers at that edge, and 0.25 gives 93%.
# The spine holds the top's only rows, so nothing else moves far.
PLACE_DENSITY = 0.25
CELL_PAD      = 0

export PARTITIONS PARTITION_DIR PARTITION_COLUMNS CHANNEL_WIDTH EDGE_CHANNEL SPINE_HEIGHT
export PARTITION_HALO PARTITION_GRID WEST_PORTS EAST_PORTS PCS_PORT_CELL
export SPINE_CENTRE_UNITS SPINE_EAST_UNITS SPINE_REGION_DENSITY SPINE_REGION_MIN_WIDTH
export TAP_DISTANCE ROW_MIN_WIDTH STRAP_M7 STRAP_M8 STRAP_M9 BUMP_PITCH SCAN_CLOCKS

# ==================================================================
# Clock tree
# ==================================================================

TIMING_CORNERS = slow fast

# The trunk from the west pin and the H-tree from the spine centre to
# the partition clock pins are placed by script, with a repeater at
# least every CLOCK_REPEATER_DISTANCE um. Their nets get a rule of
# wide, widely spaced wire and are routed first on the trunk layers.
# Twice the width (64 nm) is not in the width table of M6 and M7, so
# the router would draw it at the least width: the rule takes the
# next width that the table allows.
# At 120 um the centre node drove three runs of about 110 um and gave
# 87 ps of slew at SS, close to the clock path limit of 90 ps (run r18).
CLOCK_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
CLOCK_REPEATER_DISTANCE  = 100
CLOCK_TRUNK_LAYERS       = M6-M7
CLOCK_TRUNK_RULE_WIDTH   = 0.16
CLOCK_TRUNK_RULE_SPACING = *2

# The top's own registers hang on taps that are delayed to the mean
# internal insertion of the partitions, by chains of the partitions'
# own tree buffers. The taps stand at each column and at the east end.
CLOCK_TAP_BUFFER  = BUFx8_ASAP7_75t_L
CLOCK_DELAY_CELL  = BUFx4_ASAP7_75t_L

# Clock gates of the top drive the root buffer of their own tree. At
# the synthesized ICGx1 the register port's gates gave 106 to 114 ps of
# slew at SS (run r18), over the clock path limit.
CLOCK_GATE_CELL   = ICGx3_ASAP7_75t_L

# Leaf trees below the taps and the register clock
CLOCK_WIRE_LAYER = M5
CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MAX_SKEW     = 30
# The register port's gated banks reached 77 ps of clock slew at
# typical after routing with 55 here, against sign-off's 60 ps.
CTS_MAX_SLEW     = 40

# Hold margin at the fast corner. Paths into a partition read a few ps
# better on its view than in flat timing, and flat timing counted the
# port budgets from the mean arrival over all registers, about 15 ps
# ahead of the top's own. With 15 ps, flat hold missed by 2.4 ps.
# Setup margin at the slow corner. The scan chains into the far
# partitions are strings of small buffers 300 um long, which lost 55 ps
# from global to detailed route once the data transition limit applied.
SETUP_SLACK_MARGIN = 60
HOLD_SLACK_MARGIN  = 22

# Repair buffers no net against crosstalk. Neither the specification
# nor sign-off sets a limit for it, and at global route it put 5,039
# buffers on nets into and over the partitions, about 600 of them in
# chains of short hops at the east end of the spine, which took the
# tightest gcell there from 99% to 137% (run r30).
CROSSTALK_REPAIR = 0

# ==================================================================
# Routing
# ==================================================================

CLOCK_MIN_ROUTING_LAYER  = M4
ROUTING_LAYER_ADJUSTMENT =
DETAIL_ROUTE_ITERATIONS  = 64

# ==================================================================
# Fill and final reports
# ==================================================================

FILL_CELLS      = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*
FINAL_CORNERS   = slow fast typical
GDS_ALLOW_EMPTY = fake.*

# Static IR drop at typical, fed at the bumps. Each partition draws its
# own run's power at typical with its locked memory power.
IR_CORNER      = typical
MACRO_POWER_MW = gap_port 34.0
BUMP_PAD_SIZE  = 16.0
SUPPLY_VOLTAGE = 0.70

export CLOCK_TRUNK_BUFFER CLOCK_REPEATER_DISTANCE CLOCK_TRUNK_LAYERS CLOCK_TRUNK_RULE_WIDTH CLOCK_TRUNK_RULE_SPACING
export CLOCK_TAP_BUFFER CLOCK_DELAY_CELL CLOCK_GATE_CELL BUMP_PAD_SIZE SUPPLY_VOLTAGE

# Buffer between an input port and its logic; the clocks take none
INPUT_BUFFER         = BUFx2_ASAP7_75t_L
INPUT_BUFFER_PATTERN = BUF* HB*
UNBUFFERED_PORTS     = clk reg_clk
PORT_BUFFER_REGISTERS = 0
