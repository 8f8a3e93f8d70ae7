# ------------------------------------------------------------------
# checks.mk
# Project checks beyond sign-off, on the final layouts
# ------------------------------------------------------------------

# A revision other than base takes its own partition and the base top
# layout, and writes its results into a folder of its own.
# The split-ring derivative has levels and memories of its own.
REVISION ?= base
ifeq ($(REVISION),base)
REVISION_SUFFIX =
CHECK_DIR       = $(BUILD)/checks
else ifeq ($(REVISION),split)
REVISION_SUFFIX =
CHECK_DIR       = $(BUILD)/checks/$(REVISION)
else
REVISION_SUFFIX = _$(REVISION)
CHECK_DIR       = $(BUILD)/checks/$(REVISION)
endif
CHECK_THREADS   = 4
CHECK_TIMER     = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_SIMULATOR = poppy sim --threads $(CHECK_THREADS)
CHECK_MODELS    = $(CHECK_DIR)/models/cells.v
MEMORY_MODELS   = $(foreach macro,$(MACROS),tb/macros/$(macro).v)
CHECK_CORNERS   = slow fast typical
CHECK_MODES     = func shift
BAD_CASES       = tests/cases

ifeq ($(REVISION),split)
PARTITION_LEVEL = gap_port_split
TOP_LEVEL       = steatite_gap_split
MACROS          = fakeram_256x64 fakeregfile_64x64
RESET_BENCH     = $(BUILD)/split/src/checks/reset_unknown_tb.sv
else
PARTITION_LEVEL = gap_port
TOP_LEVEL       = steatite_gap
RESET_BENCH     = checks/reset_unknown_tb.sv
endif
PARTITION_FINAL = $(BUILD)/$(PARTITION_LEVEL)$(REVISION_SUFFIX)
TOP_FINAL       = $(BUILD)/$(TOP_LEVEL)
PARTITION_SIGNOFF = $(BUILD)/signoff/$(PARTITION_LEVEL)$(REVISION_SUFFIX)
TOP_SIGNOFF       = $(BUILD)/signoff/$(TOP_LEVEL)$(REVISION_SUFFIX)
DESIGN_SOURCES    = $(if $(filter base,$(REVISION)),design.json,$(BUILD)/$(REVISION)/design.json)

.PHONY: checks checks-bad check-models check-parasitics check-parasitics-partition
.PHONY: check-scan check-scan-partition check-scan-top check-scan-bad
.PHONY: check-reset check-reset-rtl check-reset-netlist check-reset-bad
.PHONY: check-flat-timing check-flat-timing-bad
.PHONY: check-clock-tree check-clock-tree-partition check-clock-tree-top check-clock-tree-bad
.PHONY: check-layout check-layout-partition check-layout-top check-layout-bad
.PHONY: check-clock-slew check-clock-slew-partition check-clock-slew-top check-clock-slew-bad

# Every check runs, and the target fails if one of them failed. A
# target that is missed but listed in signoff/pending shows as open.
CHECK_GROUPS = check-scan check-reset check-flat-timing check-clock-tree check-layout

