# Scan shift of a stitched netlist and four-state simulation of the RTL

STITCHED_NETLIST ?= build/flow/netlists/5_stitch.v
SCAN_NETLIST ?= $(STITCHED_NETLIST)
SCAN_REPORT ?= build/flow/stages/scan_chains.rpt
FOUR_STATE_FILES ?= rtl/files.f
FOUR_STATE_SEEDS ?= 1 2 3
DFT_DIR := build/dft

# Netlist of a saved stage
build/flow/netlists/%.v: build/flow/stages/%.odb flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_STAGE=$* NETLIST_OUT=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $(dir $@)write_$*.log 2>&1 \
	  || (tail -20 $(dir $@)write_$*.log; exit 1)

build/flow/stages/scan_chains.rpt: build/flow/stages/5_stitch.odb ;

# Scan shift through every chain
# SCAN_NETLIST may name any stitched netlist, the routed one included.
scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_chains.py tests/scan_shift_tb.sv
	$(SCAN_SHIFT_RUN) $(SCAN_NETLIST) $(SCAN_REPORT) $(DFT_DIR)/scan_shift/$(basename $(notdir $(SCAN_NETLIST)))

# Control outputs after reset
four-state: $(FOUR_STATE_FILES) $(shell cat $(FOUR_STATE_FILES) 2>/dev/null) tests/four_state_tb.sv
	$(FOUR_STATE_RUN) $(FOUR_STATE_FILES) $(DFT_DIR)/four_state/$(notdir $(patsubst %/,%,$(dir $(FOUR_STATE_FILES)))) \
	  $(FOUR_STATE_SEEDS)

# Fault cases
# Both must fail: make scan-shift SCAN_NETLIST=build/dft/cases/scan_swap.v, and
# make four-state FOUR_STATE_FILES=build/dft/cases/output_no_reset/files.f
$(DFT_DIR)/cases/scan_swap.v: $(STITCHED_NETLIST) tests/cases/scan_swap.txt scripts/scan_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --netlist $< --swap-file tests/cases/scan_swap.txt --write $@

$(DFT_DIR)/cases/output_no_reset/files.f: rtl/files.f rtl/ofe_output.sv tests/cases/output_no_reset.patch
	@mkdir -p $(dir $@)rtl
	cp rtl/ofe_output.sv $(dir $@)rtl/ofe_output.sv
	patch --quiet $(dir $@)rtl/ofe_output.sv tests/cases/output_no_reset.patch
	sed 's|^rtl/ofe_output.sv$$|$(dir $@)rtl/ofe_output.sv|' rtl/files.f > $@

.PHONY: scan-shift four-state
