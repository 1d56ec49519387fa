# Revision 5: an ECO on revision 4's routed database
#
# Revision 4's RTL, scripts and layout stay as they are. Each ECO stage reads the last one's database
# and saves its own in build/rev5/stages, and the final layout is the last stage's.

REV5_BUILD := build/rev5
include rev5/bench.mk
REV5_STAGES := $(REV5_BUILD)/stages
REV5_FINAL := $(REV5_BUILD)/final
REV5_START := $(REV4_STAGES)/11_rings.odb
REV5_ENV = STAGE_DIR=$(REV5_STAGES) FLOW_SETTINGS=$(REV4_SETTINGS) SRAM_LIB=$(REV4_FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
  SRAM_LEF=$(REV4_SRAM_LEF)
REV5_COMMON := flow/common.tcl flow/settings.tcl flow/extraction.tcl tools/layout_hooks.tcl $(CONSTRAINTS) \
  $(REV4_SETTINGS) rev5/settings.tcl

.PHONY: rev5-layout rev5-hold-ends

# Endpoints of the hold ECO, from revision 4's own shift drop at ff and its sign-off parasitics
# (make rev4-signoff-run droop-shift-rev4 droop-timing-shift-rev4 first). The list is committed.
rev5-hold-ends:
	HOLD_NETLIST=$(REV4_FINAL)/ofe.v HOLD_SPEF=build/signoff/ofe_rev4/parasitics/ff_n40C_1v95.spef \
	  HOLD_FACTORS=build/analysis/rev4/shift/droop_factors.tsv HOLD_ENDS=rev5/shift_hold_ends.tsv \
	  SRAM_LIB=$(REV4_FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib SRAM_LEF=$(REV4_SRAM_LEF) \
	  $(LAYOUT_RUN) flow/shift_hold_ends.tcl

# Stage 12_hold: a delay cell at each endpoint of the list
$(REV5_STAGES)/12_hold.odb: $(REV5_START) rev5/shift_hold_ends.tsv flow/shift_hold.tcl flow/trunk_repair.tcl $(REV5_COMMON)
	@mkdir -p $(REV5_STAGES)
	$(REV5_ENV) HOLD_ECO_IN=$(REV5_START) HOLD_ENDS=rev5/shift_hold_ends.tsv \
	  $(LAYOUT_RUN) flow/shift_hold.tcl > $(REV5_BUILD)/12_hold.log 2>&1 || (tail -20 $(REV5_BUILD)/12_hold.log; exit 1)
$(REV5_STAGES)/12_hold.def $(REV5_STAGES)/12_hold.v: $(REV5_STAGES)/12_hold.odb ;

# Stage 13_cuts: second cuts and wider first pieces at the clock drivers of the listed nets, the signal
# wires in their way routed again (flow/clock_cuts_eco.tcl)
REV5_CUTS := $(REV5_BUILD)/cuts
REV5_CUTS_RUN = CLOCK_CUTS_ECO_IN=$(REV5_STAGES)/12_hold.odb CLOCK_CUTS_ECO_OUT=$(REV5_CUTS) \
  CLOCK_CUTS_ECO_NETS=rev5/clock_cut_nets.txt STAGE_DIR=$(REV5_CUTS) FLOW_SETTINGS=$(REV4_SETTINGS) \
  SRAM_LEF=$(REV4_SRAM_LEF) $(LAYOUT_RUN) flow/clock_cuts_eco.tcl
$(REV5_STAGES)/13_cuts.odb: $(REV5_STAGES)/12_hold.odb rev5/clock_cut_nets.txt flow/clock_cuts_eco.tcl flow/clock_cuts.tcl \
  scripts/def_splice.py $(REV5_COMMON)
	@rm -rf $(REV5_CUTS) && mkdir -p $(REV5_CUTS)
	CLOCK_CUTS_ECO_PHASE=edit $(REV5_CUTS_RUN) > $(REV5_CUTS)/edit.log 2>&1 || (tail -20 $(REV5_CUTS)/edit.log; exit 1)
	CLOCK_CUTS_ECO_PHASE=route $(REV5_CUTS_RUN) > $(REV5_CUTS)/route.log 2>&1 || (tail -20 $(REV5_CUTS)/route.log; exit 1)
	python3 scripts/def_splice.py --into $(REV5_CUTS)/edited.def --wiring $(REV5_CUTS)/routed_nets.def \
	  --nets $(REV5_CUTS)/nets_ripped.txt --out $(REV5_CUTS)/spliced.def
	CLOCK_CUTS_ECO_PHASE=final CLOCK_CUTS_ECO_SPLICED=$(REV5_CUTS)/spliced.def $(REV5_CUTS_RUN) > $(REV5_CUTS)/final.log 2>&1 \
	  || (tail -20 $(REV5_CUTS)/final.log; exit 1)
	cp $(REV5_CUTS)/clock_cuts_eco.rpt $(REV5_BUILD)/reports/clock_cuts_eco.rpt
	cp $(REV5_CUTS)/ofe.def $(REV5_STAGES)/13_cuts.def
	cp $(REV5_CUTS)/ofe.v $(REV5_STAGES)/13_cuts.v
	cp $(REV5_CUTS)/ofe.odb $@
$(REV5_STAGES)/13_cuts.def $(REV5_STAGES)/13_cuts.v: $(REV5_STAGES)/13_cuts.odb ;

REV5_BEFORE_RINGS := 13_cuts

# Stage 14_rings: the south row's VDD ring bars fed from their second straps (scripts/ring_feeds.py)
REV5_RING_CUTS := 7
$(REV5_STAGES)/14_rings_edit.def: $(REV5_STAGES)/$(REV5_BEFORE_RINGS).odb scripts/ring_feeds.py scripts/ring_columns.py \
  scripts/via4_upgrade.py
	@mkdir -p $(REV5_BUILD)/reports
	python3 scripts/ring_feeds.py --def $(REV5_STAGES)/$(REV5_BEFORE_RINGS).def --tech-lef $(REV4_TECH_LEF) \
	  --sram-lef $(REV4_SRAM_LEF) --net VDD --cuts $(REV5_RING_CUTS) --out $@.new --report $(REV5_BUILD)/reports/ring_feeds.rpt
	mv $@.new $@
$(REV5_STAGES)/14_rings.odb: $(REV5_STAGES)/14_rings_edit.def flow/def_stage.tcl
	$(REV5_ENV) DEF_STAGE_NAME=14_rings DEF_STAGE_INPUT=$< $(LAYOUT_RUN) flow/def_stage.tcl \
	  > $(REV5_BUILD)/14_rings.log 2>&1 || (tail -20 $(REV5_BUILD)/14_rings.log; exit 1)
$(REV5_STAGES)/14_rings.def $(REV5_STAGES)/14_rings.v: $(REV5_STAGES)/14_rings.odb ;

# Final layout: DEF, netlist and GDS of the last stage
REV5_LAST := 14_rings
$(REV5_FINAL)/ofe.def: $(REV5_STAGES)/$(REV5_LAST).def
	@mkdir -p $(dir $@)
	cp $< $@
$(REV5_FINAL)/ofe.v: $(REV5_STAGES)/$(REV5_LAST).v
	@mkdir -p $(dir $@)
	cp $< $@
$(REV5_FINAL)/ofe.gds: $(REV5_FINAL)/ofe.def flow/gds.py $(REV4_SRAM_LEF)
	SRAM_LEF=$(REV4_SRAM_LEF) $(GDS_RUN) flow/gds.py $< $@ > $(REV5_BUILD)/gds.log 2>&1 || (tail -20 $(REV5_BUILD)/gds.log; exit 1)

# Revision 4's layout first, whose last stages make builds only inside rev4-layout
rev5-layout: rev4-layout
	$(MAKE) --no-print-directory $(REV5_FINAL)/ofe.def $(REV5_FINAL)/ofe.v $(REV5_FINAL)/ofe.gds

# Sign-off and own checks of revision 5
REV5_ARGS = FLOW_DIR=$(REV4_FLOW_DIR) FLOW_SETTINGS=$(REV4_SETTINGS) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f
.PHONY: rev5-signoff-run rev5-scan-shift rev5-four-state rev5-floorplan rev5-views rev5-views-check rev5-reports
rev5-signoff-run: rev5-source
	$(MAKE) --no-print-directory rev5-layout
	signoff run signoff/ofe_rev5.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The delay cells lie between flops, so the chains and their order are revision 4's
rev5-scan-shift: rev5-layout
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REV5_FINAL)/ofe.v \
	  SCAN_REPORT=$(REV4_STAGES)/scan_chains.rpt DFT_DIR=$(REV5_BUILD)/dft

rev5-four-state: eco-source
	$(MAKE) --no-print-directory four-state FOUR_STATE_FILES=$(ECO_SRC)/rtl/files.f DFT_DIR=$(REV5_BUILD)/dft

rev5-floorplan: rev5-layout
	python3 scripts/check_floorplan.py --def $(REV5_FINAL)/ofe.def --floorplan $(REV4_STAGES)/2_scan.def \
	  --settings flow/settings.tcl $(REV4_SETTINGS)

# Hand-off views: the abstract obstructs the lengthened landings and leaves the VSS straps' openings
REV5_VIEWS_ARGS = $(REV5_ARGS) VIEWS_DIR=$(REV5_BUILD)/views VIEWS_SOURCE=$(REV5_STAGES)/$(REV5_LAST).odb \
  VIEWS_DEF=$(REV5_FINAL)/ofe.def VIEWS_GDS=$(REV5_FINAL)/ofe.gds VIEWS_LANDINGS=1
rev5-views: rev5-layout
	$(MAKE) --no-print-directory views $(REV5_VIEWS_ARGS)
rev5-views-check: rev5-views
	$(MAKE) --no-print-directory views-check $(REV5_VIEWS_ARGS)

rev5-reports: rev5-layout
	$(MAKE) --no-print-directory reports $(REV5_ARGS) REPORT_SOURCE=$(REV5_BUILD) REPORT_DIR=$(REV5_BUILD)/reports \
	  REPORT_SIGNOFF=build/signoff/ofe_rev5 REPORT_VIEWS=$(REV4_FLOW_DIR)/views

# Own analyses of revision 5, as of revision 4
ANALYSIS_REV5 := DROOP_ALLOWANCES=build/analysis/rev5/allowance/allowances.tsv EM_DEF=$(REV5_FINAL)/ofe.def EM_NETLIST=$(REV5_FINAL)/ofe.v \
  EM_SIGNOFF=build/signoff/ofe_rev5 EM_DIR=build/analysis/rev5 DROOP_DEF=$(REV5_FINAL)/ofe.def \
  DROOP_NETLIST=$(REV5_FINAL)/ofe.v DROOP_SIGNOFF=build/signoff/ofe_rev5 DROOP_DIR=build/analysis/rev5 \
  BUSY_SIGNOFF=build/signoff/ofe DROOP_MODEL_OPTIONS=--keepout-ends EM_KEEPOUT_ENDS=1
REV5_ANALYSES := em-grid em-signal droop droop-timing droop-shift droop-timing-shift droop-allowance
.PHONY: $(addsuffix -rev5,$(REV5_ANALYSES))
$(addsuffix -rev5,$(REV5_ANALYSES)): %-rev5:
	$(MAKE) --no-print-directory $* $(ANALYSIS_REV5)

# Both droop cases of revision 5 in one make run, four solves at a time, each single-threaded
.PHONY: rev5-droops
rev5-droops:
	$(MAKE) --no-print-directory -j4 droop droop-shift $(ANALYSIS_REV5)

# Bad inputs that revision 5's own steps must refuse, on revision 4's layout: a column that cannot
# grow past its five cuts, and an endpoint that the layout does not have
REV5_CASE_DIR := build/rev5_cases
define rev5_must_fail
	@$(2) > $(REV5_CASE_DIR)/$(3).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$(1)" $(REV5_CASE_DIR)/$(3).log; then echo "$(3): failed as it must, $(1)"; \
	  else tail -5 $(REV5_CASE_DIR)/$(3).log; echo "$(3): status $$status, message '$(1)' expected"; exit 1; fi
endef
.PHONY: rev5-cases
rev5-cases: tests/cases/rev5_hold_ends_missing.tsv
	$(MAKE) --no-print-directory clock-cuts-eco-cases
	@rm -rf $(REV5_CASE_DIR) && mkdir -p $(REV5_CASE_DIR)/stages
	$(call rev5_must_fail,room for 5 cuts only,python3 scripts/ring_feeds.py --def $(REV4_FINAL)/ofe.def \
	  --tech-lef $(REV4_TECH_LEF) --sram-lef $(REV4_SRAM_LEF) --net VDD --cuts 5 --out $(REV5_CASE_DIR)/rings.def \
	  --report $(REV5_CASE_DIR)/rings.rpt,ring_feeds_no_room)
	$(call rev5_must_fail,no instance for u_argmin.level_9,$(REV5_ENV) STAGE_DIR=$(REV5_CASE_DIR)/stages \
	  HOLD_ECO_IN=$(REV5_START) HOLD_ENDS=tests/cases/rev5_hold_ends_missing.tsv $(LAYOUT_RUN) flow/shift_hold.tcl,hold_ends_missing)

# Picture of revision 5's routed layout, and the README's copy of it
$(REV5_BUILD)/images/routed.png: $(REV5_FINAL)/ofe.def flow/picture.tcl
	@mkdir -p $(dir $@)
	SRAM_LEF=$(REV4_SRAM_LEF) PICTURE_DEF=$< PICTURE_PNG=$(REV5_BUILD)/images/routed_full.png $(PICTURE_RUN) flow/picture.tcl \
	  > $(REV5_BUILD)/images/picture.log 2>&1 || (tail -20 $(REV5_BUILD)/images/picture.log; exit 1)
	$(PICTURE_SCALE) $(REV5_BUILD)/images/routed_full.png $@
doc/images/routed_rev5.png: $(REV5_BUILD)/images/routed.png
	cp $< $@
