# ENGINE AT EVERY ACCEPTED LANE COUNT
# The requirements accept 3 to 6 lanes an engine, and the engine is built
# with 6. The sign-off bench runs the engine as built, so it sees only 6.
# The lane count sets the schedule (interpolation and scaling steps, dot
# rounds) and which lane writes each value, so the engine's unit bench runs
# once at each count, from an unknown start, against the reference model's
# results. A count passes when the simulator exits 0 and the bench prints
# its lane count and "N passed, 0 failed" with N above 0.
LANES_DIR    := build/lanes
LANES_COUNTS := 3 4 5 6
LANES_LIST   := tests/unit/engine/engine_tb.f
LANES_SCRIPT := $(LANES_DIR)/engine_script.txt
LANES_INPUTS := $(shell cat $(LANES_LIST))

$(LANES_SCRIPT): tests/unit/engine/make_cases.py model/engine.py
	@mkdir -p $(@D)
	python3 tests/unit/engine/make_cases.py --out $(@D) >$(@D)/make_cases.log \
	  || { cat $(@D)/make_cases.log; exit 1; }

# $(call lanes_verdict,LANES,LOG) is true when the log is that of a passed
# run with LANES lanes.
lanes_verdict = { grep -q "^engine_tb: LANES $(1), " $(2) \
  && grep -qE '^engine_tb: [1-9][0-9]* passed, 0 failed$$' $(2); }

lanes: $(LANES_SCRIPT) $(LANES_INPUTS)
	@status=0; \
	for lanes in $(LANES_COUNTS); do \
	  $(call sim_lanes,$$lanes,$(LANES_SCRIPT),$(LANES_LIST),$(LANES_DIR)/lanes_$$lanes.log); \
	  code=$$?; \
	  if [ $$code -eq 0 ] && $(call lanes_verdict,$$lanes,$(LANES_DIR)/lanes_$$lanes.log); then \
	    echo "PASS LANES $$lanes: $$(grep -E '^engine_tb: (LANES|[0-9]+ passed)' $(LANES_DIR)/lanes_$$lanes.log | cut -d ' ' -f 2- | paste -sd ';')"; \
	  else \
	    echo "FAIL LANES $$lanes: exit $$code"; \
	    grep -E 'engine_tb: ' $(LANES_DIR)/lanes_$$lanes.log | head -n 10; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# LANE COUNTS ON A BROKEN COPY
# The copy's sequencer resets its lane pipeline to all ones instead of
# zeros. Six cycles after a reset its last stage then looks like the final
# scaling step. At 3 lanes that step is 7, the step of the last result
# value, so the engine offers a result that no vector made, and the run at
# 3 lanes must fail. At 4 to 6 lanes no step, round or word of the schedule
# is all ones, so the copy changes only the datapath clock enable for those
# six cycles, which no output shows; those runs are printed and not judged.
LANES_BROKEN := $(LANES_DIR)/broken

lanes-broken: $(LANES_SCRIPT) $(LANES_INPUTS)
	@rm -rf $(LANES_BROKEN)
	@mkdir -p $(LANES_BROKEN)
	sed "s/pipeline\[stage\] <= '0;/pipeline[stage] <= '1;/" rtl/engine/sequencer.sv >$(LANES_BROKEN)/sequencer.sv
	@test "$$(diff rtl/engine/sequencer.sv $(LANES_BROKEN)/sequencer.sv | grep -c '^>')" -eq 1 \
	  || { echo "the copy of the sequencer does not differ in one line"; exit 1; }
	@sed 's|^rtl/engine/sequencer.sv$$|$(LANES_BROKEN)/sequencer.sv|' $(LANES_LIST) >$(LANES_BROKEN)/engine_tb.f
	@grep -qx '$(LANES_BROKEN)/sequencer.sv' $(LANES_BROKEN)/engine_tb.f \
	  || { echo "the file list does not name the copy of the sequencer"; exit 1; }
	@for lanes in $(LANES_COUNTS); do \
	  $(call sim_lanes,$$lanes,$(LANES_SCRIPT),$(LANES_BROKEN)/engine_tb.f,$(LANES_BROKEN)/lanes_$$lanes.log); \
	  code=$$?; \
	  if [ $$code -eq 0 ] && $(call lanes_verdict,$$lanes,$(LANES_BROKEN)/lanes_$$lanes.log); then \
	    echo "broken copy, LANES $$lanes: passed"; \
	  else \
	    echo "broken copy, LANES $$lanes: failed, exit $$code, $$(grep -cE 'result [0-9]+ differs|result without a vector' $(LANES_BROKEN)/lanes_$$lanes.log) result errors"; \
	  fi; \
	done
	@log=$(LANES_BROKEN)/lanes_3.log; \
	if ! $(call lanes_verdict,3,$$log) && grep -qE 'result [0-9]+ differs|result without a vector' $$log; then \
	  echo "the engine bench failed the copy at 3 lanes on its results, as it must"; \
	else \
	  echo "the engine bench did not catch the copy at 3 lanes"; exit 1; \
	fi

.PHONY: lanes lanes-broken
