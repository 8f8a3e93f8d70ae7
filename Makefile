# ------------------------------------------------------------------
# Makefile
# Synthesis and layout of each level
# ------------------------------------------------------------------

DESIGN ?= $(or $(LEVEL),gap_port)
BUILD  ?= build

include tools/tools.mk
include flow/$(DESIGN).mk
include ci.mk
include flow/handoff.mk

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
export CORE_UTILIZATION CORE_ASPECT CORE_MIN_HEIGHT CORE_MARGIN CORE_ROWS CORE_SITES MACRO_HALO MEMORY_PLACEMENT MEMORY_ROW MEMORY_CHANNEL
export CLOCK_PORT SOUTH_PORTS PIN_LAYER PIN_LAYER_HORIZONTAL
export SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS SCAN_ROW_BAND SCAN_OUT_BUFFER
export PLACE_DENSITY CELL_PAD
export SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_HIGH_KINDS SPARE_TIE_FANOUT
export SPARE_GRID SPARE_CONES SPARE_CONE_DISTANCE SPARE_SPINE_PITCH SPARE_EAST_CLEARANCE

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

LOAD_SCRIPTS = $(FLOW_DIR)/load.tcl $(SDC_FILE) flow/$(DESIGN).mk $(LAYOUT_HOOKS)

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
	$(call stamp,$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MIN_HEIGHT) $(CORE_MARGIN) $(CORE_ROWS) $(CORE_SITES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(WORK)/2_1_floorplan.odb: $(WORK)/2_1_floorplan.stamp
	@mkdir -p $(WORK)/logs
	NETLIST=$(WORK)/1_synth.v OUTPUT_DB=$@ $(LAYOUT) $(FLOW_DIR)/floorplan.tcl > $(WORK)/logs/2_1_floorplan.log 2>&1 \
	    || { tail -30 $(WORK)/logs/2_1_floorplan.log; exit 1; }

$(WORK)/2_2_scan_swap.stamp: $(WORK)/2_1_floorplan.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_cells.tcl FORCE
	$(call stamp,$(SCAN_ENABLE_PORT))

$(WORK)/2_2_scan_swap.odb: $(WORK)/2_2_scan_swap.stamp
	$(call layout_stage,scan_swap,$(WORK)/2_1_floorplan.odb)

$(WORK)/2_3_macros.stamp: $(WORK)/2_2_scan_swap.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/macros.tcl FORCE
	$(call stamp,$(MACRO_HALO) $(MEMORY_PLACEMENT) $(MEMORY_ROW) $(MEMORY_CHANNEL))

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

# Spare cells go in before the chains are stitched, so that their
# flops join them.
$(WORK)/3_1_spare_cells.stamp: $(WORK)/3_1_global_place.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/spare_cells.tcl FORCE
	$(call stamp,$(CLOCK_PORT) $(SCAN_ENABLE_PORT) $(SPARE_CELLS) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_HIGH_KINDS) \
	    $(SPARE_TIE_FANOUT) $(SPARE_GRID) $(SPARE_CONES) $(SPARE_CONE_DISTANCE) $(SPARE_SPINE_PITCH) $(SPARE_EAST_CLEARANCE))

$(WORK)/3_1_spare_cells.odb: $(WORK)/3_1_spare_cells.stamp
	$(call layout_stage,spare_cells,$(WORK)/3_1_global_place.odb)

$(WORK)/3_2_scan_stitch.stamp: $(WORK)/3_1_spare_cells.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/scan_stitch.tcl FORCE
	$(call stamp,$(SCAN_IN_PORT) $(SCAN_OUT_PORT) $(SCAN_CHAINS) $(SCAN_ROW_BAND) $(SCAN_OUT_BUFFER))

$(WORK)/3_2_scan_stitch.odb: $(WORK)/3_2_scan_stitch.stamp
	$(call layout_stage,scan_stitch,$(WORK)/3_1_spare_cells.odb)

$(WORK)/3_3_global_place.stamp: $(WORK)/3_2_scan_stitch.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/global_place.tcl FORCE
	$(call stamp,$(PLACE_DENSITY) $(CELL_PAD))

$(WORK)/3_3_global_place.odb: $(WORK)/3_3_global_place.stamp
	$(call layout_stage,global_place,$(WORK)/3_2_scan_stitch.odb)

