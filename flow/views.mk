# Hand-off views of the final layout, and their check

ifndef FINAL_DIR
include flow/flow.mk
endif

VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work

# Timing views, as MODE/CORNER
# The functional mode at ss, tt and ff, named ofe_CORNER.lib, and the scan shift mode at ss and ff,
# named ofe_shift_CORNER.lib. Each view is written, and checked, in a session of its own.
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SHIFT_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEWS_TIMING := $(addprefix func/,$(VIEWS_CORNERS)) $(addprefix shift/,$(VIEWS_SHIFT_CORNERS))
view_mode = $(firstword $(subst /, ,$(1)))
view_corner = $(lastword $(subst /, ,$(1)))
# File name of a view's Liberty, without the folder: ofe_CORNER.lib in func, ofe_MODE_CORNER.lib else
view_lib = ofe_$(if $(filter func,$(call view_mode,$(1))),,$(call view_mode,$(1))_)$(call view_corner,$(1)).lib

# Final layout
# The source database is the stage whose DEF make final copied, the ECO's after make eco, else the
# routing stage's. VIEWS_SOURCE names another. The views read the flow's results and never start a
# stage of it.
VIEWS_SOURCE ?=
VIEWS_DEF ?= $(FINAL_DIR)/ofe.def
VIEWS_GDS ?= $(FINAL_DIR)/ofe.gds
VIEWS_SRAM_LIB ?= $(SRAM_VIEW)
VIEWS_SRAM_LEF ?= $(SRAM_ABSTRACT)
# 1 keeps the met5 of supply via arrays beyond the pins as obstructions in the abstract, for a
# layout that has such landings
VIEWS_LANDINGS ?= 0
VIEWS_RUN = SRAM_LIB=$(VIEWS_SRAM_LIB) SRAM_LEF=$(VIEWS_SRAM_LEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LANDINGS=$(VIEWS_LANDINGS) \
  VIEWS_SOURCE=$$(sed -n 's/^source //p' $(VIEWS_WORK)/source.sha) $(LAYOUT_RUN)

VIEWS_SDC := $(addprefix $(VIEWS_DIR)/sdc/,ofe_func.sdc ofe_shift.sdc grade1.tcl ports.tcl)
VIEWS_MODEL_SDC := $(addprefix $(VIEWS_WORK)/sdc/,ofe_func.sdc ofe_shift.sdc grade1.tcl ports.tcl)
VIEWS_SHIFT_LIBS := $(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/ofe_shift_$(corner).lib)
VIEWS_LIBS := $(foreach view,$(VIEWS_TIMING),$(VIEWS_DIR)/$(call view_lib,$(view)))
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ofe_$(corner).spef)
VIEWS_ALL := $(VIEWS_DIR)/ofe.gds $(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/ofe_pg.v $(VIEWS_DIR)/ofe.lef \
  $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDC)

.PHONY: views views-check views-check-faults views-source
.NOTPARALLEL: views views-check views-check-faults
views: $(VIEWS_ALL)

# Source of the views: the database, its final DEF and GDS, and the SRAM view
# The checksums are rewritten only when the content changes, so that the views are made again only then.
views-source: ;
$(VIEWS_WORK)/source.sha: views-source
	@mkdir -p $(dir $@)
	@$(stamp_lock); source="$(VIEWS_SOURCE)"; \
	if [ -z "$$source" ]; then for stage in 14_rings 11_rings 10_eco 9_route; do \
	  if cmp -s $(STAGE_DIR)/$$stage.def $(VIEWS_DEF); then source=$(STAGE_DIR)/$$stage.odb; break; fi; done; fi; \
	if [ -z "$$source" ]; then echo "views: $(VIEWS_DEF) is the DEF of none of 14_rings, 11_rings, 10_eco and 9_route; set VIEWS_SOURCE"; exit 1; fi; \
	for file in $$source $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_SRAM_LIB); do \
	  test -f $$file || { echo "views: $$file is missing; make final (and make eco) write the layout"; exit 1; }; done; \
	cmp -s $(VIEWS_DEF) $${source%.odb}.def || { echo "views: $(VIEWS_DEF) is not the DEF of $$source"; exit 1; }; \
	echo "views: source $$source"; \
	$(stamp_new); { echo "source $$source"; sha256sum $$source $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_SRAM_LIB); } > $$new \
	  || { rm -f $$new; exit 1; }; \
	$(stamp_replace)

