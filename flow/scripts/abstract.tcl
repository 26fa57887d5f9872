source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 4_place

if {$::env(VIEW) eq "lef"} {
  # The top may route only M7 over the engine. The view closes every layer
  # that the engine uses over its whole outline, and M7 is opened again,
  # where the supply straps stand as pins and block only themselves.
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  set file [open $::env(OUT)]
  set text [read $file]
  close $file
  regsub -all {\n    LAYER M7 ;\n     RECT [^\n]*;} $text {} text
  set file [open $::env(OUT) w]
  puts -nonewline $file $text
  close $file
} else {
  # Driving cells would count into every arc of the view.
  set sdc [open $::env(SDC)]
  set text [read $sdc]
  close $sdc
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set view_sdc [file rootname $::env(OUT)].sdc
  set sdc [open $view_sdc w]
  puts -nonewline $sdc $text
  close $sdc

  read_constraints $view_sdc
  set_parasitic_model
  estimate_parasitics -placement
  write_timing_model -library_name qrd_engine_$::env(CORNER) -cell_name $design $::env(OUT)
}
