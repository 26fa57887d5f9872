source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 4_1_global_place
set block [ord::get_db_block]

# NETLIST WALKS
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The port that clocks a register, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "pin"} break
    set inst [$object getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# REGISTERS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    dict set domain $inst $root
    dict lappend flops $root $inst
  }
}
foreach root [dict keys $flops] {
  if {![dict exists $scan_chains $root]} {
    fail "[llength [dict get $flops $root]] registers on clock '$root' have no scan chain"
  }
}

# SYNCHRONIZERS
# The first stage of a synchronizer is chained right before its second
# stage, so that no chain ends on it and its output reaches no other
# register. The stages are found by the register names of the wrapper.
lassign $sync_stages first_name second_name
set stages {}
dict for {inst root} $domain {
  set name [$inst getName]
  foreach stage [list $first_name $second_name] {
    set at [string first .$stage $name]
    if {$at >= 0} {
      dict set stages [string range $name 0 $at-1] $stage $inst
    }
  }
}
set second_stage {}
set first_stage {}
dict for {prefix pair} $stages {
  if {![dict exists $pair $first_name] || ![dict exists $pair $second_name]} {
    fail "synchronizer $prefix lacks a stage"
  }
  set first [dict get $pair $first_name]
  set second [dict get $pair $second_name]
  if {[dict get $domain $first] ne [dict get $domain $second]} {
    fail "synchronizer $prefix has its stages on different clocks"
  }
  dict set second_stage $second $first
  dict set first_stage $first $second
}
puts "synchronizers: [dict size $first_stage]"

# CHAIN ORDER
# The registers of a clock are ordered along one path that snakes up and
# down columns of scan_band um across the die, and the path is cut into
# chains of equal length. Every link then joins neighbours, which matters
# because the links are timed at speed in func mode as well.
proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
set port_index 0
dict for {root count} $scan_chains {
  if {![dict exists $flops $root]} {
    fail "no registers on $root for its $count chains"
  }
  set total [llength [dict get $flops $root]]
  set needed [expr {($total + $scan_chain_limit - 1) / $scan_chain_limit}]
  if {$needed > $count} {
    fail "$total registers on $root need $needed chains of at most $scan_chain_limit, the plan has $count"
  }
  set units {}
  foreach inst [dict get $flops $root] {
    if {[dict exists $second_stage $inst]} continue
    set members [list $inst]
    if {[dict exists $first_stage $inst]} {
      lappend members [dict get $first_stage $inst]
    }
    lassign [centre $inst] x y
    set column [expr {int($x / $scan_band)}]
    lappend units [list $column [expr {$column % 2 ? -$y : $y}] $members]
  }

  set order {}
  set done 0
  set chain 0
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $units]] {
    if {$done >= ($chain + 1) * $total / double($count) && $chain < $count - 1} {
      lappend chains [list $port_index $root $order]
      incr port_index
      incr chain
      set order {}
    }
    lappend order {*}[lindex $unit 2]
    incr done [llength [lindex $unit 2]]
  }
  lappend chains [list $port_index $root $order]
  incr port_index
}
foreach chain $chains {
  lassign $chain index root order
  if {[llength $order] > $scan_chain_limit} {
    fail "chain $index on $root has [llength $order] registers, over $scan_chain_limit"
  }
  if {![llength $order]} {
    fail "chain $index on $root is empty"
  }
}

# STITCH
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Cells left driving nothing once a scan output is taken from its tie-off.
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lassign [driver_of $net] kind object
    if {$kind eq "pin" && ![llength [loads_of $net]]} {
      remove_dead_driver [$object getInst]
    }
  }
}

set map [open $results/scan_chains.csv w]
puts $map "chain,position,clock,instance"
foreach chain $chains {
  lassign $chain index root order
  set net [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $map "$index,$position,$root,[$inst getName]"
    incr position
  }
  if {[dict exists $first_stage [lindex $order end]]} {
    fail "chain $index ends on the first stage of a synchronizer"
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_out\[$index\]"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    foreach iterm [$old getITerms] {
      lappend drivers [$iterm getInst]
      $iterm disconnect
    }
    odb::dbNet_destroy $old
    foreach inst [lsort -unique $drivers] {
      remove_dead_driver $inst
    }
  }
  $bterm connect $net
  puts "chain $index on $root: [llength $order] registers"
}
close $map

read_constraints
check_constraints
save_stage 4_2_scan_stitch
