# HAND-OFF
# The views of both levels for the chip, in build/handoff. They are copied
# or written from the routed levels and from the make signoff run. No rule
# here names a layout file as a prerequisite, so that make handoff never
# starts a layout stage. Every view is therefore written afresh on each run.
# The folders can point at a frozen copy of the levels.
HANDOFF_ENGINE         ?= $(qrd_engine_DIR)
HANDOFF_TOP            ?= $(qrd_DIR)
HANDOFF_SIGNOFF        ?= $(SIGNOFF_OUT)
HANDOFF_ENGINE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/qrd_engine
HANDOFF_TOP_SIGNOFF    ?= $(HANDOFF_SIGNOFF)/qrd

HANDOFF         := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func bist shift
HANDOFF_LEFS     = $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF_ENGINE)/view/qrd_engine.lef

# $(call handoff_views,FOLDER,LEVEL)
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_VIEWS = $(call handoff_views,qrd_engine,qrd_engine) $(call handoff_views,qrd,qrd) $(HANDOFF)/chain_map.csv \
                $(HANDOFF)/budgets.csv $(HANDOFF)/spare_map.csv

# LAYOUT SESSIONS
# $(call handoff_env,LEVEL,CORNER[,FOLDER])
handoff_env = DESIGN=$(1) RESULTS=$(or $(3),$(if $(filter qrd,$(1)),$(HANDOFF_TOP),$(HANDOFF_ENGINE))) FLOW_DIR=flow \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC=flow/constraints/$(1).sdc \
  LIBS='$(strip $(call corner_libs,$(2)) $(SRAM_LIB) $(if $(filter qrd,$(1)),$(HANDOFF_ENGINE)/view/qrd_engine_$(2).lib))'

# $(call handoff_step,NAME,SCRIPT,ENVIRONMENT,OUTPUT)
define handoff_step
	@echo "handoff: $(1)"
	@$(3) OUT=$(4) $(PNR) $(2) >$(HANDOFF)/logs/$(1).log 2>&1 || \
	  { grep -E 'ERROR' $(HANDOFF)/logs/$(1).log | head -n 20; tail -n 5 $(HANDOFF)/logs/$(1).log; rm -f $(4); exit 1; }
endef

handoff-folders:
	@mkdir -p $(HANDOFF)/qrd_engine $(HANDOFF)/qrd $(HANDOFF)/logs $(HANDOFF)/work

# BOTH LEVELS
# Layout, netlist, the sign-off extraction of each corner, and the
# constraints of each mode as the router reads them.
# The folders are named here and expanded only when a recipe runs.
handoff_layout_qrd_engine   = $(HANDOFF_ENGINE)
handoff_layout_qrd          = $(HANDOFF_TOP)
handoff_signoff_qrd_engine  = $(HANDOFF_ENGINE_SIGNOFF)
handoff_signoff_qrd         = $(HANDOFF_TOP_SIGNOFF)

# $(call handoff_level,FOLDER,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(2).gds: handoff-folders
	cp $$(handoff_layout_$(1))/6_final.gds $$@

$(HANDOFF)/$(1)/$(2).v: handoff-folders
	cp $$(handoff_layout_$(1))/6_final.v $$@

$(HANDOFF)/$(1)/$(2)_%.spef: handoff-folders
	cp $$(handoff_signoff_$(1))/parasitics/$$*.spef $$@

$(HANDOFF)/$(1)/$(2)_%.sdc: handoff-folders
	$$(call handoff_step,$(1)_$$*_sdc,flow/handoff/mode_sdc.tcl,$$(call handoff_env,$(2),SS,$$(handoff_layout_$(1))) MODE=$$*,$$@)
endef

$(eval $(call handoff_level,qrd_engine,qrd_engine))
$(eval $(call handoff_level,qrd,qrd))

# ENGINE ABSTRACT
# The very files that the top's sign-off read, which the check confirms.
$(HANDOFF)/qrd_engine/qrd_engine.lef: handoff-folders
	cp $(HANDOFF_ENGINE)/view/qrd_engine.lef $@

$(HANDOFF)/qrd_engine/qrd_engine_%.lib: handoff-folders
	cp $(HANDOFF_ENGINE)/view/qrd_engine_$*.lib $@

