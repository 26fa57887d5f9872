source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $::env(STAGE)
set block [ord::get_db_block]

# BUMP SITES
# The supply comes in at bumps on the top metal. The sites form a square
# grid of bump_site, and VDD and VSS alternate along every row and column,
# so that each net's bumps stand on a grid turned by 45 degrees. A site
# counts wherever a whole pad fits inside the L. A bump feeds the grid where
# its pad lies over the straps of its net, so each bump gives one source
# point on every such strap, at the pad's centre line and a third of the
# pad above and below it.
set layer [[ord::get_db_tech] findLayer $bump_layer]
set pad [ord::microns_to_dbu $bump_pad]
set pitch [ord::microns_to_dbu $bump_site]
set die [$block getDieArea]

# Straps of each net on the bump layer, as {x1 y1 x2 y2}.
set straps {}
foreach name {VDD VSS} {
  dict set straps $name {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength [dict get $straps $name]]} {
    fail "no $name straps on $bump_layer"
  }
}

# The notch above and right of the inner corner is the detector's.
set notch_x [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block notch_x] getValue]]
set notch_y [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block notch_y] getValue]]
proc fits {x1 y1 x2 y2} {
  set die [$::block getDieArea]
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    return 0
  }
  expr {$x2 <= $::notch_x || $y2 <= $::notch_y}
}

set sources {}
set bumps {}
set count [dict create VDD 0 VSS 0]
set row 0
for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
  set column 0
  for {set site [expr {$pitch / 2}]} {$site < [$die xMax]} {incr site $pitch} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    incr column

    # The pad moves along x onto the nearest strap of its net.
    set best ""
    foreach strap [dict get $straps $name] {
      lassign $strap sx1 sy1 sx2 sy2
      if {$y < $sy1 || $y > $sy2} continue
      set sx [expr {($sx1 + $sx2) / 2}]
      if {$best eq "" || abs($sx - $site) < abs($best - $site)} {
        set best $sx
      }
    }
    if {$best eq "" || abs($best - $site) > $pitch / 4} continue
    set x $best
    set x1 [expr {$x - $pad / 2}]
    set y1 [expr {$y - $pad / 2}]
    set x2 [expr {$x + $pad / 2}]
    set y2 [expr {$y + $pad / 2}]
    if {![fits $x1 $y1 $x2 $y2]} continue
    set points {}
    foreach strap [dict get $straps $name] {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} continue
      set sx [expr {($sx1 + $sx2) / 2}]
      foreach sy [list [expr {$y - $pad / 3}] $y [expr {$y + $pad / 3}]] {
        if {$sy >= $sy1 && $sy <= $sy2} {
          lappend points [list $sx $sy]
        }
      }
    }
    if {![llength $points]} continue
    dict incr count $name
    lappend bumps [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach point $points {
      dict lappend sources $name $point
    }
  }
  incr row
}
foreach name {VDD VSS} {
  puts "$name: [dict get $count $name] bumps, [llength [dict get $sources $name]] source points"
}

# OUTPUT
# A fragment for the power sources of the sign-off configuration, and a
# plain list of the bump centres.
set file [open $::env(OUT) w]
foreach name {VDD VSS} {
  set entries [lmap point [dict get $sources $name] {
    format {["%s", %.3f, %.3f]} $bump_layer [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]
  }]
  puts $file "sources.$name = \[\n  [join $entries ",\n  "]\n\]"
}
close $file

set file [open [file rootname $::env(OUT)].csv w]
puts $file "net,x_um,y_um"
foreach bump $bumps {
  puts $file [join $bump ,]
}
close $file
