# Detailed route on the signal layers, then the antenna check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS FF}
read_corner_stage 7_groute $corners
load_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Release 1.2's base places the spare gates' pin vias before the route (flow/spare_vias.tcl).
set spare_script [flow_setting FLOW_SPARES {}]
if {$spare_script ne ""} {
  source [file join $flow_dir spare_vias.tcl]
}

# Layers
# Wires stay on M2 to M7 and reach the cell pins on M1, so M8 and M9 keep only the supply.
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $report_dir/detail_route_drc.rpt -verbose 1

# The spare pins' vias are checked, and the stubs get theirs.
if {$spare_script ne ""} {
  spare_via_finish
}

# Antennas
# The technology LEF has no antenna rules, so the router's own cure has nothing to do and the
# check must come back empty.
set antenna_nets [check_antennas -report_file $report_dir/detail_route_antenna.rpt]

set drc_markers [count_drc_markers $report_dir/detail_route_check.rpt]

# The database is saved before extraction, which drops the router's patches.
save_stage 8_droute

# The extraction reaches the timer through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_droute.spef
read_spef $build_dir/8_droute.spef
write_corner_report detail_route $corners
set out [open $report_dir/detail_route.rpt a]
puts $out [format "%-15s %d" antenna_nets $antenna_nets]
puts $out [format "%-15s %d" drc_markers $drc_markers]
if {$spare_script ne ""} {
  puts $out [format "%-15s %d" spare_in_vias $spare_via_inputs]
  puts $out [format "%-15s %d" spare_stubs $spare_via_outputs]
}
close $out
