# ------------------------------------------------------------------
# handoff.mk
# Hand-off views and reports of each revision
# ------------------------------------------------------------------

# ==================================================================
# Revisions and their layouts
# ==================================================================

REVISION  ?= base
REVISIONS  = base eco_a eco_b eco_c split

HANDOFF_DIR             = $(BUILD)/handoff
HANDOFF_PARTITION_LEVEL = $(if $(filter split,$(REVISION)),gap_port_split,gap_port)
HANDOFF_TOP_LEVEL       = $(if $(filter split,$(REVISION)),steatite_gap_split,steatite_gap)

# An ECO revision changes the partition alone. Its top keeps the base
# layout, timed with the ECO partition's views, and only its GDS is
# merged again with the ECO partition.
HANDOFF_PARTITION_base  = $(BUILD)/gap_port
HANDOFF_TOP_base        = $(BUILD)/steatite_gap
HANDOFF_TOP_GDS_base    = $(BUILD)/steatite_gap
HANDOFF_PARTITION_eco_a = $(BUILD)/gap_port_eco_a
HANDOFF_TOP_eco_a       = $(BUILD)/steatite_gap
HANDOFF_TOP_GDS_eco_a   = $(BUILD)/steatite_gap_eco_a
HANDOFF_PARTITION_eco_b = $(BUILD)/gap_port_eco_b
HANDOFF_TOP_eco_b       = $(BUILD)/steatite_gap
HANDOFF_TOP_GDS_eco_b   = $(BUILD)/steatite_gap_eco_b
HANDOFF_PARTITION_eco_c = $(BUILD)/gap_port_eco_c
HANDOFF_TOP_eco_c       = $(BUILD)/steatite_gap
HANDOFF_TOP_GDS_eco_c   = $(BUILD)/steatite_gap_eco_c

# The split-ring derivative has its own layouts at both levels.
HANDOFF_PARTITION_split = $(BUILD)/gap_port_split
HANDOFF_TOP_split       = $(BUILD)/steatite_gap_split
HANDOFF_TOP_GDS_split   = $(BUILD)/steatite_gap_split

# Sources of each revision's testbench and cases, for its workload run
HANDOFF_SOURCE_base     = .
HANDOFF_SOURCE_eco_a    = $(BUILD)/eco_a/src
HANDOFF_SOURCE_eco_b    = $(BUILD)/eco_b/src
HANDOFF_SOURCE_eco_c    = $(BUILD)/eco_c/src
HANDOFF_SOURCE_split    = .
HANDOFF_DESIGN_split    = $(BUILD)/split/design.json

HANDOFF_PARTITION ?= $(HANDOFF_PARTITION_$(REVISION))
HANDOFF_TOP       ?= $(HANDOFF_TOP_$(REVISION))
HANDOFF_TOP_GDS   ?= $(HANDOFF_TOP_GDS_$(REVISION))
HANDOFF_SOURCE    ?= $(HANDOFF_SOURCE_$(REVISION))
HANDOFF_DESIGN    ?= $(HANDOFF_DESIGN_$(REVISION))

# The partition layout that the revision's top was built with
HANDOFF_TOP_PARTITION = $(if $(filter split,$(REVISION)),$(HANDOFF_PARTITION_split),$(HANDOFF_PARTITION_base))

.PHONY: handoff handoff-all handoff-level handoff-activity handoff-bad

