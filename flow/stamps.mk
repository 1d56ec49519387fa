# Content stamps and layout stages, safe for make runs that share one build folder

# Checksums of a stage's inputs. The file is rewritten only when they change, so that make
# sees a new date only then. It is computed on every run, because an input that is taken away, such
# as FLOW_SETTINGS set for one run and then not, leaves no newer date behind.
# make signoff runs several make processes on one build folder at once. Each computes a stamp into a
# temporary file of its own beside it and renames that over the stamp, under the stamp's lock.
.PHONY: stamp-force
stamp-force: ;

stamp_lock = exec 9> $@.lock && flock 9 || exit 1
stamp_new = new=$$(mktemp $@.XXXXXX)
stamp_replace = if cmp -s $$new $@; then rm -f $$new; else chmod a+r $$new; mv -f $$new $@; fi

define content_stamp
	@mkdir -p $(dir $@)
	@$(stamp_lock); $(stamp_new); sha256sum $(filter-out stamp-force,$^) > $$new || { rm -f $$new; exit 1; }; \
	  $(stamp_replace)
endef

# Command of a stage, $(1), under the lock of its stamp, the rule's first prerequisite
# A second make run that also found the stage out of date waits here. It builds nothing when the
# stage is no longer older than its stamp once it holds the lock.
define stage_build
	@mkdir -p $(dir $@)
	@exec 9> $<.lock || exit 1; flock -n 9 || { echo "$@: waiting for another make run"; flock 9 || exit 1; }; \
	  if [ -e $@ ] && ! [ $< -nt $@ ]; then echo "$@: up to date, built by another make run"; exit 0; fi; \
	  echo '$(strip $(1))'; $(1)
endef

# Layout stages: name, script, input
define layout_stage
$(STAMP_DIR)/$(1).sha: flow/$(2).tcl $(3) $(STAGE_COMMON) stamp-force
	$$(content_stamp)
$(STAGE_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	$$(call stage_build,$$(LAYOUT_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; exit 1))
endef

# Stamp race case: four make runs at once of a chain of four stand-in stages, for eight rounds, on
# these rules and on the rules that came before them, which must fail
STAMP_RACE_DIR := build/stamp_race
STAMP_RACE_FILES := tests/cases/stamp_race.sh tests/cases/stamp_race.mk tests/cases/stamp_race_stage.sh \
  tests/cases/stamp_race_old.mk
.PHONY: stamp-race-case
stamp-race-case: $(STAMP_RACE_FILES) flow/stamps.mk
	tests/cases/stamp_race.sh flow/stamps.mk $(STAMP_RACE_DIR)/new
	@tests/cases/stamp_race.sh tests/cases/stamp_race_old.mk $(STAMP_RACE_DIR)/old > $(STAMP_RACE_DIR)/old.log 2>&1; \
	  status=$$?; if [ $$status -eq 1 ] && grep -q "^FAIL" $(STAMP_RACE_DIR)/old.log; then \
	    echo "old rules: failed as they must"; grep "^FAIL" $(STAMP_RACE_DIR)/old.log; \
	  else cat $(STAMP_RACE_DIR)/old.log; echo "old rules: status $$status, FAIL expected"; exit 1; fi
