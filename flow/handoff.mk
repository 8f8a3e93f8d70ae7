# ------------------------------------------------------------------
# handoff.mk
# Hand-off views and reports of each revision
# ------------------------------------------------------------------

# ==================================================================
# Revisions and their layouts
# ==================================================================

REVISION  ?= base
REVISIONS  = base eco_a eco_b

HANDOFF_DIR             = $(BUILD)/handoff
HANDOFF_PARTITION_LEVEL = gap_port
HANDOFF_TOP_LEVEL       = steatite_gap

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

HANDOFF_PARTITION ?= $(HANDOFF_PARTITION_$(REVISION))
HANDOFF_TOP       ?= $(HANDOFF_TOP_$(REVISION))
HANDOFF_TOP_GDS   ?= $(HANDOFF_TOP_GDS_$(REVISION))

.PHONY: handoff handoff-all handoff-level

# The partition goes first, because the top is timed with its views.
handoff:
	@[ -n "$(HANDOFF_PARTITION)" ] || { echo "handoff: no layouts are known for revision '$(REVISION)'"; exit 1; }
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
else
HANDOFF_BUMPS    = $(HANDOFF_LAYOUT)/power_sources.toml
HANDOFF_SOURCES += $(HANDOFF_BUMPS) $(PARTITION_DIR)/final.v \
                   $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition).lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_DIR)/$(partition)_$(corner).lib))
HANDOFF_VT_PARTITION = --partition $(PARTITIONS) --partition-netlist $(PARTITION_DIR)/final.v
HANDOFF_FROZEN_LEFS  = $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition).lef:$(HANDOFF_PARTITION_base)/$(partition).lef)
endif

partition_views = $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition)_$(1).lib)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REVISION=$(REVISION) MACROS="$(MACROS)" PARTITIONS="$(PARTITIONS)" \
              CLOCK_PORT=$(CLOCK_PORT) INPUT_DB=$(HANDOFF_LAYOUT)/6_final.odb

handoff-level: $(HANDOFF_COPIES) $(HANDOFF_OUT)/$(DESIGN)_pg.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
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

$(HANDOFF_OUT)/$(DESIGN).lef: $(HANDOFF_OUT)/sources.stamp
	cp $(HANDOFF_LAYOUT)/$(DESIGN).lef $@

$(HANDOFF_OUT)/$(DESIGN)_%.lib: $(HANDOFF_OUT)/sources.stamp
	cp $(HANDOFF_LAYOUT)/$(DESIGN)_$*.lib $@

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
# mode's constraints as read against the routed netlist.
define timing_session
$(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt $(HANDOFF_REPORTS)/$(3)_$(2)_$(1).rpt $(4) &: \
        $(HANDOFF_OUT)/$(DESIGN)_$(1).spef $(HANDOFF_OUT)/sources.stamp flow/handoff_timing.tcl constraints/$(DESIGN)/$(2).sdc
	$$(HANDOFF_ENV) CORNER=$(1) MODE=$(2) SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(1).spef SDC_FILE=constraints/$(DESIGN)/$(2).sdc \
	    PARTITION_VIEWS="$$(call partition_views,$(1))" PATH_DELAY=$(5) PATH_COUNT=$(HANDOFF_PATHS) \
	    OUTPUT_SUMMARY=$(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt OUTPUT_PATHS=$(HANDOFF_REPORTS)/$(3)_$(2)_$(1).rpt \
	    $(if $(4),OUTPUT_SDC=$(4)) $$(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/timing_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_session,slow,$(mode),setup,$(HANDOFF_OUT)/$(DESIGN)_$(mode).sdc,max)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_session,fast,$(mode),hold,,min)))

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

# Functional constraints give the clock for switching power. The bump
# points are those of the layout; a difference from the sign-off
# configuration's copy is noted.
$(HANDOFF_REPORTS)/ir_summary.rpt: $(HANDOFF_OUT)/$(DESIGN)_$(IR_CORNER).spef $(HANDOFF_OUT)/sources.stamp flow/handoff_ir.tcl
	$(HANDOFF_ENV) IR_CORNER=$(IR_CORNER) SPEF=$< SDC_FILE=constraints/$(DESIGN)/func.sdc \
	    PARTITION_VIEWS="$(call partition_views,$(IR_CORNER))" MACRO_POWER_MW="$(MACRO_POWER_MW)" \
	    BUMP_SOURCES=$(HANDOFF_BUMPS) SUPPLY_VOLTAGE=$(SUPPLY_VOLTAGE) IR_LIMIT=$(HANDOFF_IR_LIMIT) \
	    HANDOFF_REPORT_DIR=$(HANDOFF_REPORTS) OUTPUT_SUMMARY=$@.new \
	    $(LAYOUT) flow/handoff_ir.tcl > $(HANDOFF_LOGS)/ir.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/ir.log; exit 1; }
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

$(HANDOFF_REPORTS)/summary.rpt: $(HANDOFF_REPORTS)/timing_summary.rpt $(HANDOFF_REPORTS)/ir_summary.rpt $(HANDOFF_REPORTS)/vt.rpt
	{ cat $^; echo; echo "Layouts read:"; sed 's/^[0-9a-f]*  /  /' $(HANDOFF_OUT)/sources.stamp | grep '^  '; } > $@
