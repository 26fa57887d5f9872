source $::env(FLOW_DIR)/scripts/common.tcl

load_stage 2_1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold. Both give D
# at QN in this library, so the function is unchanged. SE goes to scan_en
# now, and SI is wired when the chains are stitched after placement. A flop
# keeps its place in a fence group.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${flop_name}_scan]
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}

# Any other register would be left out of the chains.
if {[llength $kept]} {
  fail "registers without a scan twin: [join [lrange $kept 0 9] {, }]"
}
puts "scan flops: $swapped swapped"

save_stage 2_2_scan_swap
