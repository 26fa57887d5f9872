if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func bist shift}} {
  error "qrd.sdc: unknown mode $mode"
}

# CLOCKS
set speed_period 1000
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $speed_period
}
set reg_period 5000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODES
if {$mode eq "func"} {
  # Mission mode. Scan is off, so scan_mode and scan_en stay low, and no
  # BIST run is busy, so busy and its two arm copies are 0 in the RTL.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set bist_state [get_pins -of_objects [get_cells {u_bist.busy* u_bist.west_en* u_bist.south_en*}] \
    -filter "direction == output"]
  foreach pin $bist_state {
    set output [get_property $pin name]
    if {$output ni {Q QN}} {
      error "qrd.sdc: no polarity known for [get_full_name $pin]"
    }
    # A mapped flop has only QN, which carries the inverse of the RTL
    # value, so each pin is held at the value that its name implies.
    set_case_analysis [expr {$output eq "QN"}] $pin
  }
} elseif {$mode eq "bist"} {
  # A March run at speed. Scan stays off, so scan_mode and scan_en are
  # low. busy and its arm copies rise when a run starts and fall when it
  # ends, both at the full clock rate, so they stay free and their
  # broadcast to the engines' bist_en is timed here.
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
set_load 10 [get_ports {est_ready rx_ready}]
set_load 5 [get_ports {det_valid det_data* reg_ack reg_rdata* scan_out*}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers. The functional
# buses have fixed budgets at speed and 40% of the period in shift, the
# register port and scan pins 40% of their own clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
  set est_budget [expr {0.4 * $period}]
  set rx_budget  [expr {0.4 * $period}]
  set det_budget [expr {0.4 * $period}]
} else {
  set est_budget 500
  set rx_budget  450
  set det_budget 400
}

# The top's chain on reg_clk enters at scan_in[7] and leaves at scan_out[7],
# so those two count from reg_clk. Every other chain is on clk.
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < [llength [get_ports scan_in*]]} {incr index} {
  if {$index != 7} {
    lappend core_scan_in "scan_in\[$index\]"
    lappend core_scan_out "scan_out\[$index\]"
  }
}
set core_scan_out [get_ports $core_scan_out]

set est_inputs [get_ports {est_valid est_data* est_last est_rb* est_slot*}]
set rx_inputs  [get_ports {rx_valid rx_data* rx_tone* rx_symbol* rx_slot*}]
set core_inputs [concat [get_ports {scan_en scan_mode}] [get_ports $core_scan_in]]
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]

set_input_delay {*}$core -max $est_budget $est_inputs
set_output_delay {*}$core -max $est_budget [get_ports est_ready]
set_input_delay {*}$core -max $rx_budget $rx_inputs
set_output_delay {*}$core -max $rx_budget [get_ports rx_ready]
set_input_delay {*}$core -max $det_budget [get_ports det_ready]
set_output_delay {*}$core -max $det_budget [get_ports {det_valid det_data*}]
set_input_delay {*}$core -max [expr {0.4 * $period}] $core_inputs
set_output_delay {*}$core -max [expr {0.4 * $period}] $core_scan_out
set_input_delay {*}$port -max [expr {0.4 * $reg_period}] $port_inputs
set_output_delay {*}$port -max [expr {0.4 * $reg_period}] $port_outputs

set_input_delay {*}$core -min 0 [concat $est_inputs $rx_inputs [get_ports det_ready] $core_inputs]
set_output_delay {*}$core -min 0 [concat [get_ports {est_ready rx_ready det_valid det_data*}] $core_scan_out]
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -min 0 $port_outputs

# RESETS
# rst_n and reg_rst_n are asynchronous and only enter the first stage of
# their reset synchronizers. Their paths are bounded at one period of their
# own clock and have no hold check. Their input delays name no reference
# pin, because the bound ignores clock latency and a reference pin would
# bring the whole tree's latency into the bound again.
set_input_delay -clock clk -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max [expr {0.4 * $reg_period}] [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER PORT CROSSINGS
# The request level and the core state cross through two-stage
# synchronizers, and the captured access and the read data cross as data
# that the synchronized levels qualify. Every such path is bounded at one
# cycle of clk at speed, so that the data have settled before the level that
# qualifies them is seen, and none has a hold check.
set to_core [get_pins {u_reg_port.u_request_sync.stage1*/D u_reg_port.access_write*/D
  u_reg_port.access_addr*/D u_reg_port.access_wdata*/D}]
set to_port [get_pins {u_reg_port.u_ack_sync.stage1*/D u_reg_port.u_core_sync.stage1*/D
  u_reg_port.reg_rdata*/D}]
set_max_delay $speed_period -ignore_clock_latency -from [get_clocks reg_clk] -to $to_core
set_false_path -hold -from [get_clocks reg_clk] -to $to_core
set_max_delay $speed_period -ignore_clock_latency -from [get_clocks clk] -to $to_port
set_false_path -hold -from [get_clocks clk] -to $to_port

# SCAN PORTS AT SPEED
# The chains shift only in the shift mode, at 10 ns. In func and bist
# scan_en is held at 0, so a scan input changes no register, and the tester
# samples no scan output. Setup on these ports is not timed in these two
# modes, and hold stays timed as on every clocked port.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# SCAN ENABLE OF THE REG_CLK CHAIN
# scan_en is timed on clk, and also reaches the registers of the reg_clk
# chain, which shift on reg_clk. Those paths cross between asynchronous
# clocks, so they are bounded at the shift period without clock latency,
# which holds the 4 ns input delay and the scan_en tree, and have no hold
# check. Before scan insertion no scan enable reaches a reg_clk register, and
# the two exceptions would match nothing.
if {$mode eq "shift" && [llength [get_pins -quiet u_reg_port.reg_ack*/SE]]} {
  set_max_delay $period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]
}