# Routed GDS, as make final merged it
$(VIEWS_DIR)/ofe.gds: $(VIEWS_WORK)/source.sha
	@mkdir -p $(dir $@)
	cp $(VIEWS_GDS) $@

# Netlists and abstract
$(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/ofe_pg.v $(VIEWS_DIR)/ofe.lef &: $(VIEWS_WORK)/source.sha flow/views_abstract.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_RUN) flow/views_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1)
	@grep "^views:" $(VIEWS_DIR)/logs/abstract.log

# Constraints as handed off, each sourcing its neighbours from its own folder
$(VIEWS_DIR)/sdc/%: constraints/%
	@mkdir -p $(dir $@)
	sed -e 's|^source constraints/\([a-z0-9_]*\.tcl\)$$|source [file join [file dirname [info script]] \1]|' $< > $@.new
	@! grep -n 'source constraints/' $@.new
	mv $@.new $@

# Constraints of the timing views: the hand-off set without a driving cell on the clock ports
$(VIEWS_WORK)/sdc/%: $(VIEWS_DIR)/sdc/%
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_WORK)/sdc/ports.tcl: $(VIEWS_DIR)/sdc/ports.tcl
	@mkdir -p $(dir $@)
	sed -e 's|^\(set_driving_cell .*\) \[all_inputs\]$$|\1 [all_inputs -no_clocks]|' $< > $@.new
	@grep -q -e '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@.new
	mv $@.new $@

# Parasitics and functional timing view of each corner, one session each
$(VIEWS_DIR)/ofe_%.lib $(VIEWS_DIR)/ofe_%.spef: $(VIEWS_WORK)/source.sha flow/views_timing.tcl flow/settings.tcl \
  $(addprefix $(VIEWS_WORK)/sdc/,ofe_func.sdc grade1.tcl ports.tcl)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_MODE=func VIEWS_CORNER=$* $(VIEWS_RUN) flow/views_timing.tcl > $(VIEWS_DIR)/logs/timing_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/timing_$*.log; exit 1)
	@grep "^views:" $(VIEWS_DIR)/logs/timing_$*.log

# Shift timing view of each shift corner, one session each, on the SPEF of the functional session
# A static pattern rule, so that the pattern rule above, whose ofe_% would also match these names,
# never makes them.
$(VIEWS_SHIFT_LIBS): $(VIEWS_DIR)/ofe_shift_%.lib: $(VIEWS_DIR)/ofe_%.spef $(VIEWS_WORK)/source.sha flow/views_timing.tcl \
  flow/settings.tcl $(addprefix $(VIEWS_WORK)/sdc/,ofe_shift.sdc grade1.tcl ports.tcl)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_MODE=shift VIEWS_CORNER=$* $(VIEWS_RUN) flow/views_timing.tcl > $(VIEWS_DIR)/logs/timing_shift_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/timing_shift_$*.log; exit 1)
	@grep "^views:" $(VIEWS_DIR)/logs/timing_shift_$*.log

# Check of the views where they are used
# Each view is timed twice, in its own mode and corner: the routed block flat on the corner's SPEF,
# and the abstract with the timing view under a small top. The port figures are compared. The
# view's arcs are checked for its mode: none on the pins that the mode holds by case analysis, and
# in shift a setup and hold on every scan_in and clock-to-output arcs on every scan_out. The port
# figures alone would hardly tell a shift view from a functional one: the timer checks both D and
# SCD of a mux-scan flop in either mode, so the two views differ only on the held pins and on paths
# through logic that the test controls steer (flow_ready's setup, 11 ps at ss). The abstract's pins
# are compared with the final DEF's, and its obstructions with the keep-out, in each model session.
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check

# Tolerance of a port figure, view against flat
# A view interpolates its tables at the slew and load of the port, which took about 10 ps on the
# routed block at ss, in both modes, and less at tt and ff. 20 ps is under half the hold uncertainty
# of 50 ps.
VIEWS_TOLERANCE_NS ?= 0.020
VIEWS_CHECK_FLAT := $(foreach view,$(VIEWS_TIMING),$(VIEWS_CHECK_DIR)/flat_$(subst /,_,$(view)).txt)
VIEWS_CHECK_INPUTS = $(VIEWS_CHECK_FLAT) flow/views_check.tcl flow/views_probe.sdc scripts/check_views.py \
  scripts/supply_pins.py
