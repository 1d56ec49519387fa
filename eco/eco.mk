# Revision 2: a metal-only change on the layout of release 1.1
#
# The patches apply to a copy of the frozen sources under build/eco/src, which
# is synthesized again for the equivalence check. The layout change is a
# script on the rebuilt release 1.1 database.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(shell cat rtl/files.f) $(wildcard tb/*.sv tb/models/*.v model/*.sv)
BASE_DEF := build/flow/final/ofe.def

.PHONY: eco-source eco-synth eco-function base-check

# Patched copy of the sources
$(ECO_SRC)/applied.sha: $(ECO_PATCHES) $(ECO_SOURCES) rtl/files.f
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_SRC)/rtl/files.f
	sha256sum $(ECO_PATCHES) > $@
eco-source: $(ECO_SRC)/applied.sha

# Synthesis of the patched RTL, the reference of the equivalence check
$(ECO_BUILD)/synth/ofe.v: $(ECO_SRC)/applied.sha tools/synth.tcl $(CONSTRAINTS) $(SRAM_VIEW)
	@mkdir -p $(dir $@)
	RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f SYNTH_DIR=$(ECO_BUILD)/synth $(SYNTH_RUN) > $(ECO_BUILD)/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/synth.log; exit 1)
eco-synth: $(ECO_BUILD)/synth/ofe.v

# Function of revision 2: lock, design and the patched testbench
eco-function: $(ECO_SRC)/applied.sha
	signoff run signoff/ofe_eco.toml --only lock,design,bench --out build/signoff/eco_function

# The rebuilt base must be release 1.1's layout, byte for byte
base-check: $(BASE_DEF)
	sha256sum --check eco/base.sha256

# Nets of release 1.1 that the change reads, checked by their function
ECO_NET_CHECK = python3 scripts/eco_nets.py --netlist $(BASE_NETLIST) \
  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --constant scan_en=0 --constant test_mode=0 --bias 'paddr\[([5-9]|1[01])\]=0.08' \
  --bias psel=0.9 --bias penable=0.9 --bias pwrite=0.7
BASE_NETLIST := build/flow/final/ofe.v
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final

$(ECO_LAYOUT)/nets.rpt: eco/rev2_nets.txt scripts/eco_nets.py $(BASE_NETLIST)
	@mkdir -p $(dir $@)
	$(ECO_NET_CHECK) --expect eco/rev2_nets.txt --out $@.new || (grep FAIL $@.new; exit 1)
	mv $@.new $@

# Connectivity edit on spares, and the touched nets routed alone
$(ECO_LAYOUT)/ofe.def: $(ECO_LAYOUT)/nets.rpt eco/metal_eco.tcl scripts/def_splice.py $(BASE_DEF) $(STAGE_COMMON)
	ECO_OUT=$(ECO_LAYOUT) ECO_BASE_DEF=$(BASE_DEF) ECO_NETS=eco/rev2_nets.txt \
	  $(LAYOUT_RUN) eco/metal_eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || (tail -20 $(ECO_LAYOUT)/eco.log; exit 1)
	python3 scripts/def_splice.py --into $(ECO_LAYOUT)/edited.def --wiring $(ECO_LAYOUT)/routed_nets.def \
	  --nets $(ECO_LAYOUT)/nets_touched.txt --out $@

# Checks, database, DEF, netlist and GDS of revision 2
$(ECO_FINAL)/ofe.def: $(ECO_LAYOUT)/ofe.def eco/eco_final.tcl
	ECO_FINAL=$(ECO_FINAL) ECO_SPLICED_DEF=$< $(LAYOUT_RUN) eco/eco_final.tcl > $(ECO_BUILD)/final.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/final.log; exit 1)
$(ECO_FINAL)/ofe.gds: $(ECO_FINAL)/ofe.def flow/gds.py $(SRAM_ABSTRACT)
	$(GDS_RUN) flow/gds.py $< $@ > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/ofe.def $(ECO_FINAL)/ofe.gds

# Own checks of revision 2, as on the base
# The floorplan check takes the spares that the change used from the script's list and holds the rest
# to the spare rules. Chain 7 is expected two flops longer than the base's.
.PHONY: eco-floorplan eco-trunks eco-scan-shift eco-four-state
ECO_SPARES_USED ?= $(ECO_LAYOUT)/spares_used.txt
eco-floorplan: $(ECO_FINAL)/ofe.def
	python3 scripts/check_floorplan.py --def $< --floorplan $(STAGE_DIR)/2_scan.def --settings flow/settings.tcl \
	  --spares-used $(ECO_SPARES_USED)

eco-trunks: $(ECO_FINAL)/ofe.def scripts/check_trunks.py constraints/grade1.tcl $(SRAM_ABSTRACT)
	python3 scripts/check_trunks.py --def $< --rule constraints/grade1.tcl --report $(ECO_BUILD)/reports/trunks.rpt \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_ABSTRACT)

$(ECO_FINAL)/scan_chains.rpt: $(STAGE_DIR)/scan_chains.rpt
	awk '$$1 == "chain" && $$2 == 7 { $$4 = $$4 + 2 } { print }' $< > $@

eco-scan-shift: $(ECO_FINAL)/ofe.def $(ECO_FINAL)/scan_chains.rpt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/ofe.v SCAN_REPORT=$(ECO_FINAL)/scan_chains.rpt

eco-four-state: $(ECO_SRC)/applied.sha
	$(MAKE) --no-print-directory four-state FOUR_STATE_FILES=$(ECO_SRC)/rtl/files.f
