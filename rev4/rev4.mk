# Revision 4: a full-layer revision of revision 2's RTL, with a supply that holds the lanes' droop
#
# The flow of release 1.1 runs again on revision 2's sources, with rev4/settings.tcl over the
# release's settings, into its own build folder.

REV4_BUILD := build/rev4
REV4_FLOW_DIR := $(REV4_BUILD)/flow
REV4_FINAL := $(REV4_FLOW_DIR)/final
REV4_SETTINGS := rev4/settings.tcl
REV4_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REV4_FLOW_DIR) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f \
  FLOW_SETTINGS=$(REV4_SETTINGS) IMAGE_DIR=$(REV4_BUILD)/images

.PHONY: rev4-layout rev4-place rev4-cts rev4-route

# Stages of revision 4, on the patched sources of revision 2
rev4-place rev4-cts rev4-route: rev4-%: eco-source
	$(REV4_MAKE) $*

# After the ECO stage, the SRAM rings' short via4 arrays become columns of cuts (stage 11_rings), and
# the final layout is that stage's.
REV4_STAGES := $(REV4_FLOW_DIR)/stages
REV4_SRAM_LEF := $(REV4_FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
REV4_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
$(REV4_STAGES)/11_rings_edit.def: $(REV4_STAGES)/10_eco.odb scripts/ring_columns.py scripts/via4_upgrade.py
	@mkdir -p $(REV4_FLOW_DIR)/reports
	python3 scripts/ring_columns.py --def $(REV4_STAGES)/10_eco.def --tech-lef $(REV4_TECH_LEF) \
	  --sram-lef $(REV4_SRAM_LEF) --out $@.new --report $(REV4_FLOW_DIR)/reports/ring_columns.rpt
	mv $@.new $@
$(REV4_STAGES)/11_rings.odb: $(REV4_STAGES)/11_rings_edit.def flow/rings_stage.tcl
	RINGS_DEF=$< STAGE_DIR=$(REV4_STAGES) SRAM_LIB=$(REV4_FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
	  SRAM_LEF=$(REV4_SRAM_LEF) FLOW_SETTINGS=$(REV4_SETTINGS) $(LAYOUT_RUN) flow/rings_stage.tcl \
	  > $(REV4_FLOW_DIR)/11_rings.log 2>&1 || (tail -20 $(REV4_FLOW_DIR)/11_rings.log; exit 1)
$(REV4_STAGES)/11_rings.def $(REV4_STAGES)/11_rings.v: $(REV4_STAGES)/11_rings.odb ;

# The columns on the grid EM hand case with one whole-strap ring array: the seven single cuts become
# columns of seven, and a piece of the other net's met5 over a ring array is refused
RING_CASE_DIR := build/ring_columns_cases
RING_CASE = python3 scripts/ring_columns.py --tech-lef $(REV4_TECH_LEF) --sram-lef $(SRAM_KIT_ABSTRACT)
.PHONY: ring-columns-cases
ring-columns-cases: scripts/ring_columns.py tests/cases/em_grid_hand.def tests/cases/ring_columns_full.sed \
  tests/cases/ring_columns_short.sed
	@mkdir -p $(RING_CASE_DIR)
	sed -f tests/cases/ring_columns_full.sed tests/cases/em_grid_hand.def > $(RING_CASE_DIR)/full.def
	sed -f tests/cases/ring_columns_short.sed $(RING_CASE_DIR)/full.def > $(RING_CASE_DIR)/short.def
	$(RING_CASE) --def $(RING_CASE_DIR)/full.def --out $(RING_CASE_DIR)/full_out.def --report $(RING_CASE_DIR)/full.rpt
	grep -q "7 made into columns, 0 left" $(RING_CASE_DIR)/full.rpt
	test $$(grep -c "	1	7	" $(RING_CASE_DIR)/full.rpt) -eq 7
	@$(RING_CASE) --def $(RING_CASE_DIR)/short.def --out $(RING_CASE_DIR)/short_out.def --report $(RING_CASE_DIR)/short.rpt \
	  > $(RING_CASE_DIR)/short.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "other net's met5 .* over the array" $(RING_CASE_DIR)/short.log; then \
	    echo "short: failed as it must, other net's met5 over the array"; \
	  else cat $(RING_CASE_DIR)/short.log; echo "short: status $$status, refusal expected"; exit 1; fi

rev4-layout: eco-source
	$(REV4_MAKE) final
	$(REV4_MAKE) $(REV4_STAGES)/10_eco.odb $(REV4_FLOW_DIR)/reports/eco_trunks.rpt
	$(MAKE) --no-print-directory $(REV4_STAGES)/11_rings.odb
	$(REV4_MAKE) FINAL_STAGE=11_rings $(REV4_FINAL)/ofe.def $(REV4_FINAL)/ofe.gds $(REV4_FINAL)/ofe.v

# Candidates of the plan, each built to its clock-tree stage and judged there by the droop trial at
# placement, with the activity of revision 4's sign-off run (the synthesized netlist is the same).
# Candidate E is B's layout with the SoC feeding the met5 straps at the keep-out's edge too. Revision 4
# is E with the routed hold margin and the second cuts at the clock drivers, which act after this stage.
REV4_SIGNOFF ?= build/signoff/ofe_rev4
REV4_CANDIDATES := a b c d e
REV4_PLACED_MISSING := 0.1
.PHONY: rev4-candidates $(addprefix rev4-candidate-,$(REV4_CANDIDATES))

rev4-candidates: $(addprefix rev4-candidate-,$(REV4_CANDIDATES))

candidate_settings = rev4/candidates/$(if $(filter e,$(1)),b,$(1)).tcl
candidate_flow = build/rev4_$(if $(filter e,$(1)),b,$(1))/flow
# The candidates' placements differ from revision 4's routed netlist in their repair and hold buffers,
# whose pins take the timer's propagated activity, so up to a tenth of the pins may lack an entry.
$(addprefix rev4-candidate-,$(REV4_CANDIDATES)): rev4-candidate-%: eco-source
	$(MAKE) --no-print-directory FLOW_DIR=$(call candidate_flow,$*) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f \
	  FLOW_SETTINGS=$(call candidate_settings,$*) IMAGE_DIR=$(dir $(call candidate_flow,$*))images cts
	$(MAKE) --no-print-directory droop-placed PLACED_SETTINGS=$(call candidate_settings,$*) \
	  PLACED_STAGE=$(call candidate_flow,$*)/stages/8_cts.odb PLACED_DIR=build/analysis/rev4_placed_$* \
	  PLACED_SIGNOFF=$(REV4_SIGNOFF) PLACED_ACTIVITY_MISSING=$(REV4_PLACED_MISSING) \
	  $(if $(filter e,$*),DROOP_MODEL_OPTIONS=--keepout-ends)

# Sign-off and own checks of revision 4, as on the base
REV4_ARGS = FLOW_DIR=$(REV4_FLOW_DIR) FLOW_SETTINGS=$(REV4_SETTINGS) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f FINAL_STAGE=11_rings
.PHONY: rev4-signoff-run rev4-floorplan rev4-scan-shift rev4-four-state rev4-views-check rev4-reports
rev4-signoff-run: rev4-layout
	signoff run signoff/ofe_rev4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The check of the routed DEF only: in revision 4 the placement's repair sizes the spare flops down
# (sdfrtp_1), and the clock-tree stage gives them their planned cell back, so the check of the placed
# stage fails on their master.
rev4-floorplan: rev4-layout
	$(MAKE) --no-print-directory flow-check-final $(REV4_ARGS)

rev4-scan-shift: rev4-layout
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REV4_FINAL)/ofe.v \
	  SCAN_REPORT=$(REV4_FLOW_DIR)/stages/scan_chains.rpt DFT_DIR=$(REV4_BUILD)/dft

rev4-four-state: eco-source
	$(MAKE) --no-print-directory four-state FOUR_STATE_FILES=$(ECO_SRC)/rtl/files.f DFT_DIR=$(REV4_BUILD)/dft

rev4-views-check: rev4-layout
	$(MAKE) --no-print-directory views-check $(REV4_ARGS) VIEWS_DIR=$(REV4_BUILD)/views VIEWS_LANDINGS=1

# Timing, trunks, power, test and reset trees, decap and spares, with the clock's insertion delay and skew
rev4-reports: rev4-layout
	$(MAKE) --no-print-directory reports $(REV4_ARGS) REPORT_SOURCE=$(REV4_FLOW_DIR) REPORT_DIR=$(REV4_BUILD)/reports \
	  REPORT_SIGNOFF=build/signoff/ofe_rev4

# Checks of revision 4 on every landing, as the base's: its flow through stitching with the stage checks
# and the floorplan check, and the early sign-off on the stitched placement
.PHONY: rev4-ci
rev4-ci: eco-source
	$(MAKE) --no-print-directory ring-columns-cases
	$(REV4_MAKE) flow-ci
	signoff run signoff/ofe_rev4.toml --early $(REV4_FLOW_DIR)/stages/5_stitch.def --out build/signoff/rev4_early
