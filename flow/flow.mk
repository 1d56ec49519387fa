# Flow of ofe from RTL to the final layout. Each stage reads the last one's database and saves its own.
# A stage runs again when the checksums of its inputs change, not their dates.

ifndef LAYOUT_RUN
include tools/tools.mk
endif

FLOW_DIR := build/flow
FINAL_DIR := $(FLOW_DIR)/final
STAGE_DIR := $(FLOW_DIR)/stages
STAMP_DIR := $(FLOW_DIR)/stamps
IMAGE_DIR ?= doc/images
RTL_FILE_LIST ?= rtl/files.f
FLOW_RTL_FILES = $(shell cat $(RTL_FILE_LIST) 2>/dev/null)
SRAM_VIEW := $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SRAM_KIT_VIEW := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_ABSTRACT := $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_KIT_ABSTRACT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
CONSTRAINTS := constraints/grade1.tcl constraints/ports.tcl constraints/ofe_func.sdc constraints/ofe_shift.sdc
# A later revision's settings over flow/settings.tcl, empty for release 1.1
FLOW_SETTINGS ?=
export FLOW_SETTINGS
STAGE_COMMON := flow/common.tcl flow/settings.tcl flow/extraction.tcl tools/layout_hooks.tcl $(CONSTRAINTS) $(SRAM_VIEW) \
  $(SRAM_ABSTRACT) $(FLOW_SETTINGS)

export SRAM_LIB := $(SRAM_VIEW)
export SRAM_LEF := $(SRAM_ABSTRACT)
export STAGE_DIR
export RTL_FILE_LIST
export SYNTH_DIR := $(FLOW_DIR)/synth
export NETLIST := $(SYNTH_DIR)/ofe.v
export FLOW_THREADS

# Content stamps and the layout stage rule
include flow/stamps.mk

.PHONY: synth floorplan place cts route gds final eco flow-ci flow-early flow-check flow-check-final flow-picture \
  supply-pin-cases

synth: $(NETLIST)
floorplan: $(STAGE_DIR)/1_floorplan.odb
place: $(STAGE_DIR)/7_detail.odb $(FLOW_DIR)/reports/placed.rpt
cts: $(STAGE_DIR)/8_cts.odb $(FLOW_DIR)/reports/cts.rpt $(FLOW_DIR)/reports/clock.rpt
route: $(STAGE_DIR)/9_route.odb $(FLOW_DIR)/reports/routed.rpt $(FLOW_DIR)/reports/trunks.rpt
gds: $(FINAL_DIR)/ofe.gds
eco: $(STAGE_DIR)/10_eco.odb
	$(MAKE) --no-print-directory FINAL_STAGE=10_eco $(FINAL_DIR)/ofe.def $(FINAL_DIR)/ofe.gds $(FINAL_DIR)/ofe.v \
	  $(FLOW_DIR)/reports/eco_trunks.rpt
final: $(FINAL_DIR)/ofe.def $(FINAL_DIR)/ofe.gds $(FINAL_DIR)/ofe.v $(FLOW_DIR)/reports/routed.rpt \
  $(FLOW_DIR)/reports/trunks.rpt $(FLOW_DIR)/reports/clock_routed.rpt $(IMAGE_DIR)/routed.png

# SRAM view for the flow
# The kit's view limits address and mask slew to 0.04 ns, the edge of its table, which no cell meets
# at ss. The flow's copy drops that limit, and the constraints hold those pins to 1.0 ns.
$(SRAM_VIEW): $(SRAM_KIT_VIEW)
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstract for the flow
# The kit's LEF gives its input pins no gate area, so the antenna check would pass any wire into them.
# The flow's copy gives each input 0.06 um2, and antenna repair then protects those nets.
$(SRAM_ABSTRACT): $(SRAM_KIT_ABSTRACT)
	@mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT *;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Synthesis
$(STAMP_DIR)/synth.sha: $(RTL_FILE_LIST) $(FLOW_RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(SRAM_VIEW) stamp-force
	$(content_stamp)
$(NETLIST): $(STAMP_DIR)/synth.sha
	$(call stage_build,$(SYNTH_RUN) > $(FLOW_DIR)/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth.log; exit 1))

