# FLOORPLAN
set utilization   0.52
set north_band    10.0   ;# um above the SRAMs for the port logic and pins
set macro_halo    2.0
set hold_band     3.0    ;# um beside the SRAM pins left for hold buffers
set hold_density  50     ;# percent, for the legalizer

# PINS
set pin_layers    {M5}

# ROUTING
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer  M4

# PLACEMENT
set place_density 0.64

# SCAN
set scan_chains      {clk 8}
set scan_chain_limit 900
set sync_stages      {stage1 stage2}   ;# register names in the synchronizer wrapper
set scan_band        5.0    ;# um, width of one pass of a chain

# REPAIR
set port_buffer   BUFx4_ASAP7_75t_R
set held_inputs   {scan_en scan_mode bist_en}
set max_fanout    32
set max_wire_length 0    ;# um, no bound
set setup_margin  10     ;# ps
set repair_modes  {bist}
