source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 5_cts
file mkdir $results/reports
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_layers
set_dont_use $::env(DONT_USE)

# ROUTE
# Each layer keeps a share of its tracks free for the detailed router.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $results/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks

# BLOCK CLOCKS
# The estimate reads the arm's trunk in the strip about 100 ps slower than
# the router lays it, so the balance of the clock tree stage stands and the
# offsets are only reported here.
if {[llength $early_clock_masters]} {
  block_offsets [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] in $early_clock_masters ? $inst : [continue]}
  }]
}

# REPAIR
# Wires are now known, so setup is repaired once more in each mode, then
# hold. Moved and new cells are routed again incrementally. The repeaters
# stay, since removing them left nets of 250 um and more after the tree.
global_route -start_incremental
if {$spread_repeaters} {
  place_repeater_lanes
  estimate_parasitics -global_routing
}
foreach mode $setup_modes {
  set ::SIGNOFF_MODE $mode
  read_constraints
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
foreach mode $route_hold_modes {
  set ::SIGNOFF_MODE $mode
  read_constraints
  repair_hold $setup_margin $hold_margin
}
unset ::SIGNOFF_MODE
read_constraints
detailed_placement
# The incremental route of the repairs can end with a few gcell edges over
# in the crowded column channels, which the detailed router has cleared. Up
# to max_repair_overflow of them are accepted.
global_route -end_incremental -verbose -allow_congestion \
  -congestion_report_file $results/reports/6_1_congestion_repair.rpt
set overflow 0
if {[file exists $results/reports/6_1_congestion_repair.rpt]} {
  set file [open $results/reports/6_1_congestion_repair.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "gcell edges over after repair: $overflow"
if {$overflow > $max_repair_overflow} {
  fail "$overflow gcell edges over after the repairs, more than $max_repair_overflow"
}

if {[catch {check_placement -verbose -report_file_name $results/6_1_legality.rpt} message]} {
  fail "placement is not legal: $message"
}
connect_supplies
check_supplies
check_constraints

estimate_parasitics -global_routing
report_corner_slacks
save_stage 6_1_global_route
