# ------------------------------------------------------------------
# gap_port_split.mk
# Layout settings of the split-ring gap_port partition
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================

# The base partition with the ring in two 256x64 halves. Every setting
# not given here is the base partition's.
RTL_FILES = $(addprefix rtl/,lane_classifier.sv frame_tracker.sv \
              boundary_encoder.sv gap_measure.sv train_tracker.sv record_former.sv \
              record_ring.sv ring_sram_split.sv gap_histogram.sv bin_decoder.sv hist_sram.sv \
              port_counters.sv port_registers.sv clock_gate.sv sync_cell.sv reset_sync.sv) \
            $(BUILD)/split/src/rtl/gap_port_split.sv

include flow/gap_port.mk

MACROS = fakeram_256x64 fakeregfile_64x64

# ==================================================================
# Floorplan
# ==================================================================

# A ring half (42.0 um) and its halo set the least core height, well
# below the height of a 2:1 core at 46%. The outline is the one derived
# in the specification from the placed area at RTL freeze: 258 rows
# (69.66 um) by 2,580 sites (139.32 um).
CORE_MIN_HEIGHT = 44.0
CORE_ROWS       = 258
CORE_SITES      = 2580

# Both halves at the north edge of the east end, the upper bits in the
# corner, with a channel for the corner half's pins and output registers.
# The halves stand 3 um below the edge. Flush with it, the wires to the
# corner half crossed the lower half's north end on M6 alone, which global
# route filled to 111% (run r30).
MEMORY_PLACEMENT = fakeram_256x64:east:3.0 fakeregfile_64x64:west
MEMORY_ROW       = west
MEMORY_CHANNEL   = 8.0

# The wires to the corner half still cross the lower half's north end on
# M6, where the M6 supply straps take 15% of the tracks (a pair of 0.288 um
# straps every 5.4 um). Global route counts none of them, so it read 113%
# there of what detailed routing can fill. M6 is derated by the straps'
# share, so that global route spreads the crossings itself.
ROUTING_LAYER_ADJUSTMENT = M6 0.15

# ==================================================================
# Clock tree
# ==================================================================

# Setup repair keeps the base partition's margin of 60 ps. Without it
# the spare cells left the first bin decoder at +20.0 ps in the flow's
# final report, against +42.4 ps at sign-off in run r24 (run r28).
SETUP_SLACK_MARGIN = 60

# ==================================================================
# Fill and final reports
# ==================================================================

MACRO_POWER_MW = fakeram_256x64 2.0 fakeregfile_64x64 1.0