# The settings name the supply pin layers, met4 among them where the straps are pins at the north and south edges.
VIEWS_COMPARE = python3 scripts/check_views.py --def $(VIEWS_DEF) --tolerance $(VIEWS_TOLERANCE_NS) \
  --settings flow/settings.tcl $(FLOW_SETTINGS) $(if $(filter 1,$(VIEWS_LANDINGS)),--landings) \
  $(foreach view,$(VIEWS_TIMING),--view $(subst /, ,$(view)) $(VIEWS_CHECK_DIR)/flat_$(subst /,_,$(view)).txt \
    $(1)/model_$(subst /,_,$(view)).txt)

# Flat side, one session a view: the mode's hand-off constraints and its probe, on the corner's SPEF
define views_flat_run
	@mkdir -p $(dir $@)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_CHECK_SIDE=flat VIEWS_CHECK_OUT=$(basename $@) $(VIEWS_RUN) flow/views_check.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
endef
VIEWS_FLAT_INPUTS := $(VIEWS_SDC) $(VIEWS_MODEL_SDC) flow/views_check.tcl flow/views_probe.sdc
$(VIEWS_CHECK_DIR)/flat_func_%.txt: $(VIEWS_DIR)/ofe_%.spef $(VIEWS_FLAT_INPUTS)
	$(call views_flat_run,func,$*)
$(VIEWS_CHECK_DIR)/flat_shift_%.txt: $(VIEWS_DIR)/ofe_%.spef $(VIEWS_FLAT_INPUTS)
	$(call views_flat_run,shift,$*)

# The model side reads the views named in $(1), the folder of its results in $(2)
define views_model_run
	@mkdir -p $(2)
	$(foreach view,$(VIEWS_TIMING),VIEWS_MODE=$(call view_mode,$(view)) VIEWS_CORNER=$(call view_corner,$(view)) \
	  VIEWS_CHECK_SIDE=model VIEWS_CHECK_OUT=$(2)/model_$(subst /,_,$(view)) \
	  VIEWS_CHECK_LEF=$(1)/ofe.lef VIEWS_CHECK_LIB=$(1)/$(call view_lib,$(view)) $(VIEWS_RUN) flow/views_check.tcl \
	  > $(2)/model_$(subst /,_,$(view)).log 2>&1 || { tail -20 $(2)/model_$(subst /,_,$(view)).log; exit 1; };)
endef

views-check: $(VIEWS_ALL) $(VIEWS_CHECK_INPUTS)
	$(call views_model_run,$(VIEWS_DIR),$(VIEWS_CHECK_DIR))
	$(call VIEWS_COMPARE,$(VIEWS_CHECK_DIR)) --report $(VIEWS_CHECK_DIR)/views_check.rpt

# The check on faulty copies: a pin moved in the abstract, a setup check and a clock-to-output
# delay changed in the functional ss view, and a setup check changed in the shift ff view. This
# target passes only when the check fails, with exit status 1, and reports every fault.
VIEWS_FAULT_DIR := $(VIEWS_DIR)/faults
VIEWS_FAULTS := tests/cases/views_faults.txt
views-check-faults: $(VIEWS_ALL) $(VIEWS_CHECK_INPUTS) scripts/views_faults.py $(VIEWS_FAULTS)
	@mkdir -p $(VIEWS_FAULT_DIR)
	python3 scripts/views_faults.py --faults $(VIEWS_FAULTS) --views $(VIEWS_DIR) --out $(VIEWS_FAULT_DIR)
	$(call views_model_run,$(VIEWS_FAULT_DIR),$(VIEWS_FAULT_DIR))
	rm -f $(VIEWS_FAULT_DIR)/views_check.rpt
	$(call VIEWS_COMPARE,$(VIEWS_FAULT_DIR)) --report $(VIEWS_FAULT_DIR)/views_check.rpt; test $$? -eq 1
	python3 scripts/views_faults.py --faults $(VIEWS_FAULTS) --report $(VIEWS_FAULT_DIR)/views_check.rpt
