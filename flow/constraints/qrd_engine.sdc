if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func bist shift}} {
  error "qrd_engine.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODES
# bist_en is registered at the port, and that register selects the collars,
# so the functional and the BIST paths into the SRAMs are both timed in func
# and bist alike.
if {$mode eq "func"} {
  # Mission mode: scan and the BIST collars are off, and bist_en stays low.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports bist_en]
} elseif {$mode eq "bist"} {
  # The collars own the SRAM pins at the full clock rate. bist_en rises
  # when a run starts and falls when it ends, both at the full clock rate,
  # so it stays free and its path into the port register is timed here.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en stays free, so that this one mode times both shift and capture,
  # including the path from the SRAM write data through the scan bypass into
  # the read register, which only capture uses.
  set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PARTITION BUDGETS
# The top owns 60% of the period on both sides of every data port. res_ready
# takes the same budget although it drives the result register enable
# without a register of its own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
