# ------------------------------------------------------------------
# Makefile
# Synthesis and layout of each level
# ------------------------------------------------------------------

DESIGN ?= $(or $(LEVEL),gap_port)
BUILD  ?= build

include tools/tools.mk
include flow/$(DESIGN).mk

# ==================================================================
# Common settings
# ==================================================================

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_DIR      = flow
PLACE_SITE    = asap7sc7p5t
TAP_CELL      = TAPCELL_ASAP7_75t_L
SDC_FILE      = constraints/$(DESIGN)/func.sdc
WORK          = $(BUILD)/$(DESIGN)

export DESIGN PLATFORM_DIR FLOW_DIR PLACE_SITE TAP_CELL SDC_FILE THREADS
export MACROS RESET_INPUTS BLACKBOXES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export LAYOUT_FREE_PORTS LAYOUT_FREE_DELAY
export CORE_UTILIZATION CORE_ASPECT CORE_MIN_HEIGHT CORE_MARGIN MACRO_HALO
export CLOCK_PORT SOUTH_PORTS PIN_LAYER PIN_LAYER_HORIZONTAL
export SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS SCAN_ROW_BAND SCAN_OUT_BUFFER
export PLACE_DENSITY CELL_PAD

.PHONY: synth floorplan place clean FORCE
.DELETE_ON_ERROR:

synth:     $(WORK)/1_synth.v
floorplan: $(WORK)/2_5_power.odb
place:     $(WORK)/3_4_detail_place.odb $(WORK)/reports/place_slack.rpt

clean:
	rm -rf $(WORK)

# ==================================================================
# Content stamps
# ==================================================================

# A stage runs again only when the content of its inputs or settings
# changes. Its stamp holds their checksums and is rewritten only then.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LOAD_SCRIPTS = $(FLOW_DIR)/load.tcl $(SDC_FILE) flow/$(DESIGN).mk

# Run a layout stage: script, input database, output database
define layout_stage
	@mkdir -p $(WORK)/logs
	INPUT_DB=$(2) OUTPUT_DB=$@ $(LAYOUT) $(FLOW_DIR)/$(1).tcl > $(WORK)/logs/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -30 $(WORK)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

# ==================================================================
# Synthesis
# ==================================================================

$(WORK)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(SDC_FILE) FORCE
	$(call stamp,$(MACROS) $(RESET_INPUTS) $(BLACKBOXES) $(THREADS))

$(WORK)/1_synth.v: $(WORK)/synth.stamp
	@mkdir -p $(WORK)/synth $(WORK)/logs
	rm -rf $(WORK)/synth/stages
	SYNTH_DIR=$(WORK)/synth RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(WORK)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(WORK)/logs/1_synth.log; exit 1; }
	cp $(WORK)/synth/1_synth.v $@

# ==================================================================
# Floorplan
# ==================================================================

$(WORK)/2_1_floorplan.stamp: $(WORK)/1_synth.v $(LOAD_SCRIPTS) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_cells.tcl FORCE
	$(call stamp,$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MIN_HEIGHT) $(CORE_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(WORK)/2_1_floorplan.odb: $(WORK)/2_1_floorplan.stamp
	@mkdir -p $(WORK)/logs
	NETLIST=$(WORK)/1_synth.v OUTPUT_DB=$@ $(LAYOUT) $(FLOW_DIR)/floorplan.tcl > $(WORK)/logs/2_1_floorplan.log 2>&1 \
	    || { tail -30 $(WORK)/logs/2_1_floorplan.log; exit 1; }

$(WORK)/2_2_scan_swap.stamp: $(WORK)/2_1_floorplan.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_cells.tcl FORCE
	$(call stamp,$(SCAN_ENABLE_PORT))

$(WORK)/2_2_scan_swap.odb: $(WORK)/2_2_scan_swap.stamp
	$(call layout_stage,scan_swap,$(WORK)/2_1_floorplan.odb)

$(WORK)/2_3_macros.stamp: $(WORK)/2_2_scan_swap.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/macros.tcl FORCE
	$(call stamp,$(MACRO_HALO))

$(WORK)/2_3_macros.odb: $(WORK)/2_3_macros.stamp
	$(call layout_stage,macros,$(WORK)/2_2_scan_swap.odb)

$(WORK)/2_4_pins.stamp: $(WORK)/2_3_macros.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/pins.tcl FORCE
	$(call stamp,$(CLOCK_PORT) $(SOUTH_PORTS) $(PIN_LAYER) $(PIN_LAYER_HORIZONTAL) $(MACRO_HALO))

$(WORK)/2_4_pins.odb: $(WORK)/2_4_pins.stamp
	$(call layout_stage,pins,$(WORK)/2_3_macros.odb)

$(WORK)/2_5_power.stamp: $(WORK)/2_4_pins.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/power.tcl FORCE
	$(call stamp,$(TAP_CELL) $(MACRO_HALO))

$(WORK)/2_5_power.odb: $(WORK)/2_5_power.stamp
	$(call layout_stage,power,$(WORK)/2_4_pins.odb)

# ==================================================================
# Placement
# ==================================================================

$(WORK)/3_1_global_place.stamp: $(WORK)/2_5_power.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/global_place.tcl FORCE
	$(call stamp,$(PLACE_DENSITY) $(CELL_PAD))

$(WORK)/3_1_global_place.odb: $(WORK)/3_1_global_place.stamp
	$(call layout_stage,global_place,$(WORK)/2_5_power.odb)

$(WORK)/3_2_scan_stitch.stamp: $(WORK)/3_1_global_place.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/scan_stitch.tcl FORCE
	$(call stamp,$(SCAN_IN_PORT) $(SCAN_OUT_PORT) $(SCAN_CHAINS) $(SCAN_ROW_BAND) $(SCAN_OUT_BUFFER))

$(WORK)/3_2_scan_stitch.odb: $(WORK)/3_2_scan_stitch.stamp
	$(call layout_stage,scan_stitch,$(WORK)/3_1_global_place.odb)

$(WORK)/3_3_global_place.stamp: $(WORK)/3_2_scan_stitch.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/global_place.tcl FORCE
	$(call stamp,$(PLACE_DENSITY) $(CELL_PAD))

$(WORK)/3_3_global_place.odb: $(WORK)/3_3_global_place.stamp
	$(call layout_stage,global_place,$(WORK)/3_2_scan_stitch.odb)

$(WORK)/3_4_detail_place.stamp: $(WORK)/3_3_global_place.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/detail_place.tcl FORCE
	$(call stamp,$(CELL_PAD))

$(WORK)/3_4_detail_place.odb: export OUTPUT_DEF = $(WORK)/3_4_detail_place.def
$(WORK)/3_4_detail_place.odb: $(WORK)/3_4_detail_place.stamp
	$(call layout_stage,detail_place,$(WORK)/3_3_global_place.odb)

$(WORK)/reports/place_slack.rpt: $(WORK)/3_4_detail_place.odb $(FLOW_DIR)/report_place.tcl
	@mkdir -p $(WORK)/reports
	INPUT_DB=$< REPORT_DIR=$(WORK)/reports $(LAYOUT) $(FLOW_DIR)/report_place.tcl > $(WORK)/logs/report_place.log 2>&1 \
	    || { tail -30 $(WORK)/logs/report_place.log; exit 1; }

# Clock tree, routing and sign-off views follow the placement stages
# in the same pattern.
