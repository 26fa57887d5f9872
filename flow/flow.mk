# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Layout sees every threshold, so that repair can reach for SLVT where
# synthesis left none.
LAYOUT_VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(LAYOUT_VTS), \
                $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Plain flops are barred too once the scan twins are in.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQN* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# GDS merge
LYT      := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= /opt/eda/bin/python

PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# LEVELS
qrd_engine_DIR ?= build/qrd_engine
qrd_DIR        ?= build/qrd

qrd_engine_MACRO_LEFS = $(SRAM_LEF)
qrd_engine_LIBS       = $(call corner_libs,$(1)) $(SRAM_LIB)

ENGINE_VIEW = $(qrd_engine_DIR)/view
qrd_MACRO_LEFS = $(SRAM_LEF) $(ENGINE_VIEW)/qrd_engine.lef
qrd_LIBS       = $(call corner_libs,$(1)) $(SRAM_LIB) $(ENGINE_VIEW)/qrd_engine_$(1).lib
qrd_NEEDS      = $(ENGINE_VIEW)/qrd_engine.lef $(ENGINE_VIEW)/qrd_engine_SS.lib $(ENGINE_VIEW)/qrd_engine_FF.lib
qrd_CHECK_ARGS = --lef $(ENGINE_VIEW)/qrd_engine.lef
qrd_GDS        = $(qrd_engine_DIR)/6_final.gds

FLOW_SCRIPTS := flow/scripts/common.tcl

# $(call layout_env,DESIGN,CORNER)
layout_env = DESIGN=$(1) RESULTS=$($(1)_DIR) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' \
  LIBS='$(strip $(call $(1)_LIBS,$(2)))' SDC=flow/constraints/$(1).sdc \
  DONT_USE='$(LAYOUT_DONT_USE)' ROUTE_HOOK='$(ROUTE_HOOK)'

# From the clock tree on, the stages also read the fast corner for hold.
fast_env = FAST_LIBS='$(strip $(call $(1)_LIBS,FF))' $(call hook_env,$(1))

# Settings of the router's own apply from placement on.
hook_env = LAYOUT_HOOK='$($(1)_LAYOUT_HOOK)'

# $(call layout_step,DESIGN,STEP,SCRIPT,CORNER,MORE ENV)
define layout_step
	@mkdir -p $($(1)_DIR)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(call layout_env,$(1),$(or $(4),SS)) $(5) $(PNR) $(3) >$($(1)_DIR)/logs/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >>$($(1)_DIR)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW ERROR|ERROR' $($(1)_DIR)/logs/$(2).log | head -n 20; \
	  tail -n 5 $($(1)_DIR)/logs/$(2).log; exit 1; fi
endef

# STAGES
define layout_stages
$($(1)_DIR)/2_1_floorplan.odb: $(call content,$($(1)_DIR)/1_synth.v flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/config.tcl flow/constraints/$(1).sdc $(FLOW_SCRIPTS) $($(1)_NEEDS))
	$$(call layout_step,$(1),2_1_floorplan,flow/$(1)/floorplan.tcl)

$($(1)_DIR)/2_2_scan_swap.odb: $(call content,$($(1)_DIR)/2_1_floorplan.odb flow/scripts/scan_swap.tcl)
	$$(call layout_step,$(1),2_2_scan_swap,flow/scripts/scan_swap.tcl)

$($(1)_DIR)/3_pdn.odb: $(call content,$($(1)_DIR)/2_2_scan_swap.odb flow/$(1)/pdn.tcl)
	$$(call layout_step,$(1),3_pdn,flow/$(1)/pdn.tcl)

$($(1)_DIR)/4_1_global_place.odb: $(call content,$($(1)_DIR)/3_pdn.odb flow/scripts/global_place.tcl)
	$$(call layout_step,$(1),4_1_global_place,flow/scripts/global_place.tcl)

$($(1)_DIR)/4_2_scan_stitch.odb $($(1)_DIR)/scan_chains.csv &: $(call content,$($(1)_DIR)/4_1_global_place.odb flow/scripts/scan_stitch.tcl)
	$$(call layout_step,$(1),4_2_scan_stitch,flow/scripts/scan_stitch.tcl)

$($(1)_DIR)/4_place.odb $($(1)_DIR)/4_place.def $($(1)_DIR)/4_place.v &: $(call content,$($(1)_DIR)/4_2_scan_stitch.odb flow/scripts/detail_place.tcl flow/scripts/stations.tcl flow/scripts/spares.tcl flow/$(1)/config.tcl $($(1)_LAYOUT_HOOK))
	$$(call layout_step,$(1),4_place,flow/scripts/detail_place.tcl,SS,$$(call hook_env,$(1)))

