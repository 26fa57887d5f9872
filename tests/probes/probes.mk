# MUTANT PROBES
# Counters bound into the top testbench for the conditions under which a
# surviving mutant would act differently from the design. Every test of the
# bench runs with seed 1 and the design starting from all ones, and the run
# fails when a condition is counted, a test fails or a probe line is missing.
PROBE_DIR   := build/probes
PROBE_TESTS := $(patsubst +test=%,%,$(call json_value,design.json,bench plusargs))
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
# must fail on the blocked words of mutant 6, though the bench passes.
PROBE_BROKEN := $(PROBE_DIR)/broken

mutant-probes-broken:
	@rm -rf $(PROBE_BROKEN)
	@mkdir -p $(PROBE_BROKEN)
	sed 's/(ANCHOR_WORDS - 1)) begin/(ANCHOR_WORDS - 2)) begin/' rtl/engine/anchor_store.sv \
	  >$(PROBE_BROKEN)/anchor_store.sv
	@! cmp -s rtl/engine/anchor_store.sv $(PROBE_BROKEN)/anchor_store.sv \
	  || { echo "the copy of the anchor store is unchanged"; exit 1; }
	@$(call probe_run,$(PROBE_BROKEN)/est_ahead.log,$(subst rtl/engine/anchor_store.sv,$(PROBE_BROKEN)/anchor_store.sv,$(BENCH_FILES)) $(PROBE_FILES),est_ahead); \
	grep -E '^(PROBE|BENCH)' $(PROBE_BROKEN)/est_ahead.log; \
	if ! python3 tests/probes/probe_summary.py $(PROBE_BROKEN) est_ahead --out $(PROBE_BROKEN)/summary.txt >/dev/null \
	    && grep -q '^PROBE est_ahead m6 blocked=[1-9]' $(PROBE_BROKEN)/est_ahead.log; then \
	  echo "the mutant probes failed the copy whose banks turn readable early, as they must"; \
	else \
	  echo "the mutant probes did not catch the banks that turn readable early"; exit 1; \
	fi

.PHONY: mutant-probes mutant-probes-broken
