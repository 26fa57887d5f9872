source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 6_2_route
set ::clock_tree_built 1

# INPUT HOLD MARGIN
# Where the configuration asks for it, every read of the constraints moves
# the early arrival of the clk inputs by eco_input_hold_margin, so that the
# ECO's hold repair leaves them that much more margin.
if {[info exists eco_input_hold_margin]} {
  rename read_constraints read_port_constraints
  proc read_constraints {args} {
    read_port_constraints {*}$args
    set ports {}
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      set skipped 0
      foreach pattern $::eco_input_hold_skip {
        if {[string match $pattern $name]} {
          set skipped 1
        }
      }
      if {!$skipped} {
        lappend ports $port
      }
    }
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::eco_input_hold_margin}] $ports
  }
}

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

# Pins over the slew or capacitance limit, at any corner. Sign-off reads
# these limits with no pin held, so the case values are taken off first: a
# net from a BIST busy copy, held at 0 in func, read 0 ps here and 360 ps
# there.
proc electrical_report {} {
  if {[llength $::case_pins]} {
    unset_case_analysis $::case_pins
    set ::case_pins {}
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  read_constraints
  return $text
}

proc electrical_violations {} {
  regexp -all -line {VIOLATED} [electrical_report]
}

# Loads that are lane repeaters, stations or hold buffers kept by repair
# are dont-touch, which insert_buffer would refuse, so they are freed around
# the insertion. A net that still takes no buffer is reported and left.
proc buffer_loads {master loads x y} {
  set held {}
  foreach load $loads {
    set load_inst [sta::sta_to_db_inst [$load instance]]
    if {[$load_inst isDoNotTouch]} {
      $load_inst setDoNotTouch 0
      lappend held $load_inst
    }
  }
  set failed [catch {insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]} message]
  foreach load_inst $held {
    $load_inst setDoNotTouch 1
  }
  if {$failed} {
    puts "no buffer for [llength $loads] loads: $message"
  }
  expr {!$failed}
}

# The driver of every net with a pin over the slew or capacitance limit
# becomes the strongest buffer of its threshold, and a gate gets such a
# buffer behind it. A net whose driver is that buffer already spans more
# than an engine, so it gets a repeater station of the same buffer in the
# column channel nearest the middle of its span.
proc strengthen_drivers {} {
  set text [electrical_report]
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
      if {$best eq ""} {
        # No channel lies between the ends, yet the router led the wire
        # round the engines: stations go along that wire. A net of several
        # loads gets a station half-way to its far loads instead.
        set placed [route_stations $net $strong $loads]
        if {!$placed && [llength $loads] > 1} {
          set placed [split_far_loads $net $strong $loads $x $y]
        }
        incr stations $placed
        continue
      }
      set station_x [expr {min(($x + $far_x) / 2, $column_width - [ord::microns_to_dbu 1.0])}]

      if {[buffer_loads $strong $loads $station_x $best]} {
        incr stations
      }
    } elseif {[buffer_loads $strong $loads $x $y]} {
      incr count
    }
  }
  puts "strengthened the drivers of $count nets over the slew or capacitance limit, and put $stations repeater stations in the channels"
  expr {$count + $stations}
}

