# Revision 2: a metal-only change on the layout of release 1.1
#
# The patches apply to a copy of the frozen sources under build/eco/src, which
# is synthesized again for the equivalence check. The layout change is a
# script on the rebuilt release 1.1 database.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(shell cat rtl/files.f) $(wildcard tb/*.sv tb/models/*.v model/*.sv)
BASE_DEF := build/flow/final/ofe.def

.PHONY: eco-source eco-synth eco-function base-check

# Patched copy of the sources
$(ECO_SRC)/applied.sha: $(ECO_PATCHES) $(ECO_SOURCES) rtl/files.f
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_SRC)/rtl/files.f
	sha256sum $(ECO_PATCHES) > $@
eco-source: $(ECO_SRC)/applied.sha

# Synthesis of the patched RTL, the reference of the equivalence check
$(ECO_BUILD)/synth/ofe.v: $(ECO_SRC)/applied.sha tools/synth.tcl $(CONSTRAINTS) $(SRAM_VIEW)
	@mkdir -p $(dir $@)
	RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f SYNTH_DIR=$(ECO_BUILD)/synth $(SYNTH_RUN) > $(ECO_BUILD)/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/synth.log; exit 1)
eco-synth: $(ECO_BUILD)/synth/ofe.v

# Function of revision 2: lock, design and the patched testbench
eco-function: $(ECO_SRC)/applied.sha
	signoff run signoff/ofe_eco.toml --only lock,design,bench --out build/signoff/eco_function

# The rebuilt base must be release 1.1's layout, byte for byte
base-check: $(BASE_DEF)
	sha256sum --check eco/base.sha256
