# Clock drivers' outputs mended for electromigration on a routed database (flow/clock_cuts_eco.tcl).
# The nets come from an electromigration report's list of nets that reach a limit below the worst
# junction temperature, or from a file of names.

ifndef LAYOUT_RUN
include tools/tools.mk
endif

CLOCK_CUTS_ECO_IN ?= build/rev4/flow/stages/11_rings.odb
CLOCK_CUTS_ECO_OUT ?= build/clock_cuts_eco
CLOCK_CUTS_ECO_NETS ?= build/analysis/rev4/em_signal.rpt
CLOCK_CUTS_ECO_SETTINGS ?= rev4/settings.tcl
CLOCK_CUTS_ECO_SRAM_LEF ?= build/rev4/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
CLOCK_CUTS_ECO_RUN = CLOCK_CUTS_ECO_IN=$(CLOCK_CUTS_ECO_IN) CLOCK_CUTS_ECO_OUT=$(CLOCK_CUTS_ECO_OUT) \
  CLOCK_CUTS_ECO_NETS=$(CLOCK_CUTS_ECO_NETS) STAGE_DIR=$(CLOCK_CUTS_ECO_OUT) FLOW_SETTINGS=$(CLOCK_CUTS_ECO_SETTINGS) \
  SRAM_LEF=$(CLOCK_CUTS_ECO_SRAM_LEF) $(LAYOUT_RUN) flow/clock_cuts_eco.tcl

.PHONY: clock-cuts-eco clock-cuts-eco-cases

clock-cuts-eco: $(CLOCK_CUTS_ECO_OUT)/ofe.def

# Edit on the database: new vias and rules, the signal wires in their way taken out. The input and
# the list are not prerequisites, so that make never builds the revision's stages again from here.
$(CLOCK_CUTS_ECO_OUT)/edited.def: flow/clock_cuts_eco.tcl flow/clock_cuts.tcl
	@test -f $(CLOCK_CUTS_ECO_IN) && test -f $(CLOCK_CUTS_ECO_NETS) \
	  || { echo "FAIL: no $(CLOCK_CUTS_ECO_IN) or no $(CLOCK_CUTS_ECO_NETS)"; exit 1; }
	@mkdir -p $(CLOCK_CUTS_ECO_OUT)
	CLOCK_CUTS_ECO_PHASE=edit $(CLOCK_CUTS_ECO_RUN) > $(CLOCK_CUTS_ECO_OUT)/edit.log 2>&1 \
	  || (tail -20 $(CLOCK_CUTS_ECO_OUT)/edit.log; rm -f $@; exit 1)
	@head -1 $(CLOCK_CUTS_ECO_OUT)/clock_cuts_eco.rpt

# Those nets routed alone, every other wire held, and spliced into the edited DEF
$(CLOCK_CUTS_ECO_OUT)/spliced.def: $(CLOCK_CUTS_ECO_OUT)/edited.def scripts/def_splice.py
	CLOCK_CUTS_ECO_PHASE=route $(CLOCK_CUTS_ECO_RUN) > $(CLOCK_CUTS_ECO_OUT)/route.log 2>&1 \
	  || (tail -20 $(CLOCK_CUTS_ECO_OUT)/route.log; exit 1)
	python3 scripts/def_splice.py --into $< --wiring $(CLOCK_CUTS_ECO_OUT)/routed_nets.def \
	  --nets $(CLOCK_CUTS_ECO_OUT)/nets_ripped.txt --out $@

# Placement held to the input's, routing and antenna checks, database, DEF and netlist
$(CLOCK_CUTS_ECO_OUT)/ofe.def: $(CLOCK_CUTS_ECO_OUT)/spliced.def
	CLOCK_CUTS_ECO_PHASE=final CLOCK_CUTS_ECO_SPLICED=$< $(CLOCK_CUTS_ECO_RUN) > $(CLOCK_CUTS_ECO_OUT)/final.log 2>&1 \
	  || (tail -20 $(CLOCK_CUTS_ECO_OUT)/final.log; exit 1)
	@sed -n '/^Spliced layout/,$$p' $(CLOCK_CUTS_ECO_OUT)/clock_cuts_eco.rpt

# Two drivers on a small layout: one is mended, the other's mcon is hemmed in by a clock net's met1,
# which this step never moves, and must be reported as not fixed
CLOCK_CUTS_ECO_CASE_DIR = build/clock_cuts_eco_cases
clock-cuts-eco-cases:
	@mkdir -p $(CLOCK_CUTS_ECO_CASE_DIR)
	CLOCK_CUTS_ECO_PHASE=edit CLOCK_CUTS_ECO_IN=tests/cases/clock_cuts_eco_blocked.def \
	  CLOCK_CUTS_ECO_NETS=tests/cases/clock_cuts_eco_blocked.nets CLOCK_CUTS_ECO_OUT=$(CLOCK_CUTS_ECO_CASE_DIR) \
	  STAGE_DIR=$(CLOCK_CUTS_ECO_CASE_DIR) $(LAYOUT_RUN) flow/clock_cuts_eco.tcl \
	  > $(CLOCK_CUTS_ECO_CASE_DIR)/edit.log 2>&1 || (tail -20 $(CLOCK_CUTS_ECO_CASE_DIR)/edit.log; exit 1)
	@report=$(CLOCK_CUTS_ECO_CASE_DIR)/clock_cuts_eco.rpt; \
	  for line in "^Clock drivers' ways out: 2 nets, 1 fixed, 1 not fixed" "^fixed +clock_free " \
	    "^not fixed +clock_blocked " "cause: +mcon at .*every place for a second is blocked .*of clock_fence"; do \
	    grep -Eq "$$line" $$report || { echo "FAIL: no line $$line in $$report"; cat $$report; exit 1; }; \
	  done; echo "the hemmed-in driver is reported as not fixed, as expected"