# A strongest buffer whose loads lie near it but for a few far ones (in
# release run 19c, a scan-enable net in the corner: nine loads within 60 um
# and one 150 um away, at 323.5 ps at sign-off) hands the far loads, those
# beyond half the farthest load's distance, to a station of the same buffer
# half-way between it and their centre, so that each half of the long wire
# has its own driver. Where half-way lies in an engine, the station stands
# at a corner of the L from the driver to the far loads. Returns the number
# of stations put in.
proc split_far_loads {net strong loads x y} {
  set points {}
  set reach 0
  foreach load $loads {
    lassign [centre_of [[sta::sta_to_db_inst [$load instance]] getBBox]] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    lappend points [list $load $lx $ly $d]
    set reach [expr {max($reach, $d)}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point load lx ly d
    if {$d > $reach / 2} {
      lappend far $load
      incr sum_x $lx
      incr sum_y $ly
    }
  }
  if {![llength $far] || [llength $far] == [llength $loads]} {
    return 0
  }
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  # Half-way first; where an engine lies there, the corners of the L from
  # the driver to the far loads, the one in the driver's channel first, so
  # that the station drives the wire over the engine alone.
  set place ""
  foreach candidate [list [list [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}]] \
                          [list $far_x $y] [list $x $far_y]] {
    lassign $candidate sx sy
    set inside 0
    foreach box $boxes {
      if {$sx > [$box xMin] && $sx < [$box xMax] && $sy > [$box yMin] && $sy < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set place $candidate
      break
    }
  }
  if {$place eq ""} {
    puts "no station for the far loads of [get_full_name $net]: every place lies in an engine"
    return 0
  }
  lassign $place sx sy
  if {![buffer_loads $strong $far $sx $sy]} {
    return 0
  }
  puts [format "station at (%.1f, %.1f) um for %d of the %d loads of %s, the farthest %.0f um away" \
    [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] [llength $far] [llength $loads] \
    [get_full_name $net] [ord::dbu_to_microns $reach]]
  return 1
}

# The routed wire of a net as a graph of its points, keyed "x y" in dbu
# (vias join points of equal place), and the path through it from one
# point to another, as a list of points.
proc wire_path {dbnet from to} {
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges [dict create]
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict lappend edges $point
      if {$previous ne "" && $previous ne $point} {
        dict lappend edges $previous $point
        dict lappend edges $point $previous
      }
      set previous $point
    }
  }
  if {![dict size $edges]} {
    return {}
  }
  # The wire's points nearest the two pins.
  foreach end {from to} {
    set best ""
    dict for {point -} $edges {
      set d [expr {abs([lindex $point 0] - [lindex [set $end] 0]) + abs([lindex $point 1] - [lindex [set $end] 1])}]
      if {$best eq "" || $d < $nearest} {
        set best $point
        set nearest $d
      }
    }
    set $end $best
  }
  # Shortest path on the few dozen points of one net.
  set distance [dict create $from 0]
  set back [dict create]
  set open [list $from]
  while {[llength $open]} {
    set index 0
    for {set i 1} {$i < [llength $open]} {incr i} {
      if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $index]]} {
        set index $i
      }
    }
    set point [lindex $open $index]
    set open [lreplace $open $index $index]
    if {$point eq $to} break
    foreach next [lsort -unique [dict get $edges $point]] {
      set d [expr {[dict get $distance $point] + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
        dict set distance $next $d
        dict set back $next $point
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $back [lindex $path 0]]]
  }
  return $path
}

# A driver that is the strongest buffer already, on a wire that the router
# led round the engines, gets repeater stations of that buffer along its
# routed wire, at most max_wire_length apart and each outside the engines,
# at the points nearest even shares of the wire's length. The stations
# follow the wire, so that each new net has its own short way. Returns the
# number of stations put in.
proc route_stations {net strong loads} {
  if {$::max_wire_length <= 0 || [llength $loads] != 1} {
    return 0
  }
  set block [ord::get_db_block]
  set dbnet [$block findNet [get_full_name $net]]
  set driver ""
  set load ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre_of [$iterm getBBox]]
    } else {
      set load [centre_of [$iterm getBBox]]
    }
  }
  if {$driver eq "" || $load eq ""} {
    return 0
  }
  set path [wire_path $dbnet $driver $load]
  if {[llength $path] < 2} {
    return 0
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Points along the wire a micron apart, with their distance from the
  # driver, where a cell may stand.
  set step [ord::microns_to_dbu 1.0]
  set free {}
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path $i-1] x1 y1
    lassign [lindex $path $i] x2 y2
    set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    for {set t 0} {$t < $span} {incr t $step} {
      set x [expr {$x1 + ($x2 - $x1) * $t / $span}]
      set y [expr {$y1 + ($y2 - $y1) * $t / $span}]
      set inside 0
      foreach box $blocks {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend free [list [expr {$length + $t}] $x $y]
      }
    }
    incr length $span
  }
  set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $::max_wire_length])) - 1}]
  if {$count < 1} {
    return 0
  }
  set gap [ord::microns_to_dbu 10.0]
  set chosen {}
  set last 0
  for {set k 1} {$k <= $count} {incr k} {
    set aim [expr {double($length) * $k / ($count + 1)}]
    set best ""
    foreach point $free {
      lassign $point d
      if {$d < $last + $gap || $d > $length - $gap} continue
      if {$best eq "" || abs($d - $aim) < abs([lindex $best 0] - $aim)} {
        set best $point
      }
    }
    if {$best eq ""} continue
    lappend chosen $best
    set last [lindex $best 0]
  }
  # From the load back to the driver, each station drives the one after it.
  set targets $loads
  set held {}
  foreach pin $loads {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach point [lreverse $chosen] {
    lassign $point d x y
    insert_buffer -buffer_cell $strong -load_pins $targets \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set new_net [get_nets -of_objects [lindex $targets 0]]
    set station [[get_pins -of_objects $new_net -filter "direction == output"] instance]
    set targets [get_pins [get_full_name $station]/A]
    puts [format "station %s at (%.1f, %.1f) um, %.0f of %.0f um along the wire of %s" \
      [get_full_name $station] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $d] [ord::dbu_to_microns $length] [get_full_name $net]]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  llength $chosen
}

