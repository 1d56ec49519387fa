# Occupancy-flow engine: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 8

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

help:
	@echo "make lint        lint the RTL"
	@echo "make bench       run every testbench run on the RTL"
	@echo "make ci          the checks that run on every landing"
	@echo "make synth|floorplan|place|cts|route|gds|final|eco    the flow, stage by stage"
	@echo "make scan-shift|four-state    own simulations of scan chains and reset"
	@echo "make signoff     rebuild every layout to GDS (release 1.1, revisions 2, 3 and 4), sign off each and run the analyses"
	@echo "make eco-layout  revision 2: the metal-only change on the release 1.1 layout"
	@echo "make rev3-layout revision 3: the supply's via arrays of revision 2 in metal"

# RTL and testbench
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET \
	  --top-module ofe tb/models/*.v $(RTL_FILES)

bench:
	scripts/run_bench.sh $(BUILD)/bench

# Sign-off groups
signoff-lock:
	signoff lock

signoff-function:
	signoff run signoff/ofe.toml --only lock,design,bench --out build/signoff/function

signoff-mutants:
	signoff run signoff/ofe.toml --only coverage,mutants --out build/signoff/mutants

-include tools/tools.mk
-include flow/flow.mk
-include scripts/dft.mk
-include flow/reports.mk
-include flow/views.mk
-include eco/eco.mk
-include eco/rev3.mk
-include rev4/rev4.mk
-include rev5/rev5.mk
-include flow/em_signal.mk
-include flow/clock_cuts.mk
-include flow/clock_cuts_eco.mk
-include flow/em_grid.mk
-include flow/droop_timing.mk
-include flow/droop.mk
-include flow/droop_shift.mk
-include flow/droop_placed.mk
-include flow/analysis.mk
-include flow/ci.mk

# Equivalence of the stitched placement's netlist with the RTL
equiv: build/flow/stages/5_stitch.odb flow/write_netlist.tcl
	@mkdir -p build/flow/netlists
	NETLIST_STAGE=5_stitch NETLIST_OUT=build/flow/netlists/5_stitch.v $(LAYOUT_RUN) flow/write_netlist.tcl > build/flow/netlists/write.log 2>&1
	$(EQUIV_RUN) build/flow/netlists/5_stitch.v build/equiv

# Whole sign-off from the committed files: layout to GDS, the sign-off
# command, and the project's own checks of what it does not measure
# Revision 2 follows on the release 1.1 database that the first steps rebuild, and revision 3 on
# revision 2's. Four sign-off runs of about an hour each make most of the time, so they go two at a
# time, never more, since two runs side by side reached 41 GB of this machine's 47 GB. The parts
# (scripts/signoff_chain.sh) run in four lines side by side, each part after those it names:
#   line 1, CPUs 0-6:  e1 release 1.1 to its sign-off and the busiest-cycle table; e2 its own checks;
#                      e3 after l1: revision 2's sign-off, its checks, and revision 3's via list
#   line 2, CPUs 7-14: r1 revision 4 to its sign-off and its checks; r2 after e2: the cases that need
#                      a layout; r3 after l1: revision 3's sign-off and checks
#   line 3, CPUs 0-6:  l1 after e1: revision 2's and revision 3's layouts (after release 1.1's sign-off
#                      run, whose peak of memory they would add to)
#   line 4, CPUs 7-14: r4 after e1 and r1: revision 4's droop analyses, which read the busiest-cycle table
# The droop analyses of the earlier layouts (make droop-base, droop-eco, droop-rev3 and their timing)
# are not in make signoff: at about 40 minutes each they would not let it fit in a session.
SIGNOFF_CORES ?= 12
SIGNOFF_E1 := final:final eco:eco base:base-check signoff-run:signoff-run busy-cycle:busy-cycle-base
SIGNOFF_E2 := scan-shift:scan-shift-final four-state:four-state floorplan:flow-check floorplan-final:flow-check-final \
  views:views-check reports:reports em-grid:em-grid-base em-signal:em-signal-base
SIGNOFF_E3 := eco-signoff-run:eco-signoff-run eco-scan-shift:eco-scan-shift eco-four-state:eco-four-state \
  eco-floorplan:eco-floorplan eco-trunks:eco-trunks eco-views:eco-views-check eco-reports:eco-reports \
  eco-em-grid:em-grid-eco eco-em-signal:em-signal-eco rev3-vias:rev3-vias-check
SIGNOFF_L1 := eco-layout:eco-layout rev3-layout:rev3-layout
SIGNOFF_R1 := rev4-layout:rev4-layout rev4-signoff-run:rev4-signoff-run rev4-scan-shift:rev4-scan-shift \
  rev4-four-state:rev4-four-state rev4-floorplan:rev4-floorplan rev4-views:rev4-views-check \
  rev4-reports:rev4-reports rev4-em-grid:em-grid-rev4 rev4-em-signal:em-signal-rev4
SIGNOFF_R2 := cell-capacitance:cell-capacitance-check analysis-cases:analysis-cases \
  analysis-layout-cases:analysis-layout-cases
SIGNOFF_R3 := rev3-signoff-run:rev3-signoff-run rev3-netlist:rev3-netlist rev3-floorplan:rev3-floorplan \
  rev3-trunks:rev3-trunks rev3-views:rev3-views-check rev3-views-fault:rev3-views-landing-fault \
  rev3-em-grid:em-grid-rev3 rev3-em-signal:em-signal-rev3
SIGNOFF_R4 := rev4-droop:droop-rev4 rev4-droop-timing:droop-timing-rev4 rev4-droop-shift:droop-shift-rev4 \
  rev4-droop-timing-shift:droop-timing-shift-rev4 rev4-allowance:droop-allowance-rev4 \
  rev4-allowance-cases:droop-allowance-cases
SIGNOFF_EARLIER_CPUS := FLOW_CPUS=0-6 FLOW_THREADS=7 SIM_CPUS=3-6 SIM_THREADS=4 SIGNOFF_CORES=7
SIGNOFF_REV4_CPUS := FLOW_CPUS=7-14 FLOW_THREADS=8 SIM_CPUS=11-14 SIM_THREADS=4 SIGNOFF_CORES=8
SIGNOFF_CHAIN := scripts/signoff_chain.sh
signoff:
	@rm -rf build/ci/chains; mkdir -p build/ci/chains; start=$$SECONDS; \
	( $(SIGNOFF_EARLIER_CPUS) $(SIGNOFF_CHAIN) e1 -- $(SIGNOFF_E1); \
	  $(SIGNOFF_EARLIER_CPUS) $(SIGNOFF_CHAIN) e2 -- $(SIGNOFF_E2); \
	  $(SIGNOFF_EARLIER_CPUS) $(SIGNOFF_CHAIN) e3 --after l1 -- $(SIGNOFF_E3) ) & line1=$$!; \
	( $(SIGNOFF_REV4_CPUS) $(SIGNOFF_CHAIN) r1 -- $(SIGNOFF_R1); \
	  $(SIGNOFF_REV4_CPUS) $(SIGNOFF_CHAIN) r2 --after e2 -- $(SIGNOFF_R2); \
	  $(SIGNOFF_REV4_CPUS) $(SIGNOFF_CHAIN) r3 --after l1 -- $(SIGNOFF_R3) ) & line2=$$!; \
	$(SIGNOFF_EARLIER_CPUS) $(SIGNOFF_CHAIN) l1 --after e1 -- $(SIGNOFF_L1) & line3=$$!; \
	$(SIGNOFF_REV4_CPUS) $(SIGNOFF_CHAIN) r4 --after e1 --after r1 -- $(SIGNOFF_R4) & line4=$$!; \
	wait $$line1 $$line2 $$line3 $$line4; \
	for part in e1 e2 e3 l1 r1 r2 r3 r4; do cat build/ci/chains/$$part.log; done; \
	echo "make signoff: $$(( (SECONDS - start) / 60 )) minutes"; \
	for part in e1 e2 e3 l1 r1 r2 r3 r4; do test "$$(cat build/ci/chains/$$part.status 2>/dev/null)" = 0 || exit 1; done

# SIGNOFF_FLAGS can add --release, or --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/ofe.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-signoff-run: eco-source eco-synth eco-layout
	signoff run signoff/ofe_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

scan-shift-final: build/flow/final/ofe.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/final/ofe.v

# Checks on every landing
ci:
	scripts/ci.sh lint:lint function:signoff-function coverage-mutants:signoff-mutants rev4:rev4-ci rev4-equiv:rev4-equiv \
	  analysis-cases:analysis-cases supply-pins:supply-pin-cases stamp-race:stamp-race-case

.PHONY: help lint bench signoff-lock signoff-function signoff-mutants equiv ci signoff signoff-run eco-signoff-run \
  scan-shift-final
