# Supply droop of a routed layout at ss and ff, bound and workload cases, and the droop model's own cases.
# Run once per layout, e.g. make droop DROOP_DEF=build/flow/final/ofe.def DROOP_SIGNOFF=build/signoff/ofe
# DROOP_NETLIST=build/flow/final/ofe.v DROOP_DIR=build/analysis/base. DROOP_BUSY= (empty) runs it with
# every unit at busy factor 1.0, and the report is marked provisional.

ifndef LAYOUT_RUN
include tools/tools.mk
endif

DROOP_DEF ?= build/eco/final/ofe.def
DROOP_NETLIST ?= build/eco/final/ofe.v
DROOP_SIGNOFF ?= build/signoff/ofe_eco
DROOP_DIR ?= build/analysis/eco
DROOP_BUSY ?= build/analysis/busy_cycle.tsv
# Debian's Python, which has SciPy and Matplotlib
DROOP_PYTHON ?= /usr/bin/python3
DROOP_CORNERS := ss_100C_1v60 ff_n40C_1v95
DROOP_SRAM := build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8
DROOP_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
DROOP_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
DROOP_CELL_CAPACITANCE := flow/cell_capacitance.tsv
# The plan's allowance of dynamic droop on top of the static drop at every corner, unless a layout's own
# derivation gives another. DROOP_ALLOWANCES names the table of make droop-allowance instead, which
# gives each mode and corner its own and is made before the report.
DROOP_ALLOWANCE_MV ?= 70
DROOP_ALLOWANCES ?=
# A revision whose SoC feeds the met5 straps at the keep-out's edge too gives --keepout-ends here
DROOP_MODEL_OPTIONS ?=
DROOP_MODEL := $(DROOP_PYTHON) scripts/droop_model.py --tech-lef $(DROOP_TECH_LEF) --settings flow/settings.tcl \
  --cell-capacitance $(DROOP_CELL_CAPACITANCE) $(DROOP_MODEL_OPTIONS)
DROOP_SCRIPTS := scripts/droop_model.py scripts/unit_map.py flow/settings.tcl $(DROOP_CELL_CAPACITANCE)
DROOP_BUSY_OPTION = $(if $(DROOP_BUSY),--busy $(DROOP_BUSY),--provisional)

DROOP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
# The bound case is judged against the allowance and feeds the timing check, the workload's own busiest
# cycle is reported beside it.
DROOP_RUNS := bound workload

.PHONY: droop droop-cases cell-capacitance cell-capacitance-check cell-capacitance-cases
# Static pattern rules, so that a missing input such as the busy-cycle table stops the run instead of
# leaving an older result in place
DROOP_PINS := $(foreach corner,$(DROOP_CORNERS),$(DROOP_DIR)/currents/pins_$(corner).tsv)
DROOP_BOUND := $(foreach corner,$(DROOP_CORNERS),$(DROOP_DIR)/droop_bound_$(corner).npz)
DROOP_WORKLOAD := $(foreach corner,$(DROOP_CORNERS),$(DROOP_DIR)/droop_workload_$(corner).npz)

droop: $(DROOP_DIR)/droop.rpt

# Unit of every cell
$(DROOP_DIR)/units.txt: $(DROOP_DEF) scripts/unit_map.py
	@mkdir -p $(dir $@)
	python3 scripts/unit_map.py --def $(DROOP_DEF) --lef $(DROOP_CELL_LEF) $(DROOP_SRAM).lef --write-units $@.new \
	  > $(DROOP_DIR)/units.log && mv $@.new $@

# Arrival, transition and power of every cell at the corner, on sign-off's parasitics and activity
$(DROOP_PINS): $(DROOP_DIR)/currents/pins_%.tsv: $(DROOP_DEF) $(DROOP_NETLIST) $(DROOP_SIGNOFF)/parasitics/%.spef \
  $(DROOP_SIGNOFF)/activity/activity.tcl $(DROOP_DIR)/units.txt flow/droop_currents.tcl constraints/ofe_func.sdc
	@mkdir -p $(dir $@)
	DROOP_CORNER=$* DROOP_OUT=$(dir $@) DROOP_DEF=$(DROOP_DEF) DROOP_SPEF=$(DROOP_SIGNOFF)/parasitics/$*.spef \
	  DROOP_ACTIVITY=$(DROOP_SIGNOFF)/activity/activity.tcl DROOP_UNITS=$(DROOP_DIR)/units.txt \
	  DROOP_PERIOD_NS=$(DROOP_PERIOD_NS) SRAM_LIB=$(DROOP_SRAM).lib SRAM_LEF=$(DROOP_SRAM).lef \
	  $(LAYOUT_RUN) flow/droop_currents.tcl > $(dir $@)/currents_$*.log 2>&1 \
	  || (tail -20 $(dir $@)/currents_$*.log; exit 1)

