set design  $::env(DESIGN)
set results $::env(RESULTS)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/$design/config.tcl

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# LIBRARIES AND DATABASE
proc read_libraries {} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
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
  set failed [catch {read_sdc $file} message]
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
}

proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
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

# ROUTING LAYERS
proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
}
