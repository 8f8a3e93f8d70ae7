# ------------------------------------------------------------------
# eco.mk
# Equivalence of an ECO revision with its patched RTL
# ------------------------------------------------------------------

# The routed revision is proved against a reference of the patched RTL,
# in the same way as the base, in a folder of the revision.
ECO_EQUIV_DIR = $(shell realpath -m $(ECO_WORK))/equiv

.PHONY: eco-equiv

# Only exit 0 of eqcheck passes; 2 (no answer) fails like 1.
eco-equiv: $(ECO_WORK)/6_final.odb $(ECO_WORK)/1_synth.v
	$(eco_revision_check)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/inputs
	cp -r $(ECO_WORK)/synth/stages $(ECO_EQUIV_DIR)/inputs/stages
	gatesyn ref --top $(ECO_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(SCAN_OUT_PORT) \
	    -o $(ECO_EQUIV_DIR)/inputs/reference.v --findings $(ECO_EQUIV_DIR)/reference.findings $(ECO_RTL_FILES) \
	    > $(ECO_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	INPUT_DB=$(ECO_WORK)/6_final.odb EQUIV_NETLIST=$(ECO_EQUIV_DIR)/inputs/netlist.v EQUIV_REMOVE_CELLS='$(EQUIV_REMOVE_CELLS)' \
	    $(LAYOUT) tools/equiv_netlist.tcl > $(ECO_EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/netlist.log; exit 1; }
	sed -e 's|@DESIGN@|$(ECO_LEVEL)|' -e 's|@CLOCK@|$(CLOCK_PORT)|' -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|' \
	    -e 's|@THREADS@|$(ECO_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	    echo "equivalence of $(REVISION): eqcheck exit $$status"; exit $$status
