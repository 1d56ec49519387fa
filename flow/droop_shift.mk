# Supply droop and timing at the drop in scan shift, on the layout and sign-off run that make droop reads
# (DROOP_DEF, DROOP_NETLIST, DROOP_SIGNOFF, DROOP_DIR), with the results in DROOP_DIR/shift, e.g.
# make droop-shift droop-timing-shift DROOP_DEF=build/rev3/final/ofe.def DROOP_NETLIST=build/rev3/final/ofe.v
# DROOP_SIGNOFF=build/signoff/ofe_rev3 DROOP_DIR=build/analysis/rev3

ifndef LAYOUT_RUN
include tools/tools.mk
endif

DROOP_SHIFT_PERIOD_NS ?= 40
DROOP_SHIFT_DIR ?= $(DROOP_DIR)/shift
# The sign-off run's activity is functional. Shift reads only its names, to refuse a layout it does not match.
DROOP_SHIFT_ACTIVITY ?= $(DROOP_SIGNOFF)/activity/activity.tcl
# Both clocks run at the shift period, but their edges may lie apart. Each case is solved with pclk's
# edge together with clk's at the ports and with pclk delayed so that its registers switch with clk's,
# and the report takes the worse at every location.
DROOP_PCLK_EDGES := ports registers

.PHONY: droop-shift droop-timing-shift droop-shift-cases
DROOP_SHIFT_PINS := $(foreach edge,$(DROOP_PCLK_EDGES),$(foreach corner,$(DROOP_CORNERS),\
  $(DROOP_SHIFT_DIR)/$(edge)/currents/pins_$(corner).tsv))
DROOP_SHIFT_SOLVED := $(foreach edge,$(DROOP_PCLK_EDGES),$(foreach corner,$(DROOP_CORNERS),\
  $(DROOP_SHIFT_DIR)/$(edge)/droop_shift_$(corner).npz))

droop-shift: $(DROOP_SHIFT_DIR)/droop.rpt

# Rules of one edge of pclk
# Arrival, transition and power of every cell in shift, with the shift constraints at the corner, then
# the grid model and its transient solution. The SRAMs' clock energy is the timer's own figure in the
# shift run, at the shift clock's rate, so the power table of that run stands for sign-off's.
define droop_shift_rules
$(filter $(DROOP_SHIFT_DIR)/$(1)/%,$(DROOP_SHIFT_PINS)): $(DROOP_SHIFT_DIR)/$(1)/currents/pins_%.tsv: $(DROOP_DEF) \
  $(DROOP_SIGNOFF)/parasitics/%.spef $(DROOP_SHIFT_ACTIVITY) flow/droop_currents.tcl constraints/ofe_shift.sdc
	@mkdir -p $$(dir $$@)
	DROOP_MODE=shift DROOP_PCLK_EDGE=$(1) DROOP_CORNER=$$* DROOP_OUT=$$(dir $$@) DROOP_DEF=$(DROOP_DEF) \
	  DROOP_SPEF=$(DROOP_SIGNOFF)/parasitics/$$*.spef DROOP_ACTIVITY=$(DROOP_SHIFT_ACTIVITY) \
	  DROOP_ACTIVITY_MATCH=$$(dir $$@)activity_match_$$*.tsv DROOP_ACTIVITY_MISSING=0 \
	  DROOP_PERIOD_NS=$(DROOP_SHIFT_PERIOD_NS) SRAM_LIB=$(DROOP_SRAM).lib SRAM_LEF=$(DROOP_SRAM).lef \
	  $(LAYOUT_RUN) flow/droop_currents.tcl > $$(dir $$@)currents_$$*.log 2>&1 \
	  || { grep "^FAIL" $$(dir $$@)currents_$$*.log || tail -20 $$(dir $$@)currents_$$*.log; exit 1; }

