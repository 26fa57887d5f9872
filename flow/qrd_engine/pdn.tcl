source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 2_2_scan_swap

# SUPPLY NETS
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, a mesh on M5 and M6, and straps on M7
# that become the supply pins the top lands its M8 mesh on.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array on V6 puts cuts 34 nm apart, under the 45 nm that
# the kit's rule deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM GRID
# The SRAM supply runs on M4 across the macro. The core M5 stripes pass over
# it and take vias down to those pins.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SRAM PIN EDGE
# The SRAM's supply pins on M4 start 24 nm from its signal pins, so a via
# that the SRAM grid drops on the end of a supply pin stands closer to the
# router's wire onto the neighbouring signal pin than M4's 40 nm spacing.
# Vias within that reach of the pin edge are taken out. The remaining vias
# of every supply pin still join it to the M5 stripes further in.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 0.048]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin_x1 inf
  set pin_x2 -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin_x1 [expr {min($pin_x1, [$box xMin])}]
    set pin_x2 [expr {max($pin_x2, [$box xMax])}]
  }
  set outline [$inst getBBox]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        if {[$box yMax] < [$outline yMin] || [$box yMin] > [$outline yMax]} continue
        if {[$box xMax] < $pin_x1 - $reach || [$box xMin] > $pin_x2 + $reach} continue
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "SRAM pin edges: $removed supply vias taken out"

check_supplies
save_stage 3_pdn
