# MUTANT PROBES
# Counters bound into the top testbench for the conditions under which a
# surviving mutant would act differently from the design. Every test of the
# bench runs with seed 1 and the design starting from all ones, and the run
# fails when a condition is counted, a test fails or a probe line is missing.
PROBE_DIR   := build/probes
# A run of two parts is probed in its first part alone.
PROBE_TESTS := $(patsubst +test=%,%,$(filter +test=%,$(call json_value,design.json,bench plusargs)))
PROBE_FILES := tests/probes/mutant_probes.sv

# $(call probe_run,LOG,FILES,TEST) ends the log with the exit code and the
# wall time.
define probe_run
start=$$(date +%s.%N); \
	$(call sim_ones,$(BENCH_TOP),1,$(2) +test=$(3)) >$(1) 2>&1; \
	status=$$?; \
	echo "exit $$status, wall time $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s" >>$(1)
endef

mutant-probes:
	@rm -f $(PROBE_DIR)/*.log $(PROBE_DIR)/summary.txt
	@mkdir -p $(PROBE_DIR)
	@for test in $(PROBE_TESTS); do \
	  $(call probe_run,$(PROBE_DIR)/$$test.log,$(BENCH_FILES) $(PROBE_FILES),$$test); \
	  grep -E '^PROBE' $(PROBE_DIR)/$$test.log || tail -n 20 $(PROBE_DIR)/$$test.log; \
	done
	python3 tests/probes/probe_summary.py $(PROBE_DIR) $(PROBE_TESTS) --out $(PROBE_DIR)/summary.txt

# MUTANT PROBES ON A BROKEN COPY
# A bank of this copy turns readable one word early, so the last word of a
# slot can meet two readable banks. est_ahead keeps both banks in use and
# must fail on the blocked words of mutant 6. The testbench's fill check
# would end the run at the first read of such a bank, long before, so it
# is turned off here.
PROBE_BROKEN := $(PROBE_DIR)/broken

mutant-probes-broken:
	@rm -rf $(PROBE_BROKEN)
	@mkdir -p $(PROBE_BROKEN)
	sed 's/(ANCHOR_WORDS - 1)) begin/(ANCHOR_WORDS - 2)) begin/' rtl/engine/anchor_store.sv \
	  >$(PROBE_BROKEN)/anchor_store.sv
	@! cmp -s rtl/engine/anchor_store.sv $(PROBE_BROKEN)/anchor_store.sv \
	  || { echo "the copy of the anchor store is unchanged"; exit 1; }
	@$(call probe_run,$(PROBE_BROKEN)/est_ahead.log,$(subst rtl/engine/anchor_store.sv,$(PROBE_BROKEN)/anchor_store.sv,$(BENCH_FILES)) $(PROBE_FILES) +no_fill_check,est_ahead); \
	grep -E '^(PROBE|BENCH)' $(PROBE_BROKEN)/est_ahead.log; \
	if ! python3 tests/probes/probe_summary.py $(PROBE_BROKEN) est_ahead --out $(PROBE_BROKEN)/summary.txt >/dev/null \
	    && grep -q '^PROBE est_ahead m6 blocked=[1-9]' $(PROBE_BROKEN)/est_ahead.log; then \
	  echo "the mutant probes failed the copy whose banks turn readable early, as they must"; \
	else \
	  echo "the mutant probes did not catch the banks that turn readable early"; exit 1; \
	fi

# MUTANT PROBES ON A BROKEN RSQRT
# The post window of this copy opens in cycle 4 of a run, where the sum
# still comes from operands loaded before the run's first issue, so the
# probe of mutant 91 must count. That post writes root 3 with the value
# that it already holds, except in the first run after a reset, where
# cycle 20 overwrites it before any use, so the testbench passes.
PROBE_RSQRT := $(PROBE_DIR)/broken_rsqrt

mutant-probes-broken-rsqrt:
	@rm -rf $(PROBE_RSQRT)
	@mkdir -p $(PROBE_RSQRT)
	sed "s/cycle >= 5'(FIRST_ISSUE + POST_DELAY);/cycle >= 5'(FIRST_ISSUE + POST_DELAY - 1);/" rtl/engine/rsqrt.sv \
	  >$(PROBE_RSQRT)/rsqrt.sv
	@! cmp -s rtl/engine/rsqrt.sv $(PROBE_RSQRT)/rsqrt.sv \
	  || { echo "the copy of rsqrt is unchanged"; exit 1; }
	@$(call probe_run,$(PROBE_RSQRT)/workload.log,$(subst rtl/engine/rsqrt.sv,$(PROBE_RSQRT)/rsqrt.sv,$(BENCH_FILES)) $(PROBE_FILES),workload); \
	grep -E '^(PROBE workload m91|BENCH)' $(PROBE_RSQRT)/workload.log; \
	if grep -q '^PROBE workload m91 outside=[1-9]' $(PROBE_RSQRT)/workload.log; then \
	  echo "the mutant probes counted the early rsqrt posts, as they must"; \
	else \
	  echo "the mutant probes did not count the early rsqrt posts"; exit 1; \
	fi

# TESTBENCH ON BROKEN COPIES
# Every run of the testbench goes on each copy from all ones, as the probes
# do, and the target fails unless some run fails on each copy, and each of
# the runs named for it. The first copy is the anchor store of
# mutant-probes-broken, whose banks turn readable one word early; est_ahead
# passed on it before the fill check. In the second every rsqrt post comes
# one cycle early, so each post reads the sum of the issue before its own.
BENCH_BROKEN := build/probes/bench_broken

# $(call bench_broken,NAME,FILE,SED SCRIPT,RUNS THAT MUST FAIL)
define bench_broken
	@mkdir -p $(BENCH_BROKEN)/$(1)
	sed $(3) $(2) >$(BENCH_BROKEN)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(BENCH_BROKEN)/$(1)/$(notdir $(2)) \
	  || { echo "the copy of $(2) is unchanged"; exit 1; }
	@failed=0; missed=""; \
	for test in $(PROBE_TESTS); do \
	  log=$(BENCH_BROKEN)/$(1)/$$test.log; \
	  $(call probe_run,$$log,$(subst $(2),$(BENCH_BROKEN)/$(1)/$(notdir $(2)),$(BENCH_FILES)),$$test); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^exit 0,' $$log; then \
	    echo "$(1) $$test: pass"; \
	    case " $(4) " in *" $$test "*) missed="$$missed $$test";; esac; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$(1) $$test: FAIL, $$(grep -m 1 '^ERROR' $$log || tail -n 1 $$log)" | cut -c 1-160; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "the testbench passed every run on the $(1) copy"; exit 1; \
	elif [ -n "$$missed" ]; then \
	  echo "the testbench passed$$missed on the $(1) copy"; exit 1; \
	else \
	  echo "the testbench failed $$failed of $(words $(PROBE_TESTS)) runs on the $(1) copy, as it must"; \
	fi
endef

BROKEN_STORE_SED := 's/(ANCHOR_WORDS - 1)) begin/(ANCHOR_WORDS - 2)) begin/'
BROKEN_RSQRT_SED := 's/POST_DELAY  = 3;/POST_DELAY  = 2;/'

mutant-bench-broken:
	@rm -rf $(BENCH_BROKEN)
	$(call bench_broken,anchor_store,rtl/engine/anchor_store.sv,$(BROKEN_STORE_SED),est_ahead)
	$(call bench_broken,rsqrt,rtl/engine/rsqrt.sv,$(BROKEN_RSQRT_SED),)

.PHONY: mutant-probes mutant-probes-broken mutant-probes-broken-rsqrt mutant-bench-broken
