# ------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ------------------------------------------------------------------

CI_DIR = $(BUILD)/ci

.PHONY: check-place ci ci-model ci-function ci-place ci-floorplan ci-equiv ci-early

ci: ci-model ci-function ci-place ci-floorplan ci-equiv ci-early
	@echo "CI PASS"

# ==================================================================
# Model and testbench
# ==================================================================

ci-model:
	python3 -B -m unittest discover -s model

ci-function:
	signoff lock
	signoff run signoff/gap_port.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/gap_port_function -j 4
	signoff run signoff/steatite_gap.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/steatite_gap_function -j 4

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
# Full sign-off, outside CI
# ==================================================================

# Every level from a clean checkout to GDS, then the sign-off command on
# each level, the partition first, and the project's own checks.
.PHONY: signoff
signoff:
	$(MAKE) final abstract DESIGN=gap_port
	$(MAKE) final DESIGN=steatite_gap
	signoff run signoff/gap_port.toml -j $(THREADS)
	signoff run signoff/steatite_gap.toml -j $(THREADS)
	$(MAKE) checks
