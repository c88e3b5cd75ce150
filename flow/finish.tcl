# Fill, final checks, and the final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS FF}
read_corner_stage 9_eco $corners
load_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Fill
# Every gap in the rows gets a filler, as the layout deck wants, in the threshold flavour of its
# neighbours so that the implant layers line up. Decap cells are left out, because their M1 can
# break spacing to wires that are already routed.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Final checks
set antenna_nets [check_antennas -report_file $report_dir/final_antenna.rpt]
set drc_markers [count_drc_markers $report_dir/final_drc.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 10_final
write_verilog $build_dir/10_final.v

# Extraction
# The platform gives M8 and M9 no resistance. They carry only the supply, but the timer and the
# drop analysis stop on a layer without it, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
read_spef $build_dir/10_final.spef

# Reports at SS and FF
write_corner_report final $corners
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
    > $report_dir/final_setup_${corner}_paths.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
    > $report_dir/final_hold_${corner}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew > $report_dir/final_skew.rpt

# The stage figures above count the fill as cells, so the fill is given on its own.
set fill_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill_cells
  }
}
set out [open $report_dir/final.rpt a]
puts $out [format "%-15s %d" fill_cells $fill_cells]
puts $out [format "%-15s %d" antenna_nets $antenna_nets]
puts $out [format "%-15s %d" drc_markers $drc_markers]
close $out
