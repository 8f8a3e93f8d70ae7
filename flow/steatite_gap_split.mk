# ------------------------------------------------------------------
# steatite_gap_split.mk
# Layout settings of the split-ring steatite_gap top level
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================

# The base top over the split-ring partition. Every setting not given
# here is the base top's.
RTL_FILES = $(addprefix rtl/,timebase.sv relay_station.sv record_collector.sv reg_port.sv reg_fabric.sv \
              clock_gate.sv sync_cell.sv reset_sync.sv) \
            $(addprefix $(BUILD)/split/src/rtl/,steatite_gap_split.sv gap_port_split.sv)

include flow/steatite_gap.mk

MACROS      = fakeram_256x64 fakeregfile_64x64
BLACKBOXES  = gap_port_split
PARTITIONS  = gap_port_split
PARTITION_DIR = $(BUILD)/gap_port_split

# ==================================================================
# Fill and final reports
# ==================================================================

# Each partition draws the base partition's 34.0 mW and the 1 mW more
# that its two ring halves are locked at.
MACRO_POWER_MW = gap_port_split 35.0
