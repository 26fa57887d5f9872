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
set routing_adjustment 0.25
set max_repair_overflow 50   ;# gcell edges
set layer_adjustments  {}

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
set setup_margin  20     ;# ps
set slew_aim      288    ;# ps, 90% of the library's 320 ps at SS
set cap_margin    10     ;# percent under the library's limits
set repair_modes  {bist}
set spread_repeaters 0

# ECO
set eco_setup_margin 20  ;# ps
set eco_hold_margin  5   ;# ps
set eco_reach        50  ;# ps, the largest miss that the ECO repairs

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 20   ;# um
set max_clock_skew    30   ;# ps between registers of clk, at each corner
set clock_delay_stages 0
set early_clock_masters {}
set detached_clock_pins {fakeram_256x128 clk}   ;# hung on the register tree after it is built
set setup_modes   {func bist}
set hold_modes    {func bist shift}
set route_hold_modes {func bist shift}
set hold_margin   10     ;# ps, flat timing reads 4 to 6 ps worse than the block alone

# SPARES
# A region is {columns rows} of clusters, over an area that the spare
# script finds by query; core is the standard-cell area off the SRAMs.
set spare_prefix  spare
set spare_cells   {nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx12f_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R}
set spare_tie     {tie TIELOx1_ASAP7_75t_R}
set spare_regions {core {6 6}}
set spare_halo    2.0    ;# um kept clear around the SRAMs
