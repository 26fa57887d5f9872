source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 6_2_route
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Worst setup and hold slack over the modes and corners, on extracted wires.
proc worst_slacks {modes} {
  set setup inf
  set hold inf
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_constraints
    foreach corner [scene_names] {
      foreach side {max min} {
        with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format end}
        foreach {- slack} [regexp -all -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $text] {
          if {$side eq "max"} {
            set setup [expr {min($setup, $slack)}]
          } else {
            set hold [expr {min($hold, $slack)}]
          }
        }
      }
    }
  }
  unset ::SIGNOFF_MODE
  read_constraints
  list $setup $hold
}

# Pins over the slew or capacitance limit, at any corner.
proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all -line {VIOLATED} $text
}

# The driver of every net with a pin over the slew or capacitance limit
# becomes the strongest buffer of its threshold, and a gate gets such a
# buffer behind it. A net whose driver is that buffer already spans more
# than an engine, so it gets a repeater station of the same buffer in the
# column channel nearest the middle of its span.
proc strengthen_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach {- name} [regexp -all -inline -line {^(\S+/\S+)\s+.*VIOLATED} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] [list [$driver instance] $net]
    }
  }
  set bands {}
  set column_width 0
  if {[llength $::early_clock_masters]} {
    lassign [column_channels] bands column_width
  }
  set count 0
  set stations 0
  dict for {name pair} $drivers {
    lassign $pair cell net
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} continue
    set strong BUFx12f_ASAP7_75t_$flavour
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [centre_of [$inst getBBox]] x y
    if {[string match BUF* $master] && $master ne $strong} {
      # The repeaters in the channels' lanes are dont-touch so that repair
      # leaves them in place, and a new size keeps the place.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $cell $strong
      $inst setDoNotTouch $held
      incr count
    } elseif {[string match BUF* $master]} {
      set far_y $y
      foreach load $loads {
        lassign [centre_of [[sta::sta_to_db_inst [$load instance]] getBBox]] lx ly
        if {abs($ly - $y) > abs($far_y - $y)} {
          set far_x $lx
          set far_y $ly
        }
      }
      if {$far_y == $y} continue
      set middle [expr {($y + $far_y) / 2}]
      set best ""
      foreach band $bands {
        set centre [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
        if {($centre - $y) * ($centre - $far_y) >= 0} continue
        if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
          set best $centre
        }
      }
      if {$best eq ""} continue
      set station_x [expr {min(($x + $far_x) / 2, $column_width - [ord::microns_to_dbu 1.0])}]

      # Loads that are lane repeaters are dont-touch, which insert_buffer
      # would refuse, so they are freed around the insertion.
      set held {}
      foreach load $loads {
        set load_inst [sta::sta_to_db_inst [$load instance]]
        if {[$load_inst isDoNotTouch]} {
          $load_inst setDoNotTouch 0
          lappend held $load_inst
        }
      }
      insert_buffer -buffer_cell $strong -load_pins $loads \
        -location [list [ord::dbu_to_microns $station_x] [ord::dbu_to_microns $best]]
      foreach load_inst $held {
        $load_inst setDoNotTouch 1
      }
      incr stations
    } else {
      insert_buffer -buffer_cell $strong -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr count
    }
  }
  puts "strengthened the drivers of $count nets over the slew or capacitance limit, and put $stations repeater stations in the channels"
  expr {$count + $stations}
}

# Whether a hardened block is clocked outside the aim of the balance, on
# the extracted wires. The tree of the routed level had the column's engines
# 17 to 29 ps late and the arm's 16 to 23 ps early, where the global route's
# estimate had them all within 11 ps of the aim. Balancing here again, with
# buffers in the routed tree, left 5,551 router violations and a setup miss
# of 475 ps, so the ECO only reports it.
proc blocks_off_aim {} {
  if {![llength $::early_clock_masters]} {
    return 0
  }
  set aim [expr {-$::block_clock_lead}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::early_clock_masters} continue
    set offset [block_offset [$inst getName]]
    if {$offset > $aim + $::block_clock_late
        || ($offset < $aim - $::block_clock_early && $offset + $::block_clock_step <= $aim + $::block_clock_late)} {
      return 1
    }
  }
  return 0
}

proc router_violations {} {
  set report $::results/reports/6_3_drc.rpt
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Extraction refuses a layout with shorts, so until the router has mended
# them timing falls back on the global route estimate.
proc time_layout {spef} {
  if {[catch {extract_for_timing $spef} message]} {
    puts "no extraction: $message"
    estimate_parasitics -global_routing
  }
}

# CHECK
# Violations that the detailed route left are routed once more first.
file mkdir $results/parasitics
set violations [router_violations]
if {$violations} {
  puts "router violations left by the route: $violations"
  detailed_route -output_drc $results/reports/6_3_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set violations [router_violations]
}
time_layout $results/parasitics/6_2_route.spef
lassign [worst_slacks [concat $setup_modes $hold_modes]] setup hold
set electrical [electrical_violations]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d pins over slew or capacitance, %d router violations, blocks %s the clock aim" \
  $setup $hold $electrical $violations [expr {[blocks_off_aim] ? "off" : "within"}]]

# REPAIR
# Misses are repaired on the extraction, and only the nets that the repair
# touched are routed again. Unchanged cells are locked meanwhile, so that
# only new and resized cells move. Each kind of repair runs only where it is
# missed: a setup repair of a layout that met setup, on global-route
# estimates, resized thousands of cells and lost 400 ps once routed again.
# A layout that misses by more than eco_reach goes back to the earlier
# stages instead.
if {$setup < -$eco_reach || $hold < -$eco_reach} {
  puts [format "misses beyond the ECO's reach of %s ps: no repair" $eco_reach]
} elseif {$setup < 0 || $hold < 0 || $electrical} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental

  # Slew is mended on the extraction, which holds the coupling of the wires
  # that crowd M7 over the engines and that no estimate sees. A full
  # repair_design at global route buffered thousands of nets over the
  # engines and lost 400 ps, so only the drivers of the failing nets are
  # made stronger.
  # A second round, on the timing of the stronger drivers, puts stations
  # on the nets that still fail.
  for {set round 0} {$electrical && $round < 3} {incr round} {
    if {![strengthen_drivers]} break
  }

  # Repeaters stay, as in the earlier stages: removing them left wires of
  # 380 um behind the smallest buffers and lost 70 ps once routed.
  if {$setup < 0} {
    foreach mode $setup_modes {
      set ::SIGNOFF_MODE $mode
      read_constraints
      repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
  }
  if {$hold < 0} {
    foreach mode $hold_modes {
      set ::SIGNOFF_MODE $mode
      read_constraints
      repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
    }
  }
  unset -nocomplain ::SIGNOFF_MODE
  read_constraints
  set kept {}
  foreach {name master} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  global_route -end_incremental
  set violations -1
}

if {$violations != 0} {
  detailed_route -output_drc $results/reports/6_3_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  time_layout $results/parasitics/6_3_eco.spef
  lassign [worst_slacks [concat $setup_modes $hold_modes]] setup hold
  puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d pins over slew or capacitance, %d router violations" \
    $setup $hold [electrical_violations] [router_violations]]
}

check_supplies
save_stage 6_3_eco
