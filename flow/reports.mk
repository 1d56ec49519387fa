# Reports on the final layout: timing by group, port budgets and clock latency at ss, tt and ff, the
# clock trunk check, and power from sign-off's power and IR runs. They read the flow's results and never
# start a stage of it.

ifndef LAYOUT_RUN
include tools/tools.mk
endif

REPORT_SOURCE ?= build/flow
REPORT_DIR ?= build/reports
REPORT_SIGNOFF ?= build/signoff/ofe
REPORT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
REPORT_DEF = $(REPORT_SOURCE)/final/ofe.def
REPORT_VIEWS = $(REPORT_SOURCE)/views
REPORT_SRAM = $(REPORT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8
REPORT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(REPORT_SRAM).lef
REPORT_TIMING := $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/timing_$(firstword $(subst _, ,$(corner))).rpt)

.PHONY: reports report-layout
.NOTPARALLEL: reports

reports: $(REPORT_TIMING) $(REPORT_DIR)/trunks.rpt $(REPORT_DIR)/power.rpt $(REPORT_DIR)/test_trees.rpt \
  $(REPORT_DIR)/reset_trees.rpt $(REPORT_DIR)/decap.rpt $(REPORT_DIR)/spares.rpt
	@echo "reports of stage $$(sed -n 's/^stage //p' $(REPORT_DIR)/layout.sha) in $(REPORT_DIR):"
	@ls $(REPORT_DIR)/*.rpt

ifndef stamp_replace
include flow/stamps.mk
endif

# Stage of the final DEF, and the content of its database and views
# The final DEF is the routing stage's or, after make eco, the ECO's. The file is rewritten only when
# the content changes, so that the reports run again only then.
$(REPORT_DIR)/layout.sha: report-layout
	@mkdir -p $(dir $@)
	@$(stamp_lock); stage=""; for name in 14_rings 11_rings 10_eco 9_route; do \
	  if cmp -s $(REPORT_SOURCE)/stages/$$name.def $(REPORT_DEF); then stage=$$name; break; fi; done; \
	  if [ -z "$$stage" ]; then echo "$(REPORT_DEF) is the DEF of none of 14_rings, 11_rings, 10_eco and 9_route"; exit 1; fi; \
	  $(stamp_new); { echo "stage $$stage"; sha256sum $(REPORT_SOURCE)/stages/$$stage.odb $(REPORT_DEF) $(REPORT_SRAM).lib \
	    $(REPORT_SRAM).lef; } > $$new || { rm -f $$new; exit 1; }; \
	  $(stamp_replace)

# Timing at one corner a session
REPORT_SCRIPTS := flow/final_report.tcl flow/extraction.tcl flow/common.tcl flow/settings.tcl \
  $(wildcard constraints/*.tcl constraints/*.sdc)
$(REPORT_DIR)/timing_%.rpt: $(REPORT_DIR)/layout.sha $(REPORT_SCRIPTS)
	REPORT_CORNER=$(filter $*_%,$(REPORT_CORNERS)) REPORT_STAGE=$$(sed -n 's/^stage //p' $<) REPORT_DIR=$(REPORT_DIR) \
	  STAGE_DIR=$(REPORT_SOURCE)/stages SRAM_LIB=$(REPORT_SRAM).lib SRAM_LEF=$(REPORT_SRAM).lef \
	  $(LAYOUT_RUN) flow/final_report.tcl > $(REPORT_DIR)/timing_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(REPORT_DIR)/timing_$*.log; exit 1)

# Trees of scan_en and test_mode: levels, transitions and settle time at ss
$(REPORT_DIR)/test_trees.rpt: $(REPORT_DIR)/layout.sha flow/test_tree_report.tcl flow/test_trees.tcl flow/extraction.tcl
	stage=$$(sed -n 's/^stage //p' $<); REPORT_STAGE=$$stage REPORT_DIR=$(REPORT_DIR) STAGE_DIR=$(REPORT_SOURCE)/stages \
	  SRAM_LIB=$(REPORT_SRAM).lib SRAM_LEF=$(REPORT_SRAM).lef $(LAYOUT_RUN) flow/test_tree_report.tcl \
	  > $(REPORT_DIR)/test_trees.log 2>&1 || (tail -20 $(REPORT_DIR)/test_trees.log; exit 1); \
	  mv $(REPORT_DIR)/test_trees_$$stage.rpt $@

# Trees of rst_n and presetn: levels, settle time at ss, recovery at ss and removal at ff
$(REPORT_DIR)/reset_trees.rpt: $(REPORT_DIR)/layout.sha flow/test_tree_report.tcl flow/test_trees.tcl flow/extraction.tcl
	stage=$$(sed -n 's/^stage //p' $<); REPORT_TREES=reset REPORT_STAGE=$$stage REPORT_DIR=$(REPORT_DIR) \
	  STAGE_DIR=$(REPORT_SOURCE)/stages SRAM_LIB=$(REPORT_SRAM).lib SRAM_LEF=$(REPORT_SRAM).lef \
	  $(LAYOUT_RUN) flow/test_tree_report.tcl > $(REPORT_DIR)/reset_trees.log 2>&1 \
	  || (tail -20 $(REPORT_DIR)/reset_trees.log; exit 1); \
	  mv $(REPORT_DIR)/reset_trees_$$stage.rpt $@

# Every clock trunk net, measured on the final DEF
$(REPORT_DIR)/trunks.rpt: $(REPORT_DIR)/layout.sha scripts/check_trunks.py constraints/grade1.tcl
	python3 scripts/check_trunks.py --def $(REPORT_DEF) --rule constraints/grade1.tcl --lef $(REPORT_LEFS) \
	  --report $@.new > $(REPORT_DIR)/trunks.log 2>&1; status=$$?; tail -1 $(REPORT_DIR)/trunks.log; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(REPORT_DIR)/trunks_failed.rpt; exit 1; fi

# Power by unit and the whole report from sign-off's power table and IR run
$(REPORT_DIR)/unit_power.tsv: $(REPORT_DIR)/layout.sha scripts/unit_map.py $(REPORT_SIGNOFF)/power/instances.tsv
	python3 scripts/unit_map.py --def $(REPORT_DEF) --lef $(REPORT_LEFS) --power $(REPORT_SIGNOFF)/power/instances.tsv \
	  --report $@.new > $(REPORT_DIR)/unit_power.log 2>&1 || (tail -5 $(REPORT_DIR)/unit_power.log; exit 1)
	mv $@.new $@
$(REPORT_DIR)/power.rpt: $(REPORT_DIR)/unit_power.tsv scripts/power_report.py signoff/ofe.limits.toml \
  $(REPORT_SIGNOFF)/report.json $(REPORT_SIGNOFF)/ir/VDD.log $(REPORT_SIGNOFF)/ir/VSS.log
	python3 scripts/power_report.py --def $(REPORT_DEF) --signoff $(REPORT_SIGNOFF) --limits signoff/ofe.limits.toml \
	  --units $< --report $@.new > $(REPORT_DIR)/power.log 2>&1 || (tail -5 $(REPORT_DIR)/power.log; exit 1)
	mv $@.new $@

# Decap by region, against its target, and the leakage that it adds
$(REPORT_DIR)/decap.rpt: $(REPORT_DIR)/layout.sha scripts/decap_report.py flow/settings.tcl
	python3 scripts/decap_report.py --def $(REPORT_DEF) --settings flow/settings.tcl \
	  --liberty-dir $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib --report $@.new > $(REPORT_DIR)/decap.log 2>&1 \
	  || (tail -5 $(REPORT_DIR)/decap.log; exit 1)
	mv $@.new $@

# Spare cell groups, with the table of their centres that the integration notes include
$(REPORT_DIR)/spares.rpt: $(REPORT_DIR)/layout.sha scripts/spare_report.py
	python3 scripts/spare_report.py --def $(REPORT_DEF) --report $@.new --table $(REPORT_DIR)/spare_groups.rst \
	  --source "the final DEF ($$(sed -n 's/^stage //p' $<)) by make reports" > $(REPORT_DIR)/spares.log 2>&1 \
	  || (tail -5 $(REPORT_DIR)/spares.log; exit 1)
	mv $@.new $@
