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
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d router violations" $setup $hold $violations]

# REPAIR
# Misses are repaired on global-route estimates, and only the nets that the
# repair touched are routed again. Unchanged cells are locked meanwhile, so
# that only new and resized cells move. A layout that misses by more than
# eco_reach goes back to the earlier stages instead.
if {$setup < -$eco_reach || $hold < -$eco_reach} {
  puts [format "misses beyond the ECO's reach of %s ps: no repair" $eco_reach]
} elseif {$setup < 0 || $hold < 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach mode $setup_modes {
    set ::SIGNOFF_MODE $mode
    read_constraints
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  foreach mode $hold_modes {
    set ::SIGNOFF_MODE $mode
    read_constraints
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  }
  unset ::SIGNOFF_MODE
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
  puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d router violations" $setup $hold [router_violations]]
}

check_supplies
save_stage 6_3_eco
