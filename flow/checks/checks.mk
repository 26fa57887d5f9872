# PROJECT CHECKS
# Flat timing across both levels, and the targets that the sign-off command
# does not measure. They read the routed levels in CHECK_ENGINE and CHECK_TOP
# and never rebuild them. `make checks-snapshot` copies the current levels to
# build/checks/snapshot, and CHECK_ENGINE=build/checks/snapshot/qrd_engine
# CHECK_TOP=build/checks/snapshot/qrd points the checks at that copy.
CHECK_ENGINE ?= build/qrd_engine
CHECK_TOP    ?= build/qrd
CHECK_OUT    := build/checks
CHECK_LEVELS  = --engine $(CHECK_ENGINE) --top $(CHECK_TOP)
BROKEN       := $(CHECK_OUT)/broken

# The IR split reads the sign-off reports of make signoff's own run. The
# top's run and the gather's RTL can be those of the patched top.
TARGET_SIGNOFF     ?= $(SIGNOFF_OUT)
TARGET_TOP_SIGNOFF ?= $(TARGET_SIGNOFF)/qrd
TARGET_RTL         ?= rtl/top

flat-timing:
	python3 flow/checks/flat_timing.py $(CHECK_LEVELS) --out $(CHECK_OUT)/flat --table $(CHECK_OUT)/flat_timing.txt

targets: $(LATENCY_LOG)
	python3 flow/checks/targets.py $(CHECK_LEVELS) --signoff $(TARGET_SIGNOFF) --top-signoff $(TARGET_TOP_SIGNOFF) \
	  --rtl $(TARGET_RTL) --flat $(CHECK_OUT)/flat --latency-log $(LATENCY_LOG)

# The top's static IR drop from the sign-off run, with the worst spot of each
# net marked.
runs/qrd_ir.png: $(TARGET_SIGNOFF)/qrd/ir/VDD.voltage.csv $(TARGET_SIGNOFF)/qrd/ir/VSS.voltage.csv flow/checks/ir_picture.py
	python3 flow/checks/ir_picture.py --ir $(TARGET_SIGNOFF)/qrd/ir --out $@

ir-picture: runs/qrd_ir.png

# A level is copied only when its layout is newer than its netlist and chain
# map, so not while it is being rebuilt.
checks-snapshot:
	rm -rf $(CHECK_OUT)/snapshot
	mkdir -p $(CHECK_OUT)/snapshot/qrd_engine/view $(CHECK_OUT)/snapshot/qrd
	for level in qrd_engine qrd; do \
	  for file in 1_synth.v scan_chains.csv; do \
	    test build/$$level/6_final.def -nt build/$$level/$$file || { echo "build/$$level is not routed from its $$file"; exit 1; }; \
	  done; \
	  cp -p build/$$level/6_final.def build/$$level/1_synth.v build/$$level/scan_chains.csv $(CHECK_OUT)/snapshot/$$level/; \
	done
	cp -p build/qrd_engine/view/qrd_engine.lef $(CHECK_OUT)/snapshot/qrd_engine/view/

# FAILURES ON BAD INPUTS
# Flat timing of func at SS with 2 pF more on the wire into one flop of every
# engine copy must miss in all eight placements, at that flop. It starts from
# the extraction of the last flat-timing run.
SLOW_FLOP := g_lane[0].u_lane.accumulator[0]$$_DFF_P_
slow_wire = awk -v flop='$(SLOW_FLOP)' ' \
  /^\*[0-9]+ / { name = $$2; gsub(/\\/, "", name); if (name == flop) pin = $$1 ":D" } \
  /^\*D_NET/ { inside = 0 } \
  /^\*I / && $$2 == pin { inside = 1 } \
  inside && NF == 3 && /^[0-9]/ { $$3 += 2; inside = 0; slowed++ } \
  { print } \
  END { exit slowed != 1 }'

