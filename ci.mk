# ------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ------------------------------------------------------------------

CI_DIR = $(BUILD)/ci

.PHONY: check-place ci ci-model ci-function ci-eco ci-cases check-cases ci-place ci-floorplan ci-equiv ci-early ci-split

ci: ci-model ci-function ci-eco ci-cases check-mutant-tests ci-place ci-floorplan ci-equiv ci-early ci-split
	@echo "CI PASS"

# ==================================================================
# Model and testbench
# ==================================================================

ci-model:
	python3 -B -m unittest discover -s model

# Both levels run side by side, the top's longer mutant runs on more cores.
CI_FUNCTION_LEVELS = gap_port steatite_gap
CI_FUNCTION_JOBS_gap_port     = 5
CI_FUNCTION_JOBS_steatite_gap = 10

ci-function:
	signoff lock
	$(MAKE) --no-print-directory -j 2 $(addprefix ci-function-,$(CI_FUNCTION_LEVELS))

ci-function-%:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$*_function -j $(CI_FUNCTION_JOBS_$*) \
	    > $(CI_DIR)/$*_function.log 2>&1 || { cat $(CI_DIR)/$*_function.log; exit 1; }
	@grep -E "^(PASS|FAIL|SIGNOFF)" $(CI_DIR)/$*_function.log

# ==================================================================
# ECO revisions
# ==================================================================

# Each revision's sources are patched into $(BUILD)/<revision>/src and its
# model tests run there. The benches of both levels of every revision then
# run two at a time, with no synthesis.
ECO_BENCHES = $(foreach revision,$(ECO_REVISIONS),ci-eco-gap_port_$(revision) ci-eco-steatite_gap_$(revision))

ci-eco:
	for revision in $(ECO_REVISIONS); do \
	    $(MAKE) --no-print-directory eco-source REVISION=$$revision || exit 1; \
	    python3 -B -m unittest discover -s $(BUILD)/$$revision/src/model || exit 1; \
	done
	$(MAKE) --no-print-directory -j 2 $(ECO_BENCHES)

ci-eco-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(CI_DIR)/$*_bench -j 2

# ==================================================================
# Generated cases
# ==================================================================

# The committed cases must equal what their generators write now: the
# base cases from the model, each revision's from its own script over
# its patched model. A second draw with another seed must differ, so
# the comparison is seen to fail on a stale set.
BASE_CASES = workload mixed errors overflow idle_close
CASES_SEED ?= 1

check-cases:
	rm -rf $(CI_DIR)/cases_$(CASES_SEED)
	@mkdir -p $(CI_DIR)/cases_$(CASES_SEED)
	python3 -B model/make_cases.py --seed $(CASES_SEED) --output $(CI_DIR)/cases_$(CASES_SEED) > /dev/null
	for revision in $(ECO_REVISIONS); do \
	    $(MAKE) --no-print-directory eco-source REVISION=$$revision > /dev/null || exit 1; \
	    mkdir -p $(BUILD)/$$revision/src/eco/$$revision; \
	    cp eco/$$revision/cases.py $(BUILD)/$$revision/src/eco/$$revision/; \
	    python3 -B $(BUILD)/$$revision/src/eco/$$revision/cases.py --seed $(CASES_SEED) \
	        --output $(CI_DIR)/cases_$(CASES_SEED)/$$revision --base-cases $(CI_DIR)/cases_$(CASES_SEED) > /dev/null || exit 1; \
	done
	@failed=0; \
	for name in $(BASE_CASES) $(ECO_REVISIONS); do \
	    if diff -rq tests/cases/$$name $(CI_DIR)/cases_$(CASES_SEED)/$$name > /dev/null; then \
	        echo "pass  cases/$$name: equal to a new draw of seed $(CASES_SEED)"; \
	    else \
	        echo "FAIL  cases/$$name: differs from a new draw of seed $(CASES_SEED)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

ci-cases:
	$(MAKE) --no-print-directory check-cases
	@if $(MAKE) --no-print-directory check-cases CASES_SEED=2 > $(CI_DIR)/cases_bad.log 2>&1; then \
	    echo "case check passed cases of another seed"; exit 1; \
	elif grep -q "^FAIL  cases/workload" $(CI_DIR)/cases_bad.log; then \
	    echo "case check fails the cases of seed 2, as it must"; \
	else \
	    tail -5 $(CI_DIR)/cases_bad.log; exit 1; \
	fi

# ==================================================================
# Partition through placement
# ==================================================================

# A constraint that matches nothing is only a warning of the timer, so
# the check stage's log is searched for it as well.
ci-place:
	$(MAKE) place DESIGN=gap_port
	@mkdir -p $(CI_DIR)/place
	INPUT_DB=$(BUILD)/gap_port/3_4_detail_place.odb REPORT_DIR=$(CI_DIR)/place DESIGN=gap_port \
	    $(MAKE) --no-print-directory check-place > $(CI_DIR)/place/check_place.log 2>&1 \
	    || { cat $(CI_DIR)/place/check_place.log; exit 1; }
	@grep -E "^(pass|FAIL|PLACE)" $(CI_DIR)/place/check_place.log
	@! grep -E "WARNING.*(not found|matches no|no matching)" $(CI_DIR)/place/check_place.log

