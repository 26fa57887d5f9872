source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/$design/pins.tcl

load_netlist $results/1_synth.v
read_constraints
set block [ord::get_db_block]

# OUTLINE
# The height holds the SRAMs and a band for the port logic above them. The
# width then gives the target utilization for the synthesized cells and the
# SRAMs together.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap pair [lsort -index 0 $srams] { lindex $pair 1 }]
if {[llength $srams] != 2} {
  fail "expected two SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set macro_area [expr {2 * $sram_width * $sram_height}]

set row_height 0.270
set site_width 0.054
set rows  [expr {int(ceil(($sram_height + $north_band) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil(($cell_area + $macro_area) / $utilization / $height / $site_width))}]
set width [expr {$sites * $site_width}]
puts [format "outline %.3f x %.3f um: cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMS
# Bank 0 stands in the southwest corner, mirrored so that its pins face
# east, and bank 1 in the southeast corner with its pins facing west. The
# lanes between them meet both pin edges.
place_macro -macro_name [[lindex $srams 0] getName] -location {0 0} -orientation MY
place_macro -macro_name [[lindex $srams 1] getName] \
  -location [list [expr {$width - $sram_width}] 0] -orientation R0

# KEEP-OUTS
# Rows stop a halo short of each SRAM. Beside the pin edges a partial
# blockage keeps a band free for the hold buffers that the SRAM inputs will
# need. Global placement treats it as full, and later repair may fill it.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The bands start clear of the end caps, which may not lie under them.
set band_west [expr {$sram_width + $macro_halo + 0.2}]
set band_east [expr {$width - $sram_width - $macro_halo - 0.2}]
set band_top  [expr {$sram_height + $macro_halo}]
foreach {x1 x2} [list $band_west [expr {$band_west + $hold_band}] [expr {$band_east - $hold_band}] $band_east] {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] 0 [ord::microns_to_dbu $x2] [ord::microns_to_dbu $band_top]]
  $blockage setMaxDensity $hold_density
}

# PINS
place_design_pins

check_macros
save_stage 2_1_floorplan
