set block [ord::get_db_block]
set station_master [[ord::get_db] findMaster $station_buffer]
if {$station_master eq "NULL"} {
  fail "no station buffer $station_buffer"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ENGINES AND ZONES
# A zone is a channel or a stretch of the strip that holds one station of
# every bus bit passing it, with the engines that it serves.
set engines {}
foreach inst [$block getInsts] {
  if {[regexp {^g_engine\\?\[([0-9])\\?\]} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
    dict set engines $index $inst
  }
}
if {[dict size $engines] != 8} {
  fail "stations: found [dict size $engines] engines"
}

proc engine_pin {index name} {
  set iterm [[dict get $::engines $index] findITerm $name]
  if {$iterm eq "NULL"} {
    fail "stations: engine $index has no pin $name"
  }
  return $iterm
}

proc pin_point {iterm} {
  centre_of [$iterm getBBox]
}

# The column's channels from the corner up: the gap below e0, then chIJ
# between eI and eJ. Each engine is served in the channel that its pins
# face, and the stations stand in the middle of the channels named in
# station_column_zones.
set half_channel [ord::microns_to_dbu [expr {$channel / 2}]]
set channel_y {}
set facing {}
set below ""
foreach index {0 1 2 3 4} {
  set box [[dict get $engines $index] getBBox]
  if {$below eq ""} {
    set lower gap
    dict set channel_y gap [expr {[$box yMin] - $half_channel}]
  } else {
    set lower ch$below$index
    dict set channel_y $lower [expr {([[[dict get $engines $below] getBBox] yMax] + [$box yMin]) / 2}]
  }
  lassign [pin_point [engine_pin $index clk]] - pin_y
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    dict set facing $index $lower
  } else {
    dict set facing $index ch$index[expr {$index + 1}]
  }
  set below $index
}

set column_zones {}
set zone_y {}
foreach zone $station_column_zones {
  if {![dict exists $channel_y $zone]} {
    fail "stations: no column channel $zone"
  }
  dict set zone_y $zone [dict get $channel_y $zone]
  set members {}
  dict for {index faced} $facing {
    if {$faced eq $zone} {
      lappend members $index
    }
  }
  lappend column_zones $zone $members
}
dict for {index faced} $facing {
  if {![dict exists $zone_y $faced]} {
    fail "stations: e$index faces $faced, which holds no stations"
  }
}
set arm_zones {a5 {5} a6 {6} a7 {7}}
set column_width [[dict get $engines 0] getBBox]
set column_width [$column_width xMax]

# The strip's lanes fill its north part, above the merge nodes' fences.
set arm_top [[[dict get $engines 5] getBBox] yMax]
set strip_top [expr {[ord::microns_to_dbu [[odb::dbDoubleProperty_find $block notch_y] getValue]] - $row_height / 2}]
set lane_floor [expr {$arm_top + int($fence_strip * ($strip_top - $arm_top)) + $row_height}]
set lane_rows [expr {max(1, ($strip_top - $lane_floor) / $row_height - 1)}]

proc strip_lane {rank} {
  expr {$::lane_floor + ($rank % $::lane_rows) * $::row_height + $::row_height / 2}
}

# NETLIST WALKS
proc is_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net at the head of the buffers in front of a pin.
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Placement's repair has already buffered the buses along their estimated
# paths. Every buffer behind a bus net is taken out, and its loads join the
# net, before the stations go in.
proc unbuffer {net} {
  set removed 0
  while {1} {
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_buffer $inst] || [$inst isDoNotTouch]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      lappend buffers $inst
    }
    if {![llength $buffers]} {
      return $removed
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $buffer} continue
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

proc tree_loads {net} {
  set count 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      incr count [tree_loads [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A chain of stations from the driver outwards. Each station is a list of
# name, x, y and the loads that it and the stations after it serve; the
# loads move off the net one station at a time.
set station_count 0
proc put_stations {net chain} {
  set block [ord::get_db_block]
  foreach station $chain {
    lassign $station name x y loads
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block $::station_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lassign [list [$::station_master getWidth] $::row_height] width height
    $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $buffer setPlacementStatus PLACED
    # Dont-touch, since placement's setup repair removes buffers and later
    # repairs sized free stations down.
    $buffer setDoNotTouch 1
    set net $output
    incr ::station_count
  }
}

# Stations from the corner out to a list of engines, zone by zone. Each zone
# takes the pins of its own engines and of the zones beyond it.
proc outward_chain {label zones lane pins} {
  set chain {}
  set remaining $pins
  foreach {zone members} $zones {
    if {![llength $remaining]} break
    set x [dict get $lane $zone x]
    set y [dict get $lane $zone y]
    lappend chain [list station_${zone}_$label $x $y $remaining]
    set remaining [lmap iterm $remaining {
      if {[regexp {^g_engine\\?\[([0-9])} [[$iterm getInst] getName] -> index] && $index in $members} continue
      set iterm
    }]
  }
  return $chain
}

proc safe_name {text} {
  string map {\\ {} [ _ ] {} . _ $ _ / _} $text
}

# BROADCAST AND ENGINE BUSES
# Every bit keeps one lane through all its stations, so that its wire runs
# straight: in the column the x of its pin, which is the same in every
# engine, and in the strip a row of its own, taken in the order of the pins.
set arm_rank 0
set removed 0
set bus_bits 0
proc bit_lanes {index name} {
  lassign [pin_point [engine_pin $index $name]] x
  set lane {}
  foreach {zone members} $::column_zones {
    dict set lane $zone [list x $x y [dict get $::zone_y $zone]]
  }
  set y [strip_lane $::arm_rank]
  incr ::arm_rank
  foreach {zone members} $::arm_zones {
    lassign [pin_point [engine_pin [lindex $members 0] $name]] arm_x
    dict set lane $zone [list x $arm_x y $y]
  }
  return $lane
}

set broadcast {}
foreach pattern $station_broadcast_pins {
  foreach mterm [[[dict get $engines 0] getMaster] getMTerms] {
    if {[string match $pattern [$mterm getName]] && [$mterm getIoType] eq "INPUT"} {
      lappend broadcast [$mterm getName]
    }
  }
}
set broadcast [lsort -unique $broadcast]
foreach name [lsort -command {apply {{a b} {
    expr {[lindex [pin_point [engine_pin 0 $a]] 0] - [lindex [pin_point [engine_pin 0 $b]] 0]}}}} $broadcast] {
  set net [source_net [[engine_pin 0 $name] getNet]]
  incr removed [unbuffer $net]
  set column_pins {}
  set arm_pins {}
  foreach iterm [$net getITerms] {
    if {![regexp {^g_engine\\?\[([0-9])} [[$iterm getInst] getName] -> index]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    if {$index < 5} {
      lappend column_pins $iterm
    } else {
      lappend arm_pins $iterm
    }
  }
  if {[llength $column_pins] + [llength $arm_pins] != 8} {
    fail "stations: $name reaches [expr {[llength $column_pins] + [llength $arm_pins]}] engines on one net"
  }
  set lane [bit_lanes 0 $name]
  set label [safe_name $name]
  put_stations $net [outward_chain $label $column_zones $lane $column_pins]
  put_stations $net [outward_chain $label $arm_zones $lane $arm_pins]
  incr bus_bits
}
puts "stations: $bus_bits broadcast bits"

# Each engine's own handshake bits follow the same stations, the inputs from
# the corner out to the engine and the outputs from the engine back.
proc zones_to {index} {
  set zones [expr {$index < 5 ? $::column_zones : $::arm_zones}]
  set kept {}
  foreach {zone members} $zones {
    lappend kept $zone $members
    if {$index in $members} break
  }
  return $kept
}

set engine_bits 0
dict for {index inst} $engines {
  foreach name $station_engine_pins {
    set pin [engine_pin $index $name]
    set lane [bit_lanes $index $name]
    set label [safe_name ${name}_$index]
    set zones [zones_to $index]
    if {[$pin isInputSignal]} {
      set net [source_net [$pin getNet]]
      incr removed [unbuffer $net]
      put_stations $net [outward_chain $label $zones $lane [list $pin]]
    } else {
      set net [$pin getNet]
      incr removed [unbuffer $net]
      set loads [loads_of $net]
      set chain {}
      foreach zone [lreverse [dict keys $zones]] {
        lappend chain [list station_${zone}_$label [dict get $lane $zone x] [dict get $lane $zone y] $loads]
      }
      put_stations $net $chain
    }
    incr engine_bits
  }
}
puts "stations: $engine_bits engine handshake bits"

# MERGE NODE OUTPUTS
# A node's output registers drive their own hold logic nearby and the next
# stage far away. Only the far loads go through the stations, which stand
# at the register's own x in the column, so that the wire from the register
# is no longer than the station spacing.
set reach [ord::microns_to_dbu $station_reach]
proc far_loads {net x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_point $iterm] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $::reach} {
      lappend loads $iterm
    }
  }
  return $loads
}

set node_bits 0
foreach {node zones} $station_nodes {
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^[string map {. \\.} $node]\\.out_(data|valid)" $name] && [$inst findITerm QN] ne "NULL"} {
      lassign [centre_of [$inst getBBox]] x y
      lappend registers [list $x $y $inst]
    }
  }
  if {![llength $registers]} {
    fail "stations: no output registers of $node"
  }
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry x y inst
    set net [[$inst findITerm QN] getNet]
    incr removed [unbuffer $net]
    set loads [far_loads $net $x $y]
    if {![llength $loads]} {
      puts "stations: [$inst getName] drives no load beyond the reach"
      continue
    }
    set load_x 0
    foreach load $loads {
      incr load_x [lindex [pin_point $load] 0]
    }
    set load_x [expr {$load_x / [llength $loads]}]
    set chain {}
    foreach zone $zones {
      if {[dict exists $zone_y $zone]} {
        lappend chain [list station_${zone}_[safe_name [$inst getName]] $x [dict get $zone_y $zone] $loads]
      } else {
        lappend chain [list station_${zone}_[safe_name [$inst getName]] [expr {($x + $load_x) / 2}] [strip_lane $arm_rank] $loads]
      }
    }
    if {![dict exists $zone_y [lindex $zones 0]]} {
      incr arm_rank
    }
    put_stations $net $chain
    incr node_bits
  }
}
puts "stations: $node_bits merge node output bits"

# READY BITS
# The ready bits back to a node come from the final stage's registered
# grant in the corner. They are the nets into the logic in front of the
# node's registers whose driver stands in the corner, beyond the reach, and
# that fan out to a few pins only, which leaves the resets out.
proc corner_driver {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return 0
  }
  lassign [pin_point $driver] x y
  expr {$x < $::column_width && $y < $::strip_top}
}

