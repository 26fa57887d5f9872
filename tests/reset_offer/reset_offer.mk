# CORE RESET AROUND A RESULT, EVERY POINT
# The sign-off bench runs part reset_offer, the second part of its
# core_reset entry, with five trials. make reset-offer runs the part's
# sweep in the simulator: engines 0, 3 and 7 (the gather's three paths),
# rst_n falling after edge o - 5 to o, o being the edge where the engine
# offers its result, and low at 3 to 5 edges, 54 trials in all, then
# slot 8 after the last reset. It passes when the simulator exits 0, the
# part reports its 54 trials and the run's last line is BENCH PASS.
RESET_OFFER_DIR    := build/reset_offer
RESET_OFFER_ARGS   := +test=reset_offer +reset_offer_sweep
RESET_OFFER_INPUTS := $(BENCH_FILES) tests/cases/reset_offer/anchors.hex \
                      tests/cases/reset_offer/vectors.hex tests/cases/reset_offer/layout.hex

# $(call reset_offer_verdict,LOG) is true when the log is that of a passed sweep.
reset_offer_verdict = { grep -q '^reset_offer: 54 trials ' $(1) \
  && test "$$(tail -n 1 $(1))" = 'BENCH PASS'; }

reset-offer: $(RESET_OFFER_INPUTS)
	@mkdir -p $(RESET_OFFER_DIR)
	@$(call sim_bench,$(BENCH_FILES),$(RESET_OFFER_ARGS),$(RESET_OFFER_DIR)/sweep.log); \
	code=$$?; \
	if [ $$code -eq 0 ] && $(call reset_offer_verdict,$(RESET_OFFER_DIR)/sweep.log); then \
	  echo "PASS reset_offer sweep: $$(grep -c '^reset_offer: engine' $(RESET_OFFER_DIR)/sweep.log) trials, $$(grep '^RUN ' $(RESET_OFFER_DIR)/sweep.log)"; \
	else \
	  echo "FAIL reset_offer sweep: exit $$code"; \
	  grep -E '^(ERROR|RUN|BENCH)|reach' $(RESET_OFFER_DIR)/sweep.log | head -n 20; \
	  exit 1; \
	fi

# THE SWEEP ON A BROKEN COPY
# The copy's gather has the latency checks of release 1.5, whose
# antecedents did not ask for rst_n over the window (the three lines that
# hold $past(rst_n, ...) removed). The sweep must then fail on the reach
# check of each of the three forms.
RESET_OFFER_BROKEN := $(RESET_OFFER_DIR)/broken

reset-offer-broken: $(RESET_OFFER_INPUTS)
	@rm -rf $(RESET_OFFER_BROKEN)
	@mkdir -p $(RESET_OFFER_BROKEN)
	sed '/&& (\$$past(rst_n, /d' rtl/top/gather.sv >$(RESET_OFFER_BROKEN)/gather.sv
	@test "$$(diff rtl/top/gather.sv $(RESET_OFFER_BROKEN)/gather.sv | grep -c '^<')" -eq 3 \
	  || { echo "the copy of the gather does not lack exactly three lines"; exit 1; }
	@$(call sim_bench,$(subst rtl/top/gather.sv,$(RESET_OFFER_BROKEN)/gather.sv,$(BENCH_FILES)),$(RESET_OFFER_ARGS),$(RESET_OFFER_BROKEN)/sweep.log); \
	code=$$?; \
	log=$(RESET_OFFER_BROKEN)/sweep.log; \
	forms=0; \
	for form in g_corner g_node g_strip; do \
	  count=$$(grep -c "u_gather\.g_latency\[[0-9]\]\.$$form\.reach" $$log); \
	  echo "broken copy: $$count failures of the $$form reach check"; \
	  [ $$count -gt 0 ] && forms=$$((forms + 1)); \
	done; \
	if [ $$code -ne 0 ] && [ $$forms -eq 3 ]; then \
	  echo "the sweep failed the copy on all three forms of the check, exit $$code, as it must"; \
	else \
	  echo "the sweep did not catch the copy on all three forms (exit $$code)"; exit 1; \
	fi

.PHONY: reset-offer reset-offer-broken
