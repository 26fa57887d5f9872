# BIST MAP
# One row per SRAM from the final netlists, the top's placements and the BIST
# RTL. The script checks the run length from the RTL against the gate-level
# run of the same netlists, so the map waits for that run to pass.
CHECK_TOP    ?= build/qrd
CHECK_ENGINE ?= build/qrd_engine
BIST_MAP     := build/handoff/bist_map.csv
BIST_RTL     := rtl/top/bist_controller.sv rtl/top/reg_file.sv rtl/top/qrd.sv \
                rtl/engine/qrd_engine.sv rtl/engine/anchor_store.sv rtl/engine/sram_bank.sv

$(BIST_MAP): $(GATE_BIST_DIR)/pass final-netlists $(BIST_RTL) doc/interface.rst flow/handoff/bist_map.py
	python3 flow/handoff/bist_map.py --top $(CHECK_TOP) --engine $(CHECK_ENGINE) --gate $(GATE_BIST_DIR) --out $@
	cp $@ doc/bist_map.csv

bist-map: $(BIST_MAP)

# BIST MAP ON A BROKEN RUN
# A copy of the gate-level logs in which the SRAM 7 run took one cycle less
# must stop the map.
BIST_MAP_BROKEN := build/handoff/bist_map_broken

bist-map-broken: $(GATE_BIST_DIR)/pass
	rm -rf $(BIST_MAP_BROKEN)
	mkdir -p $(BIST_MAP_BROKEN)/gate
	cp $(GATE_BIST_DIR)/pass $(GATE_BIST_DIR)/netlists.sha $(GATE_BIST_DIR)/*.log $(BIST_MAP_BROKEN)/gate/
	awk '/^FIGURE gate_bist_cycles / { $$3 -= 1 } { print }' $(GATE_BIST_DIR)/sram7.log \
	  >$(BIST_MAP_BROKEN)/gate/sram7.log
	@python3 flow/handoff/bist_map.py --top $(CHECK_TOP) --engine $(CHECK_ENGINE) --gate $(BIST_MAP_BROKEN)/gate \
	  --out $(BIST_MAP_BROKEN)/bist_map.csv 2>$(BIST_MAP_BROKEN)/bist_map.log; \
	status=$$?; cat $(BIST_MAP_BROKEN)/bist_map.log; \
	if [ $$status -ne 0 ] && grep -q 'sram7.log measured a run of \[5136\] cycles' $(BIST_MAP_BROKEN)/bist_map.log; then \
	  echo "the BIST map refused the short gate-level run, as it must"; \
	else \
	  echo "the BIST map did not catch the short gate-level run"; exit 1; \
	fi

.PHONY: bist-map bist-map-broken