flat-timing-broken:
	test -s $(CHECK_OUT)/flat/qrd.spef || { echo "run make flat-timing first"; exit 1; }
	rm -rf $(BROKEN)/flat
	mkdir -p $(BROKEN)/flat
	cp -p $(foreach level,qrd qrd_engine,$(addprefix $(CHECK_OUT)/flat/,$(level).spef $(level).v $(level).sha256 \
	  extract_$(level).log)) $(BROKEN)/flat/
	$(slow_wire) $(CHECK_OUT)/flat/qrd_engine.spef >$(BROKEN)/slow_wire.spef
	@python3 flow/checks/flat_timing.py $(CHECK_LEVELS) --engine-spef $(BROKEN)/slow_wire.spef \
	  --out $(BROKEN)/flat --table $(BROKEN)/flat_timing.txt --modes func --corners SS >/dev/null; \
	status=$$?; cat $(BROKEN)/flat_timing.txt; \
	caught=$$(grep -cE '^func +SS +e[0-7] +-[0-9.]+ .*/g_lane\[0\]\.u_lane\.accumulator\[0\]\$$_DFF_P_/D$$' $(BROKEN)/flat_timing.txt); \
	if [ $$status -eq 1 ] && [ "$$caught" -eq 8 ]; then \
	  echo "flat timing failed the slow wire in all eight placements, as it must"; \
	else \
	  echo "flat timing exited $$status and caught the slow wire in $$caught of 8 placements"; exit 1; \
	fi

# The targets of an engine whose chain 1 is joined to chain 0, in a top whose
# engine e7 stands 2 um further east, must miss the chain length and the
# channel.
targets-broken: $(LATENCY_LOG)
	rm -rf $(BROKEN)/qrd_engine $(BROKEN)/qrd
	mkdir -p $(BROKEN)/qrd_engine/view $(BROKEN)/qrd
	cp -p $(CHECK_ENGINE)/6_final.def $(CHECK_ENGINE)/1_synth.v $(BROKEN)/qrd_engine/
	cp -p $(CHECK_ENGINE)/view/qrd_engine.lef $(BROKEN)/qrd_engine/view/
	cp -p $(CHECK_TOP)/1_synth.v $(CHECK_TOP)/scan_chains.csv $(BROKEN)/qrd/
	awk -F, -v OFS=, 'NR > 1 && $$1 == 1 { $$1 = 0 } { print }' $(CHECK_ENGINE)/scan_chains.csv \
	  >$(BROKEN)/qrd_engine/scan_chains.csv
	perl -pe 's/^(\s*- g_engine\\\[7\\\]\.u_engine qrd_engine \+ FIXED \( )(\d+)/$$1 . ($$2 + 2000)/e' \
	  $(CHECK_TOP)/6_final.def >$(BROKEN)/qrd/6_final.def
	@python3 flow/checks/targets.py --engine $(BROKEN)/qrd_engine --top $(BROKEN)/qrd --signoff $(TARGET_SIGNOFF) --flat $(CHECK_OUT)/flat \
	  --latency-log $(LATENCY_LOG) >$(BROKEN)/targets.txt; \
	status=$$?; cat $(BROKEN)/targets.txt; \
	if [ $$status -eq 1 ] && grep -q '^MISS channels: .* ch67 13\.' $(BROKEN)/targets.txt \
	  && grep -q '^MISS scan chains qrd_engine: .* longest 14[0-9][0-9] (chain 0)' $(BROKEN)/targets.txt; then \
	  echo "targets failed the long chain and the wide channel, as it must"; \
	else \
	  echo "targets did not catch the long chain and the wide channel"; exit 1; \
	fi

.PHONY: flat-timing targets checks-snapshot flat-timing-broken targets-broken ir-picture

# CELLS BY CLASS
# The top's cells by the step that put them in, from the DEF of CELL_STAGE
# and those of the stages before it.
CELL_STAGE ?= 4_place
CELL_CLASS_LEFS = $(CELL_LEFS) $(qrd_MACRO_LEFS)

cell-classes:
	python3 flow/checks/cell_classes.py $(CHECK_TOP) --stage $(CELL_STAGE) --lef $(CELL_CLASS_LEFS)

# A copy of the placed DEF without its taps, which the COMPONENTS count still
# declares, must not be counted.
cell-classes-broken:
	rm -rf $(BROKEN)/cells
	mkdir -p $(BROKEN)/cells
	sed '/^COMPONENTS/,/^END COMPONENTS/{/ TAPCELL_ASAP7_75t_R /d}' $(CHECK_TOP)/4_place.def >$(BROKEN)/cells/4_place.def
	@python3 flow/checks/cell_classes.py $(CHECK_TOP) --def $(BROKEN)/cells/4_place.def \
	  --lef $(CELL_CLASS_LEFS) >$(BROKEN)/cells/count.txt; \
	status=$$?; cat $(BROKEN)/cells/count.txt; \
	if [ $$status -eq 1 ] && grep -q 'cannot count: .* components read, .* declared' $(BROKEN)/cells/count.txt; then \
	  echo "the cell count refused the DEF without its taps, as it must"; \
	else \
	  echo "the cell count took the DEF without its taps"; exit 1; \
	fi

.PHONY: cell-classes cell-classes-broken
