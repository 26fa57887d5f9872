set design  $::env(DESIGN)
set results $::env(RESULTS)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/$design/config.tcl

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# LIBRARIES AND DATABASE
# From the clock tree on, hold is repaired at the fast corner too, so those
# stages get the fast libraries beside the slow ones.
proc read_libraries {} {
  if {![info exists ::env(FAST_LIBS)]} {
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc load_netlist {netlist} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
  read_verilog $netlist
  link_design $::design
}

proc load_stage {stage} {
  read_libraries
  read_db $::results/$stage.odb
  apply_tool_settings
}

# TOOL SETTINGS
# Settings of the router's own come from a file in tools/, which make names
# for the stages from placement on. hold_repair_options holds extra options
# of the hold repairs.
set hold_repair_options {}
proc apply_tool_settings {} {
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOK)]
  }
}

# HOLD REPAIR
# hold_delay_cells, where a level's config sets it, names delay cells that
# the layout's dont-use list bars (the kit's *xp* cells) and that hold
# repair alone may use: each gives about three times a small buffer's delay
# in less area. They are barred again after the repair, so that no other
# repair picks them.
proc repair_hold {setup_margin hold_margin} {
  set freed {}
  if {[info exists ::hold_delay_cells]} {
    foreach pattern $::hold_delay_cells {
      set freed [concat $freed [get_lib_cells -quiet */$pattern]]
    }
  }
  if {[llength $freed]} {
    unset_dont_use $freed
  }
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$::hold_repair_options
  if {[llength $freed]} {
    set_dont_use $freed
  }
}

proc save_stage {stage args} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  if {"-verilog" in $args} {
    write_verilog $::results/$stage.v
  }
}

proc set_parasitic_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock wires are estimated on M5, where the tree will run.
  set_wire_rc -clock -layer M5
  if {[info exists ::signal_wire_layers]} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }

  # Sign-off's extraction puts all the coupling of a straight wire at its
  # far end, where an estimate spreads it along the wire. The layers in
  # estimate_resistance_factors take the kit's resistance times the factor,
  # so that long wires there are about as slow as at sign-off.
  if {[info exists ::estimate_resistance_factors]} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set kit [read $file]
    close $file
    foreach {layer factor} $::estimate_resistance_factors {
      set pattern [format {^\s*set_layer_rc\s+-layer\s+%s\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $layer]
      if {![regexp -line $pattern $kit -> resistance capacitance]} {
        fail "no $layer in the kit's setRC.tcl"
      }
      set_layer_rc -layer $layer -resistance [expr {$factor * $resistance}] -capacitance $capacitance
    }
  }
}

# A level with signoff_extraction set is extracted by OpenROAD from its DEF
# with checks/extract.tcl, as sign-off extracts it. The router's own
# extraction spreads the coupling of a long straight wire along it, where
# OpenROAD's puts it at the far end, and read the top's paths over the
# engines 51 to 67 ps faster than sign-off (runs/13-extraction.rst). The
# engine, whose wires are short, keeps the router's extraction, and its own
# sign-off passes on OpenROAD's. Reports of several modes extract side by
# side, so each writes its files under its own process id first.
proc write_extraction {spef} {
  if {![info exists ::signoff_extraction] || !$::signoff_extraction} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    return
  }
  set work $spef.[pid]
  write_def $work.def
  set failed [catch {
    exec env DEF=$work.def SPEF=$work.spef VERILOG=$work.v \
      RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules SET_RC=$::env(PLATFORM_DIR)/setRC.tcl \
      openroad -threads [ord::thread_count] -no_init -no_splash -exit \
      $::env(FLOW_DIR)/checks/extract.tcl >& $work.log
  }]
  set log [file rootname $spef]_extract.log
  file rename -force $work.log $log
  file delete $work.def $work.v
  if {$failed} {
    file delete $work.spef
    error "extraction failed, see $log"
  }
  file rename -force $work.spef $spef
}

# The timer sees an extraction only through a SPEF file.
proc extract_for_timing {spef} {
  write_extraction $spef
  read_spef $spef
}

