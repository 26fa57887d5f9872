# CLOCK TRUNK
# The tree is built for this level's registers alone, behind the delay
# chain at the root. The engines' pins, taken off the net before the tree,
# are then reached by a trunk of stations and branch buffers placed from
# the positions of the pins.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc micron_box {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

# ENGINE PINS
set trunk_pins {}
foreach iterm $engine_pins {
  set inst [$iterm getInst]
  if {![regexp {g_engine\\?\[([0-9])\\?\]} [$inst getName] -> index]} {
    fail "engine [$inst getName] has no index"
  }
  lassign [micron_box [$iterm getBBox]] x1 y1 x2 y2
  lassign [micron_box [$inst getBBox]] - engine_bottom - engine_top
  # A pin on the engine's south edge faces down into its channel.
  set side [expr {abs($y1 - $engine_bottom) < abs($y2 - $engine_top) ? -1 : 1}]
  dict set trunk_pins $index [list $iterm [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $side $engine_bottom $engine_top]
}
if {[lsort [dict keys $trunk_pins]] ne {0 1 2 3 4 5 6 7}} {
  fail "clock pins of engines 0 to 7 expected, found [lsort [dict keys $trunk_pins]]"
}
proc pin_of {index} {
  dict get $::trunk_pins $index
}

# ROOT
# The root buffer takes over every load of the port's net, the tree's
# root among them, and the trunk starts beside it.
set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
lassign [pin_of 0] - column_x
set loads [$clock_net getITerms]
set root_net [add_clock_buffer clock_root $clock_root_buffer $column_x [expr {$notch_y - $clock_root_drop}] $clock_net]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
set trunk_nets [list $root_net]

# COLUMN
# Stations stand in the gap, ch12 and ch34, where the engines' pins face
# each other, and each feeds the branches of its channel and the next one.
# A station in every channel, 106 um apart, made the trunk no faster and
# the arm slower in the crowded strip.
lassign [pin_of 0] - - - - e0_bottom -
lassign [pin_of 1] - - - - - e1_top
lassign [pin_of 2] - - - - e2_bottom -
lassign [pin_of 3] - - - - - e3_top
lassign [pin_of 4] - - - - e4_bottom -
set column_stations [list \
  [list 1 [expr {($notch_y + $e0_bottom) / 2}] {0}] \
  [list 2 [expr {($e1_top + $e2_bottom) / 2}] {1 2}] \
  [list 3 [expr {($e3_top + $e4_bottom) / 2}] {3 4}]]

# ARM
# The arm's trunk runs in the strip just above the pins of e5 to e7.
set arm_stations {}
foreach index {5 6 7} {
  lassign [pin_of $index] - x y
  lappend arm_stations [list [expr {$index - 4}] $x [expr {$y + $arm_trunk_rise}] [list $index]]
}

set branch_nets {}
proc add_branches {net indexes} {
  foreach index $indexes {
    lassign [pin_of $index] iterm x y side
    set branch [add_clock_buffer clock_branch_e$index $::clock_branch_buffer $x \
      [expr {$y + $side * $::branch_offset}] $net]
    $iterm connect $branch
    lappend ::branch_nets $branch
  }
}

set net $root_net
foreach station $column_stations {
  lassign $station number y indexes
  set net [add_clock_buffer clock_column_$number $clock_trunk_buffer $column_x $y $net]
  lappend trunk_nets $net
  add_branches $net $indexes
}
set net $root_net
foreach station $arm_stations {
  lassign $station number x y indexes
  set net [add_clock_buffer clock_arm_$number $clock_trunk_buffer $x $y $net]
  lappend trunk_nets $net
  add_branches $net $indexes
}

# RULES
# The trunk and the branches keep the plain width at twice the spacing.
# The kit's wide wire (0.160 um) found no room on M7 over the column in
# global routing, which led the trunk round on M4 and M5 at three times
# its length.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net [concat $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] trunk nets, [llength $branch_nets] branches"
odb::dbStringProperty_create $block clock_trunk_nets [join [lmap net $trunk_nets { $net getName }]]
odb::dbStringProperty_create $block clock_branch_nets [join [lmap net $branch_nets { $net getName }]]

detailed_placement
connect_supplies
estimate_parasitics -placement
