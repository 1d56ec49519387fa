# Supply droop and timing at the drop of a placed stage, before routing, to judge a floorplan, grid or
# decap plan on its clock-tree database. For example
# make droop-placed PLACED_STAGE=build/flow/stages/8_cts.odb PLACED_DIR=build/analysis/placed
# The stage is read as it is and never rebuilt here.

ifndef LAYOUT_RUN
include tools/tools.mk
endif
ifndef stamp_replace
include flow/stamps.mk
endif

PLACED_STAGE ?=
PLACED_DIR ?= build/analysis/placed
# A revision's settings over the flow's own for the decap of the copy. They are given to that step
# alone, because the busy table that the droop reads follows release 1.1's flow, which must not see them.
PLACED_SETTINGS ?=
# Sign-off run whose activity and SRAM power stand in for the placed netlist's own
PLACED_SIGNOFF ?= build/signoff/ofe_rev3
PLACED_BUSY ?= build/analysis/busy_cycle.tsv
# Share of the placed netlist's pins that may lack an activity entry
PLACED_ACTIVITY_MISSING ?= 0.05
PLACED_CORNERS := ss_100C_1v60 ff_n40C_1v95
PLACED_SCRIPTS := flow/droop_placed.tcl flow/decap.tcl flow/common.tcl flow/settings.tcl $(PLACED_SETTINGS) tools/layout_hooks.tcl \
  constraints/ofe_func.sdc constraints/ofe_shift.sdc constraints/grade1.tcl constraints/ports.tcl

.PHONY: droop-placed droop-placed-cases droop-placed-force

