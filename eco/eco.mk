# Revision 2: a metal-only change on the layout of release 1.1
#
# The patches apply to a copy of the frozen sources under build/eco/src, which
# is synthesized again for the equivalence check. The layout change is a
# script on the rebuilt release 1.1 database.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(shell cat rtl/files.f) $(wildcard tb/*.sv tb/models/*.v model/*.sv)
BASE_DEF := $(STAGE_DIR)/10_eco.def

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
# The ECO reads the ECO stage's DEF, which make eco copies to the final folder.
base-check: $(BASE_DEF) $(FINAL_DIR)/ofe.def
	sha256sum --check eco/base.sha256

$(ECO_BUILD)/base.ok: $(BASE_DEF) eco/base.sha256
	@mkdir -p $(dir $@)
	grep ' $(BASE_DEF)$$' eco/base.sha256 | sha256sum --check
	touch $@

# Nets of release 1.1 that the change reads, checked by their function
ECO_NET_CHECK = python3 scripts/eco_nets.py --netlist $(BASE_NETLIST) \
  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --constant scan_en=0 --constant test_mode=0 --bias 'paddr\[([5-9]|1[01])\]=0.08' \
  --bias psel=0.9 --bias penable=0.9 --bias pwrite=0.7
BASE_NETLIST := $(STAGE_DIR)/10_eco.v
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final

$(ECO_LAYOUT)/nets.rpt: $(ECO_BUILD)/base.ok eco/rev2_nets.txt scripts/eco_nets.py $(BASE_NETLIST)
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
	@mkdir -p $(ECO_BUILD)/reports
	python3 scripts/check_trunks.py --def $< --rule constraints/grade1.tcl --report $(ECO_BUILD)/reports/trunks.rpt \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_ABSTRACT)

$(ECO_FINAL)/scan_chains.rpt: $(STAGE_DIR)/scan_chains.rpt
	awk '$$1 == "chain" && $$2 == 7 { $$4 = $$4 + 2 } { print }' $< > $@

eco-scan-shift: $(ECO_FINAL)/ofe.def $(ECO_FINAL)/scan_chains.rpt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/ofe.v SCAN_REPORT=$(ECO_FINAL)/scan_chains.rpt \
	  DFT_DIR=$(ECO_BUILD)/dft

eco-four-state: $(ECO_SRC)/applied.sha
	$(MAKE) --no-print-directory four-state FOUR_STATE_FILES=$(ECO_SRC)/rtl/files.f DFT_DIR=$(ECO_BUILD)/dft

# Hand-off views of revision 2, made and checked as the base's
# Its abstract must hold the pins and obstructions of release 1.1's, which make views writes to
# build/views. The database of revision 2 comes from a DEF, which lists the supply pins first, so
# the pins are compared by name and not by their order in the file.
ECO_VIEWS_ARGS = VIEWS_DIR=$(ECO_BUILD)/views VIEWS_SOURCE=$(ECO_FINAL)/ofe.odb VIEWS_DEF=$(ECO_FINAL)/ofe.def \
  VIEWS_GDS=$(ECO_FINAL)/ofe.gds
.PHONY: eco-views eco-views-check
eco-views: $(ECO_FINAL)/ofe.def $(ECO_FINAL)/ofe.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS_ARGS)
	$(MAKE) --no-print-directory build/views/ofe.lef
	python3 scripts/lef_compare.py build/views/ofe.lef $(ECO_BUILD)/views/ofe.lef

eco-views-check: eco-views
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_ARGS)
$(STAGE_DIR)/10_eco.v: $(STAGE_DIR)/10_eco.odb ;

# Reports of revision 2, as make reports gives them for the base
# The report rules read a flow folder's final DEF and the database of the stage it came from, so
# the changed layout is laid out that way under build/eco.
ECO_REPORT_ARGS = REPORT_SOURCE=$(ECO_BUILD) REPORT_DIR=$(ECO_BUILD)/reports REPORT_SIGNOFF=build/signoff/ofe_eco \
  REPORT_VIEWS=$(FLOW_DIR)/views