checks:
	@mkdir -p $(CHECK_DIR)/logs
	@rm -f $(CHECK_DIR)/logs/check-*.log
	@failed=""; \
	for check in $(CHECK_GROUPS); do \
	    $(MAKE) -k --no-print-directory $$check > $(CHECK_DIR)/logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	    cat $(CHECK_DIR)/logs/$$check.log; \
	done; \
	open=$$(sed -n 's/^open  .*pending as //p' $(CHECK_DIR)/logs/check-*.log | sort -u | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "CHECKS OPEN: $$open"; exit 0; fi; \
	echo "CHECKS PASS"

# A check that can't find its inputs fails.
define require
	@for file in $(1); do \
	    [ -f $$file ] || { echo "FAIL  $@: no $$file"; exit 1; }; \
	done
endef

check-models:
	@mkdir -p $(CHECK_DIR)
	python3 checks/cell_models.py --out $(CHECK_MODELS)

# ==================================================================
# Parasitics
# ==================================================================

# Sign-off's parasitics serve when they are newer than the final DEF;
# otherwise the DEF is extracted here with the platform's rules.
# Arguments: level, its final folder, its sign-off folder, partition LEFs
define parasitics
	@mkdir -p $(CHECK_DIR)/parasitics/$(1)
	@if [ $(3)/parasitics/SS.spef -nt $(2)/final.def ]; then \
	    for pair in slow:SS fast:FF typical:TT; do \
	        ln -sfn $(abspath $(3))/parasitics/$${pair#*:}.spef $(CHECK_DIR)/parasitics/$(1)/$${pair%:*}.spef; \
	    done; \
	    echo "parasitics of $(1): sign-off's"; \
	elif [ ! $(CHECK_DIR)/parasitics/$(1)/slow.spef -nt $(2)/final.def ]; then \
	    rm -f $(CHECK_DIR)/parasitics/$(1)/*.spef; \
	    FINAL_DEF=$(2)/final.def SPEF_DIR=$(CHECK_DIR)/parasitics/$(1) PARTITION_LEFS="$(4)" \
	        $(CHECK_TIMER) checks/extract.tcl > $(CHECK_DIR)/parasitics/$(1).log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/parasitics/$(1).log; echo "FAIL  parasitics of $(1)"; exit 1; }; \
	    echo "parasitics of $(1): extracted from its final DEF"; \
	fi
endef

check-parasitics:
	$(call require,$(PARTITION_FINAL)/final.def $(TOP_FINAL)/final.def $(PARTITION_FINAL)/$(PARTITION_LEVEL).lef)
	$(call parasitics,$(PARTITION_LEVEL),$(PARTITION_FINAL),$(PARTITION_SIGNOFF),)
	$(call parasitics,$(TOP_LEVEL),$(TOP_FINAL),$(TOP_SIGNOFF),$(PARTITION_FINAL)/$(PARTITION_LEVEL).lef)

check-parasitics-partition:
	$(call require,$(PARTITION_FINAL)/final.def)
	$(call parasitics,$(PARTITION_LEVEL),$(PARTITION_FINAL),$(PARTITION_SIGNOFF),)

# ==================================================================
# 1. Scan shift through every chain
# ==================================================================

# Chains are traced in the netlist, then a random pattern is shifted
# through all of them at once in mode shift, on the platform's cell
# models without timing.
SCAN_NAME     = $(PARTITION_LEVEL)
SCAN_TOP      = $(PARTITION_LEVEL)
SCAN_NETLISTS = $(PARTITION_FINAL)/final.v
CHECK_SCAN_CHAINS   = 4
CHECK_SCAN_CLOCKS   = clk
SCAN_HIGH     = rst_n

define scan_shift
	$(call require,$(SCAN_NETLISTS))
	@mkdir -p $(CHECK_DIR)/scan/$(SCAN_NAME)
	python3 checks/scan_chains.py --netlist $(SCAN_NETLISTS) --top $(SCAN_TOP) --chains $(CHECK_SCAN_CHAINS) \
	    --clocks $(CHECK_SCAN_CLOCKS) --high $(SCAN_HIGH) --out $(CHECK_DIR)/scan/$(SCAN_NAME) \
	    > $(CHECK_DIR)/scan/$(SCAN_NAME)/trace.log || { cat $(CHECK_DIR)/scan/$(SCAN_NAME)/trace.log; exit 1; }
	@cd $(CHECK_DIR)/scan/$(SCAN_NAME) && $(CHECK_SIMULATOR) -v $(abspath $(CHECK_MODELS)) $(abspath $(MEMORY_MODELS) $(SCAN_NETLISTS)) \
	    scan_shift_tb.sv --top scan_shift_tb -nospecify > sim.log 2>&1; status=$$?; \
	    grep -E "^(pass|FAIL)|ERROR" sim.log || tail -20 sim.log; \
	    [ $$status -eq 0 ] && grep -q "all .* chains pass" sim.log
endef

check-scan: check-scan-partition check-scan-top

check-scan-partition: check-models
	$(scan_shift)

check-scan-top: SCAN_NAME     = $(TOP_LEVEL)
check-scan-top: SCAN_TOP      = $(TOP_LEVEL)
check-scan-top: SCAN_NETLISTS = $(PARTITION_FINAL)/final.v $(TOP_FINAL)/final.v
check-scan-top: CHECK_SCAN_CHAINS   = 34
check-scan-top: CHECK_SCAN_CLOCKS   = clk reg_clk
check-scan-top: SCAN_HIGH     = rst_n reg_rst_n
check-scan-top: check-models
	$(scan_shift)

# ==================================================================
# 2. Control outputs known after reset
# ==================================================================

RESET_NAME    = rtl
RESET_OPTIONS =
RESET_SOURCES = $(shell test -f $(DESIGN_SOURCES) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_SOURCES)"))["files"]))')

define reset_check
	@mkdir -p $(CHECK_DIR)/reset/$(RESET_NAME)
	@$(CHECK_SIMULATOR) -v $(CHECK_MODELS) $(MEMORY_MODELS) $(RESET_SOURCES) $(RESET_BENCH) $(RESET_OPTIONS) \
	    --top reset_unknown_tb > $(CHECK_DIR)/reset/$(RESET_NAME)/sim.log 2>&1; status=$$?; \
	    grep -E "^(pass|FAIL)|ERROR|unknown at" $(CHECK_DIR)/reset/$(RESET_NAME)/sim.log \
	        || tail -20 $(CHECK_DIR)/reset/$(RESET_NAME)/sim.log; \
	    [ $$status -eq 0 ] && grep -q "^pass  reg_ack" $(CHECK_DIR)/reset/$(RESET_NAME)/sim.log
endef

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: check-models
	$(call require,$(DESIGN_SOURCES))
	$(reset_check)

# The same bench on both levels' final netlists, without timing
check-reset-netlist: RESET_NAME    = netlist
check-reset-netlist: RESET_SOURCES = $(PARTITION_FINAL)/final.v $(TOP_FINAL)/final.v
check-reset-netlist: RESET_OPTIONS = -nospecify
check-reset-netlist: check-models
	$(call require,$(PARTITION_FINAL)/final.v $(TOP_FINAL)/final.v)
	$(reset_check)

# ==================================================================
# 3. Flat timing across the hierarchy
# ==================================================================

# Both levels' final netlists are linked, each partition copy reads its
# parasitics below its instance, and the top's SDC is read in mode func.
FLAT_NAME           = $(TOP_LEVEL)
FLAT_TOP            = $(TOP_LEVEL)
FLAT_PARTITION      = $(PARTITION_LEVEL)
FLAT_NETLISTS       = $(PARTITION_FINAL)/final.v $(TOP_FINAL)/final.v
FLAT_TOP_SPEF       = $(CHECK_DIR)/parasitics/$(TOP_LEVEL)
FLAT_PARTITION_SPEF = $(CHECK_DIR)/parasitics/$(PARTITION_LEVEL)
FLAT_SDC            = constraints/$(TOP_LEVEL)/func.sdc

FLAT_ENV = MACROS="$(MACROS)" NETLISTS="$(FLAT_NETLISTS)" TOP=$(FLAT_TOP) PARTITION=$(FLAT_PARTITION) \
           TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) CHECK_SDC=$(FLAT_SDC)

# Budgets count from the top's own registers, and again for the PCS
# inputs from the partition registers that capture them (the balanced
# crossing), with the locked 380 ps. The PCS must be free to launch at
# least 15 ps ahead of the top's reference.
FLAT_REFERENCES = top capture
FLAT_CORNERS    = slow fast typical
CAPTURE_ENV     = CAPTURE_CLOCK=clk CAPTURE_PORTS="pcs*" CAPTURE_MAX_DELAY=380 WINDOW_EARLY=15

define flat_timing
	$(call require,$(FLAT_NETLISTS) $(FLAT_SDC))
	@mkdir -p $(CHECK_DIR)/flat_timing/$(FLAT_NAME)
	@failed=0; \
	for reference in $(FLAT_REFERENCES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(CHECK_DIR)/flat_timing/$(FLAT_NAME)/$${corner}_$$reference.log; \
	        $(FLAT_ENV) $(CAPTURE_ENV) BUDGET_REFERENCE=$$reference CHECK_CORNER=$$corner \
	            REPORT_DIR=$(CHECK_DIR)/flat_timing/$(FLAT_NAME) \
	            $(CHECK_TIMER) checks/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep -E "^(pass|FAIL|info)" $$log || { tail -5 $$log; failed=1; }; \
	    done; \
	done; \
	exit $$failed
endef

check-flat-timing: check-parasitics
	$(flat_timing)

# ==================================================================
# 4. Clock insertion and skew
# ==================================================================

# The partition alone and each copy in the linked hierarchy are judged
# from the partition's clock pin, and the hierarchy from the top's.
CLOCK_NAME      = $(PARTITION_LEVEL)
CLOCK_INSERTION = 350
CLOCK_SKEW      = 80

define clock_tree
	$(call require,$(FLAT_NETLISTS) $(FLAT_SDC))
	@mkdir -p $(CHECK_DIR)/clock_tree
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(FLAT_ENV) CHECK_CORNER=$$corner CLOCK_PORT=clk INSERTION_LIMIT=$(CLOCK_INSERTION) SKEW_LIMIT=$(CLOCK_SKEW) \
	        PARTITION_INSERTION_LIMIT=350 PARTITION_SKEW_LIMIT=80 $(CHECK_TIMER) checks/clock_tree.tcl > $(CHECK_DIR)/clock_tree/$(CLOCK_NAME)_$$corner.log 2>&1 || failed=1; \
	    grep -E "^(pass|FAIL)" $(CHECK_DIR)/clock_tree/$(CLOCK_NAME)_$$corner.log \
	        || { tail -5 $(CHECK_DIR)/clock_tree/$(CLOCK_NAME)_$$corner.log; failed=1; }; \
	done; \
	exit $$failed
endef

check-clock-tree: check-clock-tree-partition check-clock-tree-top

check-clock-tree-partition: FLAT_TOP       = $(PARTITION_LEVEL)
check-clock-tree-partition: FLAT_PARTITION =
check-clock-tree-partition: FLAT_NETLISTS  = $(PARTITION_FINAL)/final.v
check-clock-tree-partition: FLAT_TOP_SPEF  = $(CHECK_DIR)/parasitics/$(PARTITION_LEVEL)
check-clock-tree-partition: FLAT_SDC       = constraints/$(PARTITION_LEVEL)/func.sdc
check-clock-tree-partition: check-parasitics-partition
	$(clock_tree)

check-clock-tree-top: CLOCK_NAME      = $(TOP_LEVEL)
check-clock-tree-top: CLOCK_INSERTION = 590
check-clock-tree-top: CLOCK_SKEW      = 100
check-clock-tree-top: check-parasitics
	$(clock_tree)

# ==================================================================
# 5. Layout targets
# ==================================================================

LAYOUT_PARTITION = $(PARTITION_LEVEL)
LAYOUT_ARGUMENTS = --partition $(PARTITION_LEVEL) --partition-def $(PARTITION_FINAL)/final.def \
                   --partition-netlist $(PARTITION_FINAL)/final.v

check-layout: check-layout-partition check-layout-top check-clock-slew

check-layout-partition:
	$(call require,$(PARTITION_FINAL)/final.def $(PARTITION_FINAL)/final.v signoff/pending)
	python3 checks/layout.py --macros $(MACROS) --pending signoff/pending $(LAYOUT_ARGUMENTS)

check-layout-top: LAYOUT_ARGUMENTS = --partition $(PARTITION_LEVEL) --partition-netlist $(PARTITION_FINAL)/final.v \
                                     --partition-lef $(PARTITION_FINAL)/$(PARTITION_LEVEL).lef --top $(TOP_LEVEL) \
                                     --top-def $(TOP_FINAL)/final.def --top-netlist $(TOP_FINAL)/final.v
check-layout-top:
	$(call require,$(PARTITION_FINAL)/final.v $(PARTITION_FINAL)/$(PARTITION_LEVEL).lef $(TOP_FINAL)/final.def $(TOP_FINAL)/final.v signoff/pending)
	python3 checks/layout.py --macros $(MACROS) --pending signoff/pending $(LAYOUT_ARGUMENTS)

# Clock slew is measured against each mode's clock path limit, which
# every SDC must set.
SLEW_SDC_DIR = constraints/$(PARTITION_LEVEL)

define clock_slew
	$(call require,$(FLAT_NETLISTS))
	@mkdir -p $(CHECK_DIR)/clock_slew
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CHECK_DIR)/clock_slew/$(CLOCK_NAME)_$${mode}_$$corner.log; \
	        $(FLAT_ENV) CHECK_SDC=$(SLEW_SDC_DIR)/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            $(CHECK_TIMER) checks/clock_slew.tcl > $$log 2>&1 || failed=1; \
	        grep -E "^(pass|FAIL|info)" $$log || { tail -5 $$log; failed=1; }; \
	    done; \
	done; \
	exit $$failed
endef

check-clock-slew: check-clock-slew-partition check-clock-slew-top

check-clock-slew-partition: FLAT_TOP       = $(PARTITION_LEVEL)
check-clock-slew-partition: FLAT_PARTITION =
check-clock-slew-partition: FLAT_NETLISTS  = $(PARTITION_FINAL)/final.v
check-clock-slew-partition: FLAT_TOP_SPEF  = $(CHECK_DIR)/parasitics/$(PARTITION_LEVEL)
check-clock-slew-partition: check-parasitics-partition
	$(clock_slew)

check-clock-slew-top: CLOCK_NAME   = $(TOP_LEVEL)
check-clock-slew-top: SLEW_SDC_DIR = constraints/$(TOP_LEVEL)
check-clock-slew-top: check-parasitics
	$(clock_slew)

# ==================================================================
# Bad inputs
# ==================================================================

# Each check runs on its bad case and must fail with its own FAIL line,
# not for a missing file or a crash.
define expect_failure
	@mkdir -p $(CHECK_DIR)/bad
	@if $(MAKE) --no-print-directory $(1) > $(CHECK_DIR)/bad/$(1).log 2>&1; then \
	    cat $(CHECK_DIR)/bad/$(1).log; echo "FAIL  $(1): its bad input passed"; exit 1; \
	fi
	@grep -E "$(2)" $(CHECK_DIR)/bad/$(1).log \
	    || { tail -20 $(CHECK_DIR)/bad/$(1).log; echo "FAIL  $(1): failed, but not on its target"; exit 1; }
	@echo "pass  $(1): fails on its bad input, as it must"
endef

checks-bad:
	$(call expect_failure,check-scan-bad,^FAIL  chain)
	$(call expect_failure,check-reset-bad,^FAIL  (rec_valid|reg_ack))
	$(call expect_failure,check-flat-timing-bad,^FAIL  setup/func/slow)
	$(call expect_failure,check-flat-timing-bad,^FAIL  window/)
	$(call expect_failure,check-clock-tree-bad,^FAIL  skew/)
	$(call expect_failure,check-layout-bad,^FAIL  .*/(aspect|channels|slvt))
	$(call expect_failure,check-clock-slew-bad,^FAIL  clock slew/)
	@echo "CHECKS BAD PASS: every own check fails on its bad input"

# Four short chains in tests/cases/scan_bad, one with a flop out of shift
check-scan-bad: SCAN_NAME     = scan_bad
check-scan-bad: SCAN_TOP      = scan_block
check-scan-bad: SCAN_NETLISTS = $(BAD_CASES)/scan_bad/scan_block.v
check-scan-bad: SCAN_HIGH     =
check-scan-bad: check-models
	$(scan_shift)

# The RTL with a synchronizer that never leaves the unknown state
check-reset-bad: RESET_NAME    = reset_unknown_bad
check-reset-bad: RESET_SOURCES := $(subst rtl/sync_cell.sv,$(BAD_CASES)/reset_unknown_bad/sync_cell.sv,$(RESET_SOURCES))
check-reset-bad: check-models
	$(reset_check)

# A small two-level design in tests/cases/hierarchy_bad whose partition
# has a long clock branch and a long data path
HIERARCHY_BAD = $(BAD_CASES)/hierarchy_bad

check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: FLAT_NAME           = hierarchy_bad
check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: FLAT_TOP            = chip
check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: FLAT_PARTITION      = tile
check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: FLAT_NETLISTS       = $(HIERARCHY_BAD)/tile.v $(HIERARCHY_BAD)/chip.v
check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: FLAT_TOP_SPEF       = $(HIERARCHY_BAD)/parasitics/chip
check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: FLAT_PARTITION_SPEF = $(HIERARCHY_BAD)/parasitics/tile
check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: FLAT_SDC            = $(HIERARCHY_BAD)/chip.sdc
check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad: CLOCK_NAME          = hierarchy_bad

check-flat-timing-bad: CAPTURE_ENV = CAPTURE_CLOCK=clk CAPTURE_PORTS=in_data CAPTURE_MAX_DELAY=0 WINDOW_EARLY=15
check-flat-timing-bad:
	$(flat_timing)

check-clock-tree-bad: CLOCK_INSERTION = 590
check-clock-tree-bad: CLOCK_SKEW      = 100
check-clock-tree-bad:
	$(clock_tree)

# The same design with a clock slew limit that no buffer meets; the
# case's folder holds one SDC for each mode.
check-clock-slew-bad: SLEW_SDC_DIR = $(HIERARCHY_BAD)/slew
check-clock-slew-bad:
	$(clock_slew)

# A square partition, an over-wide channel and mostly SLVT cells in
# tests/cases/layout_bad
LAYOUT_BAD = $(BAD_CASES)/layout_bad

check-layout-bad:
	python3 checks/layout.py --macros $(MACROS) --partition tile --partition-def $(LAYOUT_BAD)/tile.def \
	    --partition-netlist $(LAYOUT_BAD)/tile.v --partition-lef $(LAYOUT_BAD)/tile.lef --top chip \
	    --top-def $(LAYOUT_BAD)/chip.def --top-netlist $(LAYOUT_BAD)/chip.v
