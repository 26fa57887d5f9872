source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/qrd_eco/patch.tcl

# START
# The release's final database, fill and all. Nothing below adds, removes,
# moves or resizes a cell: the patch reconnects spares and rewires nets.
read_libraries
read_db $::env(START)/6_final.odb
apply_tool_settings
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_layers
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

proc dbu {value} {
  ord::dbu_to_microns $value
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "patch: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  centre_of [$inst getBBox]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# RELEASE NETS
# Each net that the patch reads must still have the driver that the plan
# names, so that a changed start database stops the stage.
set source_nets {}
foreach {key name master} $release_nets {
  set net [find_net $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
    fail "patch: net $name is not driven by a $master"
  }
  dict set source_nets $key $net
}

# Read data bits whose next state the patch changes, with the net on their
# D pin in the release.
set bit_nets {}
foreach bit $read_bits {
  set flop [find_inst [format $read_data_flop $bit]]
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    fail "patch: read_data\[$bit\] has no D net"
  }
  dict set bit_nets $bit [list $flop $net]
}

# SPARES
# Each role takes the spare of its cell in its cluster, which must be free:
# its output open and its inputs on the cluster's tie net. Its distance is
# taken from the mean of the release pins that the role meets.
proc release_points {role} {
  global patch_roles source_nets bit_nets
  lassign [dict get $patch_roles $role] master cluster inputs output
  set points {}
  foreach item [concat [dict values $inputs] [list $output]] {
    if {[dict exists $source_nets $item]} {
      lappend points [inst_centre [[[dict get $source_nets $item] getFirstOutput] getInst]]
    } elseif {[regexp {^bit([0-9]+)$} $item -> bit]} {
      lappend points [inst_centre [lindex [dict get $bit_nets $bit] 0]]
    }
  }
  return $points
}

set role_spare {}
set role_distance {}
dict for {role entry} $patch_roles {
  lassign $entry master cluster inputs output
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_${cluster}_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "patch: cluster $cluster has [llength $found] spares of $master, not one"
  }
  set inst [lindex $found 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "patch: [$inst getName] for $role is in use"
    }
  }
  if {[lsearch -exact [dict values $role_spare] $inst] >= 0} {
    fail "patch: [$inst getName] is planned twice"
  }
  dict set role_spare $role $inst
  set points [release_points $role]
  if {[llength $points]} {
    set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
    set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
    dict set role_distance $role [distance [inst_centre $inst] [list $x $y]]
  } else {
    dict set role_distance $role ""
  }
}

# SCAN CHAIN
# The new register joins the clk chain link whose two ends lie nearest to
# it: it takes the link's scan data, and the link's far end takes the new
# register's output. The chain grows by one flop.
set flop [dict get $role_spare drop_seen]
set flop_centre [inst_centre $flop]
set chain_rows {}
set file [open $::env(START)/scan_chains.csv]
gets $file header
while {[gets $file line] >= 0} {
  lappend chain_rows [split $line ,]
}
close $file
set best_link ""
set best_distance inf
for {set i 1} {$i < [llength $chain_rows]} {incr i} {
  lassign [lindex $chain_rows $i-1] chain - clock from
  lassign [lindex $chain_rows $i] next_chain - - to
  if {$chain ne $next_chain || $clock ne "clk"} continue
  set from_inst [find_inst [string map {\\ {}} $from]]
  set to_inst [find_inst [string map {\\ {}} $to]]
  set d [expr {[distance $flop_centre [inst_centre $from_inst]] + [distance $flop_centre [inst_centre $to_inst]]}]
  if {$d < $best_distance} {
    set best_link [list $i $from_inst $to_inst]
    set best_distance $d
  }
}
lassign $best_link link_row chain_from chain_to
set chain [lindex $chain_rows $link_row 0]
set chain_length [llength [lsearch -all -index 0 -exact $chain_rows $chain]]
if {$chain_length + 1 > $scan_chain_limit} {
  fail "patch: chain $chain would hold [expr {$chain_length + 1}] flops, over $scan_chain_limit"
}
set chain_net [[$chain_to findITerm SI] getNet]
set scan_enable_net [[$chain_to findITerm SE] getNet]

# CLOCK
# The leaf of the register tree whose buffer is nearest to the new register.
set leaf_net ""
set best_distance inf
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set registers 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
      break
    }
  }
  if {!$registers} continue
  set d [distance $flop_centre [inst_centre [$driver getInst]]]
  if {$d < $best_distance} {
    set leaf_net $net
    set best_distance $d
  }
}
if {$leaf_net eq ""} {
  fail "patch: no leaf of the register tree"
}
set leaf_loads_before [expr {[llength [$leaf_net getITerms]] - 1}]