# BLOCK CLOCK TRIM
# The routed trunk is timed on the extraction at both corners, and each
# block whose register arrival lies more than block_clock_window from the
# registers' mean gets delay buffers added at its pin or taken away, by the
# count that brings the worse of its two corners nearest the mean. Only the
# nets at the block's pin change. The global route's estimate had read the
# arm's trunk in the strip about 100 ps slower than the router laid it, so
# the trunk is balanced on the placement estimate and trimmed here.
proc block_pads {inst} {
  set pads {}
  set net [[$inst findITerm clk] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::clock_delay_cell
        || ![string match *clock_delay* [$driver getName]]} break
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
  return $pads
}

proc block_clock_offsets {} {
  set offsets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::early_clock_masters} continue
    set name [$inst getName]
    dict set offsets $inst [list [block_offset $name slow] [block_offset $name fast]]
  }
  return $offsets
}

proc blocks_off_aim {} {
  if {![llength $::early_clock_masters]} {
    return 0
  }
  set aim [expr {-$::block_clock_lead}]
  dict for {inst pair} [block_clock_offsets] {
    foreach offset $pair {
      if {abs($offset - $aim) > $::block_clock_window} {
        return 1
      }
    }
  }
  return 0
}

proc trim_block_clocks {} {
  set aim [expr {-$::block_clock_lead}]
  set changed 0
  dict for {inst pair} [block_clock_offsets] {
    lassign $pair slow fast
    set pads [block_pads $inst]
    set best 0
    set best_error [expr {max(abs($slow - $aim), abs($fast - $aim))}]
    for {set count [expr {-[llength $pads]}]} {$count <= 6} {incr count} {
      set error [expr {max(abs($slow + $count * $::pad_delay_slow - $aim), abs($fast + $count * $::pad_delay_fast - $aim))}]
      if {$error < $best_error - 2} {
        set best $count
        set best_error $error
      }
    }
    if {$best == 0 || max(abs($slow - $aim), abs($fast - $aim)) <= $::block_clock_window} continue
    set name [$inst getName]
    set label [string map {\\ {} . _ [ _ ] _} $name]
    if {$best < 0} {
      remove_buffers {*}[lmap pad [lrange $pads 0 [expr {-$best - 1}]] { $pad getName }]
    } else {
      lassign [centre_of [[$inst findITerm clk] getBBox]] x y
      for {set index 0} {$index < $best} {incr index} {
        insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $name/clk] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name ${label}_eco_clock_delay_$index -net_name ${label}_eco_clock_delay_net_$index
      }
    }
    puts [format "%s: %+.1f ps at SS, %+.1f ps at FF, %+d delay buffers" $name $slow $fast $best]
    incr changed
  }
  return $changed
}