# Grid model and transient solution of one case at the corner
# The cells' power is the timer's, sign-off's own table gives the SRAMs' clock energy.
DROOP_INPUTS = $(DROOP_DIR)/currents/pins_%.tsv $(DROOP_SCRIPTS) $(DROOP_SIGNOFF)/power/instances.tsv \
  $(DROOP_SIGNOFF)/parasitics/%.spef $(DROOP_BUSY)
droop_solve = taskset -c $(FLOW_CPUS) $(DROOP_MODEL) --def $(DROOP_DEF) --lef $(DROOP_CELL_LEF) $(DROOP_SRAM).lef \
  --corner $* --volts $(if $(filter ss_%,$*),1.60,1.95) --case $(1) --power $(DROOP_DIR)/currents/power_$*.tsv \
  --sram-power $(DROOP_SIGNOFF)/power/instances.tsv --pins $< --sram-clocks $(DROOP_DIR)/currents/sram_clocks_$*.tsv \
  --spef $(DROOP_SIGNOFF)/parasitics/$*.spef $(DROOP_BUSY_OPTION) --out $(DROOP_DIR) \
  > $(DROOP_DIR)/droop_$(1)_$*.log 2>&1 || (tail -20 $(DROOP_DIR)/droop_$(1)_$*.log; exit 1)

$(DROOP_BOUND): $(DROOP_DIR)/droop_bound_%.npz: $(DROOP_INPUTS)
	$(call droop_solve,bound)

$(DROOP_WORKLOAD): $(DROOP_DIR)/droop_workload_%.npz: $(DROOP_INPUTS)
	$(call droop_solve,workload)

# Droop by unit and region against the allowance, the drop by instance and a map of each case and corner
DROOP_ALLOWANCE_OPTION = $(if $(DROOP_ALLOWANCES),--allowances $(DROOP_ALLOWANCES),--allowance-mv $(DROOP_ALLOWANCE_MV))
$(DROOP_DIR)/droop.rpt: $(DROOP_BOUND) $(DROOP_WORKLOAD) scripts/droop_report.py $(DROOP_ALLOWANCES)
	$(DROOP_PYTHON) scripts/droop_report.py --results $(DROOP_DIR) --corners $(DROOP_CORNERS) --cases $(DROOP_RUNS) \
	  --label "layout $(DROOP_DEF), sign-off run $(DROOP_SIGNOFF)" $(DROOP_ALLOWANCE_OPTION) --report $@.new \
	  --instances $(DROOP_DIR)/droop_instances.tsv --pictures; status=$$?; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(DROOP_DIR)/droop_failed.rpt; exit 1; fi

# Static drop of the bound case and its instances, for the functional allowances
$(ALLOWANCE_DIR)/static_func.tsv: $(DROOP_BOUND) scripts/droop_report.py
	@mkdir -p $(dir $@)
	$(DROOP_PYTHON) scripts/droop_report.py --results $(DROOP_DIR) --corners $(DROOP_CORNERS) --cases bound \
	  --static-out $@ --units-out $(dir $@)instances_func.tsv

# Own cases: the solver against the simulator on a small block, which must pass, and on the same block
# with its met4 straps as pins, whose static drop must be lower; the block with the lanes six times
# busier, which must fail the allowance; and bad inputs, each refused with its own message (expect line
# of the case): a strap without a pin, a met4 pin short of both edges, vias drawn as rectangles with two
# cut layers or without their upper metal, a capacitance table without a placed master and one whose
# decap figures are not the settings'.
DROOP_CASE_DIR := build/droop_cases
DROOP_SMALL = $(DROOP_MODEL) --lef $(DROOP_CELL_LEF) --corner ss_100C_1v60 --volts 1.60 \
  --power $(DROOP_CASE_DIR)/droop_small_power.tsv --sram-power $(DROOP_CASE_DIR)/droop_small_power.tsv \
  --pins $(DROOP_CASE_DIR)/droop_small_pins.tsv --sram-clocks $(DROOP_CASE_DIR)/droop_small_sram_clocks.tsv \
  --spef $(DROOP_CASE_DIR)/droop_small.spef
