# ------------------------------------------------------------------
# mutant_equiv.mk
# eqcheck runs of the survivors given as equivalent
# ------------------------------------------------------------------

# Each case in tests/cases/mutants/equivalent is proved against the
# clean RTL at its levels in turn, and the bad case, a mutant that the
# unit tests catch, must come out not proved.
MUTANT_EQUIV_DIR     = $(BUILD)/mutant_equiv
MUTANT_EQUIV_CASES   = tests/cases/mutants/equivalent
MUTANT_EQUIV_BAD     = tests/cases/mutants/decoder_deviation_bit11.patch
MUTANT_EQUIV_CONTROL = gap_front gap_port ring_stream steatite_gap
MUTANT_EQUIV_THREADS = 4
MUTANT_EQUIV_JOBS   ?= 2
MUTANT_EQUIV_BUDGET ?= 900
MUTANT_EQUIV_ONLY   ?=

.PHONY: check-mutant-equiv

check-mutant-equiv:
	python3 checks/mutant_copies.py --cases $(MUTANT_EQUIV_CASES) --out $(MUTANT_EQUIV_DIR) \
	    --bad $(MUTANT_EQUIV_BAD) --bad-levels gap_histogram --bad-proof reset \
	    --control '$(MUTANT_EQUIV_CONTROL)' \
	    $(if $(MUTANT_EQUIV_ONLY),--only $(MUTANT_EQUIV_ONLY))
	python3 tools/mutant_equiv.py --cases $(MUTANT_EQUIV_DIR)/cases.json --platform $(PLATFORM_DIR) \
	    --threads $(MUTANT_EQUIV_THREADS) --jobs $(MUTANT_EQUIV_JOBS) --budget $(MUTANT_EQUIV_BUDGET)
