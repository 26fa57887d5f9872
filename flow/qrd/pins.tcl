# Channel estimates, vectors, the clock and the core reset enter on the west
# edge of the corner. The register port and the scan pins sit on the south
# edge of the corner. The detector pins fill the gap between the corner and
# e0 where it opens onto the notch, then run east along the strip's north
# edge from the inner corner.
proc place_design_pins {} {
  set block [ord::get_db_block]
  set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
  set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
  set gap_x [[odb::dbDoubleProperty_find $block gap_x] getValue]
  set gap_y [[odb::dbDoubleProperty_find $block gap_y] getValue]

  # DETECTOR
  # Each pin is drawn by hand on the tracks, 0.4 um long, because place_pins
  # keeps off the notch edges. The router takes the notch for an obstruction
  # and flags a pin that touches it, so every pin ends pin_inset short of
  # the notch edge.
  set detector [lsort -dictionary [port_names {det_valid det_ready det_data*}]]
  set placed 0
  foreach layer {M4 M6} {
    foreach y [track_positions $layer [expr {$notch_y + 0.3}] [expr {$notch_y + $gap_y - 0.3}]] {
      if {$placed == [llength $detector]} break
      place_pin -pin_name [lindex $detector $placed] -layer $layer \
        -location [list [expr {$notch_x - $::pin_inset - 0.2}] $y] -pin_size [list 0.4 [layer_width $layer]]
      incr placed
    }
  }
  set column [track_positions M5 [expr {$notch_x + 0.3}] [expr {$notch_x + 100}]]
  foreach name [lrange $detector $placed end] x $column {
    if {$name eq ""} break
    place_pin -pin_name $name -layer M5 \
      -location [list $x [expr {$notch_y - $::pin_inset - 0.2}]] -pin_size [list [layer_width M5] 0.4]
  }

  # CLOCK
  # The clock pin is fixed just below the strip's north edge, beside the
  # root of the trunk, so that the trunk's plan holds from run to run.
  set clock_y [lindex [track_positions M4 [expr {$notch_y - $::clock_pin_drop}] $notch_y] 0]
  place_pin -pin_name clk -layer M4 -location [list 0.2 $clock_y] -pin_size [list 0.4 [layer_width M4]]

  # WEST AND SOUTH
  set_io_pin_constraint -pin_names [port_names {rst_n est_* rx_*}] -region left:1-[expr {$notch_y - 1}]
  set_io_pin_constraint -pin_names [port_names {reg_* scan_*}] -region bottom:1-[expr {$notch_x + $gap_x - 1}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance $::pin_spacing -min_distance_in_tracks \
    -exclude top:* -exclude right:*
}

# Tracks of a layer between two coordinates, every pin_spacing of them.
proc track_positions {name from to} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set positions {}
  set count 0
  foreach track $tracks {
    set position [ord::dbu_to_microns $track]
    if {$position < $from || $position > $to} continue
    if {$count % $::pin_spacing == 0} {
      lappend positions $position
    }
    incr count
  }
  return $positions
}

proc layer_width {name} {
  ord::dbu_to_microns [[[ord::get_db_tech] findLayer $name] getWidth]
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
