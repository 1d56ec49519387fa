# Electromigration of the power grid: supply currents at the EM corner and their margins.
# Revision 2 by default; the base layout with EM_DEF=build/flow/final/ofe.def
# EM_NETLIST=build/flow/final/ofe.v EM_SIGNOFF=build/signoff/ofe EM_DIR=build/analysis/base.

ifndef LAYOUT_RUN
include tools/tools.mk
endif

EM_DEF ?= build/eco/final/ofe.def
EM_NETLIST ?= build/eco/final/ofe.v
EM_SIGNOFF ?= build/signoff/ofe_eco
EM_SRAM_LIB ?= build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
EM_SRAM_LEF ?= $(basename $(EM_SRAM_LIB)).lef
EM_DIR ?= build/analysis/eco
# The signed-off DEF whose activity and parasitics the check takes; another only for a trial that
# changes supply vias alone
EM_SIGNED_DEF ?= $(EM_DEF)

# Corner of the currents: fast cells at 1.95 V and 100 C, maximum-extraction parasitics
EM_SUPPLY_V := 1.95
EM_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_100C_1v95.lib
EM_SPEF = $(EM_SIGNOFF)/parasitics/ss_100C_1v60.spef

# SRAM power: the specification's figure at 1.60 V, plus the view's own
EM_SRAM_MASTER := sky130_sram_2kbyte_1rw1r_32x512_8
EM_SRAM_MW := 10.0
EM_SRAM_V := 1.60

# The SoC ties each strap end to its supply through this resistance. The straps beside the keep-out
# are fed from the west only; EM_KEEPOUT_ENDS=1 feeds their east ends too, from inside the keep-out.
EM_STRAP_END_OHMS := 0.1
EM_KEEPOUT_ENDS ?= 0

# The kit's technology LEF holds the via resistances and the current limits.
EM_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
EM_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

EM_SCRIPTS := flow/em_grid.tcl scripts/em_grid.py scripts/em_limits.py

.PHONY: em-grid em-grid-cases em-grid-via4-trial

em-grid: $(EM_DIR)/em_grid.rpt

