set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)
set work      $::env(SYNTH_WORK)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The kit's cells come first because the first Liberty file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that the netlist pairs one to one with the RTL in sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# A reset gate goes only where the cells would otherwise carry an unknown
# through the reset, so that four-state netlist simulations start clean.
set_reset_gates -where_needed

# SOURCES
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $work/stages

report_results > $work/results.txt
report_cell_usage -flat > $work/cells.txt
report_estimate > $work/estimate.txt
report_checks -path_count 4 > $work/paths.txt
write_netlist $netlist
