source $::env(FLOW_DIR)/scripts/common.tcl

set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints
set_stage_parasitics $stage

set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Registers whose data come from or go to a data port, where the budgets
# count. The walk passes combinational cells and stops at registers and
# macros. Clocks, resets and the test and BIST controls are left out.
proc is_register_master {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc walk {net direction depth} {
  if {$depth > 12 || [dict exists $::walked $direction,[$net getName]]} return
  dict set ::walked $direction,[$net getName] 1
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} continue
    if {[is_register_master $master]} {
      dict set ::port_registers [string map {\\ {}} [$inst getName]] 1
      continue
    }
    set next [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getIoType] eq $next && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        walk [$other getNet] $direction [expr {$depth + 1}]
      }
    }
  }
}

set port_registers {}
set walked {}
set quiet_ports [concat clk reg_clk rst_n reg_rst_n $held_inputs]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[lsearch -exact $quiet_ports [$bterm getName]] >= 0} continue
  walk $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] 0
}

set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_masters [[$inst getMaster] getName] 1
  }
}

say "$design $stage: clock latency in ps, midway between early and late arrival"
set failed 0
foreach corner [scene_names] {
  set registers {}
  set at_ports {}
  set macros {}
  set blocks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} continue
    set time [clock_latency $pin $corner]
    if {$time eq ""} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $block_masters $cell]} {
      lappend macros $name $cell $time [get_property $pin slew_max_rise]
    } else {
      lappend registers $time
      if {[dict exists $port_registers $name]} {
        lappend at_ports $time
      }
    }
  }
  if {![llength $registers]} {
    say "$corner: no register latency could be read"
    set failed 1
    continue
  }
  lassign [spread $registers] low mean high
  say [format "%-5s registers %5d  latency %6.1f to %6.1f, mean %6.1f  skew %5.1f" \
    $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
  if {[llength $at_ports]} {
    lassign [spread $at_ports] port_low - port_high
    say [format "%-5s port registers %4d  latency %6.1f to %6.1f  from the mean %+5.1f %+5.1f" \
      $corner [llength $at_ports] $port_low $port_high [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
  }
  foreach {name cell time slew} $macros {
    set inside [block_insertion $cell $corner $slew]
    if {$inside eq "" && [dict exists $detached_clock_pins $cell]} {
      say [format "%-5s %-40s pin %6.1f  from the mean %+5.1f" $corner $name $time [expr {$time - $mean}]]
    } elseif {$inside eq ""} {
      say "$corner: $name ($cell) has no clock tree delay in its view"
      set failed 1
    } else {
      set total [expr {$time + $inside}]
      say [format "%-5s %-40s pin %6.1f + inside %6.1f = %6.1f  from the mean %+5.1f" \
        $corner $name $time $inside $total [expr {$total - $mean}]]
      lappend blocks $total
    }
  }
  if {[llength $blocks]} {
    lassign [spread [concat $registers $blocks]] low - high
    say [format "%-5s registers and blocks' registers  %6.1f to %6.1f  skew %5.1f" $corner $low $high [expr {$high - $low}]]
  }
}
close $report
if {$failed} {
  fail "clock latency could not be read"
}
