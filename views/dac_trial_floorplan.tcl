# DAC face trial: the macro and 1,024 code flops, floorplan only
# Run with FLOW_BUILD=build/dac-trial; flow/pdn.tcl and views/dac_trial_route.tcl follow.

source [file join [file dirname [info script]] .. flow common.tcl]

# A shift chain of flops, each driving one code pin and the next flop
set trial_netlist $build_dir/dac_trial.v
set out [open $trial_netlist w]
puts $out "module dac_trial (input clk, input din, output dout);"
puts $out "  wire \[1024:0\] chain;"
puts $out "  assign chain\[0\] = din;"
puts $out "  assign dout = chain\[1024\];"
for {set bit 0} {$bit < 1024} {incr bit} {
  puts $out "  DFFHQNx1_ASAP7_75t_R code_reg_$bit (.CLK(clk), .D(chain\[$bit\]), .QN(chain\[[expr {$bit + 1}]\]));"
}
puts $out "  dac_frontend u_dac (.clk(clk), .code(chain\[1024:1\]));"
puts $out "endmodule"
close $out

read_physical_views
read_timing_views
read_verilog $trial_netlist
link_design dac_trial
create_clock -name clk -period 1000 [get_ports clk]

# Die, um: the macro on the east edge, about 30 um of rows west of its halo
set die_width 64.8
set die_height 110.16
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macro on the M4 and M5 track grid, centred on the east edge
set grid 0.048
set dac [[ord::get_db_block] findInst u_dac]
set dac_x [expr {$die_width - 30.0}]
set dac_y [expr {round(($die_height - 100.0) / 2 / $grid) * $grid}]
place_macro -macro_name u_dac -location [list $dac_x $dac_y] -orientation R0 -exact
$dac setPlacementStatus FIRM

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($dac_halo * $dbu)}]
odb::dbBox_create $dac $halo $halo $halo $halo

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $dac_halo -halo_width_y $dac_halo

place_pins -hor_layers M4 -ver_layers M5

save_stage 1_floorplan