$(WORK)/3_4_detail_place.stamp: $(WORK)/3_3_global_place.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/detail_place.tcl FORCE
	$(call stamp,$(CELL_PAD) $(CROSSTALK_REPAIR))

$(WORK)/3_4_detail_place.odb: export OUTPUT_DEF = $(WORK)/3_4_detail_place.def
$(WORK)/3_4_detail_place.odb: $(WORK)/3_4_detail_place.stamp
	$(call layout_stage,detail_place,$(WORK)/3_3_global_place.odb)

$(WORK)/reports/place_slack.rpt: $(WORK)/3_4_detail_place.odb $(FLOW_DIR)/report_place.tcl
	@mkdir -p $(WORK)/reports
	INPUT_DB=$< REPORT_DIR=$(WORK)/reports $(LAYOUT) $(FLOW_DIR)/report_place.tcl > $(WORK)/logs/report_place.log 2>&1 \
	    || { tail -30 $(WORK)/logs/report_place.log; exit 1; }

# Clock tree, routing and sign-off views follow the placement stages
# in the same pattern.

# ==================================================================
# Clock tree, routing and hand-off views
# ==================================================================

.PHONY: cts global_route detail_route fill final abstract

export TIMING_CORNERS CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW
export MEMORY_CLOCK_GATE MEMORY_CLOCK_BUFFER MEMORY_CLOCK_TAP_LEVEL MEMORY_CLOCK_TAP_MASTERS INPUT_BUFFER INPUT_BUFFER_PATTERN UNBUFFERED_PORTS PORT_BUFFER_REGISTERS
export SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CROSSTALK_REPAIR
export REPORT_DIR = $(WORK)/reports

cts: $(WORK)/4_1_cts.odb

