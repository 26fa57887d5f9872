# GATE-LEVEL BIST
# The final top netlist with the final engine netlist linked in runs March C-
# through the register port, once without a fault and once with a stuck read
# bit in each SRAM alone. The cell models and threshold wrappers are those of
# the scan shift check, and CHECK_TOP and CHECK_ENGINE name the levels.
GATE_BIST_DIR    := build/gate_bist
GATE_BIST_SRAMS  := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
GATE_BIST_CASES  := clean $(addprefix sram,$(GATE_BIST_SRAMS))
GATE_BIST_BENCH  := tb/gate_bist_tb.sv tb/gate_probes.sv tb/sram_fault_pkg.sv tb/fakeram_256x128.sv

$(GATE_BIST_DIR)/netlists.sha: final-netlists
	$(call netlist_sums,$(CHECK_TOP)/6_final.v $(CHECK_ENGINE)/6_final.v)

# File list
# The scan plan writes the wrappers, and its list loses the scan bench.
$(GATE_BIST_DIR)/gate_bist.f: $(GATE_BIST_DIR)/netlists.sha tests/scan/scan_plan.py
	python3 tests/scan/scan_plan.py qrd --netlist $(CHECK_TOP)/6_final.v --chains $(CHECK_TOP)/scan_chains.csv \
	  --engine-netlist $(CHECK_ENGINE)/6_final.v --engine-chains $(CHECK_ENGINE)/scan_chains.csv \
	  --out $(@D)/cells
	sed -e '\|/scan_plan\.sv$$|d' -e '\|/tests/scan/|d' $(@D)/cells/scan_shift.f >$@.new
	realpath tb/gate_probes.sv tb/gate_bist_tb.sv >>$@.new
	mv $@.new $@

# $(call gate_bist_run,LOG,PLUSARGS) leaves the exit code in status and
# ends the log with the wall time.
define gate_bist_run
start=$$(date +%s.%N); \
	$(SIM) -f $(GATE_BIST_DIR)/gate_bist.f --top gate_bist_tb --seed 1 -nospecify $(2) >$(1) 2>&1; \
	status=$$?; \
	echo "wall time $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s" >>$(1)
endef

# Runs
# Every case runs and is judged, and pass is written only when all pass.
$(GATE_BIST_DIR)/pass: $(GATE_BIST_DIR)/gate_bist.f $(GATE_BIST_BENCH)
	@rm -f $@ $(@D)/summary.txt
	@failed=0; \
	for case in $(GATE_BIST_CASES); do \
	  if [ $$case = clean ]; then fault=-1; else fault=$${case#sram}; fi; \
	  $(call gate_bist_run,$(@D)/$$case.log,+fault=$$fault); \
	  if [ $$status -eq 0 ] && grep -q "^gate bist PASS: $$case," $(@D)/$$case.log; then \
	    result=$$(grep "^gate bist PASS" $(@D)/$$case.log); \
	  else \
	    failed=$$((failed + 1)); \
	    result=$$(grep -m 1 -E '^ERROR' $(@D)/$$case.log || echo "gate bist FAIL: $$case, exit $$status, no verdict"); \
	  fi; \
	  echo "$$result, $$(tail -n 1 $(@D)/$$case.log)" | tee -a $(@D)/summary.txt; \
	done; \
	echo "$$(( $(words $(GATE_BIST_CASES)) - failed )) of $(words $(GATE_BIST_CASES)) gate BIST cases pass"; \
	test $$failed -eq 0
	cp $(@D)/summary.txt $@

gate-bist: $(GATE_BIST_DIR)/pass

# GATE-LEVEL BIST ON A BROKEN EXPECTATION
# SRAM 5 (engine 2, bank 1) is stuck, and the bench expects the flag of
# SRAM 6, so the run must fail on BIST_FAIL.
gate-bist-broken: $(GATE_BIST_DIR)/gate_bist.f $(GATE_BIST_BENCH)
	@mkdir -p $(GATE_BIST_DIR)/broken
	@$(call gate_bist_run,$(GATE_BIST_DIR)/broken/sram5_as_sram6.log,+fault=5 +expect=6); \
	grep -E '^ERROR' $(GATE_BIST_DIR)/broken/sram5_as_sram6.log; \
	if [ $$status -ne 0 ] \
	    && grep -q 'BIST_FAIL reads 00000020, expected 00000040' $(GATE_BIST_DIR)/broken/sram5_as_sram6.log; then \
	  echo "the gate-level BIST failed the wrong flag, as it must"; \
	else \
	  echo "the gate-level BIST did not catch the wrong flag"; exit 1; \
	fi

.PHONY: gate-bist gate-bist-broken
