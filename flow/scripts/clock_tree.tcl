source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 4_place
read_constraints
set_parasitic_model
set_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, which costs hold buffers on every SRAM input.
# Their clock pins leave the clock net before the tree is built and are hung
# on the register tree after it.
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $detached_clock_pins $master]} continue
  set iterm [$inst findITerm [dict get $detached_clock_pins $master]]
  dict set detached $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# CORE CLOCK DELAY
# The hardened blocks bring their own tree inside, so their clock pins must
# be reached that much earlier than the registers here. A chain of buffers
# at the root, ahead of every sink but the blocks, holds that delay in the
# part of the tree that all registers of this level share, where it costs
# no skew between them. The tree builder keeps the chain (dont-touch) and
# balances the blocks' branch against it.
if {$clock_delay_stages > 0} {
  set port [$block findBTerm clk]
  set root [$port getNet]
  set late {}
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $early_clock_masters} {
      lappend late $iterm
    }
  }
  set box [$port getBBox]
  set x [$box xMax]
  set y [$box yMin]
  set master [[ord::get_db] findMaster $clock_delay_cell]
  set net $root
  for {set stage 0} {$stage < $clock_delay_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master clock_delay_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_delay_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  foreach iterm $late {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock delay: $clock_delay_stages stages ahead of [llength $late] sinks"
  detailed_placement
  connect_supplies
  estimate_parasitics -placement
}

# ENGINE CLOCK PINS
# A level with a planned trunk takes the engines' clock pins off the net
# before the tree is built, and the trunk reaches them after it.
set trunk_script $flow_dir/$design/clock_trunk.tcl
set engine_pins {}
if {[file exists $trunk_script]} {
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $early_clock_masters} {
      lappend engine_pins $iterm
      $iterm disconnect
    }
  }
}

# TREE
set tree_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
if {[info exists clock_buffer_distance]} {
  lappend tree_args -distance_between_buffers $clock_buffer_distance
}
if {[info exists ::env(CTS_ARGS)]} {
  lappend tree_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$tree_args

# Each detached pin gets a buffer of its own, the largest of the tree, on
# the parent net of the nearest leaf buffer that its own clock net feeds
# through buffers alone. It then sees about the latency of the registers
# without loading their leaf with its 25 fF. A leaf behind a clock gate
# would gate the SRAM's clock too.
# The net at the head of the buffers that drive a net.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc nearest_leaf {x y root} {
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    lassign [centre_of [$inst getBBox]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance && [tree_root $net] eq $root} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

dict for {iterm net_name} $detached {
  set inst [$iterm getInst]
  lassign [centre_of [$iterm getBBox]] x y
  set leaf [nearest_leaf $x $y $net_name]
  if {$leaf eq ""} {
    fail "no register leaf of the tree for [$inst getName]"
  }
  set parent [[$leaf findITerm A] getNet]
  set name [$inst getName]_clock
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Halfway between the leaf and the pin, left to the legalizer.
  lassign [centre_of [$leaf getBBox]] lx ly
  $buffer setLocation [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clock from [$leaf getName] on [$parent getName]"
}
detailed_placement
connect_supplies

# TRUNK
if {[llength $engine_pins]} {
  source $trunk_script
}

# BLOCK BALANCE
estimate_parasitics -placement
balance_block_clocks cts placement
connect_supplies
keep_trunk_routes

# The tree must hold the registers of clk within max_clock_skew at every
# corner, before any repair spends skew on timing.
estimate_parasitics -placement
foreach corner [scene_names] {
  lassign [spread [register_latencies $corner]] low mean high
  puts [format "%s: register latency %.1f to %.1f ps, mean %.1f" $corner $low $high $mean]
  if {$high - $low > $max_clock_skew} {
    fail [format "skew of %.1f ps at the %s corner, over %s" [expr {$high - $low}] $corner $max_clock_skew]
  }
}

# PORT BUDGETS AND REPAIR
# The port delays count from the mean clock arrival at the registers, which
# the constraints read off the tree once it is marked as built. Setup repair
# keeps the repeaters of placement, since removing them left 27 nets of
# 250 um and more in the top.
set ::clock_tree_built 1
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -cap_margin $cap_margin
if {$spread_repeaters} {
  place_repeater_lanes
  estimate_parasitics -placement
}
foreach mode $setup_modes {
  set ::SIGNOFF_MODE $mode
  read_constraints
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
foreach mode $hold_modes {
  set ::SIGNOFF_MODE $mode
  read_constraints
  repair_hold $setup_margin $hold_margin
}
unset ::SIGNOFF_MODE
read_constraints

# LEGALIZE
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $results/5_cts_legality.rpt} message]} {
  fail "placement is not legal: $message"
}
check_macros
connect_supplies
check_supplies
check_constraints

estimate_parasitics -placement
report_corner_slacks
save_stage 5_cts