# Routed stages are extracted, the others estimated from their placement.
proc set_stage_parasitics {stage} {
  set_parasitic_model
  if {[string match 6_* $stage] && $stage ne "6_1_global_route"} {
    file mkdir $::results/parasitics
    extract_for_timing $::results/parasitics/$stage.spef
  } elseif {$stage eq "6_1_global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# CLOCK LATENCY
# A clock pin's latency is taken midway between its early and late rising
# arrival at one corner, as the port budgets take it.
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Latencies of the registers of clk, leaving out clock gates and macros.
proc register_latencies {corner} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![regexp {^(SDF|DFF)} $cell]} continue
    set time [clock_latency $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# Insertion delay inside each hardened block, from its Liberty view: the
# mean of its shortest and longest clock tree path, at the slew that the
# block's clock pin sees.
proc table_value {text kind slew} {
  set at [string first "timing_type : $kind;" $text]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values]} {
    return ""
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"} $text -> index]} {
    return ""
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  lassign [lrange $slews $i-1 $i] s0 s1
  lassign [lrange $delays $i-1 $i] d0 d1
  expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

proc block_insertion {master corner slew} {
  set variable [expr {$corner eq "fast" ? "FAST_LIBS" : "LIBS"}]
  foreach lib $::env($variable) {
    if {![string match *${master}_*.lib [file tail $lib]]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set early [table_value $text min_clock_tree_path $slew]
    set late [table_value $text max_clock_tree_path $slew]
    if {$early ne "" && $late ne ""} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc scene_names {} {
  lmap scene [sta::scenes] { $scene name }
}

# CONSTRAINTS
# Every object query of the SDC must find something. The queries are wrapped
# while the file is read, pattern by pattern, so that a stale name stops the
# flow instead of leaving a constraint out.
proc read_constraints {{file ""}} {
  if {$file eq ""} {
    set file $::env(SDC)
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_QUERY {*}$args]
      set options {}
      set patterns {}
      set valued {-of_objects -filter}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in $valued} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {![llength [::sdc_QUERY -quiet {*}$options $pattern]]} {
            lappend ::unmatched "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
  # Reading another mode's constraints in the same session replaces clocks,
  # delays and exceptions, but a case value that the new mode leaves out
  # would stay from the old one. Those values are taken off first.
  if {[info exists ::case_pins] && [llength $::case_pins]} {
    unset_case_analysis $::case_pins
  }
  set ::case_pins {}
  rename ::set_case_analysis ::sdc_set_case_analysis
  proc ::set_case_analysis {value objects} {
    lappend ::case_pins {*}$objects
    ::sdc_set_case_analysis $value $objects
  }
  set failed [catch {read_sdc $file} message]
  rename ::set_case_analysis {}
  rename ::sdc_set_case_analysis ::set_case_analysis
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} {
    fail "constraints: $message"
  }
  if {[llength $::unmatched]} {
    fail "constraints match nothing: [join [lsort -unique $::unmatched] {, }]"
  }

  # The flow repairs slew to its own aim, under the library's limit, so
  # that sign-off's extraction finds the same layout within the limit.
  set_max_transition $::slew_aim [current_design]
}

proc report_corner_slacks {} {
  foreach corner [scene_names] {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format end
    }
  }
  report_tns
}

# Once the port delays hang on a register of the tree, the timer lists an
# input that drives nothing (reg_wdata[31:1], which the register file does
# not read) as an unconstrained endpoint. Such ports are left out, and so
# are the tied clocks of the spare flops.
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set block [ord::get_db_block]
  set kept {}
  foreach line [split $text \n] {
    # Messages that the timer prints while it updates are no findings of
    # check_setup. They are kept in the log.
    if {[regexp {^\[(WARNING|INFO) } $line]} {
      puts $line
      continue
    }
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} continue
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
    # SPARES: a spare flop's clock is tied low (flow/scripts/spares.tcl), so
    # it is unclocked by design. Any other unclocked pin is still listed.
    if {[info exists ::spare_prefix] && [string match ${::spare_prefix}_*/CLK $name]} continue
    if {[regexp {^Warning: There are [0-9]+ unclocked register/latch pins} $line]} continue
    lappend kept $line
  }
  set text [join $kept \n]
  if {[string trim $text] ne ""} {
    puts $text
    fail "constraints leave paths open"
  }
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "supply grid of $net: $message"
    }
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
}

# REPEATER LANES
# Repair strings the long buses between the column and the corner with
# repeaters straight along their path. Most of these buses start and end
# in the east of the column, and over 2,000 wires then had to leave a 34 um
# stretch of the channel above e0, where the top has only M7 over the
# engines. Every chain of repeaters in the column channels gets a lane of
# its own instead: the chains, ordered by their mean x, are spread evenly
# across the column, and each repeater moves to its chain's lane. The wires
# then run straight over the engines and jog only at their ends. Buffers at
# an engine pin stay where they are. Later repairs would pull the repeaters
# back onto the straight path, so a repeater in its lane is dont-touch, and
# later stages give lanes only to the repeaters that they add.
proc touches_block {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc is_repeater {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![touches_block $inst] && ![is_station $inst]}
}

# STATIONS
# The repeater stations of the long buses stand in lanes of their own from
# placement on, which the lanes here must not move.
proc is_station {inst} {
  string match station_* [$inst getName]
}

proc driver_inst {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A repeater one of whose wires leaves its channel for the next one.
proc crosses_engine {inst y1 y2 reach} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set y [lindex [[$other getInst] getLocation] 1]
      if {$y < $y1 - $reach || $y > $y2 + $reach} {
        return 1
      }
    }
  }
  return 0
}

