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
	@echo "make signoff     rebuild every layout to GDS, sign off release 1.1 and revision 5 and run revision 5's analyses"
	@echo "make signoff-earlier   sign-off runs and checks of revisions 2, 3 and 4"
	@echo "make rev5-layout  revision 5: the ECO on revision 4's routed database"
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
# Every layout is rebuilt and the earlier ones are compared with their recorded checksums. Revision 5,
# the current one, is signed off and analysed; release 1.1 is signed off too, because the busiest-cycle
# table of the droop analyses is held to its sign-off run. The sign-off runs and checks of revisions 2, 3
# and 4 are make signoff-earlier. Two sign-off runs side by side reached 41 GB of this machine's 47 GB,
# so there are never more than two. The parts (scripts/signoff_chain.sh) run in two lines side by side:
#   line 1, CPUs 0-6:  e1 release 1.1 to its sign-off, the checks that left CI, and the busiest-cycle
#                      table; e2 release 1.1's own checks, revisions 2 and 3 rebuilt, the checksums of
#                      the earlier layouts, and the analysis cases
#   line 2, CPUs 7-14: r1 revision 4 rebuilt, revision 5's layout, its sign-off and its checks;
#                      r2 after e1: revision 5's droop analyses, which read the busiest-cycle table
# Revision 2's and 3's sources and revision 5's bench are copied before the lines start, so that no two
# make runs write that copy at once.
SIGNOFF_CORES ?= 12
SIGNOFF_E1 := final:final eco:eco base:base-check flow:flow-ci equiv:equiv early:flow-early eco-function:eco-function \
  signoff-run:signoff-run busy-cycle:busy-cycle-base
SIGNOFF_E2 := scan-shift:scan-shift-final four-state:four-state floorplan:flow-check floorplan-final:flow-check-final \
  views:views-check reports:reports em-grid:em-grid-base em-signal:em-signal-base eco-layout:eco-layout \
  rev3-layout:rev3-layout earlier-layouts:earlier-layouts-check cell-capacitance:cell-capacitance-check \
  analysis-cases:analysis-cases
SIGNOFF_R1 := rev4-layout:rev4-layout rev5-layout:rev5-layout rev5-signoff-run:rev5-signoff-run \
  rev5-scan-shift:rev5-scan-shift rev5-four-state:rev5-four-state rev5-floorplan:rev5-floorplan \
  rev5-views:rev5-views-check rev5-reports:rev5-reports rev5-em-grid:em-grid-rev5 rev5-em-signal:em-signal-rev5 \
  rev5-bench-fault:rev5-bench-fault rev5-cases:rev5-cases
SIGNOFF_R2 := rev5-droop:rev5-droops rev5-droop-timing:droop-timing-rev5 \
  rev5-droop-timing-shift:droop-timing-shift-rev5 rev5-allowance-cases:droop-allowance-cases
SIGNOFF_LINE1_CPUS := FLOW_CPUS=0-6 FLOW_THREADS=7 SIM_CPUS=3-6 SIM_THREADS=4 SIGNOFF_CORES=7
SIGNOFF_LINE2_CPUS := FLOW_CPUS=7-14 FLOW_THREADS=8 SIM_CPUS=11-14 SIM_THREADS=4 SIGNOFF_CORES=8
SIGNOFF_CHAIN := scripts/signoff_chain.sh
signoff:
	@rm -rf build/ci/chains; mkdir -p build/ci/chains; start=$$SECONDS; \
	$(MAKE) --no-print-directory eco-source rev5-source || exit 1; \
	( $(SIGNOFF_LINE1_CPUS) $(SIGNOFF_CHAIN) e1 -- $(SIGNOFF_E1); \
	  $(SIGNOFF_LINE1_CPUS) $(SIGNOFF_CHAIN) e2 -- $(SIGNOFF_E2) ) & line1=$$!; \
	( $(SIGNOFF_LINE2_CPUS) $(SIGNOFF_CHAIN) r1 -- $(SIGNOFF_R1); \
	  $(SIGNOFF_LINE2_CPUS) $(SIGNOFF_CHAIN) r2 --after e1 -- $(SIGNOFF_R2) ) & line2=$$!; \
	wait $$line1 $$line2; \
	for part in e1 e2 r1 r2; do cat build/ci/chains/$$part.log; done; \
	echo "make signoff: $$(( (SECONDS - start) / 60 )) minutes"; \
	for part in e1 e2 r1 r2; do test "$$(cat build/ci/chains/$$part.status 2>/dev/null)" = 0 || exit 1; done