# Layout stages: name, script, input
$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST) flow/pins.tcl flow/pin_table.tsv))
$(eval $(call layout_stage,2_scan,scan_swap,$(STAGE_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_power,power,$(STAGE_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_global,global_place,$(STAGE_DIR)/3_power.odb scripts/unit_map.py))
$(eval $(call layout_stage,5_stitch,scan_stitch,$(STAGE_DIR)/4_global.odb flow/spares.tcl scripts/spare_plan.py))
$(eval $(call layout_stage,6_repair,repair,$(STAGE_DIR)/5_stitch.odb flow/test_trees.tcl))
$(eval $(call layout_stage,7_detail,detail_place,$(STAGE_DIR)/6_repair.odb))
$(eval $(call layout_stage,8_cts,cts,$(STAGE_DIR)/7_detail.odb flow/scan_reorder.tcl flow/spares.tcl))
$(eval $(call layout_stage,9_route,route,$(STAGE_DIR)/8_cts.odb flow/trunk_repair.tcl flow/decap.tcl \
  flow/clock_balance.tcl))

# ECO on the routed design: slow drivers upsized, presetn buffered
$(eval $(call layout_stage,10_eco,eco,$(STAGE_DIR)/9_route.odb flow/trunk_repair.tcl flow/decap.tcl flow/clock_cuts.tcl))

# Reports of a stage: name, stage
define stage_report
$(FLOW_DIR)/reports/$(1).rpt: $(STAGE_DIR)/$(2).odb flow/report.tcl
	@mkdir -p $$(dir $$@)
	REPORT_NAME=$(1) REPORT_STAGE=$(2) $$(LAYOUT_RUN) flow/report.tcl > $(FLOW_DIR)/report_$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/report_$(1).log; exit 1)
endef
$(eval $(call stage_report,placed,7_detail))
$(eval $(call stage_report,cts,8_cts))
$(eval $(call stage_report,routed,9_route))

# Skew and insertion delay of the trees, placed and routed
$(FLOW_DIR)/reports/clock.rpt: $(STAGE_DIR)/8_cts.odb scripts/clock_report.tcl
	@mkdir -p $(dir $@)
	CLOCK_STAGE=8_cts CLOCK_REPORT=$@ $(LAYOUT_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report.log 2>&1 || (tail -20 $(FLOW_DIR)/clock_report.log; exit 1)
$(FLOW_DIR)/reports/clock_routed.rpt: $(STAGE_DIR)/9_route.odb scripts/clock_report.tcl
	@mkdir -p $(dir $@)
	CLOCK_EXTRACT=1 CLOCK_STAGE=9_route CLOCK_REPORT=$@ $(LAYOUT_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/clock_routed.log 2>&1 || (tail -20 $(FLOW_DIR)/clock_routed.log; exit 1)

# Trunk rule, measured on the routed DEF: report, stage
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
define trunk_report
$(FLOW_DIR)/reports/$(1).rpt: $(STAGE_DIR)/$(2).def scripts/check_trunks.py constraints/grade1.tcl $(SRAM_ABSTRACT)
	@mkdir -p $$(dir $$@)
	python3 scripts/check_trunks.py --def $$< --rule constraints/grade1.tcl --report $$@.new \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_ABSTRACT) \
	  > $(FLOW_DIR)/$(1).log 2>&1; status=$$$$?; tail -3 $(FLOW_DIR)/$(1).log; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else mv $$@.new $(FLOW_DIR)/reports/$(1)_failed.rpt; exit 1; fi
endef
$(eval $(call trunk_report,trunks,9_route))
$(eval $(call trunk_report,eco_trunks,10_eco))

# GDS merge, with KLayout's own reader of LEF and DEF
GDS_RUN ?= taskset -c $(FLOW_CPUS) python3

# Hand-off: DEF and netlist of the routed design, or of the ECO (make eco), GDS merged from the cells' layouts
FINAL_STAGE ?= 9_route
$(FINAL_DIR)/ofe.def: $(STAGE_DIR)/$(FINAL_STAGE).def
	@mkdir -p $(dir $@)
	cp $< $@
$(FINAL_DIR)/ofe.v: $(STAGE_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(dir $@)
	cp $(STAGE_DIR)/$(FINAL_STAGE).v $@
$(FINAL_DIR)/ofe.gds: $(FINAL_DIR)/ofe.def flow/gds.py $(SRAM_ABSTRACT)
	@mkdir -p $(dir $@)
	$(GDS_RUN) flow/gds.py $< $@ > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

# CI: through global placement and stitching, then the checks on constraints, macros and supplies
flow-ci: $(STAGE_DIR)/5_stitch.odb flow/check_stage.tcl
	CHECK_STAGE=5_stitch $(LAYOUT_RUN) flow/check_stage.tcl > $(FLOW_DIR)/check.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|PASS)" $(FLOW_DIR)/check.log; exit $$status
	python3 scripts/check_floorplan.py --def $(STAGE_DIR)/5_stitch.def --floorplan $(STAGE_DIR)/2_scan.def --settings flow/settings.tcl $(FLOW_SETTINGS)

# Early sign-off on the stitched placement
flow-early: $(STAGE_DIR)/5_stitch.def
	signoff run signoff/ofe.toml --early $<

# Floorplan and scan targets of the placed design
flow-check: $(STAGE_DIR)/7_detail.def
	python3 scripts/check_floorplan.py --def $(STAGE_DIR)/7_detail.def --floorplan $(STAGE_DIR)/2_scan.def --settings flow/settings.tcl $(FLOW_SETTINGS)

# The same targets on the final routed DEF
flow-check-final: $(FINAL_DIR)/ofe.def
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/ofe.def --floorplan $(STAGE_DIR)/2_scan.def --settings flow/settings.tcl $(FLOW_SETTINGS)

# Supply pins by layer and edge on the met4 pin case of the grid EM check: accepted where the settings
# make met4 a pin layer, refused where they do not, a met4 pin on the west edge and a signal pin on
# the north edge refused by the floorplan check and by the rule that the views check applies, and a
# met4 strap at the south edge without its pin refused by the floorplan check
SUPPLY_PIN_CASE_DIR := build/supply_pin_cases
SUPPLY_PIN_SETTINGS := flow/settings.tcl tests/cases/supply_pins_settings.tcl
SUPPLY_PIN_CHECK = SRAM_LEF=$(SRAM_KIT_ABSTRACT) SRAM_LIB=$(SRAM_KIT_VIEW) python3 scripts/check_floorplan.py
define supply_pin_must_fail
	@$(2) > $(SUPPLY_PIN_CASE_DIR)/$(3).log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL .*$(1)" $(SUPPLY_PIN_CASE_DIR)/$(3).log; then \
	    echo "$(3): failed as it must, $(1)"; \
	  else cat $(SUPPLY_PIN_CASE_DIR)/$(3).log; echo "$(3): status $$status, FAIL '$(1)' expected"; exit 1; fi
endef
supply-pin-cases: scripts/check_floorplan.py scripts/supply_pins.py tests/cases/em_grid_met4.def \
  tests/cases/supply_pins_settings.tcl tests/cases/supply_pins_faults.sed tests/cases/supply_pins_unpinned.sed
	@mkdir -p $(SUPPLY_PIN_CASE_DIR)
	sed -f tests/cases/supply_pins_faults.sed tests/cases/em_grid_met4.def > $(SUPPLY_PIN_CASE_DIR)/faults.def
	! cmp -s tests/cases/em_grid_met4.def $(SUPPLY_PIN_CASE_DIR)/faults.def
	$(SUPPLY_PIN_CHECK) --def tests/cases/em_grid_met4.def --settings $(SUPPLY_PIN_SETTINGS) --only supply-pins
	$(call supply_pin_must_fail,VDD met4 .49.20.* is on no supply pin layer of the settings,$(SUPPLY_PIN_CHECK) \
	  --def tests/cases/em_grid_met4.def --settings flow/settings.tcl --only supply-pins,release_settings)
	$(call supply_pin_must_fail,VDD met4 .0.00.* 21.60. um on the west edge,$(SUPPLY_PIN_CHECK) \
	  --def $(SUPPLY_PIN_CASE_DIR)/faults.def --settings $(SUPPLY_PIN_SETTINGS) --only supply-pins,floorplan_west)
	$(call supply_pin_must_fail,pin probe_in: north edge,$(SUPPLY_PIN_CHECK) \
	  --def $(SUPPLY_PIN_CASE_DIR)/faults.def --settings $(SUPPLY_PIN_SETTINGS) --only pins,floorplan_north)
	sed -f tests/cases/supply_pins_unpinned.sed tests/cases/em_grid_met4.def > $(SUPPLY_PIN_CASE_DIR)/unpinned.def
	! cmp -s tests/cases/em_grid_met4.def $(SUPPLY_PIN_CASE_DIR)/unpinned.def
	$(call supply_pin_must_fail,VSS met4 .39.20.* meets the south edge and is no pin,$(SUPPLY_PIN_CHECK) \
	  --def $(SUPPLY_PIN_CASE_DIR)/unpinned.def --settings $(SUPPLY_PIN_SETTINGS) --only supply-pins,floorplan_unpinned)
	$(call supply_pin_must_fail,VDD met4 .0.00.* 21.60. um on the west edge,python3 scripts/supply_pins.py \
	  --def $(SUPPLY_PIN_CASE_DIR)/faults.def --settings $(SUPPLY_PIN_SETTINGS),views_west)
	$(call supply_pin_must_fail,probe_in met3 .29.85.* on the north edge,python3 \
	  scripts/supply_pins.py --def $(SUPPLY_PIN_CASE_DIR)/faults.def --settings $(SUPPLY_PIN_SETTINGS),views_north)

# Layout pictures
flow-picture: $(IMAGE_DIR)/placed.png
$(IMAGE_DIR)/placed.png: $(STAGE_DIR)/7_detail.def flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/placed_full.png $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	$(PICTURE_SCALE) $(FLOW_DIR)/placed_full.png $@
$(IMAGE_DIR)/routed.png: $(STAGE_DIR)/9_route.def flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/routed_full.png $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_routed.log; exit 1)
	$(PICTURE_SCALE) $(FLOW_DIR)/routed_full.png $@

$(STAGE_DIR)/%.def: $(STAGE_DIR)/%.odb ;

