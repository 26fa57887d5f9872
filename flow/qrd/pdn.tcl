source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 2_2_scan_swap

# SUPPLY NETS
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, straps on M5 down to them, and a mesh
# on M8 and M9 over the whole L that feeds both the straps and the engines.
# M9 carries the pins, where the bumps land. No signal uses M8 or M9, so
# their straps stand close, just under the layers' 2 um width limit.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the kit's cut spacing on V6 and above. A
# stack from M5 to M8 keeps only a few rows of cuts, since its M6 pad takes
# the height of the array and M6 may be at most 640 nm wide across.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# Each engine brings its own grid up to M7 straps, its supply pins.
define_pdn_grid -name engine -macro -cells qrd_engine -halo [lrepeat 4 $engine_halo]
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

# STACKS IN THE CHANNELS
# pdngen puts a stack from M5 to M8 at every crossing, and with M8 straps
# every 3 um their M7 pads fenced off the tracks of the wires that cross the
# channels between engines, and the detailed router left 585 shorts there.
# Only the stacks on every stack_every-th pair of M5 straps are kept. Every
# M8 strap over a channel still reaches M5 every 21.6 um, and the M5 straps
# between are joined to those through the rails.
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
set column_pitch [ord::microns_to_dbu 5.4]
foreach name {VDD VSS} {
  set removed 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M5 M6 M7}} continue
        # The engines' own straps on M7 are 0.544 um wide, the M5 straps 0.12.
        if {$bottom eq "M7" && [$box getDX] > [ord::microns_to_dbu 0.2]} continue
      } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      lassign [centre_of $box] x y
      if {(($x - $core_x) / $column_pitch) % $stack_every == 0} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "$name: $removed shapes of stacks from M5 to M8 taken out"
}

# PARTIAL STACKS
# Where an M8 strap only grazes the end of an M5 strap, the stack between
# them gets pads on M6 and M7 shorter than those layers' 44 nm minimum.
# Such stacks are taken out whole, with the patches that pdngen drew beside
# their cuts. The M5 strap keeps its other stacks.
set block [ord::get_db_block]
set least [ord::microns_to_dbu 0.044]
set near [ord::microns_to_dbu 0.1]
foreach name {VDD VSS} {
  set stubs {}
  set shapes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in {M6 M7}} {
          lappend shapes $box
        }
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} continue
      lappend shapes $box
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {($layer eq "M7" && [$shape getDY] < $least) || ($layer eq "M6" && [$shape getDX] < $least)} {
          lappend stubs [centre_of $box]
          break
        }
      }
    }
  }
  set removed 0
  foreach box $shapes {
    foreach stub $stubs {
      lassign $stub x y
      if {[$box xMin] - $near <= $x && $x <= [$box xMax] + $near && [$box yMin] - $near <= $y && $y <= [$box yMax] + $near
          && [$box getDX] < 10 * $near && [$box getDY] < 10 * $near} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
  puts "$name: [llength $stubs] partial stacks, $removed shapes taken out"
}

check_supplies
save_stage 3_pdn
