# Port buffers, design-rule and setup repair, detailed placement

source [file join [file dirname [info script]] common.tcl]
read_stage 4_stitch
load_timing
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup

detailed_placement

# Spare cells, legalized above with every other cell, stay where they are from here on. They are
# fixed ahead of the wire length pass, which would pull a spare flop tens of um along its chain.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
improve_placement
check_placement
global_connect

estimate_parasitics -placement
write_stage_report detail_place
save_stage 5_dplace
write_verilog $build_dir/5_dplace.v