$(EM_DIR)/em_grid.rpt: $(EM_DEF) $(EM_NETLIST) $(EM_SRAM_LIB) $(EM_SRAM_LEF) $(EM_SPEF) \
  $(EM_SIGNOFF)/activity/activity.tcl $(EM_SIGNOFF)/power/ports.sdc $(EM_SIGNOFF)/report.json $(EM_SCRIPTS)
	@mkdir -p $(EM_DIR)
	@rm -f $(EM_DIR)/*.em.csv $(EM_DIR)/*.vsrc $(EM_DIR)/*.volts.csv $(EM_DIR)/instances.tsv $(EM_DIR)/static_drop.tsv \
	  $(EM_DIR)/pin_currents.tsv
	EM_DIR=$(EM_DIR) EM_DEF=$(EM_DEF) EM_SUPPLY_V=$(EM_SUPPLY_V) EM_NETS="VDD VSS" EM_STRAP_END_OHMS=$(EM_STRAP_END_OHMS) \
	  EM_KEEPOUT_ENDS=$(EM_KEEPOUT_ENDS) EM_LEFS="$(EM_TECH_LEF) $(EM_CELL_LEF) $(EM_SRAM_LEF)" EM_LIBERTY="$(EM_CELL_LIB) $(EM_SRAM_LIB)" \
	  EM_SPEF=$(EM_SPEF) EM_PORTS=$(EM_SIGNOFF)/power/ports.sdc EM_ACTIVITY=$(EM_SIGNOFF)/activity/activity.tcl \
	  EM_SRAM_MASTER=$(EM_SRAM_MASTER) EM_SRAM_MW=$(EM_SRAM_MW) EM_SRAM_V=$(EM_SRAM_V) \
	  /usr/bin/time -v -o $(EM_DIR)/solve.time $(LAYOUT_RUN) flow/em_grid.tcl > $(EM_DIR)/solve.log 2>&1 \
	  || (tail -20 $(EM_DIR)/solve.log; exit 1)
	python3 scripts/em_grid.py --def $(EM_DEF) --netlist $(EM_NETLIST) --signoff $(EM_SIGNOFF)/report.json \
	  --signed-layout $(EM_SIGNED_DEF) \
	  --tech-lef $(EM_TECH_LEF) --lef $(EM_CELL_LEF) $(EM_SRAM_LEF) --sram $(EM_SRAM_MASTER) --srams 10 \
	  --instances $(EM_DIR)/instances.tsv --log $(EM_DIR)/solve.log --volts $(EM_SUPPLY_V) \
	  --current VDD=$(EM_DIR)/VDD.em.csv --current VSS=$(EM_DIR)/VSS.em.csv \
	  --sources VDD=$(EM_DIR)/VDD.vsrc --sources VSS=$(EM_DIR)/VSS.vsrc \
	  --voltages VDD=$(EM_DIR)/VDD.volts.csv --voltages VSS=$(EM_DIR)/VSS.volts.csv \
	  --end-ohms $(EM_STRAP_END_OHMS) --drop-table $(EM_DIR)/static_drop.tsv --pin-table $(EM_DIR)/pin_currents.tsv \
	  --run "make em-grid on $(EM_DEF)" --report $@.new
	mv $@.new $@

# Hand-worked cases, then inputs that must fail with the stated message
EM_CASE_DIR := build/analysis/cases
EM_CASE_SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
EM_CASE_CHECK = python3 scripts/em_grid.py --tech-lef $(EM_TECH_LEF) --lef $(EM_CELL_LEF) $(EM_CASE_SRAM_LEF) \
  --sram $(EM_SRAM_MASTER) --volts $(EM_SUPPLY_V) --end-ohms $(EM_STRAP_END_OHMS) --run "make em-grid-cases"
em_case_solve = --instances $(EM_CASE_DIR)/$(1)/instances.tsv --voltages VDD=$(EM_CASE_DIR)/$(1)/VDD.volts.csv \
  --voltages VSS=$(EM_CASE_DIR)/$(1)/VSS.volts.csv --sources VSS=$(EM_CASE_DIR)/$(1)/VSS.vsrc
em_case_end = $(call em_case_solve,$(1)) --sources VDD=$(EM_CASE_DIR)/$(1)/VDD.vsrc \
  --current VDD=$(EM_CASE_DIR)/$(1)/VDD.em.csv --current VSS=$(EM_CASE_DIR)/$(1)/VSS.em.csv \
  --log $(EM_CASE_DIR)/$(1)/solve.log
EM_HAND = $(EM_CASE_CHECK) --def tests/cases/em_grid_hand.def --srams 1 $(call em_case_solve,hand) \
  --sources VDD=$(EM_CASE_DIR)/hand/VDD.vsrc
EM_HAND_VSS = --current VSS=$(EM_CASE_DIR)/hand/VSS.em.csv
EM_HAND_LOG = --log $(EM_CASE_DIR)/hand/solve.log
EM_ENDS = $(EM_CASE_CHECK) --def tests/cases/em_grid_ends.def --srams 0 --expect tests/cases/em_grid_ends_expected.tsv
EM_MET4 = $(EM_CASE_CHECK) --srams 0 --expect tests/cases/em_grid_met4_expected.tsv

define em_must_fail
	@$(2) --report $(EM_CASE_DIR)/$(3).rpt > $(EM_CASE_DIR)/$(3).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$(1)" $(EM_CASE_DIR)/$(3).log; then echo "$(3): failed as it must, $(1)"; \
	  else cat $(EM_CASE_DIR)/$(3).log; echo "$(3): status $$status, message '$(1)' expected"; exit 1; fi
endef

# Each case is solved as DIRECTORY:DEF:POWERS:OHMS. The halved solves run the strap-end and met4
# pin cases at half the series resistance, which their hand figures must reject.
EM_CASE_SOLVES := hand:hand:hand:$(EM_STRAP_END_OHMS) narrow:narrow:hand:$(EM_STRAP_END_OHMS) \
  ends:ends:ends:$(EM_STRAP_END_OHMS) halved:ends:ends:0.05 met4:met4:met4:$(EM_STRAP_END_OHMS) \
  met4_halved:met4:met4:0.05

em-grid-cases: scripts/em_grid.py scripts/em_limits.py flow/em_grid.tcl tests/cases/em_grid_met4_short.sed \
  tests/cases/em_grid_ring_cut.py tests/cases/em_grid_ring_unsolved.sed
	@for solve in $(EM_CASE_SOLVES); do \
	  set -- $$(echo $$solve | tr : ' '); name=$$1; mkdir -p $(EM_CASE_DIR)/$$name; \
	  EM_DIR=$(EM_CASE_DIR)/$$name EM_DEF=tests/cases/em_grid_$$2.def EM_SUPPLY_V=$(EM_SUPPLY_V) \
	    EM_NETS="VDD VSS" EM_STRAP_END_OHMS=$$4 EM_KEEPOUT_ENDS=0 EM_POWERS=tests/cases/em_grid_$$3_power.tsv \
	    EM_LEFS="$(EM_TECH_LEF) $(EM_CELL_LEF) $(EM_CASE_SRAM_LEF)" \
	    $(LAYOUT_RUN) flow/em_grid.tcl > $(EM_CASE_DIR)/$$name/solve.log 2>&1 \
	    || { tail -20 $(EM_CASE_DIR)/$$name/solve.log; exit 1; }; \
	done
	$(EM_HAND) $(EM_HAND_LOG) --current VDD=$(EM_CASE_DIR)/hand/VDD.em.csv $(EM_HAND_VSS) \
	  --expect tests/cases/em_grid_hand_expected.tsv --report $(EM_CASE_DIR)/hand/em_grid.rpt
	$(EM_ENDS) $(call em_case_end,ends) --report $(EM_CASE_DIR)/ends/em_grid.rpt
	$(call em_must_fail,FAIL: met1 rail margin below zero,$(EM_CASE_CHECK) --def tests/cases/em_grid_narrow.def \
	  --srams 1 $(call em_case_end,narrow),narrow)
	$(call em_must_fail,the solve differs from the hand-worked figures,$(EM_ENDS) $(call em_case_end,halved),halved)
	$(call em_must_fail,has no source at its west end,$(EM_ENDS) $(call em_case_solve,ends) \
	  --sources VDD=tests/cases/em_grid_no_west_end.vsrc --log $(EM_CASE_DIR)/ends/solve.log \
	  --current VDD=$(EM_CASE_DIR)/ends/VDD.em.csv --current VSS=$(EM_CASE_DIR)/ends/VSS.em.csv,no_west_end)
	$(call em_must_fail,unparsed line,$(EM_HAND) $(EM_HAND_LOG) --current VDD=tests/cases/em_grid_unparsed.csv \
	  $(EM_HAND_VSS),unparsed)
	$(call em_must_fail,no resistors read,$(EM_HAND) $(EM_HAND_LOG) \
	  --current VDD=tests/cases/em_grid_no_resistors.csv $(EM_HAND_VSS),no_resistors)
	$(call em_must_fail,missing input,$(EM_HAND) $(EM_HAND_LOG) --current VDD=tests/cases/em_grid_absent.csv \
	  $(EM_HAND_VSS),missing)
# An SRAM ring is judged by its array with the most current a cut: a single cut at 0.60 mA fails
# beside five cuts at 2.00 mA, which a row by the most current would pass
	$(call em_must_fail,FAIL: SRAM connections margin below zero,python3 tests/cases/em_grid_ring_cut.py $(EM_TECH_LEF),ring_cut)
	$(call em_must_fail,FAIL: SRAM connections margin below zero,python3 tests/cases/em_grid_ring_cut.py $(EM_TECH_LEF) column,ring_column)
	@sed -f tests/cases/em_grid_ring_unsolved.sed $(EM_CASE_DIR)/hand/VDD.em.csv > $(EM_CASE_DIR)/ring_unsolved.csv
	@! cmp -s $(EM_CASE_DIR)/hand/VDD.em.csv $(EM_CASE_DIR)/ring_unsolved.csv
	$(call em_must_fail,SRAM ring via4 array at .25.87. 187.47. has no resistor of the solve,$(EM_HAND) $(EM_HAND_LOG) \
	  --current VDD=$(EM_CASE_DIR)/ring_unsolved.csv $(EM_HAND_VSS),ring_unsolved)
	$(call em_must_fail,solver reported an error,$(EM_HAND) --log tests/cases/em_grid_solver_error.log \
	  --current VDD=$(EM_CASE_DIR)/hand/VDD.em.csv $(EM_HAND_VSS),solver_error)
# met4 pins: the hand figures at 0.1 ohm an end, then the same case at half that, and a met4 pin
# short of the south edge, which the check and the solve must both refuse
	$(EM_MET4) --def tests/cases/em_grid_met4.def $(call em_case_end,met4) --pin-table $(EM_CASE_DIR)/met4/pin_currents.tsv \
	  --report $(EM_CASE_DIR)/met4/em_grid.rpt
	$(call em_must_fail,the solve differs from the hand-worked figures,$(EM_MET4) --def tests/cases/em_grid_met4.def \
	  $(call em_case_end,met4_halved),met4_halved)
	@sed -f tests/cases/em_grid_met4_short.sed tests/cases/em_grid_met4.def > $(EM_CASE_DIR)/met4_short.def
	@! cmp -s tests/cases/em_grid_met4.def $(EM_CASE_DIR)/met4_short.def
	$(call em_must_fail,met4 pin at x 40.00 um.* reaches neither the north nor the south edge,$(EM_MET4) \
	  --def $(EM_CASE_DIR)/met4_short.def $(call em_case_end,met4),met4_short)
	@mkdir -p $(EM_CASE_DIR)/met4_short_solve
	@EM_DIR=$(EM_CASE_DIR)/met4_short_solve EM_DEF=$(EM_CASE_DIR)/met4_short.def EM_SUPPLY_V=$(EM_SUPPLY_V) \
	  EM_NETS="VDD VSS" EM_STRAP_END_OHMS=$(EM_STRAP_END_OHMS) EM_KEEPOUT_ENDS=0 EM_POWERS=tests/cases/em_grid_met4_power.tsv \
	  EM_LEFS="$(EM_TECH_LEF) $(EM_CELL_LEF) $(EM_CASE_SRAM_LEF)" \
	  $(LAYOUT_RUN) flow/em_grid.tcl > $(EM_CASE_DIR)/met4_short_solve.log 2>&1; status=$$?; \
	  message="met4 pin at x 40.* reaches neither the north nor the south edge"; \
	  if [ $$status -ne 0 ] && grep -q "$$message" $(EM_CASE_DIR)/met4_short_solve.log; then \
	    echo "met4_short_solve: failed as it must, $$message"; \
	  else tail -20 $(EM_CASE_DIR)/met4_short_solve.log; echo "met4_short_solve: status $$status, message '$$message' expected"; exit 1; fi

# Trial of a metal fix, after make em-grid on the same layout: the via4 arrays over half a cut's
# limit at Tj 125 C made into columns of cuts, and the grid solved again with the layout's activity and
# parasitics. Not a layout of the block: nothing here is signed off.
EM_TRIAL_DIR ?= $(EM_DIR)/via4_trial
em-grid-via4-trial:
	@test -f $(EM_DIR)/VDD.em.csv -a -f $(EM_DIR)/VSS.em.csv || (echo "FAIL: no grid solve in $(EM_DIR)"; exit 1)
	@mkdir -p $(EM_TRIAL_DIR)
	python3 scripts/via4_upgrade.py --def $(EM_DEF) --currents $(EM_DIR)/VDD.em.csv $(EM_DIR)/VSS.em.csv \
	  --tech-lef $(EM_TECH_LEF) --sram-lef $(EM_SRAM_LEF) --out $(EM_TRIAL_DIR)/ofe.def --list $(EM_TRIAL_DIR)/via4_upgraded.tsv
	$(MAKE) --no-print-directory -f flow/em_grid.mk em-grid EM_DEF=$(EM_TRIAL_DIR)/ofe.def EM_SIGNED_DEF=$(EM_DEF) \
	  EM_NETLIST=$(EM_NETLIST) EM_SIGNOFF=$(EM_SIGNOFF) EM_DIR=$(EM_TRIAL_DIR)