# The workload's activity comes first, as both levels' IR analyses read
# it. The partition goes before the top, because the top is timed with
# its views and draws its workload power.
handoff:
	@[ -n "$(HANDOFF_PARTITION)" ] || { echo "handoff: no layouts are known for revision '$(REVISION)'"; exit 1; }
	$(MAKE) --no-print-directory handoff-activity REVISION=$(REVISION) DESIGN=$(HANDOFF_PARTITION_LEVEL)
	$(MAKE) --no-print-directory handoff-level REVISION=$(REVISION) DESIGN=$(HANDOFF_PARTITION_LEVEL) \
	    HANDOFF_LAYOUT=$(HANDOFF_PARTITION) HANDOFF_GDS=$(HANDOFF_PARTITION)
	$(MAKE) --no-print-directory handoff-level REVISION=$(REVISION) DESIGN=$(HANDOFF_TOP_LEVEL) \
	    HANDOFF_LAYOUT=$(HANDOFF_TOP) HANDOFF_GDS=$(HANDOFF_TOP_GDS) PARTITION_DIR=$(HANDOFF_PARTITION)
	@echo "handoff: revision $(REVISION) in $(HANDOFF_DIR)/$(REVISION)"

# Every revision is tried, and the target fails if one of them failed.
handoff-all:
	@failed=""; \
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory handoff REVISION=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF PASS: $(REVISIONS)"

# ==================================================================
# Workload activity
# ==================================================================

# The testbench's workload run, as sign-off picks it, is simulated on
# the routed netlists of both levels of the revision, with cell models
# and without timing. Only the design under test is dumped, so the SAIF
# names the nets of the netlists.
HANDOFF_ACTIVITY_DIR = $(HANDOFF_DIR)/$(REVISION)/activity
HANDOFF_ACTIVITY     = $(HANDOFF_ACTIVITY_DIR)/workload.saif
HANDOFF_DUT          = dut
HANDOFF_CELL_MODELS  = $(HANDOFF_DIR)/models/cells.v
HANDOFF_ACTIVITY_NETLISTS = $(HANDOFF_PARTITION)/final.v $(HANDOFF_TOP)/final.v
HANDOFF_ACTIVITY_MODELS   = $(HANDOFF_CELL_MODELS) $(foreach macro,$(MACROS),$(HANDOFF_SOURCE)/tb/macros/$(macro).v)

handoff-activity: $(HANDOFF_ACTIVITY)

