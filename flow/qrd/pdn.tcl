source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 2_2_scan_swap

# SUPPLY NETS
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, straps on M5 down to them, and a mesh
# on M8 and M9 over the whole L that feeds both the straps and the engines.
# M9 carries the pins, where the bumps land.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the kit's cut spacing on V6 and above.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# Each engine brings its own grid up to M7 straps, its supply pins.
define_pdn_grid -name engine -macro -cells qrd_engine -halo [lrepeat 4 $engine_halo]
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

check_supplies
save_stage 3_pdn
