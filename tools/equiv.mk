# ------------------------------------------------------------------
# equiv.mk
# Equivalence of the placed netlist with the RTL by eqcheck
# ------------------------------------------------------------------

# The last stage that CI reaches: scan stitched and placed
EQUIV_STAGE  ?= 3_4_detail_place
EQUIV_BUDGET ?= 1800

# eqcheck refuses paths through a link and inputs in its own folder,
# so it runs in the real build folder with its inputs one level down.
EQUIV_DIR     = $(shell realpath -m $(WORK))/equiv
EQUIV_LIBS    = $(foreach flavor,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                    $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))))) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_REMOVE_CELLS = TAPCELL* FILLER*

.PHONY: equiv

# Only exit 0 of eqcheck passes; 2 (no answer) fails like 1.
equiv: $(WORK)/$(EQUIV_STAGE).odb $(WORK)/1_synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(WORK)/synth/stages $(EQUIV_DIR)/inputs/stages
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(SCAN_OUT_PORT) \
	    -o $(EQUIV_DIR)/inputs/reference.v --findings $(EQUIV_DIR)/reference.findings $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	INPUT_DB=$(WORK)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(EQUIV_DIR)/inputs/netlist.v EQUIV_REMOVE_CELLS='$(EQUIV_REMOVE_CELLS)' \
	    $(LAYOUT) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@CLOCK@|$(CLOCK_PORT)|' -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	    echo "equivalence: eqcheck exit $$status"; exit $$status