check-place:
	$(LAYOUT) $(FLOW_DIR)/check_place.tcl

ci-floorplan:
	@mkdir -p $(CI_DIR)
	python3 flow/check_floorplan.py --def $(BUILD)/gap_port/3_4_detail_place.def --settings flow/gap_port.mk
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --settings tests/cases/floorplan_bad/settings.mk > $(CI_DIR)/floorplan_bad.log; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    echo "floorplan check fails the bad case, as it must"; \
	fi

ci-equiv:
	$(MAKE) equiv DESIGN=gap_port

# ==================================================================
# Early sign-off of both levels
# ==================================================================

ci-early:
	signoff run signoff/gap_port.toml --early $(BUILD)/gap_port/3_4_detail_place.def --out $(CI_DIR)/gap_port_early -j 4
	$(MAKE) synth DESIGN=steatite_gap
	signoff run signoff/steatite_gap.toml --early $(BUILD)/steatite_gap/1_synth.v --out $(CI_DIR)/steatite_gap_early -j 4

# ==================================================================
# Split-ring derivative
# ==================================================================

# Its partition through placement with the same checks as the base's,
# the early sign-off of both of its levels, and the equivalence of its
# placed netlist with its RTL
ci-split:
	$(MAKE) --no-print-directory split-source
	$(MAKE) place DESIGN=gap_port_split
	@mkdir -p $(CI_DIR)/place_split
	INPUT_DB=$(BUILD)/gap_port_split/3_4_detail_place.odb REPORT_DIR=$(CI_DIR)/place_split DESIGN=gap_port_split \
	    $(MAKE) --no-print-directory check-place > $(CI_DIR)/place_split/check_place.log 2>&1 \
	    || { cat $(CI_DIR)/place_split/check_place.log; exit 1; }
	@grep -E "^(pass|FAIL|PLACE)" $(CI_DIR)/place_split/check_place.log
	@! grep -E "WARNING.*(not found|matches no|no matching)" $(CI_DIR)/place_split/check_place.log
	python3 flow/check_floorplan.py --def $(BUILD)/gap_port_split/3_4_detail_place.def --settings flow/gap_port_split.mk \
	    --level gap_port_split
	signoff run signoff/gap_port_split.toml --early $(BUILD)/gap_port_split/3_4_detail_place.def \
	    --out $(CI_DIR)/gap_port_split_early -j 4
	$(MAKE) synth DESIGN=steatite_gap_split
	signoff run signoff/steatite_gap_split.toml --early $(BUILD)/steatite_gap_split/1_synth.v \
	    --out $(CI_DIR)/steatite_gap_split_early -j 4
	$(MAKE) equiv DESIGN=gap_port_split

# ==================================================================
# Full sign-off, outside CI
# ==================================================================

# Every level of every revision from a clean checkout to GDS, then the
# sign-off command on each level, the partitions first, then the
# project's own checks and the hand-off views of each revision, whose
# checks must also fail on their bad inputs. Levels
# of different revisions run side by side: the five partitions at once
# on three cores each, the tops two at a time on seven, since three tops
# at once ran out of the machine's 47 GB. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_REVISIONS = base $(ECO_REVISIONS) split
SIGNOFF_JOBS      = 3
SIGNOFF_TOP_JOBS  = 7
SIGNOFF_ARGS     ?=
SIGNOFF_LOGS      = $(BUILD)/signoff_logs

signoff_name = $(1)$(if $(filter base,$(2)),,_$(2))

.PHONY: signoff signoff-layouts signoff-verdicts

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory signoff-layouts
	-$(MAKE) --no-print-directory -k -j 5 $(foreach revision,$(SIGNOFF_REVISIONS),signoff-run-gap_port-$(revision))
	-$(MAKE) --no-print-directory -k -j 2 SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) \
	    $(foreach revision,$(SIGNOFF_REVISIONS),signoff-run-steatite_gap-$(revision))
	-$(MAKE) --no-print-directory -k -j 4 $(foreach revision,$(SIGNOFF_REVISIONS),signoff-checks-$(revision))
	-$(MAKE) --no-print-directory checks-bad > $(SIGNOFF_LOGS)/checks_bad.log 2>&1
	-$(MAKE) --no-print-directory handoff-all > $(SIGNOFF_LOGS)/handoff.log 2>&1
	-$(MAKE) --no-print-directory handoff-bad-all > $(SIGNOFF_LOGS)/handoff_bad.log 2>&1
	$(MAKE) --no-print-directory signoff-verdicts

