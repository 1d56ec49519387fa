# Revision 5's sources: revision 2's RTL, and its bench with every reset that must act at least at its minimum length

REV5_SRC := build/rev5/src
REV5_BENCH_PATCH := eco/rev5_bench.patch

# Patched copy of revision 2's sources
# The RTL must stay revision 2's, so the copy is compared with it before the checksums are written.
$(REV5_SRC)/applied.sha: $(ECO_SRC)/applied.sha $(REV5_BENCH_PATCH)
	rm -rf $(REV5_SRC)
	mkdir -p $(REV5_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(REV5_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(REV5_SRC) < $(REV5_BENCH_PATCH)
	sed -e 's#^$(ECO_SRC)/rtl/#$(REV5_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $(REV5_SRC)/rtl/files.f
	diff -r -x files.f $(ECO_SRC)/rtl $(REV5_SRC)/rtl
	{ sha256sum $(ECO_PATCHES) $(REV5_BENCH_PATCH); find $(REV5_SRC) -type f ! -name 'applied.sha*' | sort | xargs sha256sum; } \
	  > $@.new
	mv $@.new $@

.PHONY: rev5-source rev5-function rev5-mutants rev5-bench-fault rev5-sweep-fault
rev5-source: $(REV5_SRC)/applied.sha

# Function of revision 5: lock, design and the patched bench
REV5_SIGNOFF_JOBS ?= 4

rev5-function: $(REV5_SRC)/applied.sha
	taskset -c $(SIM_CPUS) signoff run signoff/ofe_rev5.toml --only lock,design,bench -j $(REV5_SIGNOFF_JOBS) \
	  --out build/signoff/rev5_function

rev5-mutants: $(REV5_SRC)/applied.sha
	taskset -c $(SIM_CPUS) signoff run signoff/ofe_rev5.toml --only coverage,mutants -j $(REV5_SIGNOFF_JOBS) \
	  --out build/signoff/rev5_mutants

# Faults that the bench must refuse, each a patch on a copy of the sources
# Each case fails its run with the message on its first line. The reset_min cases are an APB reset
# that misses a pulse of exactly the minimum length, and the bench's own pulse at the frozen four
# cycles. The rev5_sweep_ cases run the reset_sweep run's handshake sweep alone, without its two
# older loops, and rev5-bench-fault runs them too.
REV5_FAULT := build/rev5/bench_fault
REV5_SWEEP_CASES := $(wildcard tests/cases/rev5_sweep_*.patch)
REV5_FAULT_CASES := $(filter-out $(REV5_SWEEP_CASES),$(wildcard tests/cases/rev5_*.patch))
REV5_RUN_ARGS = $(shell python3 -c 'import json; \
  runs = [run for run in json.load(open("rev5/design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=$(1)"]; \
  print(runs[0] if runs else "+test=none")')
REV5_PERIOD = $(shell python3 -c 'import json; print(json.load(open("rev5/design.json"))["clocks"][0]["period_ns"])')

# $(1): cases, $(2): run name, $(3): plusargs
define REV5_FAULT_RUNS
	@test -n "$(1)" || { echo "FAIL: no fault cases for the $(2) run"; exit 1; }
	@failed=0; for case in $(1); do \
	  name=$$(basename $$case .patch); dir=$(REV5_FAULT)/$$name; \
	  expect=$$(sed -n '1s/^expect: //p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(REV5_SRC)/rtl $(REV5_SRC)/tb $(REV5_SRC)/model $$dir/; \
	  patch -s -p1 --no-backup-if-mismatch -d $$dir < $$case || exit 1; \
	  sed -e "s#^$(REV5_SRC)/#$$dir/#" $(REV5_SRC)/rtl/files.f > $$dir/rtl/files.f; \
	  $(VERILATE_RUN) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -O1 --Mdir $$dir/obj --top-module tb_ofe -o bench $$dir/tb/models/*.v \
	    -f $$dir/rtl/files.f $$dir/model/ofe_model.sv $$dir/tb/ofe_bench_pkg.sv $$dir/tb/tb_ofe.sv \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  taskset -c $(SIM_CPUS) timeout 300 $$dir/obj/bench +verilator+seed+1 $(3) \
	    +period_ns=$(REV5_PERIOD) > $$dir/$(2).log 2>&1; echo "exit $$?" >> $$dir/$(2).log; \
	  if grep -qx "BENCH PASS" $$dir/$(2).log; then \
	    echo "FAIL $$name: the $(2) run passed"; failed=$$((failed + 1)); \
	  elif [ -z "$$expect" ] || ! grep -qF "$$expect" $$dir/$(2).log; then \
	    echo "FAIL $$name: the $(2) run failed, but not with '$$expect' (log $$dir/$(2).log)"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "PASS $$name: $$(grep -cF 'BENCH FAIL' $$dir/$(2).log) lines of BENCH FAIL, the first:"; \
	    grep -m1 -F "BENCH FAIL" $$dir/$(2).log; \
	  fi; \
	done; test $$failed -eq 0
endef

REV5_SWEEP_ARGS = $(call REV5_RUN_ARGS,reset_sweep) +core_steps=0 +apb_steps=0

rev5-bench-fault: $(REV5_SRC)/applied.sha $(REV5_FAULT_CASES) $(REV5_SWEEP_CASES)
	$(call REV5_FAULT_RUNS,$(REV5_FAULT_CASES),reset_min,$(call REV5_RUN_ARGS,reset_min))
	$(call REV5_FAULT_RUNS,$(REV5_SWEEP_CASES),reset_sweep,$(REV5_SWEEP_ARGS))

rev5-sweep-fault: $(REV5_SRC)/applied.sha $(REV5_SWEEP_CASES)
	$(call REV5_FAULT_RUNS,$(REV5_SWEEP_CASES),reset_sweep,$(REV5_SWEEP_ARGS))
