source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 6_final

if {$::env(VIEW) eq "lef"} {
  # The top may route only M7 over the engine. The view closes every layer
  # that the engine uses over its whole outline, and M7 is opened again,
  # where the supply straps stand as pins and block only themselves.
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  set file [open $::env(OUT)]
  set text [read $file]
  close $file
  regsub -all {\n    LAYER M7 ;\n     RECT [^\n]*;} $text {} text

  # The closed layers cover the bounding box of all shapes, which the M1
  # and M2 rails carry 23 nm past the outline. On the pin layers that strip
  # would bury the pins on the edge, so from M3 up the layers are closed
  # over the outline only.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %g %g %g %g ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  foreach layer {M3 M4 M5 M6} {
    regsub -all "(\n    LAYER $layer ;\n     )RECT \[^\n\]*;" $text "\\1$outline" text
  }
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

  # The view carries the routed clock tree and the extracted wires, with
  # only this corner's libraries loaded. It is written in bist, where
  # bist_en is free at speed, so that bist_en keeps its setup and hold arcs
  # and the top times the enable's broadcast. The port register stops the
  # case value of func, so every other arc is the same in both modes.
  set ::SIGNOFF_MODE bist
  set ::clock_tree_built 1
  read_constraints $view_sdc
  read_spef $results/6_final.spef
  write_timing_model -library_name qrd_engine_$::env(CORNER) -cell_name $design $::env(OUT)
}
