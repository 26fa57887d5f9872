source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 4_2_scan_stitch
read_constraints
set_parasitic_model
set_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

estimate_parasitics -placement

# PORT BUFFERS
# Ports held by case analysis in this mode switch in the others, so they
# get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports $held_inputs] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
}

# STATIONS
if {[info exists stations] && $stations} {
  source $::env(FLOW_DIR)/scripts/stations.tcl
  estimate_parasitics -placement
}

# REPAIR
# The fanout bound gives scan_en, the resets and the enables a buffer tree.
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length -cap_margin $cap_margin

# The BIST mode frees paths that func holds still, so setup is repaired in
# it too, and the flow's func constraints are read back after.
proc repair_setup {} {
  repair_timing -setup -setup_margin $::setup_margin
  foreach mode $::repair_modes {
    set ::SIGNOFF_MODE $mode
    read_constraints
    repair_timing -setup -setup_margin $::setup_margin
  }
  unset ::SIGNOFF_MODE
  read_constraints
}
repair_setup

# REPEATER LANES
if {$spread_repeaters} {
  place_repeater_lanes 1
  estimate_parasitics -placement
  repair_setup
}

# LEGALIZE
detailed_placement
optimize_mirroring

# SPARES
# The spare clusters go into the free sites of the legal level, with the
# logic held in place, and are fixed there (flow/scripts/spares.tcl).
source $flow_dir/scripts/spares.tcl
place_spares

if {[catch {check_placement -verbose -report_file_name $results/4_place_legality.rpt} message]} {
  fail "placement is not legal: $message"
}
check_macros
connect_supplies
check_supplies
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 4_place -verilog