# TOP ABSTRACT
# $(call top_abstract,FOLDER)
define top_abstract
$(HANDOFF)/$(1)/qrd.lef: handoff-folders
	$$(call handoff_step,$(1)_lef,flow/handoff/top_views.tcl,$$(call handoff_env,qrd,SS,$$(handoff_layout_$(1))) VIEW=lef,$$@)

$(HANDOFF)/$(1)/qrd_%.lib: handoff-folders
	$$(call handoff_step,$(1)_$$*_lib,flow/handoff/top_views.tcl,$$(call handoff_env,qrd,$$*,$$(handoff_layout_$(1))) \
	  VIEW=lib CORNER=$$* VIEW_SDC=$(HANDOFF)/work/$(1)_$$*.sdc,$$@)
endef

$(eval $(call top_abstract,qrd))

# CHAIN MAP AND BUDGETS
# The committed copies in doc/ follow each run that passes.
$(HANDOFF)/chain_map.csv: handoff-folders
	python3 flow/handoff/chain_map.py --lef $(HANDOFF_LEFS) --out $@ \
	  --engine $(HANDOFF_ENGINE)/6_final.v $(HANDOFF_ENGINE)/scan_chains.csv \
	  --top $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/scan_chains.csv
	cp $@ doc/chain_map.csv

$(HANDOFF)/budgets.csv: handoff-folders
	python3 flow/handoff/budgets.py --lef $(HANDOFF_LEFS) --out $@ \
	  --level signoff/qrd_engine.toml $(HANDOFF_ENGINE)/6_final.v $(HANDOFF_ENGINE_SIGNOFF) \
	  --level signoff/qrd.toml $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP_SIGNOFF)
	cp $@ doc/budgets.csv

# SPARE MAP
# Every spare cell of both levels, held to each level's plan (spares.mk).
$(HANDOFF)/spare_map.csv: handoff-folders
	python3 flow/handoff/spare_map.py --level qrd_engine $(HANDOFF_ENGINE) --level qrd $(HANDOFF_TOP) --out $@
	cp $@ doc/spare_map.csv

# VIEW CHECK
# Each copied file must be the one that sign-off judged, under the name
# that signoff/qrd.toml and qrd_engine.toml give it. The netlists stand or
# fall with the DEF written beside them.
HANDOFF_TOP_REPORT    = $(HANDOFF_TOP_SIGNOFF)/report.json
HANDOFF_ENGINE_REPORT = $(HANDOFF_ENGINE_SIGNOFF)/report.json
HANDOFF_READ  = --read $(HANDOFF)/qrd/qrd.gds $(HANDOFF_TOP_REPORT) build/qrd/6_final.gds \
  --read $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP_REPORT) build/qrd/6_final.def \
  --read $(HANDOFF)/qrd_engine/qrd_engine.gds $(HANDOFF_TOP_REPORT) build/qrd_engine/6_final.gds \
  --read $(HANDOFF_ENGINE)/6_final.def $(HANDOFF_ENGINE_REPORT) build/qrd_engine/6_final.def \
  --read $(HANDOFF)/qrd_engine/qrd_engine.lef $(HANDOFF_TOP_REPORT) build/qrd_engine/view/qrd_engine.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--read $(HANDOFF)/qrd_engine/qrd_engine_$(corner).lib $(HANDOFF_TOP_REPORT) \
    build/qrd_engine/view/qrd_engine_$(corner).lib)
HANDOFF_CHECKED = --level qrd_engine qrd_engine --level qrd qrd \
  --table chain_map.csv --table spare_map.csv --table budgets.csv

handoff: $(HANDOFF_VIEWS)
	@python3 flow/handoff/check_views.py $(HANDOFF) $(HANDOFF_CHECKED) $(HANDOFF_READ) \
	  >$(HANDOFF)/check.txt; \
	status=$$?; cat $(HANDOFF)/check.txt; exit $$status

# CHECKS ON BROKEN COPIES
# The view check on a copy with the engine's TT Liberty emptied, the chain
# map on an engine stitcher map with two flops of chain 0 traded, and the
# budgets on a copy of the top's timing without the det_valid slacks of
# func at SS. Each must fail. The copy of the views is hard-linked, so the
# emptied view and the tables that the broken runs write are removed first,
# never truncated, and the views in build/handoff stay as they were.
HANDOFF_BROKEN := $(HANDOFF)/broken

