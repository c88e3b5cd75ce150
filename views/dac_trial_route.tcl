# DAC face trial: place the code flops and route every code pin on M2 to M7

source [file join [file dirname [info script]] .. flow common.tcl]
read_stage 2_pdn
create_clock -name clk -period 1000 [get_ports clk]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -density 0.6
detailed_placement
check_placement

global_route -congestion_report_file $report_dir/trial_congestion.rpt
detailed_route -output_drc $report_dir/trial_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Every code pin must carry a wire of its net.
set block [ord::get_db_block]
set dac [$block findInst u_dac]
set unreached 0
set reached 0
foreach term [$dac getITerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] eq "NULL"} {
    incr unreached
    puts "unreached [[$term getMTerm] getName]"
  } else {
    incr reached
  }
}
set wiring_faults [check_wiring]
drt::check_drc -output_file $report_dir/trial_check_drc.rpt -marker_name trial
set markers [llength [[$block findMarkerCategory trial] getAllMarkers]]

set out [open $report_dir/trial_summary.txt w]
puts $out "pins_reached $reached"
puts $out "pins_unreached $unreached"
puts $out "wiring_faults $wiring_faults"
puts $out "drc_markers $markers"
close $out
puts "DAC face trial: $reached pins reached, $unreached unreached, $wiring_faults wiring faults, $markers DRC markers"
report_wire_length -summary

save_stage 3_routed
if {$unreached || $wiring_faults || $markers} {
  exit 1
}
