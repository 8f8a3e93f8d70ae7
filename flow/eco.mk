# ------------------------------------------------------------------
# eco.mk
# Functional ECO revisions of the gap_port partition
# ------------------------------------------------------------------

# Each revision is made from the routed base partition with its own
# change alone. The sources are copied and patched outside rtl/, so the
# frozen base still rebuilds from the same checkout.
ECO_REVISIONS    = eco_a eco_b eco_c
ECO_LEVEL        = gap_port
ECO_TOP_LEVEL    = steatite_gap
ECO_SOURCE       = $(BUILD)/$(REVISION)/src
ECO_WORK         = $(BUILD)/$(ECO_LEVEL)_$(REVISION)
ECO_TOP_WORK     = $(BUILD)/$(ECO_TOP_LEVEL)_$(REVISION)
ECO_PATCHES      = $(sort $(wildcard eco/$(REVISION)/*.patch))
ECO_SOURCE_DIRS  = rtl model tb tests

# The base layouts are inputs here and are never remade by a revision.
# They go by their absolute paths, which no rule of the base flow names.
ECO_BASE         = $(abspath $(BUILD))/$(ECO_LEVEL)
ECO_BASE_TOP     = $(abspath $(BUILD))/$(ECO_TOP_LEVEL)
ECO_SOURCE_FILES = design.json designs/$(ECO_LEVEL).json
ECO_RTL_FILES    = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_THREADS      = 6
ECO_LOAD_GUARD_PS = 140

# Revisions made in metal alone, on the spare cells of the base. The
# mapping onto the spares takes the place of the patch, and no cell is
# placed, moved or removed.
ECO_METAL_REVISIONS = eco_c
ECO_METAL           = $(filter $(REVISION),$(ECO_METAL_REVISIONS))

# Every layout session of a revision runs on the pinned thread count.
$(ECO_WORK)/%: THREADS = $(ECO_THREADS)
$(ECO_TOP_WORK)/%: THREADS = $(ECO_THREADS)

.PHONY: eco eco-all eco-source eco-synth eco-layout eco-abstract eco-top eco-equiv

define eco_revision_check
	@case " $(ECO_REVISIONS) " in *" $(REVISION) "*) ;; \
	    *) echo "eco: REVISION must be one of $(ECO_REVISIONS), not '$(REVISION)'"; exit 1;; esac
endef

eco:
	$(eco_revision_check)
	$(MAKE) --no-print-directory eco-source eco-abstract eco-top eco-equiv REVISION=$(REVISION) DESIGN=$(ECO_LEVEL)

eco-all:
	for revision in $(ECO_REVISIONS); do $(MAKE) --no-print-directory eco REVISION=$$revision || exit 1; done

# The split-ring derivative is a revision built from its own sources,
# not from a patch, so none of the rules below serve it.
ifneq ($(REVISION),split)

# ==================================================================
# Patched sources
# ==================================================================

# The patches of a revision apply in name order to a fresh copy. The
# design description for sign-off names the copied sources.
ECO_SOURCE_INPUTS = $(shell find $(ECO_SOURCE_DIRS) -type f 2>/dev/null) $(ECO_SOURCE_FILES) $(ECO_PATCHES)

$(BUILD)/$(REVISION)/source.stamp: $(ECO_SOURCE_INPUTS) flow/eco.mk FORCE
	$(eco_revision_check)
	$(call stamp,$(REVISION))

$(ECO_SOURCE)/.patched: $(BUILD)/$(REVISION)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/designs
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	cp design.json $(ECO_SOURCE)/
	cp designs/$(ECO_LEVEL).json $(ECO_SOURCE)/designs/
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: no patches in eco/$(REVISION)"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	    echo "eco: $$patch"; patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# Design descriptions for sign-off: the partition's and the top's
ECO_DESIGNS = $(BUILD)/$(REVISION)/$(ECO_LEVEL).json $(BUILD)/$(REVISION)/design.json

$(BUILD)/$(REVISION)/$(ECO_LEVEL).json: $(ECO_SOURCE)/.patched flow/eco_design.py
	python3 flow/eco_design.py --source $(ECO_SOURCE)/designs/$(ECO_LEVEL).json --root $(ECO_SOURCE) --out $@

$(BUILD)/$(REVISION)/design.json: $(ECO_SOURCE)/.patched flow/eco_design.py
	python3 flow/eco_design.py --source $(ECO_SOURCE)/design.json --root $(ECO_SOURCE) --out $@

eco-source: $(ECO_SOURCE)/.patched $(ECO_DESIGNS)

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

# Same script, libraries and constraints as the base netlist
$(ECO_RTL_FILES): $(ECO_SOURCE)/.patched ;

$(ECO_WORK)/synth.stamp: $(ECO_RTL_FILES) tools/synth.tcl constraints/$(ECO_LEVEL)/func.sdc FORCE
	$(call stamp,$(MACROS) $(RESET_INPUTS) $(BLACKBOXES) $(ECO_THREADS))

$(ECO_WORK)/1_synth.v: $(ECO_WORK)/synth.stamp
	@mkdir -p $(ECO_WORK)/synth $(ECO_WORK)/logs
	rm -rf $(ECO_WORK)/synth/stages
	SYNTH_DIR=$(ECO_WORK)/synth RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) > $(ECO_WORK)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(ECO_WORK)/logs/1_synth.log; exit 1; }
	cp $(ECO_WORK)/synth/1_synth.v $@

eco-synth: $(ECO_WORK)/1_synth.v

# ==================================================================
# Patch
# ==================================================================

# The base netlist is the one written from the routed database. Cell
# functions come from the slow Liberty, as in synthesis. A new load on a
# base net costs time in the patch's choice where the net's slack is
# under the guard. The base repairs setup to 60 ps, so its nets read up
# to 60 ps higher than before, and a guard of 80 ps left ECO B hanging
# its rounding on the decoders' adder chains (-38.3 ps, run r28).
ECO_LIBERTY = $(foreach flavor,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))))) \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

ifeq ($(ECO_METAL),)
$(ECO_WORK)/eco_patch.tcl: $(ECO_BASE)/final.v $(ECO_WORK)/1_synth.v $(ECO_WORK)/base_arrival.txt flow/eco_patch.py checks/netlist.py flow/eco.mk
	@mkdir -p $(ECO_WORK)/reports $(ECO_WORK)/logs
	python3 flow/eco_patch.py --base $(ECO_BASE)/final.v --new $(ECO_WORK)/1_synth.v --top $(ECO_LEVEL) \
	    --arrival $(ECO_WORK)/base_arrival.txt \
	    --liberty $(ECO_LIBERTY) --hold $(SCAN_ENABLE_PORT) --ignore-ports '$(SCAN_OUT_PORT)\[\d+\]' --spares '^spare_' \
	    --load-guard-ps $(ECO_LOAD_GUARD_PS) --prefix $(REVISION) --out $@ --report $(ECO_WORK)/reports/eco_patch.rpt
endif

# ==================================================================
# Mapping onto spare cells
# ==================================================================

# The registers whose cone changes and the bits that it compares, by
# name, for each metal-only revision. The compares are found in that
# cone, one for each group of ECO_WIDTH bits, and the new function is
# read from the netlist of the patched RTL.
ECO_CONE_eco_c    = u_gap_measure.count_long_frames*
ECO_SOURCES_eco_c = u_boundary_encoder\.slot_length\[(\d+)\].*
ECO_WIDTH_eco_c   = 16

# Longest net that a spare gate drives: an x1 gate reaches the
# transition limit at SS after about 20 um of wire.
ECO_SPARE_WIRE = 20

# Base nets under the load guard feed a spare only where no other net
# of the same function serves, and where sparing them costs more than
# ECO_TIGHT_GATES more gates. One more load with 10 um of wire on a
# compared bit's scan flop cost 22 ps of its 96.
ECO_TIGHT_GATES = 1

ifneq ($(ECO_METAL),)
$(ECO_WORK)/eco_connections.tcl: $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_WORK)/1_synth.v $(ECO_WORK)/base_arrival.txt \
                                 flow/eco_spare_map.py flow/eco_patch.py flow/eco_changes.py checks/netlist.py flow/eco.mk
	@mkdir -p $(ECO_WORK)/reports $(ECO_WORK)/logs
	python3 flow/eco_spare_map.py --base $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --lef $(GDS_LEF_FILES) \
	    --new $(ECO_WORK)/1_synth.v --top $(ECO_LEVEL) --liberty $(ECO_LIBERTY) --hold $(SCAN_ENABLE_PORT) \
	    --arrival $(ECO_WORK)/base_arrival.txt --load-guard-ps $(ECO_LOAD_GUARD_PS) --tight-gates $(ECO_TIGHT_GATES) \
	    --registers '$(ECO_CONE_$(REVISION))' --sources '$(ECO_SOURCES_$(REVISION))' --width $(ECO_WIDTH_$(REVISION)) \
	    --max-wire-um $(ECO_SPARE_WIRE) --threads $(ECO_THREADS) --prefix $(REVISION) \
	    --out $@ --report $(ECO_WORK)/reports/eco_spare_map.rpt > $(ECO_WORK)/logs/eco_spare_map.log 2>&1 \
	    || { tail -30 $(ECO_WORK)/logs/eco_spare_map.log; exit 1; }
endif

# ==================================================================
# Layout
# ==================================================================

# A stage of the revision: script, input database, output database.
# Reports, logs and the final views stay in the revision's folder.
define eco_stage
	@mkdir -p $(ECO_WORK)/logs $(ECO_WORK)/reports
	INPUT_DB=$(2) OUTPUT_DB=$@ REPORT_DIR=$(ECO_WORK)/reports FINAL_DEF=$(ECO_WORK)/final.def \
	    FINAL_NETLIST=$(ECO_WORK)/final.v $(3) $(LAYOUT) $(FLOW_DIR)/$(1).tcl \
	    > $(ECO_WORK)/logs/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -30 $(ECO_WORK)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

ECO_SETUP = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/route_setup.tcl constraints/$(ECO_LEVEL)/func.sdc flow/$(ECO_LEVEL).mk

ifeq ($(ECO_METAL),)
$(ECO_WORK)/5_1_eco.odb: $(ECO_BASE)/6_final.odb $(ECO_WORK)/eco_patch.tcl $(FLOW_DIR)/eco.tcl $(ECO_SETUP)
	$(call eco_stage,eco,$(ECO_BASE)/6_final.odb,ECO_PATCH=$(ECO_WORK)/eco_patch.tcl)

$(ECO_WORK)/5_2_detail_route.odb: $(ECO_WORK)/5_1_eco.odb $(FLOW_DIR)/route_detail.tcl $(ECO_SETUP)
	$(call eco_stage,route_detail,$<)

$(ECO_WORK)/5_3_fill.odb: $(ECO_WORK)/5_2_detail_route.odb $(FLOW_DIR)/fill.tcl
	$(call eco_stage,fill,$<)

$(ECO_WORK)/6_final.odb: $(ECO_WORK)/5_3_fill.odb $(FLOW_DIR)/final.tcl $(ECO_SETUP)
	$(call eco_stage,final,$<)
else

# The base's fill stays where it is, so the routed patch goes straight
# to the final stage.
$(ECO_WORK)/5_1_eco.odb: $(ECO_BASE)/6_final.odb $(ECO_WORK)/eco_connections.tcl $(FLOW_DIR)/eco_spare.tcl $(ECO_SETUP)
	$(call eco_stage,eco_spare,$(ECO_BASE)/6_final.odb,ECO_PATCH=$(ECO_WORK)/eco_connections.tcl)

# Routed nets within ECO_HOLD_MARGIN um of a touched net's cells are
# held in place while the touched nets are routed.
ECO_HOLD_MARGIN = 10

$(ECO_WORK)/5_2_detail_route.odb: $(ECO_WORK)/5_1_eco.odb $(FLOW_DIR)/eco_spare_route.tcl $(ECO_SETUP)
	$(call eco_stage,eco_spare_route,$<,TOUCHED_NETS=$(ECO_WORK)/reports/eco_touched.txt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(ECO_WORK)/6_final.odb: $(ECO_WORK)/5_2_detail_route.odb $(FLOW_DIR)/final.tcl $(ECO_SETUP)
	$(call eco_stage,final,$<)
endif

$(ECO_WORK)/final.def $(ECO_WORK)/final.v: $(ECO_WORK)/6_final.odb ;

$(ECO_WORK)/final.gds: $(ECO_WORK)/final.def $(FLOW_DIR)/gds.py
	klayout -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(ECO_WORK)/final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEF_FILES)" -rd gds_files="$(GDS_CELL_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out_file=$@ > $(ECO_WORK)/logs/gds.log 2>&1 || { tail -30 $(ECO_WORK)/logs/gds.log; exit 1; }

eco-layout: $(ECO_WORK)/final.gds $(ECO_WORK)/reports/eco_changes.rpt $(ECO_WORK)/reports/eco_slack.rpt \
            $(if $(ECO_METAL),$(ECO_WORK)/reports/eco_spare_check.rpt)

# ==================================================================
# Counts and slack against the base
# ==================================================================

# Added and moved cells are held to 1.5% of the base's cells, counted
# without fill, taps and memories.
ECO_CHANGE_LIMIT_PCT = 1.5

ifeq ($(ECO_METAL),)
$(ECO_WORK)/reports/eco_changes.rpt: $(ECO_BASE)/final.def $(ECO_WORK)/final.def flow/eco_changes.py
	python3 flow/eco_changes.py --base $(ECO_BASE)/final.def --eco $(ECO_WORK)/final.def \
	    --limit-pct $(ECO_CHANGE_LIMIT_PCT) --out $@
else

# A metal-only revision counts fill too, allows no change of a cell,
# and reroutes no net that the mapping leaves alone.
$(ECO_WORK)/reports/eco_changes.rpt: $(ECO_BASE)/final.def $(ECO_WORK)/final.def flow/eco_changes.py
	python3 flow/eco_changes.py --base $(ECO_BASE)/final.def --eco $(ECO_WORK)/final.def \
	    --metal-only --touched $(ECO_WORK)/reports/eco_touched.txt --out $@

# Transition, fanout and slack at SS and FF of every net that the
# mapping touched, on the extracted layout
$(ECO_WORK)/reports/eco_spare_check.rpt: $(ECO_WORK)/6_final.odb $(FLOW_DIR)/eco_spare_check.tcl $(ECO_SETUP)
	INPUT_DB=$< TOUCHED_NETS=$(ECO_WORK)/reports/eco_touched.txt CHECK_FILE=$@ REPORT_DIR=$(ECO_WORK)/reports \
	    $(LAYOUT) $(FLOW_DIR)/eco_spare_check.tcl > $(ECO_WORK)/logs/eco_spare_check.log 2>&1 \
	    || { tail -30 $(ECO_WORK)/logs/eco_spare_check.log; exit 1; }
endif

# Slack at the slow corner of the paths that the ECOs change, before
# and after, each on its own extracted layout. The base session also
# gives the arrivals that the patch weighs.
define eco_slack
	@mkdir -p $(ECO_WORK)/logs $(ECO_WORK)/reports
	INPUT_DB=$(1) SLACK_LABEL=$(2) SLACK_FILE=$(3) TIMING_CORNERS=slow $(4) \
	    $(LAYOUT) $(FLOW_DIR)/eco_slack.tcl > $(ECO_WORK)/logs/eco_slack_$(2).log 2>&1 \
	    || { tail -30 $(ECO_WORK)/logs/eco_slack_$(2).log; exit 1; }
endef

$(ECO_WORK)/base_arrival.txt $(ECO_WORK)/reports/eco_slack_base.rpt &: $(ECO_BASE)/6_final.odb $(FLOW_DIR)/eco_slack.tcl $(ECO_SETUP)
	$(call eco_slack,$(ECO_BASE)/6_final.odb,base,$(ECO_WORK)/reports/eco_slack_base.rpt,ARRIVAL_FILE=$(ECO_WORK)/base_arrival.txt)

ifneq ($(REVISION),base)
$(ECO_WORK)/reports/eco_slack_$(REVISION).rpt: $(ECO_WORK)/6_final.odb $(FLOW_DIR)/eco_slack.tcl $(ECO_SETUP)
	$(call eco_slack,$<,$(REVISION),$@)
endif

$(ECO_WORK)/reports/eco_slack.rpt: $(ECO_WORK)/reports/eco_slack_base.rpt $(ECO_WORK)/reports/eco_slack_$(REVISION).rpt
	cat $^ > $@

# ==================================================================
# Abstract views
# ==================================================================

# One session for each corner, as for the base partition
define eco_abstract_view
	@mkdir -p $(ECO_WORK)/logs
	INPUT_DB=$(ECO_WORK)/6_final.odb ABSTRACT_CORNER=$(1) OUTPUT_LIB=$(ECO_WORK)/$(ECO_LEVEL)_$(1).lib $(2) \
	    $(LAYOUT) $(FLOW_DIR)/abstract.tcl > $(ECO_WORK)/logs/abstract_$(1).log 2>&1 \
	    || { tail -30 $(ECO_WORK)/logs/abstract_$(1).log; exit 1; }
endef

ECO_ABSTRACT_INPUTS = $(ECO_WORK)/6_final.odb $(FLOW_DIR)/abstract.tcl constraints/$(ECO_LEVEL)/func.sdc

$(ECO_WORK)/$(ECO_LEVEL)_slow.lib: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract_view,slow)

$(ECO_WORK)/$(ECO_LEVEL)_fast.lib: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract_view,fast)

$(ECO_WORK)/$(ECO_LEVEL).lef $(ECO_WORK)/$(ECO_LEVEL)_typical.lib &: $(ECO_ABSTRACT_INPUTS)
	$(call eco_abstract_view,typical,OUTPUT_LEF=$(ECO_WORK)/$(ECO_LEVEL).lef)

eco-abstract: eco-layout $(ECO_WORK)/$(ECO_LEVEL).lef $(addprefix $(ECO_WORK)/$(ECO_LEVEL)_,slow.lib fast.lib typical.lib)

# ==================================================================
# Top GDS of the revision
# ==================================================================

# The top keeps its own routed layout. Its GDS is merged again with
# the revision's partition, as the base top's is.
ECO_TOP_DEF = $(ECO_BASE_TOP)/final.def

$(ECO_TOP_WORK)/cells.gds: $(GDS_CELL_FILES) $(ECO_WORK)/final.gds $(FLOW_DIR)/top_gds.py
	@mkdir -p $(ECO_TOP_WORK)/logs
	klayout -zz -r $(FLOW_DIR)/top_gds.py -rd gds_files="$(GDS_CELL_FILES)" -rd partition_files="$(ECO_WORK)/final.gds" \
	    -rd out_file=$@ > $(ECO_TOP_WORK)/logs/cells_gds.log 2>&1 || { tail -30 $(ECO_TOP_WORK)/logs/cells_gds.log; exit 1; }

$(ECO_TOP_WORK)/final.gds: $(ECO_TOP_DEF) $(ECO_TOP_WORK)/cells.gds $(ECO_WORK)/$(ECO_LEVEL).lef $(FLOW_DIR)/gds.py
	klayout -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(ECO_TOP_DEF) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEF_FILES) $(abspath $(ECO_WORK)/$(ECO_LEVEL).lef)" -rd gds_files="$(ECO_TOP_WORK)/cells.gds" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ > $(ECO_TOP_WORK)/logs/gds.log 2>&1 \
	    || { tail -30 $(ECO_TOP_WORK)/logs/gds.log; exit 1; }

eco-top: $(ECO_TOP_WORK)/final.gds

# ==================================================================
# Equivalence with the patched RTL
# ==================================================================

eco-equiv: THREADS = $(ECO_THREADS)

include tools/eco.mk

endif