handoff-broken:
	@test -s $(HANDOFF)/check.txt || { echo "run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)
	cp -al $(HANDOFF)/qrd_engine $(HANDOFF)/qrd $(HANDOFF)/chain_map.csv $(HANDOFF)/budgets.csv \
	  $(HANDOFF)/spare_map.csv $(HANDOFF_BROKEN)/
	rm $(HANDOFF_BROKEN)/qrd_engine/qrd_engine_TT.lib
	touch $(HANDOFF_BROKEN)/qrd_engine/qrd_engine_TT.lib
	@python3 flow/handoff/check_views.py $(HANDOFF_BROKEN) \
	  $(subst $(HANDOFF)/,$(HANDOFF_BROKEN)/,$(HANDOFF_READ)) >$(HANDOFF_BROKEN)/check.txt; \
	status=$$?; grep -E '^(FAIL|views)' $(HANDOFF_BROKEN)/check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL qrd_engine/qrd_engine_TT.lib: empty' $(HANDOFF_BROKEN)/check.txt; then \
	  echo "the view check failed the emptied Liberty, as it must"; \
	else \
	  echo "the view check did not catch the emptied Liberty"; exit 1; \
	fi
	rm $(HANDOFF_BROKEN)/chain_map.csv $(HANDOFF_BROKEN)/budgets.csv
	awk -F, -v OFS=, 'NR == 101 { first = $$0; next } \
	  NR == 102 { split(first, held, ","); print held[1], held[2], held[3], $$4; print $$1, $$2, $$3, held[4]; next } \
	  { print }' $(HANDOFF_ENGINE)/scan_chains.csv >$(HANDOFF_BROKEN)/scan_chains.csv
	@python3 flow/handoff/chain_map.py --lef $(HANDOFF_LEFS) --out $(HANDOFF_BROKEN)/chain_map.csv \
	  --engine $(HANDOFF_ENGINE)/6_final.v $(HANDOFF_BROKEN)/scan_chains.csv \
	  --top $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/scan_chains.csv >$(HANDOFF_BROKEN)/chain_map.txt; \
	status=$$?; cat $(HANDOFF_BROKEN)/chain_map.txt; \
	if [ $$status -eq 1 ] && grep -q '^MISMATCH qrd_engine chain 0: .* first difference at position 99' \
	    $(HANDOFF_BROKEN)/chain_map.txt; then \
	  echo "the chain map failed the traded flops, as it must"; \
	else \
	  echo "the chain map did not catch the traded flops"; exit 1; \
	fi
	for scene in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)/$(corner))); do \
	  mkdir -p $(HANDOFF_BROKEN)/signoff_qrd/timing/$$scene; \
	  cp $(HANDOFF_TOP_SIGNOFF)/timing/$$scene/sta.tsv $(HANDOFF_BROKEN)/signoff_qrd/timing/$$scene/; \
	done
	cp $(HANDOFF_TOP_REPORT) $(HANDOFF_BROKEN)/signoff_qrd/
	awk -F '\t' '!($$1 == "slack" && $$6 == "det_valid")' $(HANDOFF_TOP_SIGNOFF)/timing/func/SS/sta.tsv \
	  >$(HANDOFF_BROKEN)/signoff_qrd/timing/func/SS/sta.tsv
	@python3 flow/handoff/budgets.py --lef $(HANDOFF_LEFS) --out $(HANDOFF_BROKEN)/budgets.csv \
	  --level signoff/qrd.toml $(HANDOFF_TOP)/6_final.v $(HANDOFF_BROKEN)/signoff_qrd >$(HANDOFF_BROKEN)/budgets.txt; \
	status=$$?; cat $(HANDOFF_BROKEN)/budgets.txt; \
	if [ $$status -eq 1 ] && grep -q '^MISSING slack of qrd func SS setup det_valid$$' $(HANDOFF_BROKEN)/budgets.txt \
	    && grep -q '^MISSING slack of qrd func SS hold det_valid$$' $(HANDOFF_BROKEN)/budgets.txt; then \
	  echo "the budgets failed the lost det_valid slacks, as they must"; \
	else \
	  echo "the budgets did not catch the lost det_valid slacks"; exit 1; \
	fi

.PHONY: handoff handoff-folders handoff-broken