# The cell or port at the start of a repeater's chain.
proc chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_inst $inst]
    if {$driver eq "" || ![is_repeater $driver]} {
      return [expr {$driver eq "" ? "port [[[$inst findITerm A] getNet] getName]" : [$driver getName]}]
    }
    set inst $driver
  }
  return [$inst getName]
}

# The channels between the column's engines and the gap above the corner,
# as {y1 y2} in database units, and the column's width.
proc column_channels {} {
  set column {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [lindex [$inst getOrigin] 0] == 0} {
      set box [$inst getBBox]
      lappend column [list [$box yMin] [$box yMax] [$box xMax]]
    }
  }
  set column [lsort -integer -index 0 $column]
  set bands [list [list [expr {[lindex $column 0 0] - [ord::microns_to_dbu $::channel]}] [lindex $column 0 0]]]
  for {set i 1} {$i < [llength $column]} {incr i} {
    lappend bands [list [lindex $column $i-1 1] [lindex $column $i 0]]
  }
  list $bands [lindex $column 0 2]
}

proc band_of {inst bands} {
  set y [lindex [$inst getLocation] 1]
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
      return $band
    }
  }
  return ""
}

# Repeaters in a column channel whose wires reach another channel, and
# that have no lane yet.
proc lane_candidates {bands} {
  set reach [ord::microns_to_dbu $::channel]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set band [band_of $inst $bands]
    if {$band eq "" || ![is_repeater $inst]} continue
    if {[$inst isDoNotTouch]} continue
    if {[crosses_engine $inst {*}$band $reach]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_repeater_lanes {{thin 0}} {
  lassign [column_channels] bands width

  # Repair often leaves two or three repeaters in a row at one spot of a
  # channel. With thin set, before any hold repair, the first of such a
  # pair is taken out, so that a chain keeps one repeater a channel.
  set spare {}
  foreach inst [expr {$thin ? [lane_candidates $bands] : {}}] {
    set driver [driver_inst $inst]
    if {$driver eq "" || ![is_repeater $driver] || [band_of $driver $bands] ne [band_of $inst $bands]} continue
    set output [[$driver findITerm Y] getNet]
    if {[llength [$output getITerms]] == 2 && ![llength [$output getBTerms]] && ![$driver isDoNotTouch]} {
      lappend spare [$driver getName]
    }
  }
  if {[llength $spare]} {
    remove_buffers {*}[lsort -unique $spare]
  }

  set chains {}
  foreach inst [lane_candidates $bands] {
    dict lappend chains [chain_source $inst] $inst
  }
  set order {}
  dict for {source members} $chains {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend order [list [expr {$sum / [llength $members]}] $source]
  }
  set margin [ord::microns_to_dbu $::lane_margin]
  set count [llength $order]
  set index 0
  foreach pair [lsort -integer -index 0 $order] {
    set lane [expr {$margin + int(($index + 0.5) * ($width - 2 * $margin) / double($count))}]
    foreach inst [dict get $chains [lindex $pair 1]] {
      set y [lindex [$inst getLocation] 1]
      $inst setLocation $lane $y
      $inst setDoNotTouch 1
    }
    incr index
  }
  puts "repeater lanes: [llength [lsort -unique $spare]] repeaters taken out, $count chains, [llength [concat {*}[dict values $chains]]] repeaters"
}

# ROUTING LAYERS
proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
}

# The clock trunk keeps to its own layers and is routed ahead of the signal
# nets, through the router's per-net setting, which the database keeps.
# Without the hook the trunk has only its wide rule.
proc keep_trunk_routes {} {
  set block [ord::get_db_block]
  set trunk [odb::dbStringProperty_find $block clock_trunk_nets]
  if {$trunk eq "NULL" || $::env(ROUTE_HOOK) eq ""} return
  source $::env(ROUTE_HOOK)
  set nets {}
  foreach name [$trunk getValue] {
    lappend nets [$block findNet $name]
  }
  hold_clock_routes $nets $::clock_trunk_layers
  set branches {}
  foreach name [[odb::dbStringProperty_find $block clock_branch_nets] getValue] {
    lappend branches [$block findNet $name]
  }
  hold_clock_routes $branches $::min_clock_layer-$::max_signal_layer
}

# BLOCK CLOCK BALANCE
# A hardened block's registers are clocked by the latency at its clock pin
# plus the insertion delay of its view. Each block is brought to
# block_clock_lead ahead of the mean of this level's registers, taken as
# the mean of its offsets at the corners loaded, because the top's wires
# make up a larger share of a far block's latency at the fast corner than
# at the slow one: a block that is early gets a delay buffer at
# its clock pin, and when any block is late the chain of delay buffers ahead
# of this level's registers grows by one. The tree builder balances the
# blocks only roughly, and the placement estimate of the clock wires missed
# the routed latency of the registers by 34 ps, so the balance is repeated
# on the global route.
proc block_offset {name {corners {}}} {
  if {![llength $corners]} {
    set corners [scene_names]
  }
  set pin [get_pins $name/clk]
  set total 0
  foreach corner $corners {
    set inside [block_insertion [get_property [get_cells $name] ref_name] $corner [get_property $pin slew_max_rise]]
    lassign [spread [register_latencies $corner]] - mean -
    set total [expr {$total + [clock_latency $pin $corner] + $inside - $mean}]
  }
  expr {$total / [llength $corners]}
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net behind the last buffer of the delay chain at the clock root. The
# chain's buffers are named clock_delay_*, and insert_buffer may add a
# number to a name, so the chain is followed from its first buffer.
proc chain_end {} {
  set block [ord::get_db_block]
  set driver [$block findInst clock_delay_0]
  if {$driver eq "NULL"} {
    return [list "" ""]
  }
  set net [[$driver findITerm Y] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match clock_delay_* [$inst getName]]
          && [[$inst getMaster] getName] eq $::clock_delay_cell} {
        set next $inst
      }
    }
    if {$next eq ""} break
    set driver $next
    set net [[$next findITerm Y] getNet]
  }
  list $driver $net
}

