source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 6_final
set block [ord::get_db_block]

# Cuts a hole out of a list of {x1 y1 x2 y2} rectangles.
proc subtract {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set kept {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend kept $rect
      continue
    }
    if {$hx1 > $x1} { lappend kept [list $x1 $y1 $hx1 $y2] }
    if {$hx2 < $x2} { lappend kept [list $hx2 $y1 $x2 $y2] }
    set left [expr {max($x1, $hx1)}]
    set right [expr {min($x2, $hx2)}]
    if {$hy1 > $y1} { lappend kept [list $left $y1 $right $hy1] }
    if {$hy2 < $y2} { lappend kept [list $left $hy2 $right $y2] }
  }
  return $kept
}

proc microns {value} {
  format %g [ord::dbu_to_microns $value]
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  set file [open $::env(OUT)]
  set text [read $file]
  close $file

  # THE NOTCH
  # The detector is placed in the notch of the L, so no layer may be closed
  # there. Each layer is closed over the two arms of the L instead of the
  # bounding box. On the outer edges a layer keeps the reach of its own
  # shapes, as the M1 and M2 rails stand 23 nm past the die.
  set die [$block getDieArea]
  set notch_x [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block notch_x] getValue]]
  set notch_y [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block notch_y] getValue]]

  # The detector pins end pin_inset short of the notch edges, so on its own
  # layer each gets an opening from its end out to the edge.
  set openings {}
  set reach [ord::microns_to_dbu 1.0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$y1 >= $notch_y && $x2 <= $notch_x && $x2 >= $notch_x - $reach} {
          dict lappend openings $layer [list $x1 $y1 $notch_x $y2]
        } elseif {$x1 >= $notch_x && $y2 <= $notch_y && $y2 >= $notch_y - $reach} {
          dict lappend openings $layer [list $x1 $y1 $x2 $notch_y]
        }
      }
    }
  }

  # M9 holds only the supply straps, which stand in the view as pins where
  # the bumps land, so it is left open like M7 over the engines.
  set pattern {\n    LAYER (\S+) ;\n     RECT\s+(\S+) (\S+) (\S+) (\S+) ;}
  set result ""
  set start 0
  foreach {whole name - - - -} [regexp -all -inline -indices $pattern $text] {
    lassign $whole from to
    append result [string range $text $start $from-1]
    set start [expr {$to + 1}]
    set layer [string range $text {*}$name]
    if {$layer eq "M9"} continue
    regexp $pattern [string range $text $from $to] -> - ox1 oy1 ox2 oy2
    lassign [lmap value [list $ox1 $oy1 $ox2 $oy2] { ord::microns_to_dbu $value }] x1 y1 x2 y2
    if {[regexp {^M[3-9]$} $layer]} {
      lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x1 y1 x2 y2
    }
    set rects [list [list $x1 $y1 $x2 $notch_y] [list $x1 $notch_y $notch_x $y2]]
    foreach opening [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}] {
      set rects [subtract $rects $opening]
    }
    append result "\n    LAYER $layer ;"
    foreach rect $rects {
      append result "\n     RECT  [join [lmap value $rect { microns $value }]] ;"
    }
  }
  append result [string range $text $start end]
  set file [open $::env(OUT) w]
  puts -nonewline $file $result
  close $file
  puts "notch openings: [join [lmap {layer boxes} $openings { format "%s %d" $layer [llength $boxes] }] {, }]"
} else {
  # Driving cells would count into every arc of the view.
  set sdc [open $::env(SDC)]
  set text [read $sdc]
  close $sdc
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set view_sdc $::env(VIEW_SDC)
  set sdc [open $view_sdc w]
  puts -nonewline $sdc $text
  close $sdc

  # The view carries the routed clock tree and the extracted wires, with
  # only this corner's libraries loaded, in the mission mode.
  set ::clock_tree_built 1
  read_constraints $view_sdc
  read_spef $results/6_final.spef
  write_timing_model -library_name qrd_$::env(CORNER) -cell_name $design $::env(OUT)
}
