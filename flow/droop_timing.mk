# Busiest clk cycle of the workload, and timing of the final layout with the supply droop

ifndef LAYOUT_RUN
include tools/tools.mk
endif

ANALYSIS_DIR ?= build/analysis

.PHONY: busy-cycle busy-cycle-cases droop-timing droop-timing-allowance droop-timing-cases

# Busy cycle
# Register names come from the release 1.1 netlist, where synthesis keeps every register bit of the RTL
# under its own name. The workload runs on the RTL, which is the same in the lanes and window for both
# releases, and sign-off's activity run gives the span and the rates that the table is held to.
BUSY_NETLIST ?= build/flow/final/ofe.v
BUSY_SIGNOFF ?= build/signoff/ofe_eco
BUSY_DIR := $(ANALYSIS_DIR)/busy
# Builds a simulation binary from Verilator's options
VERILATE_RUN ?= taskset -c $(SIM_CPUS) verilator
BUSY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BUSY_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(ANALYSIS_DIR)/busy_cycle.tsv: scripts/busy_cycle.py scripts/unit_map.py $(BUSY_NETLIST) rtl/files.f \
  $(shell cat rtl/files.f) $(BUSY_BENCH) $(wildcard tb/models/*.v) $(BUSY_SIGNOFF)/activity/activity.tcl
	@mkdir -p $(BUSY_DIR)
	python3 scripts/busy_cycle.py probe --netlist $(BUSY_NETLIST) --out $(BUSY_DIR)/busy_probe.sv
	$(VERILATE_RUN) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -O2 --Mdir $(BUSY_DIR)/obj --top-module tb_ofe -o bench \
	  tb/models/*.v -f rtl/files.f $(BUSY_BENCH) $(BUSY_DIR)/busy_probe.sv > $(BUSY_DIR)/build.log 2>&1 \
	  || (tail -20 $(BUSY_DIR)/build.log; exit 1)
	rm -f $(BUSY_DIR)/trace.txt
	taskset -c $(SIM_CPUS) $(BUSY_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(BUSY_PERIOD) \
	  +busy_trace=$(BUSY_DIR)/trace.txt > $(BUSY_DIR)/workload.log 2>&1 || (tail -20 $(BUSY_DIR)/workload.log; exit 1)
	@grep -qx "BENCH PASS" $(BUSY_DIR)/workload.log || (echo "FAIL: the workload did not pass"; exit 1)
	python3 scripts/busy_cycle.py table --trace $(BUSY_DIR)/trace.txt --log $(BUSY_DIR)/workload.log \
	  --netlist $(BUSY_NETLIST) --signoff $(BUSY_SIGNOFF) --out $@

busy-cycle: $(ANALYSIS_DIR)/busy_cycle.tsv

# Traces that the table must refuse, each made from the real one and failing for the reason on its first line
BUSY_CASES := $(wildcard tests/cases/busy_*.awk)
busy-cycle-cases: $(ANALYSIS_DIR)/busy_cycle.tsv
	@mkdir -p $(BUSY_DIR)/cases
	@failed=0; for case in $(BUSY_CASES); do \
	  name=$$(basename $$case .awk); log=$(BUSY_DIR)/cases/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  awk -f $$case $(BUSY_DIR)/trace.txt > $(BUSY_DIR)/cases/$$name.txt; \
	  if python3 scripts/busy_cycle.py table --trace $(BUSY_DIR)/cases/$$name.txt --log $(BUSY_DIR)/workload.log \
	    --netlist $(BUSY_NETLIST) --signoff $(BUSY_SIGNOFF) --out $(BUSY_DIR)/cases/$$name.tsv > $$log 2>&1; then \
	    echo "FAIL $$name: accepted"; failed=$$((failed + 1)); \
	  elif [ -z "$$expect" ] || ! grep -qF "$$expect" $$log; then \
	    echo "FAIL $$name: refused, but not for '$$expect' (log $$log)"; failed=$$((failed + 1)); \
	  else echo "PASS $$name: $$(grep -m1 '^FAIL' $$log)"; fi; \
	done; [ $$failed -eq 0 ]

# Droop timing
# The defaults time revision 2. For release 1.1 give its netlist and sign-off folder.
DROOP_DIR ?= $(ANALYSIS_DIR)/eco
DROOP_NETLIST ?= build/eco/final/ofe.v
DROOP_SIGNOFF ?= build/signoff/ofe_eco
DROOP_TABLE ?= $(DROOP_DIR)/droop_instances.tsv
DROOP_OUT ?= $(DROOP_DIR)
DROOP_VIEWS ?= build/flow/views
DROOP_SRAM := $(DROOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8
DROOP_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd_

# Supply step between each corner's two Liberty files. The delay model interpolates between them and
# extrapolates beyond, so a drop above the step is outside what it covers.
DROOP_STEP_SS_MV := 200
DROOP_STEP_FF_MV := 300
# Each entry is a corner, timed for setup at ss and hold at ff, or CORNER:CHECK for the other check
DROOP_TIMING_CORNERS ?= ss_100C_1v60 ff_n40C_1v95

droop-timing:
	@mkdir -p $(DROOP_OUT)
	python3 scripts/droop_timing.py --table $(DROOP_TABLE) --netlist $(DROOP_NETLIST) \
	  --ss $(DROOP_LIBS)_ss_100C_1v60.lib $(DROOP_LIBS)_ss_100C_1v40.lib --ss-step $(DROOP_STEP_SS_MV) \
	  --ff $(DROOP_LIBS)_ff_n40C_1v95.lib $(DROOP_LIBS)_ff_n40C_1v65.lib --ff-step $(DROOP_STEP_FF_MV) \
	  --out $(DROOP_OUT)/droop_factors.tsv --ratios $(DROOP_OUT)/droop_ratios.tsv
	@failed=0; for entry in $(DROOP_TIMING_CORNERS); do \
	  corner=$${entry%%:*}; check=$$(echo $$entry | sed -n 's/^[^:]*://p'); tag=$${corner%%_*}$${check:+_$$check}; \
	  DROOP_CHECK=$$check DROOP_CORNER=$$corner DROOP_NETLIST=$(DROOP_NETLIST) DROOP_SPEF=$(DROOP_SIGNOFF)/parasitics/$$corner.spef \
	    DROOP_FACTORS=$(DROOP_OUT)/droop_factors.tsv DROOP_REPORT=$(DROOP_OUT)/droop_timing_$$tag.rpt \
	    SRAM_LIB=$(DROOP_SRAM).lib SRAM_LEF=$(DROOP_SRAM).lef \
	    $(LAYOUT_RUN) flow/droop_timing.tcl > $(DROOP_OUT)/droop_timing_$$tag.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL:|$$corner )" $(DROOP_OUT)/droop_timing_$$tag.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^$$corner " $(DROOP_OUT)/droop_timing_$$tag.log; then \
	    echo "FAIL: droop timing at $$corner (exit $$status, log $(DROOP_OUT)/droop_timing_$$tag.log)"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

# The plan's droop allowance as the drop of every cell of the given units, for use before the drop table exists.
# Add clock_tree to the units to see the clock buffers' share, which is all that moves hold.
DROOP_ALLOWANCE_MV ?= 70
DROOP_ALLOWANCE_UNITS ?= lanes window
DROOP_DEF ?= $(dir $(DROOP_NETLIST))ofe.def
DROOP_TEST_DIR ?= $(ANALYSIS_DIR)/droop_allowance
droop-timing-allowance:
	@mkdir -p $(DROOP_TEST_DIR)
	python3 scripts/unit_map.py --def $(DROOP_DEF) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(DROOP_SRAM).lef --write-units $(DROOP_TEST_DIR)/units.txt > $(DROOP_TEST_DIR)/units.log
	awk -v mv=$(DROOP_ALLOWANCE_MV) -v units="$(DROOP_ALLOWANCE_UNITS)" \
	  'BEGIN { OFS = "\t"; print "instance", "unit", "drop_ss_mv", "drop_ff_mv"; split(units, list, " "); \
	    for (i in list) wanted[list[i]] = 1 } \
	  $$2 in wanted { print $$1, $$2, mv, mv }' $(DROOP_TEST_DIR)/units.txt \
	  > $(DROOP_TEST_DIR)/droop_instances.tsv
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) droop-timing \
	  DROOP_TABLE=$(DROOP_TEST_DIR)/droop_instances.tsv DROOP_OUT=$(DROOP_TEST_DIR)

# Droop tables that must fail, each for the reason listed beside it, and a sign-off folder without parasitics
DROOP_CASES := $(wildcard tests/cases/droop_timing_*.tsv)
droop-timing-cases:
	@mkdir -p $(ANALYSIS_DIR)/droop_cases
	@failed=0; for case in $(DROOP_CASES) missing_parasitics; do \
	  name=$$(basename "$$case" .tsv); log="$(ANALYSIS_DIR)/droop_cases/$$name.log"; \
	  expect=$$(awk -F '\t' -v name="$$name" '$$1 == name { print $$2 }' tests/cases/droop_timing_expected.txt); \
	  if [ -f "$$case" ]; then arguments="DROOP_TABLE=$$case"; \
	  else arguments="DROOP_TABLE=tests/cases/droop_timing_overload.tsv DROOP_SIGNOFF=tests/cases"; fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) droop-timing $$arguments \
	    DROOP_OUT="$(ANALYSIS_DIR)/droop_cases/$$name" > "$$log" 2>&1; then \
	    echo "FAIL $$name: accepted"; failed=$$((failed + 1)); \
	  elif [ -z "$$expect" ] || ! grep -q "FAIL.*$$expect" "$$log"; then \
	    echo "FAIL $$name: refused, but not for '$$expect' (log $$log)"; failed=$$((failed + 1)); \
	  else echo "PASS $$name: $$(grep -m1 "FAIL.*$$expect" "$$log")"; fi; \
	done; [ $$failed -eq 0 ]

# Droop allowances of a layout, by the plan's derivation (Decoupling capacitance), one for each mode and
# corner from the check that the drop endangers there: setup at ss, hold at ff, and in scan shift hold at
# ss as well. The timing at the drop
# runs with one drop on every instance, for each drop of the list in turn up to the first that leaves
# a negative slack, and the zero of the worst slack is interpolated. The allowance is the total drop at
# the zero less the static drop of the mode's judged case, the worst rail to rail of its droop report.
# A case is mode:corner:check, and its results go to DROOP_DIR/allowance/MODE_CORNER_CHECK.
ALLOWANCE_CASES ?= func:ss_100C_1v60:setup func:ff_n40C_1v95:hold shift:ss_100C_1v60:setup shift:ss_100C_1v60:hold \
  shift:ff_n40C_1v95:hold
ALLOWANCE_DROPS ?= $(shell seq 20 20 300)
ALLOWANCE_DIR = $(DROOP_DIR)/allowance
allowance_field = $(word $(2),$(subst :, ,$(1)))
allowance_name = $(call allowance_field,$(1),1)_$(firstword $(subst _, ,$(call allowance_field,$(1),2)))_$(call allowance_field,$(1),3)
ALLOWANCE_NAMES := $(foreach case,$(ALLOWANCE_CASES),$(call allowance_name,$(case)))
ALLOWANCE_COLUMNS := case corner check total_mv static_mv allowance_mv limit

.PHONY: droop-allowance droop-allowance-cases
droop-allowance: $(ALLOWANCE_DIR)/allowances.tsv
	@cat $<

$(ALLOWANCE_DIR)/allowances.tsv: $(foreach name,$(ALLOWANCE_NAMES),$(ALLOWANCE_DIR)/$(name)/allowance.tsv)
	@printf '# make droop-allowance, from the timing at one drop on every instance in %s\n' $(ALLOWANCE_DIR) > $@.new
	@printf '%s\t' $(ALLOWANCE_COLUMNS) | sed 's/\t$$/\n/' >> $@.new
	@cat $^ >> $@.new && mv $@.new $@

# One case
# A drop above the corner's supply step would rest on the delay model's extrapolation, so it is not
# tried, and a slack still positive at the step gives the step as a lower bound instead of a zero.
# The timing run fails on a negative slack, so its log, not its exit status, is read.
allowance_step = $(if $(filter ss_%,$(ALLOWANCE_CORNER)),$(DROOP_STEP_SS_MV),$(DROOP_STEP_FF_MV))
define allowance_recipe
@rm -rf $(@D) && mkdir -p $(@D)
@printf 'drop_mv\tslack_ns\n' > $(@D)/slack.tsv; : > $(@D)/beyond.txt; \
for drop in $(ALLOWANCE_DROPS); do \
  if awk -v drop=$$drop -v step=$(allowance_step) 'BEGIN { exit !(drop > step) }'; then \
    printf ' %s' $$drop >> $(@D)/beyond.txt; continue; fi; \
  awk -v drop=$$drop 'BEGIN { FS = OFS = "\t"; print "instance", "unit", "drop_ss_mv", "drop_ff_mv" } \
    NR > 1 { print $$1, $$2, drop, drop }' $(ALLOWANCE_DIR)/instances_$(ALLOWANCE_MODE).tsv > $(@D)/uniform_$$drop.tsv; \
  DROOP_MODE=$(ALLOWANCE_MODE) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) droop-timing \
    DROOP_TIMING_CORNERS=$(ALLOWANCE_CORNER):$(ALLOWANCE_CHECK) DROOP_TABLE=$(@D)/uniform_$$drop.tsv DROOP_OUT=$(@D)/$$drop \
    > $(@D)/timing_$$drop.log 2>&1; \
  slacks=$$(sed -n 's/^$(ALLOWANCE_CORNER) $(ALLOWANCE_CHECK) design: slack \(-*[0-9.]*\) ns before the drop, \(-*[0-9.]*\) ns after$$/\1 \2/p' \
    $(@D)/timing_$$drop.log); \
  test -n "$$slacks" || { echo "FAIL: no $(ALLOWANCE_CHECK) slack at $(ALLOWANCE_CORNER) in $(@D)/timing_$$drop.log"; exit 1; }; \
  set -- $$slacks; \
  test $$(wc -l < $(@D)/slack.tsv) -gt 1 || printf '0\t%s\n' $$1 >> $(@D)/slack.tsv; \
  printf '%s\t%s\n' $$drop $$2 >> $(@D)/slack.tsv; \
  case $$2 in -*) break;; esac; \
done
@static=$$(awk -F '\t' -v corner=$(ALLOWANCE_CORNER) '$$2 == corner { print $$3 }' \
  $(ALLOWANCE_DIR)/static_$(ALLOWANCE_MODE).tsv); \
test -n "$$static" || { echo "FAIL: no static drop at $(ALLOWANCE_CORNER) in $(ALLOWANCE_DIR)/static_$(ALLOWANCE_MODE).tsv"; exit 1; }; \
awk -v mode=$(ALLOWANCE_MODE) -v corner=$(ALLOWANCE_CORNER) -v check=$(ALLOWANCE_CHECK) -v step=$(allowance_step) \
  -v layout="netlist $(DROOP_NETLIST), parasitics $(DROOP_SIGNOFF)/parasitics/$(ALLOWANCE_CORNER).spef" \
  -v static=$$static -v beyond="$$(sed 's/^ //' $(@D)/beyond.txt)" -v row=$(@D)/allowance.tsv.new \
  'BEGIN { FS = "\t"; OFS = "\t" } \
  NR > 1 { count++; drops[count] = $$1; slacks[count] = $$2 } \
  END { \
    printf "Droop allowance of the %s mode at %s from its %s check, by make droop-allowance\n", mode, corner, check; \
    printf "%s, one drop on every instance, the timing at each drop in its own folder\n", layout; \
    for (i = 1; i <= count; i++) printf "drop %s mV: worst %s slack %s ns\n", drops[i], check, slacks[i]; \
    if (beyond != "") printf "not tried, above the %s mV that the delay model covers at this corner: %s mV\n", step, beyond; \
    if (count == 0) { print "FAIL: no drop was timed"; exit 1 } \
    if (slacks[1] < 0) { printf "FAIL: negative %s slack before any drop\n", check; exit 1 } \
    for (i = 2; i <= count; i++) if (drops[i] + 0 <= drops[i - 1] + 0) { \
      printf "FAIL: the drops must rise, %s mV follows %s mV\n", drops[i], drops[i - 1]; exit 1 } \
    for (i = 2; i <= count && zero == ""; i++) if (slacks[i] < 0) \
      zero = drops[i - 1] + slacks[i - 1] * (drops[i] - drops[i - 1]) / (slacks[i - 1] - slacks[i]); \
    if (zero != "") { limit = "zero"; total = zero; \
      printf "the worst %s slack reaches zero at %.1f mV of total drop\n", check, total } \
    else if (count > 1 && drops[count] + 0 == step + 0) { limit = "range"; total = step; \
      printf "the worst %s slack stays positive up to %s mV of total drop, the end of the delay model at %s, " \
        "and no zero is extrapolated beyond it\n", check, step, corner } \
    else { printf "FAIL: the slack does not cross zero within the drops tried, which stop at %s mV, short of " \
        "the %s mV that the delay model covers at %s\n", drops[count], step, corner; exit 1 } \
    total = sprintf("%.2f", total); allowance = sprintf("%.2f", total - static); \
    printf "static drop of the %s case at %s: %s mV\n", (mode == "func" ? "bound" : "shift"), corner, static; \
    printf "allowance: %s%.1f mV of droop on top of the static drop, from %s at %s in the %s mode\n", \
      (limit == "range" ? "at least " : ""), allowance, check, corner, mode; \
    print mode, corner, check, total, static, allowance, limit > row }' \
  $(@D)/slack.tsv > $(@D)/allowance.rpt; status=$$?; cat $(@D)/allowance.rpt; \
  test $$status -eq 0 && mv $(@D)/allowance.tsv.new $@
endef

define allowance_rule
$(ALLOWANCE_DIR)/$(call allowance_name,$(1))/allowance.tsv: ALLOWANCE_MODE := $(call allowance_field,$(1),1)
$(ALLOWANCE_DIR)/$(call allowance_name,$(1))/allowance.tsv: ALLOWANCE_CORNER := $(call allowance_field,$(1),2)
$(ALLOWANCE_DIR)/$(call allowance_name,$(1))/allowance.tsv: ALLOWANCE_CHECK := $(call allowance_field,$(1),3)
$(ALLOWANCE_DIR)/$(call allowance_name,$(1))/allowance.tsv: $(ALLOWANCE_DIR)/static_$(call allowance_field,$(1),1).tsv \
  flow/droop_timing.tcl scripts/droop_timing.py constraints/ofe_$(call allowance_field,$(1),1).sdc
	$$(allowance_recipe)
endef
$(foreach case,$(ALLOWANCE_CASES),$(eval $(call allowance_rule,$(case))))

# Allowances and allowance tables that must be refused, each for the reason in its line of the case
# table: made on the current revision's layout and solutions, whose static drops and instances are
# taken once and held old, so that no solve runs. The table names the solutions' folder $RESULTS.
ALLOWANCE_CASE_DIR := build/analysis/cases/allowance
ALLOWANCE_CASE_RESULTS ?= build/analysis/rev5
ALLOWANCE_CASE_NETLIST ?= build/rev5/final/ofe.v
ALLOWANCE_CASE_SIGNOFF ?= build/signoff/ofe_rev5
ALLOWANCE_CASE_SOLVED := $(ALLOWANCE_CASE_RESULTS)/droop_bound_ss_100C_1v60.npz \
  $(ALLOWANCE_CASE_RESULTS)/droop_bound_ff_n40C_1v95.npz $(foreach edge,ports registers,$(foreach corner,ss_100C_1v60 \
  ff_n40C_1v95,$(ALLOWANCE_CASE_RESULTS)/shift/$(edge)/droop_shift_$(corner).npz))
droop-allowance-cases: tests/cases/droop_allowance_cases.tsv scripts/droop_report.py
	@for file in $(ALLOWANCE_CASE_SOLVED); do test -f $$file || { echo "FAIL: no solution $$file"; exit 1; }; done
	@rm -rf $(ALLOWANCE_CASE_DIR) && mkdir -p $(ALLOWANCE_CASE_DIR)/static
	$(DROOP_PYTHON) scripts/droop_report.py --results $(ALLOWANCE_CASE_RESULTS) --corners $(DROOP_CORNERS) --cases bound \
	  --static-out $(ALLOWANCE_CASE_DIR)/static/static_func.tsv --units-out $(ALLOWANCE_CASE_DIR)/static/instances_func.tsv
	$(DROOP_PYTHON) scripts/droop_report.py --results $(ALLOWANCE_CASE_RESULTS)/shift/ports $(ALLOWANCE_CASE_RESULTS)/shift/registers \
	  --corners $(DROOP_CORNERS) --cases shift --static-out $(ALLOWANCE_CASE_DIR)/static/static_shift.tsv \
	  --units-out $(ALLOWANCE_CASE_DIR)/static/instances_shift.tsv
	@RESULTS=$(ALLOWANCE_CASE_RESULTS); failed=0; count=0; while IFS=$$'\t' read -r name kind arguments expect; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); folder=$(ALLOWANCE_CASE_DIR)/$$name; log=$$folder.log; \
	  if [ "$$kind" = allowance ]; then \
	    mkdir -p $$folder/allowance && cp $(ALLOWANCE_CASE_DIR)/static/* $$folder/allowance/; \
	    command="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) droop-allowance DROOP_DIR=$$folder \
	      DROOP_NETLIST=$(ALLOWANCE_CASE_NETLIST) DROOP_SIGNOFF=$(ALLOWANCE_CASE_SIGNOFF) \
	      -o $$folder/allowance/static_func.tsv -o $$folder/allowance/static_shift.tsv $$arguments"; \
	  else command="$(DROOP_PYTHON) scripts/droop_report.py --label $$name --report $$folder.rpt $$arguments"; fi; \
	  if eval "$$command" > $$log 2>&1; then \
	    echo "FAIL $$name: accepted"; failed=$$((failed + 1)); \
	  elif [ -z "$$expect" ] || ! grep -q "^\(FAIL\|error\): .*$$expect" $$log; then \
	    echo "FAIL $$name: refused, but not for '$$expect' (log $$log)"; failed=$$((failed + 1)); \
	  else echo "PASS $$name: $$(grep -m1 "^\(FAIL\|error\): .*$$expect" $$log)"; fi; \
	done < tests/cases/droop_allowance_cases.tsv; [ $$count -gt 0 ] && [ $$failed -eq 0 ]
