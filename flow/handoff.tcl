# Hand-off views of the routed block: LEF abstract, the timing view of one corner, and the
# netlist, parasitics and constraints as the chip reads them
#
# One corner a session, so that the fast view keeps the fast corner's delays. The SDC is read
# without the port drivers (SDC_NO_DRIVERS), so the views hold only the block's own delays.

set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] common.tcl]
read_stage 10_final

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/10_final.spef

write_timing_model -library_name dmfb_$corner $handoff_dir/dmfb_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/dmfb.lef
  write_verilog $handoff_dir/dmfb.v
  write_sdc $handoff_dir/dmfb_func.sdc
}
