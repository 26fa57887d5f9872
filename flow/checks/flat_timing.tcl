# Flat timing of qrd with its eight engine placements, in one mode and
# corner: both routed netlists linked, each engine copy annotated with the
# engine's parasitics, the top with its own, timed by the top's constraints.
# Exit 1 when a path misses, 2 when the session cannot be trusted.
proc fail {message} {
  puts "flat timing: $message"
  exit 2
}

foreach name {MODE CORNER LIB_DIR ENGINE_NETLIST ENGINE_SPEF TOP_NETLIST TOP_SPEF BOUNDARY_SPEF SDC FIGURES REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set start [clock seconds]
proc progress {step} {
  puts "$step at [expr {[clock seconds] - $::start}] s"
}

# LIBRARIES
# Every threshold at the corner. The SRAM has a typical view only, which the
# constraints derate by 10% (set_timing_derate on fakeram_256x128).
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach tail [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $::env(LIB_DIR)/asap7sc7p5t_$tail
  }
}
lappend libraries $::env(LIB_DIR)/fakeram_256x128.lib
foreach path [concat $libraries $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
    $::env(BOUNDARY_SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes qrd} message]} {
  fail "cannot link qrd: $message"
}
set engines {}
foreach cell [get_cells -quiet -filter "ref_name == qrd_engine" *] {
  if {![regexp {^g_engine\[(\d)\]\.u_engine$} [get_full_name $cell] -> index]} {
    fail "unexpected engine instance [get_full_name $cell]"
  }
  dict set engines $index $cell
}
if {[lsort [dict keys $engines]] ne {0 1 2 3 4 5 6 7}} {
  fail "the top holds engines [lsort [dict keys $engines]], not 0 to 7"
}
progress "linked"

# PARASITICS AND CONSTRAINTS
# The mean clock arrival that the port budgets count from needs the wires,
# and the loads that the constraints set need the top's SPEF again. The
# nets that cross into an engine come last, each whole (see flat_timing.py).
read_spef $::env(TOP_SPEF)
dict for {index cell} $engines {
  read_spef -path [get_full_name $cell] $::env(ENGINE_SPEF)
}
read_spef $::env(BOUNDARY_SPEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(TOP_SPEF)
read_spef $::env(BOUNDARY_SPEF)
progress "parasitics and constraints read"

# Every driver must be annotated, but for those whose net loads nothing
# (the unused carry outputs of the adders).
proc loads {driver} {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    return -1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction != output"]
  llength [concat $pins [get_ports -quiet -of_objects $net -filter "direction == output"]]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^\s+(\S+)$} $line -> driver] && $section ne ""} {
    if {$section eq "none" && [loads $driver] == 0} {
      incr unloaded
    } else {
      lappend bare $driver
    }
  }
}
if {$section eq ""} {
  fail "cannot read the parasitic annotation report"
}
set problems {}
if {$bare ne ""} {
  lappend problems "[llength $bare] drivers of loaded nets lack parasitics: [lrange $bare 0 9]"
}

# SLACK
# Each endpoint counts for the placement that holds it, the rest for the top.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
  fail "no path is timed in $mode at $corner"
}
foreach place {0 1 2 3 4 5 6 7 top} {
  foreach side {max min} {
    set worst($place,$side) {}
    set total($place,$side) 0
  }
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {![regexp {^g_engine\[(\d)\]\.u_engine/} $name -> place]} {
    set place top
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst($place,$side) eq "" || $slack < [lindex $worst($place,$side) 0]} {
      set worst($place,$side) [list $slack $name]
    }
    if {$slack < 0} {
      set total($place,$side) [expr {$total($place,$side) + $slack}]
    }
  }
}

set figures [open $::env(FIGURES) w]
puts $figures "unannotated $unloaded"
puts $figures [format "design setup %.1f %.1f hold %.1f %.1f" $setup_wns [total_negative_slack -max] \
  $hold_wns [total_negative_slack -min]]
foreach place {0 1 2 3 4 5 6 7 top} {
  set line "place $place"
  foreach side {max min} {
    lassign $worst($place,$side) slack name
    append line [format " %s %.1f %.1f %s" [dict get {max setup min hold} $side] $slack $total($place,$side) $name]
  }
  puts $figures $line
}
progress "endpoints timed"

# SRAM PATHS
# In the two modes at speed: setup into each bank's input pins, and from its
# read data into the read register.
proc worst_path {args} {
  set slack {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
    set value [sta::format_time [$path slack] 3]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
set sram_pins {}
if {$mode ne "shift"} {
  dict for {index cell} $engines {
    set engine [get_full_name $cell]
    set registers [get_pins -quiet "[string map {[ \\[ ] \\]} $engine]/u_store.read_data*/D"]
    foreach bank {0 1} {
      set ram [sta::find_instance "$engine/u_store.u_bank$bank.u_ram"]
      if {$ram eq "NULL" || $registers eq ""} {
        fail "no SRAM or read register in bank $bank of engine $index"
      }
      set inputs [get_pins -of_objects $ram -filter "direction == input && name != clk"]
      set outputs [get_pins -of_objects $ram -filter "direction == output"]
      set input_slack [worst_path -to $inputs]
      set read_slack [worst_path -through $outputs -to $registers]
      if {$input_slack eq "" || $read_slack eq ""} {
        fail "engine $index bank $bank has an untimed SRAM path"
      }
      puts $figures [format "sram %s %s input %.1f read %.1f" $index $bank $input_slack $read_slack]
      lappend sram_pins $inputs $outputs
    }
  }
}
close $figures
progress "SRAM paths timed"

# REPORT
set report $::env(REPORT)
set out [open $report w]
puts $out "qrd flat, mode $mode, corner $corner\n\n[string trim $annotation]"
close $out
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
if {$sram_pins ne ""} {
  report_checks -through [concat {*}$sram_pins] -path_delay max -group_path_count 4 -sort_by_slack -digits 1 >> $report
}
progress "paths reported"

# VERDICT
foreach problem $problems {
  puts "flat timing: $problem"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts [format "flat timing: %s %s missed, setup %.1f ps, hold %.1f ps" $mode $corner $setup_wns $hold_wns]
  exit [expr {$problems eq "" ? 1 : 2}]
}
if {$problems ne ""} {
  exit 2
}
puts [format "flat timing: %s %s met, setup %.1f ps, hold %.1f ps" $mode $corner $setup_wns $hold_wns]
