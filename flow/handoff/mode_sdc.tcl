source $::env(FLOW_DIR)/scripts/common.tcl

# The constraints of one mode, read on the routed level with its clock tree
# and extracted wires, so that the port budgets count from a register near
# the mean arrival of the built tree. Times are in ps, the libraries' unit.
set ::SIGNOFF_MODE $::env(MODE)
load_stage 6_final
set ::clock_tree_built 1
read_spef $results/6_final.spef
read_constraints
write_sdc -digits 4 $::env(OUT)