$(WORK)/4_1_cts.stamp: $(WORK)/3_4_detail_place.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/port_buffers.tcl FORCE
	$(call stamp,$(TIMING_CORNERS) $(CLOCK_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(MEMORY_CLOCK_GATE) $(MEMORY_CLOCK_BUFFER) $(MEMORY_CLOCK_TAP_LEVEL) $(MEMORY_CLOCK_TAP_MASTERS) $(INPUT_BUFFER) $(INPUT_BUFFER_PATTERN) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(CROSSTALK_REPAIR))

$(WORK)/4_1_cts.odb: $(WORK)/4_1_cts.stamp
	$(call layout_stage,cts,$(WORK)/3_4_detail_place.odb)

export CLOCK_MIN_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT

global_route: $(WORK)/5_1_global_route.odb

$(WORK)/5_1_global_route.stamp: $(WORK)/4_1_cts.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/route_global.tcl FORCE
	$(call stamp,$(TIMING_CORNERS) $(CLOCK_WIRE_LAYER) $(CLOCK_MIN_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENT) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(CROSSTALK_REPAIR))

$(WORK)/5_1_global_route.odb: $(WORK)/5_1_global_route.stamp
	$(call layout_stage,route_global,$(WORK)/4_1_cts.odb)

export DETAIL_ROUTE_ITERATIONS

detail_route: $(WORK)/5_2_detail_route.odb

$(WORK)/5_2_detail_route.stamp: $(WORK)/5_1_global_route.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/route_detail.tcl FORCE
	$(call stamp,$(TIMING_CORNERS) $(DETAIL_ROUTE_ITERATIONS))

$(WORK)/5_2_detail_route.odb: $(WORK)/5_2_detail_route.stamp
	$(call layout_stage,route_detail,$(WORK)/5_1_global_route.odb)

export FILL_CELLS FINAL_CORNERS IR_CORNER MACRO_POWER_MW
export FINAL_DEF     = $(WORK)/final.def
export FINAL_NETLIST = $(WORK)/final.v

fill: $(WORK)/5_3_fill.odb

$(WORK)/5_3_fill.stamp: $(WORK)/5_2_detail_route.odb $(FLOW_DIR)/fill.tcl flow/$(DESIGN).mk FORCE
	$(call stamp,$(FILL_CELLS))

$(WORK)/5_3_fill.odb: $(WORK)/5_3_fill.stamp
	$(call layout_stage,fill,$(WORK)/5_2_detail_route.odb)

final: $(WORK)/6_final.odb $(WORK)/final.gds

$(WORK)/6_final.stamp: $(WORK)/5_3_fill.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/final.tcl FORCE
	$(call stamp,$(FINAL_CORNERS) $(IR_CORNER) $(MACRO_POWER_MW))

$(WORK)/6_final.odb: $(WORK)/6_final.stamp
	$(call layout_stage,final,$(WORK)/5_3_fill.odb)

# GDS from the final DEF, with the platform's layer map
GDS_LEF_FILES  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELL_FILES = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(WORK)/final.gds: $(WORK)/6_final.odb $(FLOW_DIR)/gds.py
	klayout -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(FINAL_DEF) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEF_FILES)" -rd gds_files="$(GDS_CELL_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out_file=$@ > $(WORK)/logs/gds.log 2>&1 || { tail -30 $(WORK)/logs/gds.log; exit 1; }

# Picture of the spare cell clusters in the final layout, and its copy
# in the specification cut to 16 colours
$(WORK)/spare_cells.png: $(WORK)/6_final.odb $(FLOW_DIR)/spare_image.py
	klayout -zz -r $(FLOW_DIR)/spare_image.py -rd def_file=$(FINAL_DEF) -rd lef_files="$(GDS_LEF_FILES) $(PARTITION_LEFS)" \
	    -rd pixels=1000 -rd out_file=$@ > $(WORK)/logs/spare_image.log 2>&1 || { tail -30 $(WORK)/logs/spare_image.log; exit 1; }

doc/images/$(DESIGN)_spare_cells.png: $(WORK)/spare_cells.png
	magick $< -colors 16 -strip $@

# Views come from the latest layout stage that exists, unless a stage
# is named.
LAYOUT_STAGES    = 3_4_detail_place 4_1_cts 5_1_global_route 5_2_detail_route 5_3_fill 6_final
ABSTRACT_SOURCE ?= $(lastword 3_4_detail_place $(sort $(basename $(notdir \
                       $(wildcard $(addprefix $(WORK)/,$(addsuffix .odb,$(LAYOUT_STAGES))))))))
ABSTRACT_VIEWS   = $(WORK)/$(DESIGN).lef $(addprefix $(WORK)/$(DESIGN)_,slow.lib fast.lib typical.lib)

abstract: $(ABSTRACT_VIEWS)

# One session for each corner's view
define abstract_view
	@mkdir -p $(WORK)/logs
	INPUT_DB=$(WORK)/$(ABSTRACT_SOURCE).odb ABSTRACT_CORNER=$(1) OUTPUT_LIB=$(WORK)/$(DESIGN)_$(1).lib $(2) \
	    $(LAYOUT) $(FLOW_DIR)/abstract.tcl > $(WORK)/logs/abstract_$(1).log 2>&1 \
	    || { tail -30 $(WORK)/logs/abstract_$(1).log; exit 1; }
endef

$(WORK)/abstract.stamp: $(WORK)/$(ABSTRACT_SOURCE).odb $(FLOW_DIR)/abstract.tcl $(SDC_FILE) flow/$(DESIGN).mk FORCE
	$(call stamp,$(ABSTRACT_SOURCE) $(CLOCK_PORT) $(LAYOUT_FREE_PORTS) $(LAYOUT_FREE_DELAY))

$(WORK)/$(DESIGN)_slow.lib: $(WORK)/abstract.stamp
	$(call abstract_view,slow)

$(WORK)/$(DESIGN)_fast.lib: $(WORK)/abstract.stamp
	$(call abstract_view,fast)

$(WORK)/$(DESIGN).lef $(WORK)/$(DESIGN)_typical.lib &: $(WORK)/abstract.stamp
	$(call abstract_view,typical,OUTPUT_LEF=$(WORK)/$(DESIGN).lef)

# Equivalence of the last placed netlist with the RTL
include tools/equiv.mk
include tools/checks.mk

# ==================================================================
# Proof of wide reads
# ==================================================================

# Counter and bin reads across a carry out of bit 31, proved on the RTL
# from any start state. The bad case reads high words live and must fail
# both proofs.
READ_SNAPSHOT_DIR = $(CHECK_DIR)/read_snapshot
READ_SNAPSHOT_BAD = $(BAD_CASES)/snapshot_bad/port_registers.sv

.PHONY: check-read-snapshot check-read-snapshot-bad

checks: check-read-snapshot
checks-bad: check-read-snapshot-bad

check-read-snapshot:
	python3 checks/read_snapshot.py --out $(READ_SNAPSHOT_DIR)/rtl

check-read-snapshot-bad:
	@mkdir -p $(READ_SNAPSHOT_DIR)
	@if python3 checks/read_snapshot.py --out $(READ_SNAPSHOT_DIR)/bad --registers $(READ_SNAPSHOT_BAD) \
	    > $(READ_SNAPSHOT_DIR)/bad.log 2>&1; then \
	    cat $(READ_SNAPSHOT_DIR)/bad.log; echo "FAIL  $@: its bad input passed"; exit 1; \
	fi
	@grep -q "^FAIL  snapshot/counters/proof: counterexample" $(READ_SNAPSHOT_DIR)/bad.log \
	    && grep -q "^FAIL  snapshot/bins/proof: counterexample" $(READ_SNAPSHOT_DIR)/bad.log \
	    || { cat $(READ_SNAPSHOT_DIR)/bad.log; echo "FAIL  $@: failed, but not on its target"; exit 1; }
	@echo "pass  $@: fails on its bad input, as it must"

# ==================================================================
# Proof of the ECO A break survivor
# ==================================================================

# break_later stuck at 0 under ECO A, proved to change no record by
# temporal induction, about 20 minutes on one core. The bad input is the
# base RTL, where a long gap breaks a train with no close: the two copies
# must part there.
BREAK_LATER_DIR = $(BUILD)/break_later

.PHONY: check-break-later check-break-later-bad

check-break-later:
	python3 checks/break_later_proof.py --out $(BREAK_LATER_DIR)/eco_a --revision eco_a

check-break-later-bad:
	@mkdir -p $(BREAK_LATER_DIR)
	@if python3 checks/break_later_proof.py --out $(BREAK_LATER_DIR)/base --revision base \
	    > $(BREAK_LATER_DIR)/bad.log 2>&1; then \
	    cat $(BREAK_LATER_DIR)/bad.log; echo "FAIL  $@: its bad input passed"; exit 1; \
	fi
	@grep -q "^FAIL  break_later/base: the two copies part in cycle" $(BREAK_LATER_DIR)/bad.log \
	    || { cat $(BREAK_LATER_DIR)/bad.log; echo "FAIL  $@: failed, but not on its target"; exit 1; }
	@cat $(BREAK_LATER_DIR)/bad.log
	@echo "pass  $@: fails on its bad input, as it must"

# ==================================================================
# Top level floorplan and placement
# ==================================================================

# The top level runs its own floorplan, partition placement, pin, grid
# and scan stitch scripts in place of the partition's, in the same
# stages and databases. Synthesis, scan swap, placement and repair are
# shared. The partition views are inputs of every stage from the
# floorplan on.
ifneq ($(filter steatite_gap steatite_gap_split,$(DESIGN)),)

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

place: $(WORK)/3_4_detail_place.png

# Top settings that the shared stamps do not list
$(WORK)/top_settings.stamp: flow/$(DESIGN).mk FORCE
	$(call stamp,$(PARTITIONS) $(PARTITION_DIR) $(PARTITION_COLUMNS) $(CHANNEL_WIDTH) $(EDGE_CHANNEL) \
	    $(SPINE_HEIGHT) $(PARTITION_HALO) $(PARTITION_GRID) $(WEST_PORTS) $(EAST_PORTS) $(PCS_PORT_CELL) \
	    $(SPINE_CENTRE_UNITS) $(SPINE_EAST_UNITS) $(SPINE_REGION_DENSITY) $(SPINE_REGION_MIN_WIDTH) \
	    $(TAP_DISTANCE) $(ROW_MIN_WIDTH) $(STRAP_M7) $(STRAP_M8) $(STRAP_M9) $(BUMP_PITCH) $(SCAN_CLOCKS))

$(WORK)/2_1_floorplan.stamp: $(WORK)/top_settings.stamp $(FLOW_DIR)/top_floorplan.tcl $(PARTITION_VIEWS)

# Placement is timing driven, so it reads the partitions' Liberty views,
# which the floorplan's database does not hold.
$(WORK)/3_1_global_place.stamp $(WORK)/3_1_spare_cells.stamp $(WORK)/3_2_scan_stitch.stamp \
$(WORK)/3_3_global_place.stamp $(WORK)/3_4_detail_place.stamp: $(PARTITION_VIEWS)
$(WORK)/2_3_macros.stamp: $(FLOW_DIR)/top_partitions.tcl
$(WORK)/2_4_pins.stamp: $(FLOW_DIR)/top_pins.tcl
$(WORK)/2_5_power.stamp: $(FLOW_DIR)/top_power.tcl
$(WORK)/3_2_scan_stitch.stamp: $(FLOW_DIR)/top_scan_stitch.tcl

$(WORK)/2_1_floorplan.odb: $(WORK)/2_1_floorplan.stamp
	@mkdir -p $(WORK)/logs
	NETLIST=$(WORK)/1_synth.v OUTPUT_DB=$@ $(LAYOUT) $(FLOW_DIR)/top_floorplan.tcl > $(WORK)/logs/2_1_floorplan.log 2>&1 \
	    || { tail -30 $(WORK)/logs/2_1_floorplan.log; exit 1; }

$(WORK)/2_3_macros.odb: $(WORK)/2_3_macros.stamp
	$(call layout_stage,top_partitions,$(WORK)/2_2_scan_swap.odb)

$(WORK)/2_4_pins.odb: $(WORK)/2_4_pins.stamp
	$(call layout_stage,top_pins,$(WORK)/2_3_macros.odb)

$(WORK)/2_5_power.odb: $(WORK)/2_5_power.stamp
	$(call layout_stage,top_power,$(WORK)/2_4_pins.odb)

$(WORK)/3_2_scan_stitch.odb: $(WORK)/3_2_scan_stitch.stamp
	$(call layout_stage,top_scan_stitch,$(WORK)/3_1_spare_cells.odb)

$(WORK)/3_4_detail_place.png: $(WORK)/3_4_detail_place.odb $(FLOW_DIR)/top_image.tcl
	DEF_FILE=$(WORK)/3_4_detail_place.def IMAGE_FILE=$@ $(PICTURE) $(FLOW_DIR)/top_image.tcl > $(WORK)/logs/image.log 2>&1 \
	    || { tail -30 $(WORK)/logs/image.log; exit 1; }

# ------------------------------------------------------------------
# Top level clock tree, routing and hand-off views
# ------------------------------------------------------------------

# The top runs its own tree, trunk route, global route and final
# scripts in place of the partition's. Detailed route and fill are
# shared. Every stage that times reads the partitions' view of each
# corner.
PARTITION_LEFS         = $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition).lef)
PARTITION_TIMING_VIEWS = $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast typical,\
                           $(PARTITION_DIR)/$(partition)_$(corner).lib))
