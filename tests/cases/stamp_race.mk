# Stage chain of the stamp race case: the flow's stamp and stage rules, with a stand-in stage command

SHELL := /bin/bash
STAMP_RULES ?= flow/stamps.mk
RACE_DIR ?= build/stamp_race/new
FLOW_DIR := $(RACE_DIR)/flow
STAGE_DIR := $(FLOW_DIR)/stages
STAMP_DIR := $(FLOW_DIR)/stamps
STAGE_COMMON := tests/cases/stamp_race_stage.sh
LAYOUT_RUN = tests/cases/stamp_race_stage.sh $< $@ $(RACE_DIR)/builds.txt

include $(STAMP_RULES)

# The flow's scripts are only checksummed here, as a real stage's script is. The stand-in never runs them.
$(eval $(call layout_stage,1_floorplan,floorplan,$(RACE_DIR)/input.txt))
$(eval $(call layout_stage,2_scan,scan_swap,$(STAGE_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_power,power,$(STAGE_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_global,global_place,$(STAGE_DIR)/3_power.odb))