$(HANDOFF_CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py --out $@

# The bench falls back on its cases in tests/cases, which must then be
# the revision's.
$(HANDOFF_ACTIVITY_DIR)/inputs.stamp: FORCE
	@mkdir -p $(HANDOFF_ACTIVITY_DIR)
	python3 flow/handoff_bench.py --source $(HANDOFF_SOURCE) $(if $(HANDOFF_DESIGN),--design $(HANDOFF_DESIGN)) --default +cases=tests/cases \
	    --files $(HANDOFF_ACTIVITY_DIR)/bench.f --top $(HANDOFF_ACTIVITY_DIR)/bench.top
	@{ sha256sum $(HANDOFF_ACTIVITY_NETLISTS) $(filter-out $(HANDOFF_CELL_MODELS),$(HANDOFF_ACTIVITY_MODELS)) \
	      $$(grep -v '^+' $(HANDOFF_ACTIVITY_DIR)/bench.f) && cat $(HANDOFF_ACTIVITY_DIR)/bench.f; } > $@.new \
	    || { echo "handoff: revision $(REVISION) lacks a netlist, model or bench file"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Only a passing run gives the activity.
$(HANDOFF_ACTIVITY): $(HANDOFF_ACTIVITY_DIR)/inputs.stamp $(HANDOFF_CELL_MODELS)
	$(call handoff_activity_run,$(HANDOFF_ACTIVITY_MODELS),$(HANDOFF_ACTIVITY_NETLISTS),$(HANDOFF_ACTIVITY_DIR)/bench.f,\
	    $$(cat $(HANDOFF_ACTIVITY_DIR)/bench.top),$$(cat $(HANDOFF_ACTIVITY_DIR)/bench.top).$(HANDOFF_DUT),$@.new) \
	    > $(HANDOFF_ACTIVITY_DIR)/workload.log 2>&1 || { tail -20 $(HANDOFF_ACTIVITY_DIR)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(HANDOFF_ACTIVITY_DIR)/workload.log \
	    || { tail -20 $(HANDOFF_ACTIVITY_DIR)/workload.log; echo "handoff: the workload run of $(REVISION) did not pass"; exit 1; }
	mv $@.new $@

# ==================================================================
# Views of one level
# ==================================================================

# The rules below run with DESIGN set to one level, so that its own
# settings apply. No flow database is named as a prerequisite, since
# make would then rebuild the layout; the stamp checks and hashes them.
HANDOFF_OUT     = $(HANDOFF_DIR)/$(REVISION)/$(DESIGN)
HANDOFF_REPORTS = $(HANDOFF_OUT)/reports
HANDOFF_LOGS    = $(HANDOFF_OUT)/logs
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES   = $(basename $(notdir $(wildcard constraints/$(DESIGN)/*.sdc)))
HANDOFF_PATHS   = 20

HANDOFF_SOURCES = $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_LAYOUT)/final.v $(HANDOFF_GDS)/final.gds
HANDOFF_COPIES  = $(HANDOFF_OUT)/$(DESIGN).gds $(HANDOFF_OUT)/$(DESIGN).v
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(DESIGN)_$(mode).sdc)
HANDOFF_IR_LIMIT = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(DESIGN).limits.toml)

# The partition hands over its abstract and timing views as the flow
# wrote them. The top is timed with them and fed at its bumps.
ifeq ($(DESIGN),$(HANDOFF_PARTITION_LEVEL))
HANDOFF_SOURCES += $(HANDOFF_LAYOUT)/$(DESIGN).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LAYOUT)/$(DESIGN)_$(corner).lib)
HANDOFF_COPIES  += $(HANDOFF_OUT)/$(DESIGN).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).lib)
HANDOFF_BUMPS    =
HANDOFF_VT_PARTITION =
HANDOFF_TIMING_CORNERS = slow fast
HANDOFF_VIEWS    =
HANDOFF_CHECKS   =
HANDOFF_IR_ACTIVITY = ACTIVITY_SCOPE="$$(cat $(HANDOFF_ACTIVITY_DIR)/bench.top)/$(HANDOFF_DUT)/*" \
                      OUTPUT_POWER=$(HANDOFF_REPORTS)/workload_power.txt
HANDOFF_IR_INPUTS   =
else
HANDOFF_BUMPS    = $(HANDOFF_LAYOUT)/power_sources.toml
HANDOFF_BUMP_PLAN = $(HANDOFF_LAYOUT)/bumps.csv
HANDOFF_SOURCES += $(HANDOFF_BUMPS) $(HANDOFF_BUMP_PLAN) $(PARTITION_DIR)/final.v \
                   $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition).lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_DIR)/$(partition)_$(corner).lib))
HANDOFF_VT_PARTITION = --partition $(PARTITIONS) --partition-netlist $(PARTITION_DIR)/final.v
HANDOFF_FROZEN_LEFS  = $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition).lef:$(HANDOFF_TOP_PARTITION)/$(partition).lef)
HANDOFF_TIMING_CORNERS = $(HANDOFF_CORNERS)
HANDOFF_VIEWS    = $(HANDOFF_OUT)/$(DESIGN).lef \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_CHECKS   = $(HANDOFF_REPORTS)/view_lef.rpt \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/view_timing_$(mode)_$(corner).rpt))
HANDOFF_IR_INPUTS   = $(HANDOFF_DIR)/$(REVISION)/$(HANDOFF_PARTITION_LEVEL)/reports/workload_power.txt
HANDOFF_IR_ACTIVITY = ACTIVITY_SCOPE="$$(cat $(HANDOFF_ACTIVITY_DIR)/bench.top)/$(HANDOFF_DUT)" \
                      PARTITION_POWER=$(HANDOFF_IR_INPUTS)
endif

partition_views = $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition)_$(1).lib)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REVISION=$(REVISION) MACROS="$(MACROS)" PARTITIONS="$(PARTITIONS)" \
              CLOCK_PORT=$(CLOCK_PORT) INPUT_DB=$(HANDOFF_LAYOUT)/6_final.odb

handoff-level: $(HANDOFF_COPIES) $(HANDOFF_VIEWS) $(HANDOFF_OUT)/$(DESIGN)_pg.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
               $(HANDOFF_REPORTS)/summary.rpt
	@cat $(HANDOFF_REPORTS)/summary.rpt

# A missing view stops the revision, named with the layout it belongs
# to. The stamp holds the checksum of every view read, so it is also
# the record of the layouts that the hand-off came from.
$(HANDOFF_OUT)/sources.stamp: FORCE
	@missing=""; \
	for file in $(HANDOFF_SOURCES); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	    echo "handoff: revision $(REVISION) of $(DESIGN) lacks:$$missing"; exit 1; \
	fi
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	@{ sha256sum $(HANDOFF_SOURCES); echo '$(MACRO_POWER_MW) $(IR_CORNER) $(SUPPLY_VOLTAGE) $(HANDOFF_IR_LIMIT)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Copies of the flow's views
# ------------------------------------------------------------------

$(HANDOFF_OUT)/$(DESIGN).gds: $(HANDOFF_OUT)/sources.stamp
	cp $(HANDOFF_GDS)/final.gds $@

$(HANDOFF_OUT)/$(DESIGN).v: $(HANDOFF_OUT)/sources.stamp
	cp $(HANDOFF_LAYOUT)/final.v $@

ifeq ($(DESIGN),$(HANDOFF_PARTITION_LEVEL))
$(HANDOFF_OUT)/$(DESIGN).lef: $(HANDOFF_OUT)/sources.stamp
	cp $(HANDOFF_LAYOUT)/$(DESIGN).lef $@

$(HANDOFF_OUT)/$(DESIGN)_%.lib: $(HANDOFF_OUT)/sources.stamp
	cp $(HANDOFF_LAYOUT)/$(DESIGN)_$*.lib $@
endif

# ------------------------------------------------------------------
# Parasitics and the netlist with supply pins
# ------------------------------------------------------------------

$(HANDOFF_SPEFS) $(HANDOFF_OUT)/$(DESIGN)_pg.v &: $(HANDOFF_OUT)/sources.stamp flow/handoff_extract.tcl
	$(HANDOFF_ENV) OUTPUT_PG_NETLIST=$(HANDOFF_OUT)/$(DESIGN)_pg.v \
	    OUTPUT_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_OUT)/$(DESIGN)_$(corner).spef)" \
	    $(LAYOUT) flow/handoff_extract.tcl > $(HANDOFF_LOGS)/extract.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# One session for each corner and mode: setup paths at the slow
# corner, hold paths at the fast one. The slow session also writes the
# mode's constraints as read against the routed netlist. At the top
# each session also gives the port groups' slack, against which the
# timing views are judged, and a typical session serves that alone.
define timing_session
$(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt $(HANDOFF_REPORTS)/$(3)_$(2)_$(1).rpt $(4) $(5) &: \
        $(HANDOFF_OUT)/$(DESIGN)_$(1).spef $(HANDOFF_OUT)/sources.stamp flow/handoff_timing.tcl flow/handoff_ports.tcl \
        constraints/$(DESIGN)/$(2).sdc
	$$(HANDOFF_ENV) CORNER=$(1) MODE=$(2) SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(1).spef SDC_FILE=constraints/$(DESIGN)/$(2).sdc \
	    PARTITION_VIEWS="$$(call partition_views,$(1))" PATH_DELAY=$(6) PATH_COUNT=$(HANDOFF_PATHS) \
	    OUTPUT_SUMMARY=$(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt OUTPUT_PATHS=$(HANDOFF_REPORTS)/$(3)_$(2)_$(1).rpt \
	    $(if $(4),OUTPUT_SDC=$(4)) $(if $(5),OUTPUT_PORTS=$(5)) \
	    $$(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/timing_$(1)_$(2).log; exit 1; }
endef

handoff_ports = $(if $(HANDOFF_VIEWS),$(HANDOFF_REPORTS)/ports_$(2)_$(1).rpt)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_session,slow,$(mode),setup,$(HANDOFF_OUT)/$(DESIGN)_$(mode).sdc,$(call handoff_ports,slow,$(mode)),max)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_session,fast,$(mode),hold,,$(call handoff_ports,fast,$(mode)),min)))
$(if $(filter typical,$(HANDOFF_TIMING_CORNERS)),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call timing_session,typical,$(mode),setup,,$(call handoff_ports,typical,$(mode)),max))))

HANDOFF_TIMING = $(foreach corner,slow fast,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/timing_$(corner)_$(mode).rpt))

# The top layout holds the base partition's abstract. An ECO partition
# whose abstract differs from it is noted, since its views then time a
# partition that the top was not built with.
$(HANDOFF_REPORTS)/timing_summary.rpt: $(HANDOFF_TIMING)
	cat $^ > $@.new
	@for pair in $(HANDOFF_FROZEN_LEFS); do \
	    cmp -s $${pair%%:*} $${pair##*:} || echo "  note: $${pair%%:*} differs from $${pair##*:}" >> $@.new; \
	done
	mv $@.new $@

# ------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------

# Functional constraints give the clock for switching power. Each drop
# is computed with the workload's activity and again with the timer's
# default activity. A workload that leaves more than a tenth of the
# pins without activity of their own fails, since its figures would
# rest on the default. The bump points are those of the layout; a
# difference from the sign-off configuration's copy is noted.
HANDOFF_ACTIVITY_MIN_PCT = 90

# Arguments: activity, report folder, summary, log
define ir_analysis
	@mkdir -p $(2)
	$(HANDOFF_ENV) IR_CORNER=$(IR_CORNER) SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(IR_CORNER).spef SDC_FILE=constraints/$(DESIGN)/func.sdc \
	    PARTITION_VIEWS="$(call partition_views,$(IR_CORNER))" MACRO_POWER_MW="$(MACRO_POWER_MW)" \
	    BUMP_SOURCES=$(HANDOFF_BUMPS) SUPPLY_VOLTAGE=$(SUPPLY_VOLTAGE) IR_LIMIT=$(HANDOFF_IR_LIMIT) \
	    ACTIVITY_FILE=$(1) ACTIVITY_MIN_PCT=$(HANDOFF_ACTIVITY_MIN_PCT) $(HANDOFF_IR_ACTIVITY) \
	    HANDOFF_REPORT_DIR=$(2) OUTPUT_SUMMARY=$(3) \
	    $(LAYOUT) flow/handoff_ir.tcl > $(4) 2>&1 || { grep "^FAIL" $(4) || tail -20 $(4); exit 1; }
endef

$(HANDOFF_REPORTS)/ir_summary.rpt: $(HANDOFF_OUT)/$(DESIGN)_$(IR_CORNER).spef $(HANDOFF_OUT)/sources.stamp flow/handoff_ir.tcl \
                                   $(HANDOFF_ACTIVITY) $(HANDOFF_IR_INPUTS)
	$(call ir_analysis,$(HANDOFF_ACTIVITY),$(HANDOFF_REPORTS),$@.new,$(HANDOFF_LOGS)/ir.log)
	$(if $(HANDOFF_BUMPS),cmp -s $(HANDOFF_BUMPS) signoff/$(DESIGN).power.toml \
	    || echo "  note: the bump points differ from signoff/$(DESIGN).power.toml" >> $@.new)
	mv $@.new $@

# ------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------

HANDOFF_CELL_LEFS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

$(HANDOFF_REPORTS)/vt.rpt: $(HANDOFF_OUT)/sources.stamp flow/handoff_vt.py
	python3 flow/handoff_vt.py --netlist $(HANDOFF_LAYOUT)/final.v --top $(DESIGN) $(HANDOFF_VT_PARTITION) \
	    --lef $(HANDOFF_CELL_LEFS) --revision $(REVISION) --out $@ > /dev/null

# ------------------------------------------------------------------
# Top abstract and timing views
# ------------------------------------------------------------------

# The top hands over a LEF abstract with its supply straps and bumps as
# pins, and one timing view for each mode and corner. The modes differ
# in which paths exist (test mode bypasses the reset synchronizers and
# scan enable selects the chains), so a view is written with the mode's
# case analysis and serves that mode alone.
ifneq ($(HANDOFF_VIEWS),)

$(HANDOFF_OUT)/$(DESIGN).lef: $(HANDOFF_OUT)/sources.stamp flow/handoff_lef.tcl
	INPUT_DB=$(HANDOFF_LAYOUT)/6_final.odb OUTPUT_LEF=$@ MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    BUMP_PLAN=$(HANDOFF_BUMP_PLAN) BUMP_PAD_SIZE=$(BUMP_PAD_SIZE) \
	    $(LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }

# One session for each corner and mode, each with the partition views
# of its own corner
define top_view
$(HANDOFF_OUT)/$(DESIGN)_$(2)_$(1).lib: $(HANDOFF_OUT)/$(DESIGN)_$(1).spef $(HANDOFF_OUT)/sources.stamp flow/top_abstract.tcl \
        constraints/$(DESIGN)/$(2).sdc
	$$(HANDOFF_ENV) ABSTRACT_CORNER=$(1) ABSTRACT_MODE=$(2) SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(1).spef \
	    SDC_FILE=constraints/$(DESIGN)/$(2).sdc PARTITION_VIEWS="$$(call partition_views,$(1))" \
	    VIEW_SDC=$(HANDOFF_LOGS)/view_$(2)_$(1).sdc OUTPUT_LIB=$$@ \
	    $$(LAYOUT) flow/top_abstract.tcl > $(HANDOFF_LOGS)/view_$(2)_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/view_$(2)_$(1).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,$(corner),$(mode)))))

# ------------------------------------------------------------------
# Checks of the top views by use
# ------------------------------------------------------------------

# The abstract is read back by the router and compared with the pins
# and die of the delivered GDS, in both directions.
VIEW_TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEW_PYTHON    = $(or $(PYTHON_EXE),python3)

# Arguments: LEF, GDS, report, prefix of the work files
define view_lef_check
	@mkdir -p $(dir $(3)) $(dir $(4))
	TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(1) VIEW_CELL=$(DESIGN) OUTPUT_LISTING=$(4).listing \
	    $(CHECK_TIMER) checks/view_lef.tcl > $(4).log 2>&1 || { tail -5 $(4).log; echo "FAIL  view lef: the router did not read $(1)"; exit 1; }
	@$(VIEW_PYTHON) checks/view_lef_gds.py --listing $(4).listing --gds $(2) --top $(DESIGN) --layer-map $(VIEW_LAYER_MAP) \
	    --obstruction-top $(MAX_ROUTING_LAYER) > $(3).new 2>&1; status=$$?; \
	    grep -E "^(pass|FAIL)" $(3).new || tail -5 $(3).new; [ $$status -eq 0 ] && mv $(3).new $(3)
endef

$(HANDOFF_REPORTS)/view_lef.rpt: $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_OUT)/$(DESIGN).gds checks/view_lef.tcl checks/view_lef_gds.py
	$(call view_lef_check,$<,$(HANDOFF_OUT)/$(DESIGN).gds,$@,$(HANDOFF_LOGS)/view_lef)

# Each view is timed as one instance with the top's SDC of its mode, and
# each port group's worst setup and hold slack is compared with the
# routed top's own at the same corner. Clocked budgets agree to a few
# ps; where maximum delays that ignore clock latency bound a group, the
# view holds one setup value per pin for all the registers behind it.
VIEW_TOLERANCE         = 5
VIEW_BOUNDED_TOLERANCE = 30

# Arguments: corner, mode, view, report, prefix of the work files
define view_timing_check
	@mkdir -p $(dir $(4)) $(dir $(5))
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$(1) CHECK_MODE=$(2) VIEW_LIB=$(3) VIEW_CELL=$(DESIGN) WRAPPER=$(5).v \
	    TOP_PORTS=$(HANDOFF_REPORTS)/ports_$(2)_$(1).rpt SDC_FILE=constraints/$(DESIGN)/$(2).sdc \
	    PORT_GROUPS=flow/handoff_ports.tcl TOLERANCE=$(VIEW_TOLERANCE) BOUNDED_TOLERANCE=$(VIEW_BOUNDED_TOLERANCE) \
	    OUTPUT_REPORT=$(4).new $(CHECK_TIMER) checks/view_timing.tcl > $(5).log 2>&1; status=$$?; \
	    grep -E "^(pass|FAIL)" $(5).log || tail -5 $(5).log; [ $$status -eq 0 ] && mv $(4).new $(4)
endef

define view_timing_rule
$(HANDOFF_REPORTS)/view_timing_$(2)_$(1).rpt: $(HANDOFF_OUT)/$(DESIGN)_$(2)_$(1).lib $(HANDOFF_REPORTS)/ports_$(2)_$(1).rpt \
        checks/view_timing.tcl flow/handoff_ports.tcl constraints/$(DESIGN)/$(2).sdc
	$$(call view_timing_check,$(1),$(2),$(HANDOFF_OUT)/$(DESIGN)_$(2)_$(1).lib,$$@,$(HANDOFF_LOGS)/view_timing_$(2)_$(1))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_timing_rule,$(corner),$(mode)))))

endif

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

$(HANDOFF_REPORTS)/summary.rpt: $(HANDOFF_REPORTS)/timing_summary.rpt $(HANDOFF_REPORTS)/ir_summary.rpt $(HANDOFF_REPORTS)/vt.rpt \
                                $(HANDOFF_CHECKS)
	{ cat $(wordlist 1,3,$^); \
	  $(if $(HANDOFF_CHECKS),echo; echo "Views checked by use:"; grep -h "^pass" $(HANDOFF_CHECKS) | sed 's/^/  /';) \
	  echo; echo "Layouts read:"; sed 's/^[0-9a-f]*  /  /' $(HANDOFF_OUT)/sources.stamp | grep '^  '; } > $@

# ==================================================================
# Bad inputs of the view checks
# ==================================================================

# Each check of the top views must fail on its bad input with its own
# FAIL line: the abstract with a signal pin moved along its edge, the
# abstract with a VDD strap moved onto the VSS strap beside it, and the
# slow view timed at the fast corner. The bad inputs are made from the
# revision's own views. The top's IR analysis must refuse an activity
# file that names a few nets only.
HANDOFF_BAD_DIR = $(HANDOFF_DIR)/$(REVISION)/bad
VIEWS_BAD       = tests/cases/views_bad

handoff-bad:
	@[ -n "$(HANDOFF_TOP)" ] || { echo "handoff: no layouts are known for revision '$(REVISION)'"; exit 1; }
	@$(MAKE) --no-print-directory handoff-bad-level REVISION=$(REVISION) DESIGN=$(HANDOFF_TOP_LEVEL) \
	    HANDOFF_LAYOUT=$(HANDOFF_TOP) HANDOFF_GDS=$(HANDOFF_TOP_GDS) PARTITION_DIR=$(HANDOFF_PARTITION)

# The base and the derivative have top views of their own; the ECO
# revisions share the base top's.
HANDOFF_BAD_REVISIONS = base split

handoff-bad-all:
	@failed=""; \
	for revision in $(HANDOFF_BAD_REVISIONS); do \
	    $(MAKE) --no-print-directory handoff-bad REVISION=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF BAD FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF BAD PASS: $(HANDOFF_BAD_REVISIONS)"

# Arguments: target, the FAIL line that it must print
define expect_view_failure
	@mkdir -p $(HANDOFF_BAD_DIR)
	@if $(MAKE) --no-print-directory $(1) REVISION=$(REVISION) DESIGN=$(DESIGN) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) \
	    HANDOFF_GDS=$(HANDOFF_GDS) PARTITION_DIR=$(PARTITION_DIR) > $(HANDOFF_BAD_DIR)/$(1).log 2>&1; then \
	    cat $(HANDOFF_BAD_DIR)/$(1).log; echo "FAIL  $(1): its bad input passed"; exit 1; \
	fi
	@grep -E "$(2)" $(HANDOFF_BAD_DIR)/$(1).log \
	    || { tail -20 $(HANDOFF_BAD_DIR)/$(1).log; echo "FAIL  $(1): failed, but not on its target"; exit 1; }
	@echo "pass  $(1): fails on its bad input, as it must"
endef

.PHONY: handoff-bad-all handoff-bad-level handoff-bad-pin handoff-bad-strap handoff-bad-corner handoff-bad-activity

handoff-bad-level:
	$(call expect_view_failure,handoff-bad-pin,^FAIL  view lef/pin rec_valid: )
	$(call expect_view_failure,handoff-bad-strap,^FAIL  view lef/pin VDD: M9 .* lies on net VSS)
	$(call expect_view_failure,handoff-bad-corner,^FAIL  view timing/func/fast/)
	$(call expect_view_failure,handoff-bad-activity,^FAIL  handoff ir/$(DESIGN): the workload gives)
	@echo "HANDOFF BAD PASS: every view check fails on its bad input"

$(HANDOFF_BAD_DIR)/%.lef: $(HANDOFF_OUT)/$(DESIGN).lef $(VIEWS_BAD)/%.txt $(VIEWS_BAD)/move_pin.py
	@mkdir -p $(HANDOFF_BAD_DIR)
	python3 $(VIEWS_BAD)/move_pin.py --lef $< --moves $(VIEWS_BAD)/$*.txt --out $@

handoff-bad-pin: $(HANDOFF_BAD_DIR)/signal_pin.lef $(HANDOFF_OUT)/$(DESIGN).gds
	$(call view_lef_check,$<,$(HANDOFF_OUT)/$(DESIGN).gds,$(HANDOFF_BAD_DIR)/signal_pin.rpt,$(HANDOFF_BAD_DIR)/signal_pin)

handoff-bad-strap: $(HANDOFF_BAD_DIR)/supply_strap.lef $(HANDOFF_OUT)/$(DESIGN).gds
	$(call view_lef_check,$<,$(HANDOFF_OUT)/$(DESIGN).gds,$(HANDOFF_BAD_DIR)/supply_strap.rpt,$(HANDOFF_BAD_DIR)/supply_strap)

handoff-bad-corner: $(HANDOFF_OUT)/$(DESIGN)_func_slow.lib $(HANDOFF_REPORTS)/ports_func_fast.rpt
	$(call view_timing_check,fast,func,$<,$(HANDOFF_BAD_DIR)/wrong_corner.rpt,$(HANDOFF_BAD_DIR)/wrong_corner)

handoff-bad-activity: $(HANDOFF_OUT)/$(DESIGN)_$(IR_CORNER).spef $(HANDOFF_IR_INPUTS) $(HANDOFF_ACTIVITY_DIR)/inputs.stamp
	$(call ir_analysis,$(VIEWS_BAD)/sparse_activity.saif,$(HANDOFF_BAD_DIR)/ir,$(HANDOFF_BAD_DIR)/ir/ir_summary.rpt,\
	    $(HANDOFF_BAD_DIR)/ir.log)