$(filter $(DROOP_SHIFT_DIR)/$(1)/%,$(DROOP_SHIFT_SOLVED)): $(DROOP_SHIFT_DIR)/$(1)/droop_shift_%.npz: \
  $(DROOP_SHIFT_DIR)/$(1)/currents/pins_%.tsv $(DROOP_SCRIPTS) $(DROOP_SIGNOFF)/parasitics/%.spef
	taskset -c $(FLOW_CPUS) $(DROOP_MODEL) --def $(DROOP_DEF) --lef $(DROOP_CELL_LEF) $(DROOP_SRAM).lef \
	  --corner $$* --volts $$(if $$(filter ss_%,$$*),1.60,1.95) --case shift --period-ns $(DROOP_SHIFT_PERIOD_NS) \
	  --power $(DROOP_SHIFT_DIR)/$(1)/currents/power_$$*.tsv --sram-power $(DROOP_SHIFT_DIR)/$(1)/currents/power_$$*.tsv \
	  --pins $$< --sram-clocks $(DROOP_SHIFT_DIR)/$(1)/currents/sram_clocks_$$*.tsv \
	  --spef $(DROOP_SIGNOFF)/parasitics/$$*.spef --out $(DROOP_SHIFT_DIR)/$(1) \
	  > $(DROOP_SHIFT_DIR)/$(1)/droop_shift_$$*.log 2>&1 || { tail -20 $(DROOP_SHIFT_DIR)/$(1)/droop_shift_$$*.log; exit 1; }
endef
$(foreach edge,$(DROOP_PCLK_EDGES),$(eval $(call droop_shift_rules,$(edge))))

# Droop by unit and region against the allowance, the drop by instance and a map of each corner, the
# worse of the two edges at every location. Without an allowance table shift is held to the plan's 70 mV.
$(DROOP_SHIFT_DIR)/droop.rpt: $(DROOP_SHIFT_SOLVED) scripts/droop_report.py $(DROOP_ALLOWANCES)
	$(DROOP_PYTHON) scripts/droop_report.py --results $(addprefix $(DROOP_SHIFT_DIR)/,$(DROOP_PCLK_EDGES)) --corners $(DROOP_CORNERS) --cases shift \
	  --label "scan shift at $(DROOP_SHIFT_PERIOD_NS) ns, layout $(DROOP_DEF), sign-off run $(DROOP_SIGNOFF)" \
	  $(if $(DROOP_ALLOWANCES),--allowances $(DROOP_ALLOWANCES)) \
	  --report $@.new --instances $(DROOP_SHIFT_DIR)/droop_instances.tsv --pictures; status=$$?; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(DROOP_SHIFT_DIR)/droop_failed.rpt; exit 1; fi

# Static drop of the shift case, the worse of the two edges, and its instances, for the shift allowances
$(ALLOWANCE_DIR)/static_shift.tsv: $(DROOP_SHIFT_SOLVED) scripts/droop_report.py
	@mkdir -p $(dir $@)
	$(DROOP_PYTHON) scripts/droop_report.py --results $(addprefix $(DROOP_SHIFT_DIR)/,$(DROOP_PCLK_EDGES)) \
	  --corners $(DROOP_CORNERS) --cases shift --static-out $@ --units-out $(dir $@)instances_shift.tsv

# Setup and hold at ss and hold at ff in shift, with the drop table of the shift case, which make droop-shift
# writes even when the droop fails the allowance
droop-timing-shift:
	DROOP_MODE=shift $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) droop-timing \
	  DROOP_TABLE=$(DROOP_SHIFT_DIR)/droop_instances.tsv DROOP_OUT=$(DROOP_SHIFT_DIR) \
	  DROOP_TIMING_CORNERS="ss_100C_1v60 ss_100C_1v60:hold ff_n40C_1v95"

# Bad inputs that the shift currents must refuse, each for the reason beside it
DROOP_SHIFT_CASE_DIR := build/droop_shift_cases
droop-shift-cases: tests/cases/droop_shift_cases.tsv
	@rm -rf $(DROOP_SHIFT_CASE_DIR) && mkdir -p $(DROOP_SHIFT_CASE_DIR)
	@failed=0; count=0; while IFS=$$'\t' read -r name arguments expect; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); log=$(DROOP_SHIFT_CASE_DIR)/$$name.log; \
	  if $(MAKE) --no-print-directory $(DROOP_SHIFT_CASE_DIR)/$$name/ports/currents/pins_ss_100C_1v60.tsv $$arguments \
	    DROOP_SHIFT_DIR=$(DROOP_SHIFT_CASE_DIR)/$$name > $$log 2>&1; then \
	    echo "FAIL $$name: accepted"; failed=$$((failed + 1)); \
	  elif ! grep -q "^FAIL: .*$$expect" $$log; then \
	    echo "FAIL $$name: refused, but not for '$$expect' (log $$log)"; failed=$$((failed + 1)); \
	  else echo "PASS $$name: $$(grep -m1 "^FAIL: .*$$expect" $$log)"; fi; \
	done < tests/cases/droop_shift_cases.tsv; [ $$count -gt 0 ] && [ $$failed -eq 0 ]