# Sign-off runs and own checks of revisions 2, 3 and 4, on the layouts that make signoff rebuilt, with
# revision 3's via list, which reads revision 2's grid solve, in
# two lines: revision 2 then revision 3, and revision 4, then the cases that read revision 2's run once it is made
SIGNOFF_X1 := eco-signoff-run:eco-signoff-run eco-scan-shift:eco-scan-shift eco-four-state:eco-four-state \
  eco-floorplan:eco-floorplan eco-trunks:eco-trunks eco-views:eco-views-check eco-reports:eco-reports \
  eco-em-grid:em-grid-eco eco-em-signal:em-signal-eco rev3-vias:rev3-vias-check rev3-signoff-run:rev3-signoff-run \
  rev3-netlist:rev3-netlist \
  rev3-floorplan:rev3-floorplan rev3-trunks:rev3-trunks rev3-views:rev3-views-check \
  rev3-views-fault:rev3-views-landing-fault rev3-em-grid:em-grid-rev3 rev3-em-signal:em-signal-rev3
SIGNOFF_X2 := rev4-signoff-run:rev4-signoff-run rev4-scan-shift:rev4-scan-shift rev4-four-state:rev4-four-state \
  rev4-floorplan:rev4-floorplan rev4-views:rev4-views-check rev4-reports:rev4-reports rev4-em-grid:em-grid-rev4 \
  rev4-em-signal:em-signal-rev4
SIGNOFF_X3 := analysis-layout-cases:analysis-layout-cases
.PHONY: signoff-earlier
signoff-earlier:
	@rm -rf build/ci/earlier; mkdir -p build/ci/earlier; start=$$SECONDS; \
	$(MAKE) --no-print-directory eco-source rev5-source || exit 1; \
	$(SIGNOFF_LINE1_CPUS) SIGNOFF_CHAIN_DIR=build/ci/earlier $(SIGNOFF_CHAIN) x1 -- $(SIGNOFF_X1) & line1=$$!; \
	( $(SIGNOFF_LINE2_CPUS) SIGNOFF_CHAIN_DIR=build/ci/earlier $(SIGNOFF_CHAIN) x2 -- $(SIGNOFF_X2); \
	  $(SIGNOFF_LINE2_CPUS) SIGNOFF_CHAIN_DIR=build/ci/earlier $(SIGNOFF_CHAIN) x3 --after x1 -- $(SIGNOFF_X3) ) & line2=$$!; \
	wait $$line1 $$line2; \
	for part in x1 x2 x3; do cat build/ci/earlier/$$part.log; done; \
	echo "make signoff-earlier: $$(( (SECONDS - start) / 60 )) minutes"; \
	for part in x1 x2 x3; do test "$$(cat build/ci/earlier/$$part.status 2>/dev/null)" = 0 || exit 1; done

# The earlier layouts rebuilt byte for byte
.PHONY: earlier-layouts-check
earlier-layouts-check:
	sha256sum --check rev5/earlier_layouts.sha256

# SIGNOFF_FLAGS can add --release, or --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/ofe.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-signoff-run: eco-source eco-synth eco-layout
	signoff run signoff/ofe_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

scan-shift-final: build/flow/final/ofe.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/final/ofe.v

# Checks on every landing, in two lines side by side. The delivered sources (revision 2's RTL with
# revision 5's bench) are simulated on SIM_CPUS (lint, then lock, design and bench) and, after the
# flow, its checks and the cases on FLOW_CPUS, with coverage and mutants on FLOW_CPUS, one job for
# each of FLOW_THREADS. Both lines read the patched sources, which are made first, so neither
# line writes them.
CI_SIM := lint:lint function:rev5-function
CI_FLOW := rev4:rev4-ci rev4-equiv:rev4-equiv analysis-cases:analysis-cases supply-pins:supply-pin-cases \
  stamp-race:stamp-race-case coverage-mutants:rev5-mutants
ci:
	@rm -rf build/ci/lines; mkdir -p build/ci/lines; start=$$SECONDS; \
	$(MAKE) --no-print-directory eco-source rev5-source > build/ci/lines/sources.log 2>&1 \
	  || { cat build/ci/lines/sources.log; echo "make ci: the patched sources could not be made"; exit 1; }; \
	SIGNOFF_CHAIN_DIR=build/ci/lines $(SIGNOFF_CHAIN) sim -- $(CI_SIM) & sim=$$!; \
	SIM_CPUS=$(FLOW_CPUS) REV5_SIGNOFF_JOBS=$(FLOW_THREADS) SIGNOFF_CHAIN_DIR=build/ci/lines \
	  $(SIGNOFF_CHAIN) flow -- $(CI_FLOW) & flow=$$!; \
	wait $$sim $$flow; \
	for part in sim flow; do cat build/ci/lines/$$part.log; done; \
	echo "make ci: $$(( (SECONDS - start) / 60 )) minutes"; \
	for part in sim flow; do test "$$(cat build/ci/lines/$$part.status 2>/dev/null)" = 0 || exit 1; done

.PHONY: help lint bench signoff-lock signoff-function signoff-mutants equiv ci signoff signoff-run eco-signoff-run \
  scan-shift-final
