# The engine talks to the top on its north edge only. Anchor words and the
# BIST commands enter on the west, where the write data fans out to both
# banks, vectors enter west of the clock, and the result leaves east of it.
# The west stretch is shared in proportion to the pin counts.
proc place_design_pins {} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set middle [expr {$width / 2}]

  set anchor [port_names {anc_* bist_en bist_valid bist_write bist_addr* bist_pattern* bist_clear}]
  set vector [port_names {vec_* rst_n scan_en scan_mode scan_in*}]
  set result [port_names {res_* bist_fail* scan_out*}]
  set split [expr {2 + ($middle - 3.5) * [llength $anchor] / ([llength $anchor] + [llength $vector])}]

  set_io_pin_constraint -pin_names {clk} -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
  set_io_pin_constraint -pin_names $anchor -region top:2-$split
  set_io_pin_constraint -pin_names $vector -region top:$split-[expr {$middle - 1.5}]
  set_io_pin_constraint -pin_names $result -region top:[expr {$middle + 1.5}]-[expr {$width - 2}]

  place_pins -hor_layers M4 -ver_layers $::pin_layers \
    -exclude left:* -exclude right:* -exclude bottom:*
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