# The base partition comes first, since both the base top and the ECO
# revisions start from its views and its routed database. The layouts
# run one after another, because each make checks the base's stamps.
signoff-layouts:
	$(MAKE) --no-print-directory final abstract DESIGN=gap_port
	$(MAKE) --no-print-directory signoff-layout-top $(foreach revision,$(ECO_REVISIONS),signoff-layout-$(revision))
	$(MAKE) --no-print-directory signoff-layout-split

signoff-layout-top:
	$(MAKE) --no-print-directory final DESIGN=steatite_gap > $(SIGNOFF_LOGS)/layout_steatite_gap.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/layout_steatite_gap.log; exit 1; }

# The derivative builds both of its levels from its own sources.
signoff-layout-split:
	{ $(MAKE) --no-print-directory final abstract DESIGN=gap_port_split \
	    && $(MAKE) --no-print-directory final DESIGN=steatite_gap_split; } > $(SIGNOFF_LOGS)/layout_split.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/layout_split.log; exit 1; }

signoff-layout-%:
	$(MAKE) --no-print-directory eco REVISION=$* > $(SIGNOFF_LOGS)/layout_$*.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/layout_$*.log; exit 1; }

# Each run writes its log, and its verdict is read at the end.
signoff-run-gap_port-% signoff-run-steatite_gap-%:
	signoff run signoff/$(call signoff_name,$(subst -$*,,$(subst signoff-run-,,$@)),$*).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_LOGS)/$(call signoff_name,$(subst -$*,,$(subst signoff-run-,,$@)),$*).log 2>&1

signoff-checks-%:
	$(MAKE) --no-print-directory checks REVISION=$* > $(SIGNOFF_LOGS)/checks_$*.log 2>&1

signoff-checks-split:
	$(MAKE) --no-print-directory checks REVISION=split DESIGN=gap_port_split > $(SIGNOFF_LOGS)/checks_split.log 2>&1

# Only SIGNOFF PASS at every level of every revision, with the own
# checks and the hand-off views complete, passes. An own target listed
# in signoff/pending leaves the result open, which fails a release.
signoff-verdicts:
	@failed=0; open=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    for level in gap_port steatite_gap; do \
	        name=$$level$$( [ $$revision = base ] || echo _$$revision ); \
	        verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$$name.log 2>/dev/null | tail -1); \
	        echo "$$revision $$level: $${verdict:-no verdict}"; \
	        case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1;; esac; \
	    done; \
	    checks=$$(grep -h "^CHECKS " $(SIGNOFF_LOGS)/checks_$$revision.log 2>/dev/null | tail -1); \
	    echo "$$revision own checks: $${checks:-no result}"; \
	    case "$$checks" in "CHECKS PASS") ;; "CHECKS OPEN: "*) open="$$open $${checks#CHECKS OPEN: }";; *) failed=1;; esac; \
	done; \
	checks_bad=$$(grep -h "^CHECKS BAD " $(SIGNOFF_LOGS)/checks_bad.log 2>/dev/null | tail -1); \
	echo "own checks on bad inputs: $${checks_bad:-no result}"; \
	case "$$checks_bad" in "CHECKS BAD PASS"*) ;; *) failed=1;; esac; \
	handoff=$$(grep -h "^HANDOFF " $(SIGNOFF_LOGS)/handoff.log 2>/dev/null | tail -1); \
	echo "hand-off: $${handoff:-no result}"; \
	case "$$handoff" in "HANDOFF PASS"*) ;; *) failed=1;; esac; \
	handoff_bad=$$(grep -h "^HANDOFF BAD " $(SIGNOFF_LOGS)/handoff_bad.log 2>/dev/null | tail -1); \
	echo "hand-off view checks on bad inputs: $${handoff_bad:-no result}"; \
	case "$$handoff_bad" in "HANDOFF BAD PASS"*) ;; *) failed=1;; esac; \
	open=$$(echo $$open | tr ' ' '\n' | sort -u | tr '\n' ' '); \
	if [ $$failed -ne 0 ]; then echo "PROJECT SIGNOFF FAIL"; exit 1; fi; \
	if [ -n "$$open" ]; then \
	    echo "PROJECT SIGNOFF OPEN: $$open(signoff/pending)"; \
	    case " $(SIGNOFF_ARGS) " in *" --release "*) exit 1;; esac; \
	    exit 0; \
	fi; \
	echo "PROJECT SIGNOFF PASS"

# ==================================================================
# Power breakdown
# ==================================================================

# Power of one level by group and by unit, from its sign-off folder. A
# top reads its partition's folder beside its own, and an ECO level is
# given by its folder (POWER_SIGNOFF=$(BUILD)/signoff/gap_port_eco_a).
POWER_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
POWER_REPORT   = $(BUILD)/power/$(notdir $(POWER_SIGNOFF)).rst

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(BUILD)/power
	python3 -B flow/power_breakdown.py --signoff $(POWER_SIGNOFF) > $(POWER_REPORT).new \
	    || { rm -f $(POWER_REPORT).new; exit 1; }
	mv $(POWER_REPORT).new $(POWER_REPORT)
