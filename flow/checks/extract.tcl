# Parasitics and netlist of one routed level, from its DEF, as the sign-off
# command extracts them: the kit's rules, and the via resistances of the
# kit's setRC.tcl, which its technology LEF lacks.
proc fail {message} {
  puts stderr "extract: $message"
  exit 1
}

set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
foreach path [concat $lefs $::env(DEF) $::env(RULES) $::env(SET_RC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)

set file [open $::env(SET_RC)]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
close $file
if {[llength $vias] == 0} {
  fail "no via resistance in $::env(SET_RC)"
}
foreach {line via kilohms} $vias {
  set layer [[ord::get_db_tech] findLayer $via]
  if {$layer eq "NULL"} {
    fail "no layer $via"
  }
  $layer setResistance [expr {1000 * $kilohms}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)

# Fillers and taps have no timing view, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG)
