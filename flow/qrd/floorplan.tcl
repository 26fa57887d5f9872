source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/$design/pins.tcl

load_netlist $results/1_synth.v
read_constraints
set block [ord::get_db_block]

# ENGINES
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qrd_engine"} {
    if {![regexp {g_engine\\?\[([0-9])\\?\]} [$inst getName] -> index]} {
      fail "engine [$inst getName] has no index"
    }
    dict set engines $index $inst
  }
}
if {[lsort [dict keys $engines]] ne {0 1 2 3 4 5 6 7}} {
  fail "expected engines 0 to 7, found [lsort [dict keys $engines]]"
}
set master [[dict get $engines 0] getMaster]
set engine_width  [ord::dbu_to_microns [$master getWidth]]
set engine_height [ord::dbu_to_microns [$master getHeight]]

# OUTLINE
# An L: the west column holds five engines, the short arm along the south
# three, and the corner between them the shared logic under the bus strip.
# Vertical spans are whole rows and horizontal spans whole sites, so the
# channels come out just under their nominal width. The short arm's channels
# keep a margin for place_macro, which moves each engine onto the routing
# tracks. Along the strip the die reaches half a row past the core, so that
# the rail of the last row under the notch lies inside the die and gets its
# share of the grid.
set row_height 0.270
set site_width 0.054
set channel_y [expr {floor($channel / $row_height) * $row_height}]
set channel_x [expr {floor(($channel - $track_margin) / $site_width) * $site_width}]
set strip_y   [expr {round($strip / $row_height) * $row_height}]

set corner_width  $engine_width
set corner_height [expr {$engine_height + $strip_y}]
set width  [expr {$corner_width + 3 * ($channel_x + $engine_width)}]
set height [expr {$corner_height + 5 * ($channel_y + $engine_height)}]
set core [list 0 0  $width 0  $width $corner_height  $corner_width $corner_height \
  $corner_width $height  0 $height]
set notch_edge [expr {$corner_height + $row_height / 2}]
set die [list 0 0  $width 0  $width $notch_edge  $corner_width $notch_edge \
  $corner_width $height  0 $height]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um" $width $height \
  [expr {$width - $corner_width}] [expr {$height - $corner_height}]]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The inner corner of the L, for the pin placement of later stages.
odb::dbDoubleProperty_create $block notch_x $corner_width
odb::dbDoubleProperty_create $block notch_y $notch_edge
odb::dbDoubleProperty_create $block gap_x $channel_x
odb::dbDoubleProperty_create $block gap_y $channel_y

# ENGINE PLACEMENT
# Column engines alternate MX and R0 from e0 up, so that e1 and e2 face each
# other across ch12 and e3 and e4 across ch34, and e0 faces the gap above the
# corner. The short arm is all R0, pins up to the strip.
for {set index 0} {$index < 5} {incr index} {
  set y [expr {$corner_height + $channel_y + $index * ($engine_height + $channel_y)}]
  set orientation [expr {$index % 2 ? "R0" : "MX"}]
  place_macro -macro_name [[dict get $engines $index] getName] -location [list 0 $y] -orientation $orientation
}
for {set index 5} {$index < 8} {incr index} {
  set x [expr {$corner_width + $channel_x + ($index - 5) * ($engine_width + $channel_x)}]
  place_macro -macro_name [[dict get $engines $index] getName] -location [list $x 0] -orientation R0
}

# NOTCH
# The detector fills the notch: no cell, wire or grid of ours may enter it.
# The routing blockages stand off the inner edges by notch_clearance, so that
# the detector pins on those edges keep their spacing to them.
set notch [list [ord::microns_to_dbu $corner_width] [ord::microns_to_dbu $notch_edge] \
  [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]
odb::dbBlockage_create $block {*}$notch
set clearance [ord::microns_to_dbu $notch_clearance]
set routing_notch [list [expr {[lindex $notch 0] + $clearance}] [expr {[lindex $notch 1] + $clearance}] \
  [lindex $notch 2] [lindex $notch 3]]
foreach name $notch_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$routing_notch
}

# KEEP-OUTS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

# GATHER NODES
# Each merge node sits where its two inputs meet: P34 and P12 in the column
# channels between the engines they merge, P67 over e6 and e7 and P5 over e5
# and e6 in the strip. The final stage sits in the inner corner beside the
# detector pins, because the placer otherwise pulls its det register and
# select gates up the column towards P12 and P34, and the select then
# crosses the column twice. A fence takes the node's registers, found by name, and
# the gates that serve those registers alone. Other cells may not enter a
# fence, so each leaves the west part of its channel, under the anchor and
# vector pins, and the top of the strip to the bus repeaters.
proc engine_box {index} {
  set box [[dict get $::engines $index] getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
       [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc node_cells {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members $inst 1
    }
  }
  set frontier [dict keys $members]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        foreach driver [$net getITerms] {
          if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
          set source [$driver getInst]
          if {[dict exists $members $source] || [[$source getMaster] isBlock] || [is_register $source]} continue
          set private 1
          foreach output [$source getITerms] {
            if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} {
              set private 0
            }
            foreach load [[$output getNet] getITerms] {
              if {$load ne $output && ![dict exists $members [$load getInst]]} {
                set private 0
              }
            }
          }
          if {$private} {
            dict set members $source 1
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  dict keys $members
}

proc fence {name pattern x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set cells [node_cells $pattern]
  if {![llength $cells]} {
    fail "no cell matches $pattern for $name"
  }
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "%s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $cells] $x1 $y1 $x2 $y2]
}

lassign [engine_box 3] - - - ch34_bottom
lassign [engine_box 4] - ch34_top
lassign [engine_box 1] - - - ch12_bottom
lassign [engine_box 2] - ch12_top
lassign [engine_box 5] e5_left
lassign [engine_box 6] e6_left - e6_right
lassign [engine_box 7] - - e7_right
set node_west [expr {$fence_west * $engine_width}]
set e6_middle [expr {($e6_left + $e6_right) / 2}]
set strip_bottom [expr {$engine_height + $engine_halo}]
set strip_fence_top [expr {$strip_bottom + $fence_strip * ($corner_height - $strip_bottom)}]

fence p34 u_gather.u_p34.* $node_west [expr {$ch34_bottom + $engine_halo}] $engine_width [expr {$ch34_top - $engine_halo}]
fence p12 u_gather.u_p12.* $node_west [expr {$ch12_bottom + $engine_halo}] $engine_width [expr {$ch12_top - $engine_halo}]
fence p5  u_gather.u_p5.*  $e5_left $strip_bottom $e6_middle $strip_fence_top
fence p67 u_gather.u_p67.* $e6_middle $strip_bottom $e7_right $strip_fence_top
fence final u_gather.u_final.* [expr {$corner_width - $fence_final}] [expr {$corner_height - $fence_final}] \
  $corner_width $corner_height

# PINS
place_design_pins

check_macros
save_stage 2_1_floorplan