PARTITION_GDS          = $(PARTITION_DIR)/final.gds
TOP_SCRIPTS            = $(FLOW_DIR)/top_route_setup.tcl $(FLOW_DIR)/port_buffers.tcl $(PARTITION_TIMING_VIEWS)

final: $(WORK)/final.png $(PARTITION_DIR)/final.png

$(WORK)/top_clock.stamp: flow/$(DESIGN).mk FORCE
	$(call stamp,$(CLOCK_TRUNK_BUFFER) $(CLOCK_REPEATER_DISTANCE) $(CLOCK_TRUNK_LAYERS) $(CLOCK_TRUNK_RULE_WIDTH) \
	    $(CLOCK_TRUNK_RULE_SPACING) $(CLOCK_TAP_BUFFER) $(CLOCK_DELAY_CELL) $(CLOCK_GATE_CELL) $(BUMP_PAD_SIZE) $(SUPPLY_VOLTAGE))

$(WORK)/4_1_cts.stamp: $(WORK)/top_clock.stamp $(FLOW_DIR)/top_cts.tcl $(TOP_SCRIPTS)

$(WORK)/4_1_cts.odb: $(WORK)/4_1_cts.stamp
	$(call layout_stage,top_cts,$(WORK)/3_4_detail_place.odb)

# Trunk and H-tree are routed in a stage of their own, ahead of all
# other nets.
$(WORK)/5_0_trunk_route.stamp: $(WORK)/4_1_cts.odb $(LOAD_SCRIPTS) $(FLOW_DIR)/route_setup.tcl \
                               $(FLOW_DIR)/top_route_trunk.tcl $(WORK)/top_clock.stamp FORCE
	$(call stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DETAIL_ROUTE_ITERATIONS))