DROOP_REFUSED := droop_unfed_strap:droop_small.def:def droop_met4_pin_short:droop_small_met4_pins.def:def \
  droop_via_two_cuts:droop_small.def:def droop_via_no_top:droop_small.def:def \
  droop_capacitance_missing:droop_small.def:table droop_capacitance_decap:droop_small.def:table
DROOP_STATIC = $$(sed -n 's/^static drop, worst location: \([0-9.]*\) mV.*/\1/p' $(1))
droop-cases: tests/cases/droop_small.py tests/cases/droop_overload.tsv $(foreach case,$(DROOP_REFUSED), \
  tests/cases/$(firstword $(subst :, ,$(case))).awk) $(DROOP_SCRIPTS) scripts/droop_report.py
	@rm -rf $(DROOP_CASE_DIR) && mkdir -p $(DROOP_CASE_DIR)
	$(DROOP_PYTHON) tests/cases/droop_small.py --out $(DROOP_CASE_DIR)
	$(DROOP_SMALL) --def $(DROOP_CASE_DIR)/droop_small.def --case bound --busy $(DROOP_CASE_DIR)/droop_small_busy.tsv \
	  --spice $(DROOP_CASE_DIR)/droop_small.sp --out $(DROOP_CASE_DIR)/small
	$(DROOP_PYTHON) scripts/droop_report.py --results $(DROOP_CASE_DIR)/small --corners ss_100C_1v60 --cases bound \
	  --label "droop_small case" --report $(DROOP_CASE_DIR)/small/droop.rpt
	$(DROOP_SMALL) --def $(DROOP_CASE_DIR)/droop_small_met4_pins.def --case bound \
	  --busy $(DROOP_CASE_DIR)/droop_small_busy.tsv --spice $(DROOP_CASE_DIR)/droop_small_met4_pins.sp \
	  --out $(DROOP_CASE_DIR)/met4_pins
	@grep -q "strap ends through .* 6 north, 6 south" $(DROOP_CASE_DIR)/met4_pins/model_bound_ss_100C_1v60.log \
	  || (echo "FAIL the met4 pins were not fed at both ends"; exit 1)
	@plain=$(call DROOP_STATIC,$(DROOP_CASE_DIR)/small/model_bound_ss_100C_1v60.log); \
	  pinned=$(call DROOP_STATIC,$(DROOP_CASE_DIR)/met4_pins/model_bound_ss_100C_1v60.log); \
	  echo "static drop of the small block: $$plain mV, with its met4 straps as pins $$pinned mV"; \
	  awk -v plain="$$plain" -v pinned="$$pinned" 'BEGIN { exit !(plain != "" && pinned != "" && pinned < plain) }' \
	  || (echo "FAIL the met4 pins did not lower the static drop"; exit 1)
	$(DROOP_SMALL) --def $(DROOP_CASE_DIR)/droop_small.def --case workload --busy tests/cases/droop_overload.tsv \
	  --out $(DROOP_CASE_DIR)/overload
	@if $(DROOP_PYTHON) scripts/droop_report.py --results $(DROOP_CASE_DIR)/overload --corners ss_100C_1v60 \
	  --cases workload --label "droop_overload case" --report $(DROOP_CASE_DIR)/overload/droop.rpt \
	  > $(DROOP_CASE_DIR)/overload.log; then echo "FAIL the overload case passed the droop check"; exit 1; fi
	@grep -q "^FAIL ss_100C_1v60 lanes " $(DROOP_CASE_DIR)/overload/droop.rpt \
	  || (echo "FAIL the overload case failed for another reason"; cat $(DROOP_CASE_DIR)/overload.log; exit 1)
	@failed=0; for case in $(DROOP_REFUSED); do \
	  name=$${case%%:*}; layout=$$(echo $$case | cut -d: -f2); edits=$${case##*:}; \
	  expect=$$(sed -n '1s/^# expect: //p' tests/cases/$$name.awk); \
	  def=$(DROOP_CASE_DIR)/$$layout; table=$(DROOP_CELL_CAPACITANCE); \
	  if [ $$edits = def ]; then def=$(DROOP_CASE_DIR)/$$name.def; awk -f tests/cases/$$name.awk $(DROOP_CASE_DIR)/$$layout > $$def; \
	  else table=$(DROOP_CASE_DIR)/$$name.tsv; awk -f tests/cases/$$name.awk $(DROOP_CELL_CAPACITANCE) > $$table; fi; \
	  if $(DROOP_SMALL) --def $$def --cell-capacitance $$table --case bound --busy $(DROOP_CASE_DIR)/droop_small_busy.tsv \
	    --out $(DROOP_CASE_DIR)/$$name > $(DROOP_CASE_DIR)/$$name.log 2>&1; then \
	    echo "FAIL $$name: solved"; failed=$$((failed + 1)); \
	  elif [ -z "$$expect" ] || ! grep -qF "$$expect" $(DROOP_CASE_DIR)/$$name.log; then \
	    echo "FAIL $$name: refused, but not for '$$expect'"; cat $(DROOP_CASE_DIR)/$$name.log; failed=$$((failed + 1)); \
	  else echo "PASS $$name: $$(grep -m1 '^error' $(DROOP_CASE_DIR)/$$name.log)"; fi; \
	done; [ $$failed -eq 0 ]
	@echo "droop cases: the solver matches the simulator with and without met4 pins, which lower the static drop," \
	  "the small block passes, the overload fails on the lanes, the bad inputs are refused"

# Supply capacitance of every cell of the library in its held states at both droop corners, made again
# into build/ and held to the committed table (733 s on three CPUs, so outside CI)
CELL_CAPACITANCE_DIR := build/cell_capacitance
CELL_CAPACITANCE_CPUS ?= $(SIM_CPUS)
CELL_CAPACITANCE_RUN = $(DROOP_PYTHON) scripts/cell_capacitance.py --cpus $(CELL_CAPACITANCE_CPUS)
cell-capacitance: scripts/cell_capacitance.py
	@rm -rf $(CELL_CAPACITANCE_DIR)/decks && mkdir -p $(CELL_CAPACITANCE_DIR)
	$(CELL_CAPACITANCE_RUN) --out $(CELL_CAPACITANCE_DIR)/cell_capacitance.tsv --work $(CELL_CAPACITANCE_DIR)/decks

cell-capacitance-check: cell-capacitance
	@diff $(DROOP_CELL_CAPACITANCE) $(CELL_CAPACITANCE_DIR)/cell_capacitance.tsv \
	  && echo "PASS $(DROOP_CELL_CAPACITANCE) is the generator's table" \
	  || (echo "FAIL $(DROOP_CELL_CAPACITANCE) differs from the table made again"; exit 1)

# The generator's own case: a flop whose Liberty gives Q from the other stored value, which the check
# of the held states must refuse
cell-capacitance-cases: scripts/cell_capacitance.py tests/cases/cell_capacitance_swapped.sed
	@rm -rf $(CELL_CAPACITANCE_DIR)/cases && mkdir -p $(CELL_CAPACITANCE_DIR)/cases
	@sed -f tests/cases/cell_capacitance_swapped.sed \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  > $(CELL_CAPACITANCE_DIR)/cases/swapped.lib
	@if $(CELL_CAPACITANCE_RUN) --cells '__dfxtp_1$$' --liberty $(CELL_CAPACITANCE_DIR)/cases/swapped.lib \
	  --out $(CELL_CAPACITANCE_DIR)/cases/swapped.tsv --work $(CELL_CAPACITANCE_DIR)/cases/decks \
	  > $(CELL_CAPACITANCE_DIR)/cases/swapped.log 2>&1; then echo "FAIL the swapped flop was accepted"; exit 1; fi
	@grep -q "^error: sky130_fd_sc_hd__dfxtp_1 .*: output Q at .* expected" $(CELL_CAPACITANCE_DIR)/cases/swapped.log \
	  && echo "PASS cell capacitance case: $$(grep -m1 '^error' $(CELL_CAPACITANCE_DIR)/cases/swapped.log)" \
	  || (echo "FAIL the swapped flop failed for another reason"; cat $(CELL_CAPACITANCE_DIR)/cases/swapped.log; exit 1)
