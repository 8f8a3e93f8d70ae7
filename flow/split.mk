# ------------------------------------------------------------------
# split.mk
# Sources of the split-ring derivative
# ------------------------------------------------------------------

# The derivative's partition and top are the base RTL under names of
# their own, with the two-half ring wrapper. Their renamed sources and
# design descriptions are written into the build folder.
SPLIT_DIR     = $(BUILD)/split
SPLIT_SOURCE  = $(SPLIT_DIR)/src
SPLIT_OUTPUTS = $(SPLIT_SOURCE)/rtl/gap_port_split.sv $(SPLIT_SOURCE)/rtl/steatite_gap_split.sv \
                $(SPLIT_SOURCE)/tb/steatite_gap_tb.sv $(SPLIT_SOURCE)/checks/reset_unknown_tb.sv \
                $(SPLIT_DIR)/gap_port_split.json $(SPLIT_DIR)/design.json

.PHONY: split-source

split-source: $(SPLIT_OUTPUTS)

$(SPLIT_OUTPUTS) &: rtl/gap_port.sv rtl/steatite_gap.sv tb/steatite_gap_tb.sv checks/reset_unknown_tb.sv \
                    designs/gap_port.json design.json \
                    rtl/ring_sram_split.sv flow/split_source.py
	python3 flow/split_source.py --out $(SPLIT_DIR)
