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

droop-timing:
	@mkdir -p $(DROOP_OUT)
	python3 scripts/droop_timing.py --table $(DROOP_TABLE) --netlist $(DROOP_NETLIST) \
	  --ss $(DROOP_LIBS)_ss_100C_1v60.lib $(DROOP_LIBS)_ss_100C_1v40.lib --ss-step 200 \
	  --ff $(DROOP_LIBS)_ff_n40C_1v95.lib $(DROOP_LIBS)_ff_n40C_1v65.lib --ff-step 300 \
	  --out $(DROOP_OUT)/droop_factors.tsv --ratios $(DROOP_OUT)/droop_ratios.tsv
	@failed=0; for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  tag=$${corner%%_*}; \
	  DROOP_CORNER=$$corner DROOP_NETLIST=$(DROOP_NETLIST) DROOP_SPEF=$(DROOP_SIGNOFF)/parasitics/$$corner.spef \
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

# The droop allowance of a layout, by the plan's derivation (Decoupling capacitance): the drop that,
# taken by every cell alike, leaves the worst path at ss no setup slack. The timing at the drop runs
# with each drop in turn on every instance of the layout's droop table, and the zero is interpolated.
# The drops are tried in order up to the first that leaves a negative slack.
ALLOWANCE_DROPS ?= 30 40 50 60 70 80 90 100 110 120
ALLOWANCE_DIR = $(DROOP_DIR)/allowance
.PHONY: droop-allowance
droop-allowance: $(DROOP_DIR)/droop_instances.tsv
	@mkdir -p $(ALLOWANCE_DIR)
	@rm -f $(ALLOWANCE_DIR)/slack.tsv
	@for drop in $(ALLOWANCE_DROPS); do \
	  awk -v drop=$$drop 'BEGIN { FS = OFS = "\t" } NR == 1 { print; next } { $$3 = drop; $$4 = drop; print }' \
	    $< > $(ALLOWANCE_DIR)/uniform_$$drop.tsv; \
	  $(MAKE) --no-print-directory droop-timing DROOP_TABLE=$(ALLOWANCE_DIR)/uniform_$$drop.tsv \
	    DROOP_OUT=$(ALLOWANCE_DIR)/$$drop > $(ALLOWANCE_DIR)/timing_$$drop.log 2>&1; \
	  slack=$$(sed -n 's/^ss_100C_1v60 setup design: slack .* ns before the drop, \(-*[0-9.]*\) ns after$$/\1/p' \
	    $(ALLOWANCE_DIR)/timing_$$drop.log); \
	  test -n "$$slack" || { echo "FAIL: no setup slack at ss in $(ALLOWANCE_DIR)/timing_$$drop.log"; exit 1; }; \
	  printf '%s\t%s\n' $$drop $$slack >> $(ALLOWANCE_DIR)/slack.tsv; \
	  case $$slack in -*) break;; esac; \
	done
	@awk 'BEGIN { FS = "\t" } { if (NR > 1 && last_slack >= 0 && $$2 < 0 && zero == "") \
	    zero = last_drop + last_slack * ($$1 - last_drop) / (last_slack - $$2); \
	    printf "drop %s mV: worst setup slack at ss %s ns\n", $$1, $$2; last_drop = $$1; last_slack = $$2 } \
	  END { if (zero == "") { print "FAIL: the slack does not cross zero within the drops tried"; exit 1 } \
	    printf "allowance: %.1f mV of total drop leaves the worst path at ss no slack\n", zero }' \
	  $(ALLOWANCE_DIR)/slack.tsv > $(ALLOWANCE_DIR)/allowance.rpt; status=$$?; cat $(ALLOWANCE_DIR)/allowance.rpt; \
	  exit $$status

# The allowance must refuse drops that never take the worst path's slack to zero. Revision 4's drop
# table at 10 mV leaves it positive.
ALLOWANCE_CASE_DIR := build/analysis/cases/allowance
.PHONY: droop-allowance-cases
droop-allowance-cases:
	@test -f build/analysis/rev4/droop_instances.tsv || { echo "FAIL: no drop table of revision 4"; exit 1; }
	@rm -rf $(ALLOWANCE_CASE_DIR) && mkdir -p $(ALLOWANCE_CASE_DIR)
	cp build/analysis/rev4/droop_instances.tsv $(ALLOWANCE_CASE_DIR)/
	@if $(MAKE) --no-print-directory droop-allowance ALLOWANCE_DROPS=10 DROOP_DIR=$(ALLOWANCE_CASE_DIR) \
	  DROOP_NETLIST=build/rev4/flow/final/ofe.v DROOP_SIGNOFF=build/signoff/ofe_rev4 > $(ALLOWANCE_CASE_DIR).log 2>&1; \
	  then cat $(ALLOWANCE_CASE_DIR).log; echo "FAIL: the allowance took a drop that leaves the slack positive"; exit 1; \
	  elif grep -q "does not cross zero" $(ALLOWANCE_CASE_DIR).log; then echo "allowance case: failed as it must"; \
	  else cat $(ALLOWANCE_CASE_DIR).log; echo "FAIL: the allowance case failed for another reason"; exit 1; fi