# CLOCK SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT, which the flow
# does not load. A leaf buffer placed far from its registers can pass the
# tree stage and miss it once routed (run 19f: a BUFx8 65 um from its 22
# registers, 63.1 ps at TT and 73.4 ps at SS). Pins over clock_slew_aim at
# SS get their driver replaced by the strongest clock buffer.
proc clock_slew_drivers {} {
  set drivers {}
  if {![info exists ::clock_slew_aim]} {
    return $drivers
  }
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -scenes slow $pin}
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late] || $late <= $::clock_slew_aim} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return $drivers
}

proc strengthen_clock_leaves {} {
  set count 0
  dict for {name inst} [clock_slew_drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} continue
    set strong $::clock_slew_buffer$flavour
    if {$master eq $strong} {
      puts "clock leaf $name is $strong already"
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] $strong
    $inst setDoNotTouch $held
    puts "clock leaf $name: $master to $strong"
    incr count
  }
  return $count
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
set clock_slew [dict size [clock_slew_drivers]]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d pins over slew or capacitance, %d clock leaves over the clock slew aim, %d router violations, blocks %s the clock aim" \
  $setup $hold $electrical $clock_slew $violations [expr {[blocks_off_aim] ? "off" : "within"}]]

# REPAIR
# Misses of the flow's margins are repaired on the extraction, and only the
# nets that the repair touched are routed again. Unchanged cells are locked meanwhile, so that
# only new and resized cells move. Each kind of repair runs only where it is
# missed: a setup repair of a layout that met setup, on global-route
# estimates, resized thousands of cells and lost 400 ps once routed again.
# A layout that misses by more than eco_reach goes back to the earlier
# stages instead.
if {$setup < -$eco_reach || $hold < -$eco_reach} {
  puts [format "misses beyond the ECO's reach of %s ps: no repair" $eco_reach]
} elseif {$setup < 0 || $hold < $eco_hold_margin || $electrical || $clock_slew || [blocks_off_aim]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  if {[blocks_off_aim]} {
    trim_block_clocks
  }
  if {$clock_slew} {
    strengthen_clock_leaves
  }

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
  # 380 um behind the smallest buffers and lost 70 ps once routed. Setup is
  # repaired here only where it is missed, because a repair of a routed top
  # at +11.6 ps towards the +20 ps margin put in 666 buffers for one
  # endpoint and ended at -68.7 ps once routed again. The margin is reached
  # before routing.
  if {$setup < 0} {
    foreach mode $setup_modes {
      set ::SIGNOFF_MODE $mode
      read_constraints
      repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
  }
  if {$hold < $eco_hold_margin} {
    foreach mode $hold_modes {
      set ::SIGNOFF_MODE $mode
      read_constraints
      repair_hold $eco_setup_margin $eco_hold_margin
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
  puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d pins over slew or capacitance, %d clock leaves over the clock slew aim, %d router violations" \
    $setup $hold [electrical_violations] [dict size [clock_slew_drivers]] [router_violations]]
  if {[llength $early_clock_masters]} {
    dict for {inst pair} [block_clock_offsets] {
      puts [format "%s: %+.1f ps at SS, %+.1f ps at FF from the registers' mean" [$inst getName] {*}$pair]
    }
  }
}

# SECOND ROUND
# A buffer that the ECO puts in has no wire until it is routed, so a second
# pass on the same extraction reads its net as met. Pins still over the aim
# on the new extraction get one more round. In the first release run two
# pins were left at 324 and 329 ps at sign-off.
if {$violations == -1 && [electrical_violations]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  strengthen_drivers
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
  detailed_route -output_drc $results/reports/6_3_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  time_layout $results/parasitics/6_3_eco.spef
  lassign [worst_slacks [concat $setup_modes $hold_modes]] setup hold
  puts [format "after the second round: setup %.1f ps, hold %.1f ps, %d pins over slew or capacitance, %d router violations" \
    $setup $hold [electrical_violations] [router_violations]]
}

check_supplies
save_stage 6_3_eco