$(WORK)/5_0_trunk_route.odb: $(WORK)/5_0_trunk_route.stamp
	$(call layout_stage,top_route_trunk,$(WORK)/4_1_cts.odb)

$(WORK)/5_1_global_route.stamp: $(WORK)/5_0_trunk_route.odb $(FLOW_DIR)/top_route_global.tcl $(TOP_SCRIPTS)

$(WORK)/5_1_global_route.odb: $(WORK)/5_1_global_route.stamp
	$(call layout_stage,top_route_global,$(WORK)/5_0_trunk_route.odb)

$(WORK)/6_final.stamp: $(WORK)/top_clock.stamp $(FLOW_DIR)/top_final.tcl $(TOP_SCRIPTS)

$(WORK)/6_final.odb: $(WORK)/6_final.stamp
	$(call layout_stage,top_final,$(WORK)/5_3_fill.odb)

# The GDS takes each partition's layout from its own GDS, merged with
# the platform's cells into one library first.
$(WORK)/cells.gds: $(GDS_CELL_FILES) $(PARTITION_GDS) $(FLOW_DIR)/top_gds.py
	@mkdir -p $(WORK)/logs
	klayout -zz -r $(FLOW_DIR)/top_gds.py -rd gds_files="$(GDS_CELL_FILES)" -rd partition_files="$(PARTITION_GDS)" \
	    -rd out_file=$@ > $(WORK)/logs/cells_gds.log 2>&1 || { tail -30 $(WORK)/logs/cells_gds.log; exit 1; }

