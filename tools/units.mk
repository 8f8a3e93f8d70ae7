# ------------------------------------------------------------------
# units.mk
# Unit simulations at the counting limits
# ------------------------------------------------------------------

# Each unit bench runs on the clean RTL, then once for each case in
# tests/cases/mutants on a copy of the RTL with the case's patch, where
# it must fail with the case's own FAIL line.
LIMITS_DIR      = $(BUILD)/limits
LIMITS_CASES    = tests/cases/mutants
LIMITS_SIMULATE = $(CHECK_SIMULATOR) -v $(abspath $(CHECK_MODELS)) --top {top} {files}

.PHONY: check-mutant-tests

check-mutant-tests: check-models
	python3 checks/limit_tests.py --simulate '$(LIMITS_SIMULATE)' --cases $(LIMITS_CASES) --out $(LIMITS_DIR)