proc refresh_parasitics {source} {
  if {$source eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

proc block_offsets {blocks} {
  set offsets {}
  foreach inst $blocks {
    dict set offsets $inst [block_offset [$inst getName]]
  }
  puts [join [lmap inst $blocks {format "%s %+.1f" [$inst getName] [dict get $offsets $inst]}] ", "]
  return $offsets
}

# The chain grows first, until no block is late. Then each early block gets
# a buffer at its pin, but only where one buffer's delay, as last measured,
# leaves it no later than the aim allows.
proc balance_block_clocks {tag source} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::early_clock_masters} {
      lappend blocks $inst
    }
  }
  if {![llength $blocks]} return
  set aim [expr {-$::block_clock_lead}]
  set latest_allowed [expr {$aim + $::block_clock_late}]
  set step $::block_clock_step
  set offsets [block_offsets $blocks]

  for {set round 0} {$round < 4} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    if {$latest <= $latest_allowed} break
    lassign [chain_end] driver net
    if {$driver eq ""} {
      fail "no chain of clock delay buffers to lengthen"
    }

    # The tree's root buffers are dont-touch once it is built, which
    # insert_buffer would refuse, so they are freed around the insertion.
    set loads {}
    set held {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      lappend loads [get_pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]]
      if {[$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend held $load
      }
    }
    lassign [centre_of [$driver getBBox]] x y
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_${tag}_$round -net_name clock_delay_${tag}_net_$round
    foreach load $held {
      $load setDoNotTouch 1
    }
    lassign [chain_end] driver net
    $driver setDoNotTouch 1
    puts [format "%s: blocks up to %+.1f ps late, delay chain now ends at %s" $tag $latest [$driver getName]]
    detailed_placement
    refresh_parasitics $source
    set offsets [block_offsets $blocks]
  }

  # An early block gets as many buffers at once as the last measured step
  # says it needs, and later rounds correct by one.
  for {set round 0} {$round < 4} {incr round} {
    set added {}
    foreach inst $blocks {
      set offset [dict get $offsets $inst]
      if {$offset >= $aim - $::block_clock_early || $offset + $step > $latest_allowed} continue
      set count [expr {max(1, int(($aim - $offset) / $step + 0.5))}]
      while {$count > 1 && $offset + $count * $step > $latest_allowed} {
        incr count -1
      }
      set name [$inst getName]
      set label [string map {\\ {} . _ [ _ ] _} $name]
      lassign [centre_of [[$inst findITerm clk] getBBox]] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $name/clk] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name ${label}_${tag}_clock_delay_${round}_$index -net_name ${label}_${tag}_clock_delay_net_${round}_$index
      }
      dict set added $inst $count
    }
    if {![dict size $added]} break
    detailed_placement
    refresh_parasitics $source
    set before $offsets
    set offsets [block_offsets $blocks]
    set steps [lmap {inst count} $added {expr {([dict get $offsets $inst] - [dict get $before $inst]) / $count}}]
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    puts [format "%s: %d blocks delayed at their pins, %.1f ps a buffer on average" $tag [dict size $added] $step]
  }
}
