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

# RELEASE 1.2 SOURCES
# Release 1.2 is a metal-only change of the top. Release 1.1's sources stay
# as they are, and the patches apply to a copy of rtl/ and tb/ in ECO_SRC.
ECO_DIR     := build/qrd_eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(shell find rtl tb -type f | LC_ALL=C sort)
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_DESIGN  := $(ECO_DIR)/design.json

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
-include flow/flow.mk
-include flow/eco.mk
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

# RELEASE 1.2
# The copy is made afresh when a source or a patch changes, and a patch that
# does not apply exactly, with no fuzz, stops it.
$(ECO_DIR)/patched: $(call content,$(ECO_SOURCES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --reject-file=- <$$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	sha256sum $(ECO_PATCHES) >$@

$(addprefix $(ECO_SRC)/,$(ECO_SOURCES)): $(ECO_DIR)/patched ;

# eco/plusargs.txt holds the bench's extra runs, one a line.
$(ECO_DESIGN): $(ECO_DIR)/patched $(call content,design.json eco/design.py eco/plusargs.txt)
	python3 eco/design.py design.json --src $(ECO_SRC) --plusargs eco/plusargs.txt --out $@

$(ECO_DIR)/reset_x_tb.f: $(ECO_DIR)/patched tests/reset_x/reset_x_tb.f
	sed -E 's#^(rtl|tb)/#$(ECO_SRC)/\1/#' tests/reset_x/reset_x_tb.f >$@

eco-sources: $(ECO_DESIGN)

$(eval $(call top_synthesis,$(ECO_DIR),$(ECO_TOP_RTL)))

eco-synth: $(ECO_DIR)/1_synth.v

# The final netlist of the change against the patched RTL. The three inputs
# can point at release 1.1's top to try the job.
ECO_EQUIV_NETLIST ?= $(ECO_DIR)/6_final.v
ECO_EQUIV_SYNTH   ?= $(ECO_DIR)/1_synth.v
ECO_EQUIV_RTL     ?= $(ECO_TOP_RTL)

$(eval $(call equivalence,$(ECO_DIR)/equiv,qrd,$(ECO_EQUIV_NETLIST),$(ECO_EQUIV_SYNTH),$(ECO_EQUIV_RTL),qrd_engine))

eco-equiv: $(ECO_DIR)/equiv/pass

# CI
CI_STEPS := ci-check-engine ci-check-top ci-check-eco ci-place ci-equiv \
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

# Release 1.2's patched sources take lock, design and bench alone, about a
# minute. Its mutants would add another 11.
ci-check-eco: $(ECO_DESIGN)
	$(SIGNOFF) signoff/qrd_eco.toml --only lock,design,bench --out $(CI_OUT)/qrd_eco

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
# every open item. The top reads the engine's own report. Release 1.2's top
# is judged after them, and so are its project checks.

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

# Release 1.2's top is laid out and judged beside release 1.1's, and the
# two sets of project checks run side by side too.
signoff:
	rm -f $(SIGNOFF_OUT)/*.failed
	status=0; \
	$(MAKE) --no-print-directory -j 3 signoff-top signoff-eco || status=1; \
	ls $(SIGNOFF_OUT)/*.failed 2>/dev/null && status=1; \
	$(MAKE) --no-print-directory -j 2 release-checks eco-checks || status=1; \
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

# Release 1.2's top follows release 1.1's levels, and its levels check reads
# the engine run of the same make. The change starts from release 1.1's
# routed top (flow/eco.mk).
signoff-eco: signoff-engine $(ECO_DESIGN) $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.gds build/qrd/6_final.def qrd_engine-abstract
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/qrd_eco.toml --out $(SIGNOFF_OUT)/qrd_eco \
	  -D engine_report=$(SIGNOFF_OUT)/qrd_engine/report.json \
	  || touch $(SIGNOFF_OUT)/qrd_eco.failed

# RELEASE 1.2 CHECKS
# The project's checks on the patched top, each in folders of its own beside
# release 1.1's, with release 1.1's engine. Each runs to its end.
ECO_PROJECT_CHECKS ?= scan-shift-top reset-x flat-timing targets
ECO_CHECK_VARS = CHECK_TOP=$(ECO_DIR) SCAN_DIR=build/scan/qrd_eco \
  RESET_X_DIR=build/reset_x/qrd_eco RESET_X_LIST=$(ECO_DIR)/reset_x_tb.f RESET_X_RTL='$(ECO_TOP_RTL)' \
  CHECK_OUT=build/checks/qrd_eco LATENCY_LOG=build/checks/qrd_eco/latency/latency.log \
  LATENCY_RTL='$(addprefix $(ECO_SRC)/,$(LATENCY_RTL))' TARGET_RTL=$(ECO_SRC)/rtl/top \
  TARGET_TOP_SIGNOFF=$(SIGNOFF_OUT)/qrd_eco

eco-checks:
	@status=0; \
	for check in eco-clock-check eco-equiv; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check of release 1.2"; status=1; }; \
	done; \
	for check in $(ECO_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "FAIL $$check of release 1.2"; status=1; }; \
	done; \
	exit $$status

lock:
	signoff lock

validate:
	signoff validate signoff/qrd_engine.toml
	signoff validate signoff/qrd.toml
	signoff validate signoff/qrd_eco.toml

.PHONY: synth equiv ci signoff release-checks signoff-engine signoff-top signoff-eco eco-sources eco-synth eco-equiv eco-checks \
  lock validate $(filter ci-%,$(CI_STEPS))
