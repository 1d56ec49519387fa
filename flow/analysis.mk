# Own analyses of each signed-off layout: electromigration of the grid and of every routed net, the
# supply droop over the busiest cycle and the timing at that droop. Each reads the layout and its own
# sign-off run (parasitics, activity, power), so it follows that run in make signoff. The busiest
# cycle is taken once, held to release 1.1's sign-off run, which make signoff makes first.

ANALYSIS_BASE := EM_DEF=build/flow/final/ofe.def EM_NETLIST=build/flow/final/ofe.v EM_SIGNOFF=build/signoff/ofe \
  EM_DIR=build/analysis/base DROOP_DEF=build/flow/final/ofe.def DROOP_NETLIST=build/flow/final/ofe.v \
  DROOP_SIGNOFF=build/signoff/ofe DROOP_DIR=build/analysis/base BUSY_SIGNOFF=build/signoff/ofe
ANALYSIS_ECO := EM_DEF=build/eco/final/ofe.def EM_NETLIST=build/eco/final/ofe.v EM_SIGNOFF=build/signoff/ofe_eco \
  EM_DIR=build/analysis/eco DROOP_DEF=build/eco/final/ofe.def DROOP_NETLIST=build/eco/final/ofe.v \
  DROOP_SIGNOFF=build/signoff/ofe_eco DROOP_DIR=build/analysis/eco BUSY_SIGNOFF=build/signoff/ofe
ANALYSIS_REV3 := EM_DEF=build/rev3/final/ofe.def EM_NETLIST=build/rev3/final/ofe.v EM_SIGNOFF=build/signoff/ofe_rev3 \
  EM_DIR=build/analysis/rev3 DROOP_DEF=build/rev3/final/ofe.def DROOP_NETLIST=build/rev3/final/ofe.v \
  DROOP_SIGNOFF=build/signoff/ofe_rev3 DROOP_DIR=build/analysis/rev3 BUSY_SIGNOFF=build/signoff/ofe
# The SoC feeds revision 4's met5 straps at the keep-out's edge as well as at their west ends. Revision
# 4's droop is judged against its own allowance of each mode and corner, which make droop-allowance-rev4
# derives from the check at risk there and the droop reports read before they judge.
ANALYSIS_REV4 := DROOP_ALLOWANCES=build/analysis/rev4/allowance/allowances.tsv EM_DEF=build/rev4/flow/final/ofe.def \
  EM_NETLIST=build/rev4/flow/final/ofe.v EM_SIGNOFF=build/signoff/ofe_rev4 EM_DIR=build/analysis/rev4 \
  DROOP_DEF=build/rev4/flow/final/ofe.def DROOP_NETLIST=build/rev4/flow/final/ofe.v DROOP_SIGNOFF=build/signoff/ofe_rev4 \
  DROOP_DIR=build/analysis/rev4 BUSY_SIGNOFF=build/signoff/ofe DROOP_MODEL_OPTIONS=--keepout-ends EM_KEEPOUT_ENDS=1
ANALYSES := em-grid em-signal droop droop-timing droop-shift droop-timing-shift droop-allowance

.PHONY: $(foreach analysis,$(ANALYSES),$(analysis)-base $(analysis)-eco $(analysis)-rev3 $(analysis)-rev4) \
  analysis-cases \
  analysis-layout-cases

$(foreach analysis,$(ANALYSES),$(analysis)-base): %-base:
	$(MAKE) --no-print-directory $* $(ANALYSIS_BASE)

$(foreach analysis,$(ANALYSES),$(analysis)-eco): %-eco:
	$(MAKE) --no-print-directory $* $(ANALYSIS_ECO)

$(foreach analysis,$(ANALYSES),$(analysis)-rev3): %-rev3:
	$(MAKE) --no-print-directory $* $(ANALYSIS_REV3)

$(foreach analysis,$(ANALYSES),$(analysis)-rev4): %-rev4:
	$(MAKE) --no-print-directory $* $(ANALYSIS_REV4)

# The busiest cycle, held to release 1.1's sign-off run, the first that make signoff makes
.PHONY: busy-cycle-base
busy-cycle-base:
	$(MAKE) --no-print-directory busy-cycle BUSY_SIGNOFF=build/signoff/ofe

# Hand-worked cases and bad inputs that need no layout (CI)
analysis-cases:
	$(MAKE) --no-print-directory em-grid-cases
	$(MAKE) --no-print-directory em-signal-cases
	$(MAKE) --no-print-directory clock-cuts-cases
	$(MAKE) --no-print-directory droop-cases
	$(MAKE) --no-print-directory cell-capacitance-cases
	$(MAKE) --no-print-directory rev3-cases

# Bad inputs that need the layout and its sign-off run
analysis-layout-cases:
	$(MAKE) --no-print-directory busy-cycle-cases BUSY_SIGNOFF=build/signoff/ofe
	$(MAKE) --no-print-directory droop-timing-cases
	$(MAKE) --no-print-directory droop-shift-cases
	$(MAKE) --no-print-directory droop-placed-cases

# Picture of the judged droop on revision 3 for the README, from make droop-rev3, which writes it
# even when the droop fails the allowance
doc/images/droop_rev3.png: build/analysis/rev3/droop_bound_ss_100C_1v60.png
	cp $< $@

# Pictures of revision 4 for the README and the run record: the routed layout and the judged droop
doc/images/routed_rev4.png: build/rev4/images/routed.png
	cp $< $@
doc/images/droop_rev4.png: build/analysis/rev4/droop_bound_ss_100C_1v60.png
	cp $< $@