set ready_bits 0
foreach {node zones} $station_nodes {
  set frontier {}
  foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $node]\\.out_valid" [string map {\\ {}} [$inst getName]]]} {
      lappend frontier $inst
      lassign [centre_of [$inst getBBox]] node_x node_y
    }
  }
  set seen {}
  set found {}
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set net [source_net $net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_iterm $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} continue
        lassign [pin_point $driver] x y
        if {abs($x - $node_x) + abs($y - $node_y) > $reach && [corner_driver $net]} {
          lappend found $net
        } elseif {![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  foreach net $found {
    if {[tree_loads $net] > $station_ready_fanout} continue
    incr removed [unbuffer $net]
    set loads [far_loads $net {*}[pin_point [driver_iterm $net]]]
    if {![llength $loads]} continue
    set load_x 0
    foreach load $loads {
      incr load_x [lindex [pin_point $load] 0]
    }
    set load_x [expr {$load_x / [llength $loads]}]
    lassign [pin_point [driver_iterm $net]] x
    set label [safe_name [$net getName]]
    set chain {}
    foreach zone [lreverse $zones] {
      if {[dict exists $zone_y $zone]} {
        lappend chain [list station_${zone}_ready_$label $load_x [dict get $zone_y $zone] $loads]
      } else {
        lappend chain [list station_${zone}_ready_$label [expr {($x + $load_x) / 2}] [strip_lane $arm_rank] $loads]
        incr arm_rank
      }
    }
    put_stations $net $chain
    puts "stations: ready net [$net getName] into $node, [llength $loads] loads"
    incr ready_bits
  }
}
puts "stations: $ready_bits ready bits back to the merge nodes"

puts "stations: $station_count buffers of $station_buffer, $removed earlier buffers taken out of these nets"
