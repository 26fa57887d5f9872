# THREADS
# Every tool gets a fixed thread count, so that runs repeat exactly and the
# machine can be shared.
THREADS := 4

# COMMANDS
SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

PNR   := $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit

# The router's own per-net layers and routing order, for the clock trunk.
ROUTE_HOOK := tools/clock_routes.tcl
SIM   := $(SIM_EXE) sim --threads $(THREADS)
EQUIV := $(EQUIV_EXE)

# Settings of the router's own, which the top's placement sources.
qrd_LAYOUT_HOOK := tools/layout_hook_qrd.tcl
qrd_engine_LAYOUT_HOOK := tools/layout_hook_qrd_engine.tcl

# LIBRARIES
# Slow corner, LVT and RVT only. SLVT stays out of synthesis so that only
# timing repair in layout can add it.
FLOW_HOME    ?= /opt/orfs/flow
KIT_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS    := LVT RVT
SLOW_LIBS    := $(foreach vt,$(SYNTH_VTS), \
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIB     := $(KIT_LIB_DIR)/fakeram_256x128.lib

# Every flop must be a DFFHQN, which the layout swaps for its scan twin SDFH.
# DFFHQx4, the falling-edge and set/reset flops and the latches have no such
# twin. ICG stays barred for inferred gates, and the instantiated ones are kept.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# SYNTHESIS
# $(call synthesize,TOP,NETLIST,LIBS,SDC,FILES,BLACKBOXES,RESETS)
define synthesize
	rm -rf $(dir $(2))synth
	mkdir -p $(dir $(2))synth
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_WORK='$(dir $(2))synth' \
	SYNTH_THREADS='$(THREADS)' SYNTH_LIBS='$(3)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(4)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' SYNTH_FILES='$(5)' \
	SYNTH_BLACKBOX='$(6)' SYNTH_RESETS='$(7)' \
	$(SYNTH_EXE) tools/synth.tcl >$(dir $(2))synth/synth.log 2>&1 \
	  || { tail -n 30 $(dir $(2))synth/synth.log; rm -f $(2); exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(dir $(2))synth/results.txt
endef

build/qrd_engine/1_synth.v: $(call content,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk)
	$(call synthesize,qrd_engine,$@,$(SLOW_LIBS) $(SRAM_LIB),$(ENGINE_SDC),$(ENGINE_RTL),,rst_n)

# The engine is a black box with its ports alone, so paths through its pins
# are timed against the default guesses for a box. Release 1.2's patched top
# takes the same rule with its own folder and files.
# $(call top_synthesis,FOLDER,FILES)
define top_synthesis
$(1)/1_synth.v: $$(call content,$(2) $$(TOP_SDC) tools/synth.tcl tools/tools.mk)
	$$(call synthesize,qrd,$$@,$$(SLOW_LIBS) $$(SRAM_LIB),$$(TOP_SDC),$(2),qrd_engine,rst_n reg_rst_n)
endef

$(eval $(call top_synthesis,build/qrd,$(TOP_RTL)))

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the resolved folder with the netlists and hints one level below.
# The scan outputs are taken off both sides, because the RTL ties them low.
ENGINE_EQUIV_DIR := build/qrd_engine/equiv
EQUIV_WALL_S     := 2400
EQUIV_LIBS       := $(foreach vt,LVT RVT SLVT, \
                      $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                      $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                    $(SRAM_LIB)
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence,FOLDER,TOP,NETLIST,SYNTHESIS,RTL,BLACKBOXES) proves the
# netlist equal to the RTL, with the stages of the synthesis run that wrote
# SYNTHESIS as hints and tools/eqcheck/TOP.yaml as the job. FOLDER.sha keeps
# the checksums of the inputs, so that the proof reruns when they point at
# other files.
define equivalence
$(1).sha: final-netlists $(3) $(4)
	$$(call netlist_sums,$(3) $(4) $(5))

$(1)/pass: $(1).sha tools/eqcheck/$(2).yaml tools/strip_ports.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$$(SYNTH_EXE) ref --top $(2) $$(addprefix --lib ,$$(SLOW_LIBS) $$(SRAM_LIB)) $(addprefix --blackbox ,$(6)) \
	  --remove-port scan_out -o $$(@D)/in/ref.v $(5) >$$(@D)/ref.log 2>&1 \
	  || { tail -n 30 $$(@D)/ref.log; exit 1; }
	python3 tools/strip_ports.py scan_out <$(3) >$$(@D)/in/net.v
	cp -r $(dir $(4))synth/stages $$(@D)/in/stages
	sed -e 's|@LIBS@|$$(subst $$(space),$$(comma) ,$$(strip $$(EQUIV_LIBS)))|' \
	    -e 's|@WALL@|$$(EQUIV_WALL_S)|' -e 's|@THREADS@|$$(THREADS)|' \
	    tools/eqcheck/$(2).yaml >$$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && $$(EQUIV) --config job.yaml >equiv.log 2>&1; \
	  status=$$$$?; tail -n 3 equiv.log; test $$$$status -eq 0
	touch $$@
endef

$(eval $(call equivalence,$(ENGINE_EQUIV_DIR),qrd_engine,$(ENGINE_PLACED_NETLIST),build/qrd_engine/1_synth.v,$(ENGINE_RTL)))

# SIMULATION
# make sim PLUSARGS='+test=workload' runs one test of the top testbench.
SIM_SEED ?= 1
sim:
	$(SIM) --top $(BENCH_TOP) --seed $(SIM_SEED) $(BENCH_FILES) $(PLUSARGS)

.PHONY: sim

# SIMULATION FROM ALL ONES
# $(call sim_ones,TOP,SEED,FILES AND PLUSARGS) runs qrd and everything below
# it in two states, every register and memory starting at 1 as in the
# mutation check of sign-off. The testbench stays in four states.
sim_ones = $(SIM) --top $(1) --seed $(2) --two-state=1 --two-state-module qrd $(3)

# TOP TESTBENCH WITH A LOG
# $(call sim_bench,FILES,PLUSARGS,LOG) runs the top testbench on FILES with
# PLUSARGS, four states and seed $(SIM_SEED), and writes the log. It ends
# with the simulator's exit code, 1 on a failed assertion, $error or $fatal.
sim_bench = $(SIM) --top $(BENCH_TOP) --seed $(SIM_SEED) $(1) $(2) >$(3) 2>&1

# ENGINE UNIT BENCH AT A LANE COUNT
# $(call sim_lanes,LANES,SCRIPT,FILE LIST,LOG) runs engine_tb with the
# engine's LANES parameter set and the command script SCRIPT, every register
# and memory starting unknown (four states), and writes the log. It ends
# with the simulator's exit code, 1 on an $error or $fatal of the bench.
sim_lanes = $(SIM) --top engine_tb --seed 1 -G LANES=$(1) -G 'SCRIPT="$(2)"' -f $(3) >$(4) 2>&1

# SCAN SHIFT
# Every chain of the final netlist at both levels, with the chain map of the
# same layout run. The top runs with the engine netlist linked in, so that
# all 72 chains are flushed end to end. CHECK_TOP and CHECK_ENGINE name the
# level folders, as for the project checks.
CHECK_ENGINE ?= build/qrd_engine
CHECK_TOP    ?= build/qrd
SCAN_DIR     := build/scan
SCAN_SEED    ?= 1

# A check keeps the checksums of the netlists it read. The file is rewritten
# only when they change, so the check reruns when the level folders point
# elsewhere, even at older files.
define netlist_sums
	@mkdir -p $(@D)
	@sha256sum $(1) >$@.new || { rm -f $@.new; exit 1; }; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define scan_shift
	@$(SIM) -f $(@D)/scan_shift.f --top $(1)_scan_tb --seed $(SCAN_SEED) -nospecify >$(@D)/sim.log 2>&1; \
	status=$$?; grep -E '^(scan shift|ERROR)' $(@D)/sim.log || tail -n 20 $(@D)/sim.log; \
	test $$status -eq 0
endef

SCAN_BENCH := tests/scan/scan_plan.py tests/scan/scan_shifter.sv

$(SCAN_DIR)/qrd_engine/netlists.sha: final-netlists
	$(call netlist_sums,$(CHECK_ENGINE)/6_final.v $(CHECK_ENGINE)/scan_chains.csv)

$(SCAN_DIR)/qrd/netlists.sha: final-netlists
	$(call netlist_sums,$(CHECK_TOP)/6_final.v $(CHECK_TOP)/scan_chains.csv \
	  $(CHECK_ENGINE)/6_final.v $(CHECK_ENGINE)/scan_chains.csv)

$(SCAN_DIR)/qrd_engine/pass: $(SCAN_DIR)/qrd_engine/netlists.sha $(SCAN_BENCH) tests/scan/qrd_engine_scan_tb.sv
	@rm -f $@
	python3 tests/scan/scan_plan.py qrd_engine --netlist $(CHECK_ENGINE)/6_final.v \
	  --chains $(CHECK_ENGINE)/scan_chains.csv --out $(@D)
	$(call scan_shift,qrd_engine)
	touch $@

$(SCAN_DIR)/qrd/pass: $(SCAN_DIR)/qrd/netlists.sha $(SCAN_BENCH) tests/scan/qrd_scan_tb.sv
	@rm -f $@
	python3 tests/scan/scan_plan.py qrd --netlist $(CHECK_TOP)/6_final.v --chains $(CHECK_TOP)/scan_chains.csv \
	  --engine-netlist $(CHECK_ENGINE)/6_final.v --engine-chains $(CHECK_ENGINE)/scan_chains.csv --out $(@D) \
	  $(if $(wildcard $(CHECK_TOP)/eco_spares.csv),--used-spares $(CHECK_TOP)/eco_spares.csv)
	$(call scan_shift,qrd)
	touch $@

scan-shift: $(SCAN_DIR)/qrd_engine/pass $(SCAN_DIR)/qrd/pass

scan-shift-top: $(SCAN_DIR)/qrd/pass

# SCAN SHIFT ON A BROKEN COPY
# Engine chains 0 and 2 trade their links at position 300. Both keep their
# length, so only the data can show the crossing, and the run must fail.
SCAN_BROKEN := $(SCAN_DIR)/broken/crossed

scan-shift-broken:
	python3 tests/scan/break_chain.py $(CHECK_ENGINE)/6_final.v $(CHECK_ENGINE)/scan_chains.csv \
	  $(SCAN_BROKEN)/6_final.v --swap 0:300 2:300
	python3 tests/scan/scan_plan.py qrd_engine --netlist $(SCAN_BROKEN)/6_final.v \
	  --chains $(CHECK_ENGINE)/scan_chains.csv --out $(SCAN_BROKEN)
	@$(SIM) -f $(SCAN_BROKEN)/scan_shift.f --top qrd_engine_scan_tb --seed $(SCAN_SEED) -nospecify \
	  >$(SCAN_BROKEN)/sim.log 2>&1; \
	status=$$?; grep -E '^ERROR' $(SCAN_BROKEN)/sim.log; \
	if [ $$status -ne 0 ] && grep -q 'scan chain 0 .*crossed' $(SCAN_BROKEN)/sim.log \
	    && grep -q 'scan chain 2 .*crossed' $(SCAN_BROKEN)/sim.log; then \
	  echo "the scan shift failed the crossed chains, as it must"; \
	else \
	  echo "the scan shift did not catch the crossed chains"; exit 1; \
	fi

# SCAN PLAN ON BROKEN MAPS
# The spare flops of the layout stand in no chain (flow/scripts/spares.tcl),
# and the plan leaves them out, but no other flop. The engine's chain map
# without the last flop of chain 0 must fail on a flop in no chain, and the
# map with a spare flop put at the end of the last chain on a spare in a
# chain.
SCAN_PLAN_BROKEN := $(SCAN_DIR)/broken/plan

scan-plan-broken:
	@mkdir -p $(SCAN_PLAN_BROKEN)
	awk -F, 'NR == FNR { if ($$1 == 0) last = $$2; next } !($$1 == 0 && $$2 == last)' \
	  $(CHECK_ENGINE)/scan_chains.csv $(CHECK_ENGINE)/scan_chains.csv >$(SCAN_PLAN_BROKEN)/dropped.csv
	spare=$$(grep -m 1 -oE '^\s*SDFH\w+ spare_\w+_flop ' $(CHECK_ENGINE)/6_final.v | awk '{ print $$2 }'); \
	awk -F, -v OFS=, -v spare="$$spare" '{ print } NR > 1 { chain = $$1; clock = $$3; length_[$$1]++ } \
	  END { print chain, length_[chain], clock, spare }' $(CHECK_ENGINE)/scan_chains.csv >$(SCAN_PLAN_BROKEN)/spare.csv
	@python3 tests/scan/scan_plan.py qrd_engine --netlist $(CHECK_ENGINE)/6_final.v \
	  --chains $(SCAN_PLAN_BROKEN)/dropped.csv --out $(SCAN_PLAN_BROKEN)/dropped 2>$(SCAN_PLAN_BROKEN)/dropped.log; \
	status=$$?; cat $(SCAN_PLAN_BROKEN)/dropped.log; \
	if [ $$status -ne 0 ] && grep -q 'scan flops of .* are in no chain' $(SCAN_PLAN_BROKEN)/dropped.log; then \
	  echo "the scan plan failed the flop left out of its chain, as it must"; \
	else \
	  echo "the scan plan did not catch the flop left out of its chain"; exit 1; \
	fi
	@python3 tests/scan/scan_plan.py qrd_engine --netlist $(CHECK_ENGINE)/6_final.v \
	  --chains $(SCAN_PLAN_BROKEN)/spare.csv --out $(SCAN_PLAN_BROKEN)/spare 2>$(SCAN_PLAN_BROKEN)/spare.log; \
	status=$$?; cat $(SCAN_PLAN_BROKEN)/spare.log; \
	if [ $$status -ne 0 ] && grep -q 'spare flops stand in a chain' $(SCAN_PLAN_BROKEN)/spare.log; then \
	  echo "the scan plan failed the spare flop in a chain, as it must"; \
	else \
	  echo "the scan plan did not catch the spare flop in a chain"; exit 1; \
	fi

.PHONY: scan-shift scan-shift-top scan-shift-broken scan-plan-broken final-netlists
# FOUR-STATE RESET CHECK
# Every flop and memory starts unknown and the data inputs stay unknown.
# Both resets are applied and released, and the run fails when a handshake
# output of the top or of an engine is still unknown after that.
# RESET_X_RTL and RESET_X_LIST can name a patched copy of the sources.
RESET_X_DIR  := build/reset_x
RESET_X_RTL  ?= $(TOP_RTL)
RESET_X_LIST ?= tests/reset_x/reset_x_tb.f

reset-x: $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv $(RESET_X_LIST)
	@mkdir -p $(RESET_X_DIR)
	@$(SIM) -f $(RESET_X_LIST) --top reset_x_tb >$(RESET_X_DIR)/sim.log 2>&1; \
	status=$$?; grep -E '^(RESET_X|ERROR|FATAL)' $(RESET_X_DIR)/sim.log || tail -n 20 $(RESET_X_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^RESET_X PASS' $(RESET_X_DIR)/sim.log

# FOUR-STATE RESET CHECK ON A BROKEN COPY
# The BIST busy flag loses its reset, which leaves est_ready and rx_ready
# unknown, and the run must fail.
RESET_X_BROKEN := $(RESET_X_DIR)/broken

reset-x-broken:
	@mkdir -p $(RESET_X_BROKEN)
	sed '0,/^      busy <= 1.b0;$$/{//d}' rtl/top/bist_controller.sv >$(RESET_X_BROKEN)/bist_controller.sv
	sed 's|^rtl/top/bist_controller.sv$$|$(RESET_X_BROKEN)/bist_controller.sv|' tests/reset_x/reset_x_tb.f \
	  >$(RESET_X_BROKEN)/reset_x_tb.f
	@$(SIM) -f $(RESET_X_BROKEN)/reset_x_tb.f --top reset_x_tb >$(RESET_X_BROKEN)/sim.log 2>&1; \
	status=$$?; grep -m 3 -E '^(ERROR|FATAL)' $(RESET_X_BROKEN)/sim.log; \
	if [ $$status -ne 0 ] && grep -q 'RESET_X FAIL.*est_ready x rx_ready x' $(RESET_X_BROKEN)/sim.log; then \
	  echo "the reset check failed the copy without the busy reset, as it must"; \
	else \
	  echo "the reset check did not catch the missing busy reset"; exit 1; \
	fi

.PHONY: reset-x reset-x-broken

# GATHER LATENCY
# Contention-free latency of each engine's results through the gather, read
# by the target check (flow/checks/targets.py).
LATENCY_LOG := build/checks/latency/latency.log
LATENCY_RTL ?= rtl/top/gather.sv rtl/top/gather_final.sv rtl/top/merge_node.sv

$(LATENCY_LOG): flow/checks/latency_tb.sv $(LATENCY_RTL)
	@mkdir -p $(@D)
	@$(SIM) --top latency_tb --seed 1 $^ >$@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@

latency-sim: $(LATENCY_LOG)

.PHONY: latency-sim

-include tools/gate.mk