$(ECO_BUILD)/stages/10_eco.odb: $(ECO_FINAL)/ofe.def
	@mkdir -p $(dir $@)
	cp $(ECO_FINAL)/ofe.odb $@
	cp $(ECO_FINAL)/ofe.def $(ECO_BUILD)/stages/10_eco.def
.PHONY: eco-reports eco-timing
eco-timing: $(ECO_BUILD)/stages/10_eco.odb
	$(MAKE) --no-print-directory $(ECO_REPORT_ARGS) $(foreach corner,ss tt ff,$(ECO_BUILD)/reports/timing_$(corner).rpt)
eco-reports: $(ECO_BUILD)/stages/10_eco.odb $(ECO_BUILD)/reports/eco.rpt $(ECO_BUILD)/reports/gds_layers.rpt
	$(MAKE) --no-print-directory $(ECO_REPORT_ARGS) reports

# Spares used, nets rerouted and wire added, and the layers that differ from release 1.1's GDS
$(ECO_BUILD)/reports/eco.rpt: $(ECO_FINAL)/ofe.def $(BASE_DEF) scripts/eco_report.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_report.py --before $(BASE_DEF) --after $(ECO_FINAL)/ofe.def \
	  --spares-used $(ECO_LAYOUT)/spares_used.txt --spare-groups 128 --spares-per-group 15 --out $@
$(ECO_BUILD)/reports/gds_layers.rpt: $(ECO_FINAL)/ofe.gds $(FINAL_DIR)/ofe.gds scripts/gds_layers.py
	@mkdir -p $(dir $@)
	python3 scripts/gds_layers.py --before $(FINAL_DIR)/ofe.gds --after $(ECO_FINAL)/ofe.gds --report $@

# Slack of the paths that the change touched, at ss and ff
$(ECO_BUILD)/reports/changed_paths_%.rpt: $(ECO_FINAL)/ofe.def eco/changed_paths.tcl $(REPORT_SCRIPTS)
	@mkdir -p $(dir $@)
	REPORT_CORNER=$(filter $*_%,ss_100C_1v60 ff_n40C_1v95) REPORT_ODB=$(ECO_FINAL)/ofe.odb REPORT_OUT=$@ \
	  $(LAYOUT_RUN) eco/changed_paths.tcl > $(basename $@).log 2>&1 || (rm -f $@; tail -20 $(basename $@).log; exit 1)

# Order of chain 7 in revision 2, for the tester, as a table that the integration notes include
$(ECO_BUILD)/reports/chain_order.txt: $(ECO_FINAL)/ofe.def scripts/scan_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --netlist $(ECO_FINAL)/ofe.v --order $@ > $(basename $@).log
doc/scan_chain7_rev2.rst: $(ECO_BUILD)/reports/chain_order.txt
	{ echo ".. Generated by make doc/scan_chain7_rev2.rst (eco/eco.mk) from the netlist of revision 2."; echo; \
	  echo ".. list-table:: Chain 7 of revision 2, from scan_in[7] (position 1) to scan_out[7]"; \
	  echo "   :header-rows: 1"; echo; echo "   * - Position"; echo "     - Flop"; \
	  awk '$$1 == 7 { sub(/^\\/, "", $$3); printf "   * - %d\n     - ``%s``\n", $$2, $$3 }' $<; } > $@

# Picture of the APB corner of revision 2, the rerouted nets in red and the spares taken in yellow
doc/images/eco_rev2.png: $(ECO_FINAL)/ofe.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
	  $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_ABSTRACT) --nets $(ECO_LAYOUT)/nets_touched.txt \
	  --spares $(ECO_LAYOUT)/spares_used.txt --area 1340 0 1560 220 --png $@