# CTS_ARGS comes from the tool's own make include, for options of its tree
# builder that OpenROAD lacks.
$($(1)_DIR)/5_cts.odb $($(1)_DIR)/5_cts.def &: $(call content,$($(1)_DIR)/4_place.odb flow/scripts/clock_tree.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/clock_trunk.tcl) $(ROUTE_HOOK))
	$$(call layout_step,$(1),5_cts,flow/scripts/clock_tree.tcl,SS,$$(call fast_env,$(1)) CTS_ARGS='$$(CTS_ARGS)')

$($(1)_DIR)/6_1_global_route.odb $($(1)_DIR)/6_1_global_route.def &: $(call content,$($(1)_DIR)/5_cts.odb flow/scripts/global_route.tcl)
	$$(call layout_step,$(1),6_1_global_route,flow/scripts/global_route.tcl,SS,$$(call fast_env,$(1)))

$($(1)_DIR)/6_2_route.odb $($(1)_DIR)/6_2_route.def &: $(call content,$($(1)_DIR)/6_1_global_route.odb flow/scripts/detail_route.tcl)
	$$(call layout_step,$(1),6_2_route,flow/scripts/detail_route.tcl,SS,$$(call fast_env,$(1)))

$($(1)_DIR)/6_3_eco.odb $($(1)_DIR)/6_3_eco.def &: $(call content,$($(1)_DIR)/6_2_route.odb flow/scripts/eco.tcl)
	$$(call layout_step,$(1),6_3_eco,flow/scripts/eco.tcl,SS,$$(call fast_env,$(1)))

$($(1)_DIR)/6_final.odb $($(1)_DIR)/6_final.def $($(1)_DIR)/6_final.v $($(1)_DIR)/6_final.spef &: $(call content,$($(1)_DIR)/6_3_eco.odb flow/scripts/final.tcl flow/scripts/spares.tcl flow/$(1)/config.tcl)
	$$(call layout_step,$(1),6_final,flow/scripts/final.tcl,SS)

$($(1)_DIR)/6_final.gds: $(call content,$($(1)_DIR)/6_final.def flow/scripts/merge_gds.py $($(1)_GDS))
	@echo "$(1): gds"
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $($(1)_DIR)/6_final.def --out $$@ --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS) --gds $(CELL_GDS) $($(1)_GDS) \
	  >$($(1)_DIR)/logs/gds.log 2>&1 || { tail -n 5 $($(1)_DIR)/logs/gds.log; rm -f $$@; exit 1; }

# Timing of a stage, one session a mode and corner.
$($(1)_DIR)/reports/4_place_%.rpt: $(call content,$($(1)_DIR)/4_place.odb flow/scripts/report_timing.tcl)
	@mkdir -p $$(@D)
	$$(call layout_step,$(1),report_$$*,flow/scripts/report_timing.tcl,SS,STAGE=4_place MODE=$$* CORNER=SS REPORT=$$@)

$($(1)_DIR)/reports/6_final_%_SS.rpt: $(call content,$($(1)_DIR)/6_final.odb flow/scripts/report_timing.tcl)
	@mkdir -p $$(@D)
	$$(call layout_step,$(1),report_$$*_SS,flow/scripts/report_timing.tcl,SS,STAGE=6_final MODE=$$* CORNER=SS REPORT=$$@)

$($(1)_DIR)/reports/6_final_%_FF.rpt: $(call content,$($(1)_DIR)/6_final.odb flow/scripts/report_timing.tcl)
	@mkdir -p $$(@D)
	$$(call layout_step,$(1),report_$$*_FF,flow/scripts/report_timing.tcl,FF,STAGE=6_final MODE=$$* CORNER=FF REPORT=$$@)

# Skew and insertion delay of the tree, at both corners.
$($(1)_DIR)/reports/clock_%.rpt: $(call content,$($(1)_DIR)/%.odb flow/scripts/clock_report.tcl)
	@mkdir -p $$(@D)
	$$(call layout_step,$(1),clock_$$*,flow/scripts/clock_report.tcl,SS,$$(call fast_env,$(1)) STAGE=$$* REPORT=$$@)

runs/$(1)_place.png: $(call content,$($(1)_DIR)/4_place.def flow/scripts/picture.tcl)
	@echo "$(1): picture"
	@rm -f $$@
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' \
	DEF=$($(1)_DIR)/4_place.def IMAGE=$$@ $(PICTURE) flow/scripts/picture.tcl >$($(1)_DIR)/logs/picture.log 2>&1
	@test -s $$@ || { tail -n 5 $($(1)_DIR)/logs/picture.log; exit 1; }

runs/$(1)_route.png: $(call content,$($(1)_DIR)/6_final.def flow/scripts/picture.tcl)
	@echo "$(1): routed picture"
	@rm -f $$@
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' ROUTED=1 \
	DEF=$($(1)_DIR)/6_final.def IMAGE=$$@ $(PICTURE) flow/scripts/picture.tcl >$($(1)_DIR)/logs/picture_route.log 2>&1
	@test -s $$@ || { tail -n 5 $($(1)_DIR)/logs/picture_route.log; exit 1; }