# The leaf's registers, earliest and latest arrival at each corner, on the
# release's extraction now and on the ECO's at the end.
proc leaf_arrivals {net} {
  set text {}
  foreach corner [scene_names] {
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set time [clock_latency [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK] $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    lassign [spread $times] low mean high
    lappend text [format "%s %d registers %.1f to %.1f ps, spread %.1f ps" $corner [llength $times] $low $high [expr {$high - $low}]]
  }
  join $text ", "
}
read_spef $::env(START)/6_final.spef
set leaf_before [leaf_arrivals $leaf_net]

# RECONNECTION
# The router follows every connection made from here on. Each spare input
# leaves its cluster's tie net, and each role's output gets a net of its own.
global_route -start_incremental
set touched {}
set created {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

# Spares and their tie nets are dont-touch against repair. The used ones
# are freed for the reconnection and held again after it.
set held {}
dict for {role inst} $role_spare {
  foreach object [concat [list $inst] [lmap iterm [$inst getITerms] {$iterm getNet}]] {
    if {$object ne "NULL" && [$object isDoNotTouch] && [lsearch -exact $held $object] < 0} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

dict for {role entry} $patch_roles {
  lassign $entry master cluster inputs output
  set inst [dict get $role_spare $role]
  set out_pin [expr {$master eq "SDFHx1_ASAP7_75t_R" ? "QN" : "Y"}]
  set net [odb::dbNet_create $block eco_$role]
  lappend created $net
  [$inst findITerm $out_pin] connect $net
  dict set role_net $role $net
}

dict for {role entry} $patch_roles {
  lassign $entry master cluster inputs output
  set inst [dict get $role_spare $role]
  dict for {pin item} $inputs {
    if {[dict exists $role_net $item]} {
      set net [dict get $role_net $item]
    } elseif {[dict exists $source_nets $item]} {
      set net [dict get $source_nets $item]
    } elseif {[regexp {^bit([0-9]+)$} $item -> bit]} {
      set net [lindex [dict get $bit_nets $bit] 1]
    } elseif {$item eq "chain"} {
      set net $chain_net
    } elseif {$item eq "scan_enable"} {
      set net $scan_enable_net
    } elseif {$item eq "clock"} {
      set net $leaf_net
    } else {
      fail "patch: role $role reads $item, which the plan does not define"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  if {[regexp {^bit([0-9]+)$} $output -> bit]} {
    set iterm [[lindex [dict get $bit_nets $bit] 0] findITerm D]
    $iterm disconnect
    $iterm connect [dict get $role_net $role]
  }
}
set iterm [$chain_to findITerm SI]
$iterm disconnect
$iterm connect [dict get $role_net drop_seen]
foreach object $held {
  $object setDoNotTouch 1
}

# ROUTING
# Only the nets that changed are routed again. The others keep their wires,
# and the top routing layer stays below the grid's M8 and M9.
set rerouted {}
foreach net $touched {
  if {[lsearch -exact $created $net] >= 0} continue
  if {[$net isSpecial]} {
    fail "patch: supply net [$net getName] would be rerouted"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $results/reports/6_eco_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# CHECKS
set report $results/reports/6_eco_drc.rpt
drt::check_drc -output_file $report
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations} {
  fail "patch: $violations router violations after the route"
}
if {[llength [$block getInsts]] != $cell_count} {
  fail "patch: the cell count changed from $cell_count to [llength [$block getInsts]]"
}
check_supplies

# RESULTS
save_stage 6_final -verilog
write_extraction $results/6_final.spef

# Chain map with the new register after the link's first flop.
set file [open $results/scan_chains.csv w]
puts $file $header
set position 0
set last_chain ""
foreach row [linsert $chain_rows $link_row [list $chain - clk [$flop getName]]] {
  lassign $row row_chain - clock instance
  if {$row_chain ne $last_chain} {
    set position 0
    set last_chain $row_chain
  }
  puts $file [join [list $row_chain $position $clock $instance] ,]
  incr position
}
close $file

# Spares in use, with their role and the distance from the role's place.
set file [open $results/eco_spares.csv w]
puts $file "role,instance,cell,x_um,y_um,distance_um,output_net"
dict for {role inst} $role_spare {
  lassign [$inst getLocation] x y
  set d [dict get $role_distance $role]
  puts $file [format "%s,%s,%s,%.3f,%.3f,%s,%s" $role [$inst getName] [[$inst getMaster] getName] \
    [dbu $x] [dbu $y] [expr {$d eq "" ? "" : [format %.1f [dbu $d]]}] [[dict get $role_net $role] getName]]
}
close $file

set file [open $results/eco_nets.txt w]
puts $file [join [lsort $rerouted] \n]
puts $file [join [lsort [lmap net $created {$net getName}]] \n]
close $file

puts [format "patch: %d spares in %d roles, register in chain %s between %s and %s, clock leaf %s from %d to %d loads" \
  [dict size $role_spare] [dict size $patch_roles] $chain [$chain_from getName] [$chain_to getName] \
  [$leaf_net getName] $leaf_loads_before [expr {[llength [$leaf_net getITerms]] - 1}]]
puts [format "patch: %d release nets rerouted, %d nets created" [llength $rerouted] [llength $created]]

puts "patch: leaf before: $leaf_before"

# TIMING OF THE PATCH
# The paths into the new register and through the XOR gates, on the
# extraction, for a first look. Sign-off times the whole layout.
read_spef $results/6_final.spef
puts "patch: leaf after: [leaf_arrivals $leaf_net]"
foreach mode {func bist} {
  set ::SIGNOFF_MODE $mode
  read_constraints
  dict for {role entry} $patch_roles {
    if {![string match bit* [lindex $entry 3]] && $role ne "drop_seen_next"} continue
    set pin [get_pins [[dict get $role_spare $role] getName]/Y]
    foreach {side corner} {max slow min fast} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -through $pin -format end}
      if {[regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        puts [format "patch timing %s %s %s at %s: %s ps" $mode $role [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
      }
    }
  }
}
