source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 6_1_global_route
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_layers

# ROUTE
detailed_route -output_drc $results/reports/6_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this only confirms that
# nothing is flagged.
check_antennas -report_file $results/reports/6_2_antennas.rpt

save_stage 6_2_route
