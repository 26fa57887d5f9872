source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/$design/pins.tcl

load_stage 3_pdn
read_constraints
set_parasitic_model
set_layers
set_dont_use $::env(DONT_USE)

# A first pass without the pins lets them follow the logic they serve.
global_placement -skip_io -density $place_density
place_design_pins
global_placement -timing_driven -routability_driven -density $place_density

# Fences only steer global placement. Repair buffers on a fenced driver
# would join its fence and be dragged back into it by legalization, far from
# the wire they serve, so the fences go once the cells stand.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

check_macros
save_stage 4_1_global_place