$(WORK)/final.gds: $(WORK)/6_final.odb $(FLOW_DIR)/gds.py $(WORK)/cells.gds
	klayout -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(FINAL_DEF) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEF_FILES) $(abspath $(PARTITION_LEFS))" -rd gds_files="$(WORK)/cells.gds" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ > $(WORK)/logs/gds.log 2>&1 \
	    || { tail -30 $(WORK)/logs/gds.log; exit 1; }

# Global route demand of the top, from its routing guides
.PHONY: congestion-map
congestion-map: $(WORK)/congestion.png

$(WORK)/congestion.png: $(WORK)/5_1_global_route.odb $(FLOW_DIR)/write_guides.tcl $(FLOW_DIR)/congestion_map.py
	INPUT_DB=$< GUIDE_FILE=$(WORK)/5_1_global_route.guide GUIDE_DEF=$(WORK)/5_1_global_route.def \
	    $(LAYOUT) $(FLOW_DIR)/write_guides.tcl > $(WORK)/logs/guides.log 2>&1 || { tail -30 $(WORK)/logs/guides.log; exit 1; }
	python3 $(FLOW_DIR)/congestion_map.py --guides $(WORK)/5_1_global_route.guide --def $(WORK)/5_1_global_route.def \
	    --lef $(PARTITION_LEFS) --out $@ | tee $(WORK)/reports/congestion_map.rpt

# Pictures of the routed top and of the routed partition
$(WORK)/final.png: $(WORK)/6_final.odb $(FLOW_DIR)/top_route_image.tcl
	DEF_FILE=$(FINAL_DEF) IMAGE_LEFS="$(PARTITION_LEFS)" IMAGE_FILE=$@ $(PICTURE) $(FLOW_DIR)/top_route_image.tcl \
	    > $(WORK)/logs/final_image.log 2>&1 || { tail -30 $(WORK)/logs/final_image.log; exit 1; }

$(PARTITION_DIR)/final.png: $(PARTITION_DIR)/final.def $(FLOW_DIR)/top_route_image.tcl
	DEF_FILE=$< IMAGE_LEFS= IMAGE_PIXELS=1000 IMAGE_FILE=$@ $(PICTURE) $(FLOW_DIR)/top_route_image.tcl \
	    > $(WORK)/logs/partition_image.log 2>&1 || { tail -30 $(WORK)/logs/partition_image.log; exit 1; }

# The partition's picture in the specification, cut to 64 colours so
# that the file stays under 400 kB
doc/images/$(PARTITIONS).png: $(PARTITION_DIR)/final.png
	magick $< -colors 64 -strip $@

# The README's picture of the routed top, 800 pixels wide
doc/images/$(DESIGN).png: $(WORK)/final.png
	magick $< -resize 800x -colors 64 -strip $@

endif

include flow/eco.mk
include flow/split.mk