$(1)-floorplan: $($(1)_DIR)/2_2_scan_swap.odb
$(1)-pdn: $($(1)_DIR)/3_pdn.odb
$(1)-global-place: $($(1)_DIR)/4_2_scan_stitch.odb
$(1)-place: $($(1)_DIR)/4_place.odb
$(1)-cts: $($(1)_DIR)/5_cts.odb
$(1)-global-route: $($(1)_DIR)/6_1_global_route.odb
$(1)-route: $($(1)_DIR)/6_2_route.odb
$(1)-eco: $($(1)_DIR)/6_3_eco.odb
$(1)-final: $($(1)_DIR)/6_final.odb $($(1)_DIR)/6_final.gds
$(1)-final-timing: $(foreach mode,func bist shift,$(foreach corner,SS FF,$($(1)_DIR)/reports/6_final_$(mode)_$(corner).rpt))
$(1)-clock-report: $($(1)_DIR)/reports/clock_5_cts.rpt $($(1)_DIR)/reports/clock_6_final.rpt
$(1)-timing: $($(1)_DIR)/reports/4_place_func.rpt $($(1)_DIR)/reports/4_place_bist.rpt
$(1)-picture: runs/$(1)_place.png
$(1)-route-picture: runs/$(1)_route.png
$(1)-check: $($(1)_DIR)/4_place.def $($(1)_DIR)/scan_chains.csv $($(1)_NEEDS)
	python3 flow/check_targets.py $(1) $($(1)_DIR) $($(1)_CHECK_ARGS)
$(1)-clean:
	rm -f $($(1)_DIR)/2_* $($(1)_DIR)/3_* $($(1)_DIR)/4_* $($(1)_DIR)/5_* $($(1)_DIR)/6_* $($(1)_DIR)/scan_chains.csv
	rm -rf $($(1)_DIR)/reports $($(1)_DIR)/logs $($(1)_DIR)/parasitics

.PHONY: $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-final \
  $(1)-final-timing $(1)-clock-report $(1)-route-picture $(1)-timing $(1)-picture $(1)-check $(1)-clean
endef

$(eval $(call layout_stages,qrd_engine))
$(eval $(call layout_stages,qrd))

# BUMP SITES
# The top's supply sources for sign-off, from its grid.
$(qrd_DIR)/bumps.toml $(qrd_DIR)/bumps.csv &: $(call content,$(qrd_DIR)/3_pdn.odb flow/scripts/bumps.tcl flow/qrd/config.tcl)
	$(call layout_step,qrd,bumps,flow/scripts/bumps.tcl,SS,STAGE=3_pdn OUT=$(qrd_DIR)/bumps.toml)

qrd-bumps: $(qrd_DIR)/bumps.toml

.PHONY: qrd-bumps

# ENGINE VIEWS
# The abstract comes from the routed engine. Each corner's timing view is
# written in a session of its own, from the constraints without their
# driving cells, which would otherwise count into every arc.
VIEW_CORNERS := SS FF TT

$(ENGINE_VIEW)/qrd_engine.lef: $(call content,$(qrd_engine_DIR)/6_final.odb flow/scripts/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout_step,qrd_engine,abstract_lef,flow/scripts/abstract.tcl,SS,VIEW=lef OUT=$@)

$(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEW)/qrd_engine_$(corner).lib): $(ENGINE_VIEW)/qrd_engine_%.lib: $(call content,$(qrd_engine_DIR)/6_final.odb $(qrd_engine_DIR)/6_final.spef flow/scripts/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout_step,qrd_engine,abstract_$*,flow/scripts/abstract.tcl,$*,VIEW=lib CORNER=$* OUT=$@)

qrd_engine-abstract: $(ENGINE_VIEW)/qrd_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEW)/qrd_engine_$(corner).lib)

# TARGET CHECK ON A BROKEN COPY
# The engine's placed DEF with bank 1 turned to MX must fail the check.
check-targets-broken: $(qrd_engine_DIR)/4_place.def $(qrd_engine_DIR)/scan_chains.csv
	@mkdir -p build/pd/broken
	cp $(qrd_engine_DIR)/scan_chains.csv $(qrd_engine_DIR)/1_synth.v build/pd/broken/
	sed -E '/fakeram_256x128/ s/\) N ;/) FS ;/' $(qrd_engine_DIR)/4_place.def >build/pd/broken/4_place.def
	@python3 flow/check_targets.py qrd_engine build/pd/broken >build/pd/broken/check.txt; \
	status=$$?; cat build/pd/broken/check.txt; \
	if [ $$status -eq 1 ] && grep -q 'MISS SRAM .* is FS' build/pd/broken/check.txt; then \
	  echo "check_targets failed the broken layout, as it must"; \
	else \
	  echo "check_targets did not catch the turned SRAM"; exit 1; \
	fi

.PHONY: qrd_engine-abstract check-targets-broken

# CI
CI_TARGET_CHECK := $(MAKE) --no-print-directory qrd_engine-check check-targets-broken
