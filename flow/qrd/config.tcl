# FLOORPLAN
set channel       12.0   ;# um between engines, and the gaps at the corner
set strip         35.0   ;# um of bus strip above the short arm
set engine_halo   1.0
set track_margin  0.128  ;# um, two M7 tracks
set notch_layers  {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set notch_clearance 0.1
set fence_west    0.35   ;# of the engine width, channel left to the repeaters
set fence_strip   0.6    ;# of the strip height, from its south edge
set fence_final   50.0   ;# um, square of the final gather stage in the inner corner

# PINS
set pin_spacing   2      ;# tracks
set pin_inset     0.1    ;# um between a detector pin and the notch edge
set clock_pin_drop 3.0   ;# um from the strip's north edge down to the clk pin

# POWER GRID
set mesh_width    1.8    ;# um, M8 and M9 straps
set mesh_spacing  1.2    ;# um
set mesh_pitch    6.0    ;# um, a VDD and a VSS strap
set stack_rows    3      ;# cut rows of a via stack from M5 to M8
set stack_every   4      ;# pairs of M5 straps per pair with stacks to M8

# BUMPS
# VDD and VSS alternate on a square grid of sites, so that every bump row
# over the column and the arm feeds both nets alike. Bumps of one net stand
# about 50 um apart along the diagonals.
set bump_layer    M9
set bump_site     35.0   ;# um between neighbouring sites
set bump_pad      16.0   ;# um

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4
set routing_adjustment 0.0
set max_repair_overflow 50   ;# gcell edges
set layer_adjustments  {M7 0.0}

# PLACEMENT
set place_density 0.60
# Wires between the engines and the corner run hundreds of microns, which
# the router takes up to M6 and M7. Their estimate averages M4 to M7 rather
# than the kit's figure for all signal layers.
set signal_wire_layers {M4 M5 M6 M7}
# The repeater chains over the engines run straight on M7 for up to 110 um,
# and sign-off reads these wires about 1.6 times as slow as an even spread
# of the same RC. A factor of 1.5 centres the global-route estimate on
# sign-off (runs/13-extraction.rst).
set estimate_resistance_factors {M7 1.5}
set signoff_extraction 1

# SCAN
set scan_chains      {clk 7 reg_clk 1}
set scan_chain_limit 900
set sync_stages      {stage1 stage2}   ;# register names in the synchronizer wrapper
set scan_band        10.0   ;# um, width of one pass of a chain

# REPAIR
set port_buffer   BUFx4_ASAP7_75t_R
set held_inputs   {scan_en scan_mode}
set max_fanout    32
set max_wire_length 230  ;# um, above the station spacing
set setup_margin  20     ;# ps
set slew_aim      288    ;# ps, 90% of the library's 320 ps at SS
set cap_margin    10     ;# percent under the library's limits
set repair_modes  {bist}
set spread_repeaters 1   ;# in lanes across the column
set lane_margin   1.0    ;# um

# STATIONS
set stations        1
set station_buffer  BUFx8_ASAP7_75t_L
set station_column_zones {gap ch01 ch12 ch23 ch34}
set station_broadcast_pins {anc_start anc_slot* anc_addr* anc_data* vec_data* vec_index* vec_weight*
  vec_tone* vec_symbol* vec_slot* vec_newest_valid vec_newest_slot*}
set station_engine_pins {anc_valid anc_ready vec_valid vec_ready}
set station_nodes   {u_gather.u_p34 {ch23 ch12 ch01 gap} u_gather.u_p12 {ch01 gap} u_gather.u_p5 {a5}}
set station_reach   60    ;# um, loads nearer the driver stay off the stations
set station_ready_fanout 16

# ECO
set eco_setup_margin 20  ;# ps
set eco_hold_margin  5   ;# ps
# The largest miss that the ECO repairs. A miss beyond it sends the layout
# back to the earlier stages, but the detailed router can lead a few nets
# round an engine while it clears the channels' last gcell overflow, which
# no earlier stage sees: the route of release 1.5's RTL led two nets of the
# core reset's tree from channel ch12 over engine 1 to channel ch01 and
# back (281 um and 267 um of wire for pins 81 um and 74 um apart), and one
# endpoint missed setup by 288.9 ps through them while every other one met
# it. Such wires are what the ECO's stronger drivers and stations mend.
set eco_reach        300 ;# ps
# Flat timing takes the port budgets from the mean clock arrival over every
# register, the engines' too, which lies up to 17 ps before the top's own
# mean at SS, so an input into a scan chain missed hold there by 4.6 ps
# while the top met it. The ECO repairs the hold of the clk inputs as if
# they came this much earlier. The reg_clk inputs and the resets keep
# their budgets.
set eco_input_hold_margin 20   ;# ps
set eco_input_hold_skip {rst_n reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in\[7\]}
# Register clock pins are held to 60 ps at TT at sign-off. TT read 0.86
# of SS on the routed top (run 19f), so 63 ps at SS keeps them near 54 ps,
# 90% of the limit.
set clock_slew_aim    63  ;# ps at SS
set clock_slew_buffer BUFx16f_ASAP7_75t_

# CLOCK TRUNK
set clock_trunk_buffer  BUFx12f_ASAP7_75t_L
set clock_branch_buffer BUFx8_ASAP7_75t_L
set clock_trunk_width   {M4:M5 0.024 M6:M7 0.032}
set clock_trunk_spacing {M4:M5 0.048 M6:M7 0.064}   ;# twice the plain spacing
set clock_trunk_layers  M6-M7
set clock_root_drop     4.0   ;# um from the strip's north edge down to the root
set arm_trunk_rise      6.0   ;# um from the arm's clock pins up to its trunk
set branch_offset       2.0   ;# um from an engine's clock pin into its channel

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 20   ;# um
set clock_buffer_distance  60   ;# um between buffers on the tree's long branches
set max_clock_skew    60   ;# ps between registers of clk, at each corner
set clock_delay_stages 1    ;# buffers at the root ahead of every sink but the engines
set clock_delay_cell  BUFx4_ASAP7_75t_L
set early_clock_masters {qrd_engine}
set block_clock_lead  0    ;# ps, aim of the engines ahead of the registers
set block_clock_late  12   ;# ps past the aim before the register chain grows, half a chain buffer
set block_clock_early 9    ;# ps before the aim, about half a delay buffer
set block_clock_step  30   ;# ps, first guess of a delay buffer at an engine pin
set block_clock_window 15  ;# ps from the registers' mean, on the routed layout
set pad_delay_slow    22   ;# ps, a delay buffer at an engine pin, routed, SS
set pad_delay_fast    12   ;# ps, the same at FF
set detached_clock_pins {}
set setup_modes   {func bist}
set hold_modes    {func bist shift}
set route_hold_modes {}   ;# hold waits for the routed ECO
set hold_margin   5      ;# ps
# Delay cells that hold repair alone may use (see repair_hold). In run 19
# the top's 3,264 hold buffers were all BUFx2 and BUFx4, 1,795 of them
# behind input ports.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# SPARES
# A region is {columns rows} of clusters, over an area that the spare
# script finds by query. gap and chAB are the column's channels.
set spare_prefix  spare
set spare_cells   {nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx12f_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R}
set spare_tie     {tie TIELOx1_ASAP7_75t_R}
set spare_regions {corner {5 3} strip {5 3} gap {5 1} ch01 {5 1} ch12 {5 1} ch23 {5 1} ch34 {5 1}}
set spare_halo    2.0    ;# um kept clear around the engines