# Checksums of the stage, the activity, power and busy tables and the scripts, written again only when
# they change. The stage is not a prerequisite, so that no other rule remakes it, and a change of the
# sign-off run or busy table alone makes the whole trial again.
PLACED_TABLES = $(PLACED_SIGNOFF)/activity/activity.tcl $(PLACED_SIGNOFF)/power/instances.tsv $(PLACED_BUSY)
$(PLACED_DIR)/stage.sha: droop-placed-force
	@test -n "$(PLACED_STAGE)" || { echo "FAIL: give PLACED_STAGE, a stage database after the clock tree"; exit 1; }
	@for file in $(PLACED_STAGE) $(PLACED_TABLES); do test -f $$file || { echo "FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(dir $@)
	@$(stamp_lock); $(stamp_new); sha256sum $(PLACED_STAGE) $(PLACED_TABLES) $(PLACED_SCRIPTS) > $$new \
	  || { rm -f $$new; exit 1; }; $(stamp_replace)

# Copy with decap and fill: DEF, netlist and the estimated parasitics of each corner
$(PLACED_DIR)/ofe.def: $(PLACED_DIR)/stage.sha $(SRAM_VIEW) $(SRAM_ABSTRACT)
	@rm -f $@
	FLOW_SETTINGS=$(PLACED_SETTINGS) PLACED_STAGE=$(PLACED_STAGE) PLACED_DIR=$(PLACED_DIR) $(LAYOUT_RUN) flow/droop_placed.tcl \
	  > $(PLACED_DIR)/placed.log 2>&1 || { grep "^FAIL" $(PLACED_DIR)/placed.log || tail -20 $(PLACED_DIR)/placed.log; \
	  rm -f $@; exit 1; }
	@cat $(PLACED_DIR)/decap.rpt

# The droop and timing rules read a sign-off run's folder. Here it holds the estimated parasitics beside
# links to the given run's activity and power table. The timing at the drop runs on a drop table written
# after this copy, even when the droop fails its allowance.
PLACED_INPUTS := $(PLACED_DIR)/inputs
droop-placed: $(PLACED_DIR)/ofe.def
	@mkdir -p $(PLACED_INPUTS)/activity $(PLACED_INPUTS)/power
	ln -sfn $(abspath $(PLACED_SIGNOFF))/activity/activity.tcl $(PLACED_INPUTS)/activity/activity.tcl
	ln -sfn $(abspath $(PLACED_SIGNOFF))/power/instances.tsv $(PLACED_INPUTS)/power/instances.tsv
	@status=0; \
	DROOP_ACTIVITY_MATCH=$(PLACED_DIR)/activity_match.tsv DROOP_ACTIVITY_MISSING=$(PLACED_ACTIVITY_MISSING) \
	  $(MAKE) --no-print-directory droop DROOP_DEF=$(PLACED_DIR)/ofe.def DROOP_NETLIST=$(PLACED_DIR)/ofe.v \
	  DROOP_SIGNOFF=$(PLACED_INPUTS) DROOP_DIR=$(PLACED_DIR) DROOP_BUSY=$(PLACED_BUSY) || status=1; \
	grep -h "^activity:" $(PLACED_DIR)/currents/currents_*.log; \
	if [ $(PLACED_DIR)/droop_instances.tsv -nt $(PLACED_DIR)/ofe.def ]; then \
	  $(MAKE) --no-print-directory droop-timing DROOP_NETLIST=$(PLACED_DIR)/ofe.v DROOP_SIGNOFF=$(PLACED_INPUTS) \
	    DROOP_DIR=$(PLACED_DIR) || status=1; \
	else echo "FAIL: no drop table of this copy, so the timing at the drop was not run"; status=1; fi; \
	exit $$status

# Inputs that the trial must refuse: the placement before the clock tree, the clock-tree stage with its
# supply wiring taken out, and activity of another design. The stages are read from PLACED_CASE_STAGES
# and not remade here.
PLACED_CASE_STAGES ?= $(STAGE_DIR)
PLACED_CASE_DIR := build/droop_placed_cases
PLACED_CASE_RUN := $(PLACED_CASE_DIR)/foreign_run
droop-placed-cases: tests/cases/droop_placed_no_grid.tcl tests/cases/droop_placed_foreign_activity.tcl
	@for stage in 7_detail 8_cts; do test -f $(PLACED_CASE_STAGES)/$$stage.odb \
	  || { echo "FAIL: no $$stage.odb in $(PLACED_CASE_STAGES)"; exit 1; }; done
	@rm -rf $(PLACED_CASE_DIR) && mkdir -p $(PLACED_CASE_DIR)/no_grid $(PLACED_CASE_RUN)/activity $(PLACED_CASE_RUN)/power
	CASE_STAGE=$(PLACED_CASE_STAGES)/8_cts.odb CASE_OUT=$(PLACED_CASE_DIR)/no_grid/8_cts.odb \
	  $(LAYOUT_RUN) tests/cases/droop_placed_no_grid.tcl > $(PLACED_CASE_DIR)/no_grid.log 2>&1 \
	  || { tail -20 $(PLACED_CASE_DIR)/no_grid.log; exit 1; }
	cp $(PLACED_CASE_STAGES)/units.txt $(PLACED_CASE_DIR)/no_grid/
	cp tests/cases/droop_placed_foreign_activity.tcl $(PLACED_CASE_RUN)/activity/activity.tcl
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(PLACED_CASE_RUN)/power/instances.tsv
	@failed=0; for entry in \
	  "before_tree:ofe.def:$(PLACED_CASE_STAGES)/7_detail.odb:is before the clock tree" \
	  "no_grid:ofe.def:$(PLACED_CASE_DIR)/no_grid/8_cts.odb:has no power grid" \
	  "foreign:droop-placed:$(PLACED_CASE_STAGES)/8_cts.odb:is not of this design"; do \
	  IFS=: read -r name target stage expect <<< "$$entry"; log=$(PLACED_CASE_DIR)/$$name.log; \
	  if [ $$target = ofe.def ]; then target=$(PLACED_CASE_DIR)/$$name/ofe.def; fi; \
	  if $(MAKE) --no-print-directory $$target PLACED_STAGE=$$stage PLACED_SIGNOFF=$(PLACED_CASE_RUN) PLACED_BUSY= \
	    PLACED_DIR=$(PLACED_CASE_DIR)/$$name > $$log 2>&1; then \
	    echo "FAIL $$name: accepted"; failed=$$((failed + 1)); \
	  elif ! grep -q "^FAIL: .*$$expect" $$log; then \
	    echo "FAIL $$name: refused, but not for '$$expect' (log $$log)"; failed=$$((failed + 1)); \
	  else echo "PASS $$name: $$(grep -m1 "^FAIL: .*$$expect" $$log)"; fi; \
	done; [ $$failed -eq 0 ]
