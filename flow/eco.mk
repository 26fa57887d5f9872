# METAL ECO OF RELEASE 1.2
# The ECO'd top is a variant of release 1.1's final top: the patch in
# flow/qrd_eco reconnects spares and nets of build/qrd/6_final.odb and routes
# only what it touched. Its results go to their own folder, so that release
# 1.1's build stays as it was. Logs stand beside the top's, prefixed eco_.
qrd_eco_DIR ?= build/qrd_eco
ECO_ENV      = $(call fast_env,qrd) START=$(qrd_DIR) RESULTS=$(qrd_eco_DIR)
ECO_RESULTS := $(addprefix $(qrd_eco_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.csv eco_spares.csv eco_nets.txt)

$(ECO_RESULTS) &: $(call content,$(qrd_DIR)/6_final.odb $(qrd_DIR)/scan_chains.csv flow/scripts/metal_eco.tcl \
    flow/qrd_eco/patch.tcl flow/scripts/common.tcl flow/qrd/config.tcl $(qrd_LAYOUT_HOOK))
	@mkdir -p $(qrd_eco_DIR)/reports
	$(call layout_step,qrd,eco_6_final,flow/scripts/metal_eco.tcl,SS,$(ECO_ENV))

$(qrd_eco_DIR)/6_final.gds: $(call content,$(qrd_eco_DIR)/6_final.def flow/scripts/merge_gds.py $(qrd_GDS))
	@echo "qrd_eco: gds"
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(qrd_eco_DIR)/6_final.def --out $@ --lyt $(LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(qrd_MACRO_LEFS) --gds $(CELL_GDS) $(qrd_GDS) \
	  >$(qrd_eco_DIR)/gds.log 2>&1 || { tail -n 5 $(qrd_eco_DIR)/gds.log; rm -f $@; exit 1; }

# Timing of each mode and corner, and the clock report, as for the top.
$(qrd_eco_DIR)/reports/6_final_%_SS.rpt: $(call content,$(qrd_eco_DIR)/6_final.odb flow/scripts/report_timing.tcl)
	$(call layout_step,qrd,eco_report_$*_SS,flow/scripts/report_timing.tcl,SS,RESULTS=$(qrd_eco_DIR) STAGE=6_final MODE=$* CORNER=SS REPORT=$@)

$(qrd_eco_DIR)/reports/6_final_%_FF.rpt: $(call content,$(qrd_eco_DIR)/6_final.odb flow/scripts/report_timing.tcl)
	$(call layout_step,qrd,eco_report_$*_FF,flow/scripts/report_timing.tcl,FF,RESULTS=$(qrd_eco_DIR) STAGE=6_final MODE=$* CORNER=FF REPORT=$@)

$(qrd_eco_DIR)/reports/clock_6_final.rpt: $(call content,$(qrd_eco_DIR)/6_final.odb flow/scripts/clock_report.tcl)
	$(call layout_step,qrd,eco_clock_6_final,flow/scripts/clock_report.tcl,SS,$(ECO_ENV) STAGE=6_final REPORT=$@)

# The clock outside the joined leaf keeps release 1.1's wiring: every
# engine's arrival, the port registers' and the register skew stay within
# 1 ps at SS and FF.
eco-clock-check: $(qrd_DIR)/reports/clock_6_final.rpt $(qrd_eco_DIR)/reports/clock_6_final.rpt
	python3 flow/checks/clock_compare.py $^ --limit 1.0

# A release report with one engine 2 ps later must fail the comparison.
eco-clock-check-broken: $(qrd_DIR)/reports/clock_6_final.rpt $(qrd_eco_DIR)/reports/clock_6_final.rpt
	@mkdir -p $(qrd_eco_DIR)/broken
	awk '/^slow  g_engine\[3\]/ { sub(/=  [0-9.]+/, sprintf("=  %.1f", $$9 + 2.0)) } { print }' $< >$(qrd_eco_DIR)/broken/clock_6_final.rpt
	@! cmp -s $< $(qrd_eco_DIR)/broken/clock_6_final.rpt || { echo "the broken copy is unchanged"; exit 1; }
	@if python3 flow/checks/clock_compare.py $(qrd_eco_DIR)/broken/clock_6_final.rpt $(word 2,$^) --limit 1.0; then \
	  echo "the clock comparison passed a moved engine"; exit 1; \
	else echo "the clock comparison failed the moved engine, as it must"; fi

qrd_eco: $(qrd_eco_DIR)/6_final.gds
qrd_eco-final-timing: $(foreach mode,func bist shift,$(foreach corner,SS FF,$(qrd_eco_DIR)/reports/6_final_$(mode)_$(corner).rpt))
qrd_eco-clock-report: $(qrd_eco_DIR)/reports/clock_6_final.rpt

.PHONY: qrd_eco qrd_eco-final-timing qrd_eco-clock-report eco-clock-check eco-clock-check-broken
