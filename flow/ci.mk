# Checks on every landing that other includes do not hold

# Equivalence of revision 4's stitched placement with revision 2's RTL
# The stage is read as it is and never rebuilt here. In CI, make rev4-ci builds it just before.
# The equivalence script reads rtl/files.f and the SRAM view under build/flow/views from the folder
# it runs in, so it runs in a folder laid out that way with revision 2's sources and revision 4's view.
REV4_EQUIV_DIR ?= $(REV4_BUILD)/equiv
REV4_EQUIV_ROOT := $(REV4_EQUIV_DIR)/root
REV4_EQUIV_VIEW := build/flow/views/$(notdir $(SRAM_VIEW))
.PHONY: rev4-equiv
rev4-equiv: eco-source flow/write_netlist.tcl
	@test -f $(REV4_STAGES)/5_stitch.odb -a -f $(REV4_FLOW_DIR)/views/$(notdir $(SRAM_VIEW)) \
	  || { echo "FAIL: no stitched placement of revision 4 in $(REV4_STAGES); make rev4-ci builds it"; exit 1; }
	@mkdir -p $(REV4_EQUIV_DIR)
	NETLIST_STAGE=5_stitch NETLIST_OUT=$(REV4_EQUIV_DIR)/5_stitch.v STAGE_DIR=$(REV4_STAGES) FLOW_SETTINGS=$(REV4_SETTINGS) \
	  $(LAYOUT_RUN) flow/write_netlist.tcl > $(REV4_EQUIV_DIR)/write.log 2>&1 || (tail -20 $(REV4_EQUIV_DIR)/write.log; exit 1)
	rm -rf $(REV4_EQUIV_ROOT)
	mkdir -p $(REV4_EQUIV_ROOT)/rtl $(dir $(REV4_EQUIV_ROOT)/$(REV4_EQUIV_VIEW))
	sed -e 's#^#$(CURDIR)/#' $(ECO_SRC)/rtl/files.f > $(REV4_EQUIV_ROOT)/rtl/files.f
	ln -s $(abspath $(REV4_FLOW_DIR)/views/$(notdir $(SRAM_VIEW))) $(REV4_EQUIV_ROOT)/$(REV4_EQUIV_VIEW)
	cd $(REV4_EQUIV_ROOT) && $(abspath $(EQUIV_RUN)) $(abspath $(REV4_EQUIV_DIR)/5_stitch.v) $(abspath $(REV4_EQUIV_DIR)/work)
