# Stamp and stage rules of the flow before the lock, the failing input of the stamp race case

.PHONY: stamp-force
stamp-force: ;
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out stamp-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_stage
$(STAMP_DIR)/$(1).sha: flow/$(2).tcl $(3) $(STAGE_COMMON) stamp-force
	$$(content_stamp)
$(STAGE_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	@mkdir -p $(STAGE_DIR)
	$$(LAYOUT_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
endef
