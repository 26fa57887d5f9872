SHELL := /bin/bash

# A fresh checkout has no build folder, and a shared machine links it.
$(shell test -e build || mkdir build)

# DESIGN FILES
# The sign-off design files are the one list of sources. Synthesis and
# simulation take their files from there.
json_value = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

ENGINE_RTL  := $(call json_value,designs/qrd_engine.json,files)
TOP_RTL     := $(call json_value,design.json,files)
BENCH_TOP   := $(call json_value,design.json,bench top)
BENCH_FILES := $(TOP_RTL) $(call json_value,design.json,bench files) \
               tb/fakeram_256x128.sv $(wildcard tb/cells/*.sv)

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Each input has a stamp with its checksum, which is rewritten only when the
# checksum changes, so that a touched or checked-out file with the same
# content leaves the stamp, and every stage behind it, as they were.
content = $(foreach file,$(1),build/stamps/$(file).sha)

build/stamps/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 >$@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CONSTRAINTS
ENGINE_SDC     := flow/constraints/qrd_engine.sdc
TOP_SDC        := flow/constraints/qrd.sdc
SDC_HELPER_DIR := /opt/signoff

# LAYOUT RESULTS
ENGINE_PLACED_NETLIST := build/qrd_engine/4_place.v
ENGINE_PLACED_DEF     := build/qrd_engine/4_place.def

# SIGN-OFF OUTPUT
# Each run of make signoff writes to a folder of its own, and the top's
# levels check reads the engine report of that same run. It is set ahead
# of the includes, since some of their prerequisites name it.
SIGNOFF_OUT ?= build/signoff/make

include tools/tools.mk
include tests/probes/probes.mk
include tests/unit/engine/lanes.mk
include tests/reset_offer/reset_offer.mk
-include flow/flow.mk
-include flow/checks/checks.mk
-include flow/handoff/handoff.mk
-include flow/handoff/bist.mk
-include flow/handoff/spares.mk

# CI STEPS
# Flow steps that flow/flow.mk does not define fail, so that CI notices.
CI_PLACE_TARGET ?= $(ENGINE_PLACED_DEF)
CI_TARGET_CHECK ?= false
CI_OUT          := build/signoff/ci
SIGNOFF         := signoff run -j $(THREADS)

.DEFAULT_GOAL := synth

synth: build/qrd_engine/1_synth.v build/qrd/1_synth.v

# EQUIVALENCE
equiv: $(ENGINE_EQUIV_DIR)/pass

# CI
CI_STEPS := ci-check-engine ci-check-top ci-lanes ci-reset-offer ci-place ci-equiv \
            ci-early-engine ci-early-top ci-targets

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step </dev/null; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each mutant repeats the whole testbench, so the mutants take most of the
# CI time (about 5 minutes for the engine and 11 for the top).
CI_CHECKS := lock,design,bench,mutants,coverage

ci-check-engine:
	$(SIGNOFF) signoff/qrd_engine.toml --only $(CI_CHECKS) --out $(CI_OUT)/qrd_engine

ci-check-top:
	$(SIGNOFF) signoff/qrd.toml --only $(CI_CHECKS) --out $(CI_OUT)/qrd

# The engine's unit bench at every accepted lane count, and the copy that
# it must fail (tests/unit/engine/lanes.mk).
ci-lanes: lanes lanes-broken

# The core reset around a result at every point of its sweep, and the copy
# of the gather that it must fail (tests/reset_offer/reset_offer.mk).
ci-reset-offer: reset-offer reset-offer-broken

ci-place:
	$(MAKE) $(CI_PLACE_TARGET)

ci-equiv: equiv

ci-early-engine: $(ENGINE_PLACED_DEF)
	$(SIGNOFF) signoff/qrd_engine.toml --early $(ENGINE_PLACED_DEF)

ci-early-top: build/qrd/1_synth.v
	$(SIGNOFF) signoff/qrd.toml --early build/qrd/1_synth.v

ci-targets:
	$(CI_TARGET_CHECK)

# SIGN-OFF
# Both levels are judged even when the engine fails, so that one run lists
# every open item. The top reads the engine's own report.

# The project's own checks run after the command, each to its end, so that
# one run lists every miss.
PROJECT_CHECKS ?= scan-shift reset-x flat-timing targets

# The engine's run needs only the routed engine, so it goes on while the
# top is laid out: the inner make runs two jobs, the layout on its THREADS
# and the sign-off command on SIGNOFF_JOBS. A level that is not signed off
# leaves a mark, so that the other level is still judged and make signoff
# still fails.
SIGNOFF_JOBS ?= 10
SIGNOFF_RUN  := signoff run -j $(SIGNOFF_JOBS)

signoff:
	rm -f $(SIGNOFF_OUT)/*.failed
	status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-top || status=1; \
	ls $(SIGNOFF_OUT)/*.failed 2>/dev/null && status=1; \
	$(MAKE) --no-print-directory release-checks || status=1; \
	exit $$status

release-checks:
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

signoff-engine: build/qrd_engine/6_final.gds qrd_engine-abstract
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/qrd_engine.toml --out $(SIGNOFF_OUT)/qrd_engine \
	  || touch $(SIGNOFF_OUT)/qrd_engine.failed

signoff-top: signoff-engine build/qrd/6_final.gds
	$(SIGNOFF_RUN) signoff/qrd.toml --out $(SIGNOFF_OUT)/qrd \
	  -D engine_report=$(SIGNOFF_OUT)/qrd_engine/report.json \
	  || touch $(SIGNOFF_OUT)/qrd.failed

lock:
	signoff lock

validate:
	signoff validate signoff/qrd_engine.toml
	signoff validate signoff/qrd.toml

.PHONY: synth equiv ci signoff release-checks signoff-engine signoff-top \
  lock validate $(filter ci-%,$(CI_STEPS))
