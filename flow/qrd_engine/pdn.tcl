source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 2_2_scan_swap

# SUPPLY NETS
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, a mesh on M5 and M6, and straps on M7
# that become the supply pins the top lands its M8 mesh on.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array on V6 puts cuts 34 nm apart, under the 45 nm that
# the kit's rule deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM GRID
# The SRAM supply runs on M4 across the macro. The core M5 stripes pass over
# it and take vias down to those pins.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
save_stage 3_pdn
