source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 6_3_eco
set_parasitic_model

# FILL
# Plain fillers only, of every threshold, since the filler next to a cell
# must carry its implant. The decap cells carry M1 obstructions that routed
# wires may already cross.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
if {[catch {check_placement -verbose -report_file_name $results/6_final_legality.rpt} message]} {
  fail "placement is not legal: $message"
}
check_macros
check_supplies

# SPARES
# Every spare of the plan, fixed and tied, after all the stages.
source $flow_dir/scripts/spares.tcl
check_spares

# ROUTING CHECK
drt::check_drc -output_file $results/reports/6_final_drc.rpt
set file [open $results/reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "router violations: $violations"

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final -verilog

write_extraction $results/6_final.spef
