# dmfb synthesis in gatesyn
#   gatesyn tools/synth.tcl -out DIR -lib LIBERTY.. [-threads N] [-param NAME=VALUE].. [-modules] [-sdc FILE] RTL..

set out_dir build/synth
set threads 8
set params {}
set by_module 0
set sdc_file constraints/func.sdc
set libraries {}
set rtl_files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -out     { set out_dir [lindex $argv [incr index]] }
    -threads { set threads [lindex $argv [incr index]] }
    -param   { lappend params [lindex $argv [incr index]] }
    -lib     { lappend libraries [lindex $argv [incr index]] }
    -sdc     { set sdc_file [lindex $argv [incr index]] }
    -modules { set by_module 1 }
    default  { lappend rtl_files $word }
  }
}
if {![llength $rtl_files] || ![llength $libraries]} { error "give the Liberty files and the RTL" }
file mkdir $out_dir
set_thread_count $threads

# Libraries
# The order is the caller's: the first file sets the units.
foreach library $libraries { read_liberty $library }

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous reset, so the flops
# are mapped to DFFHQN and DFFLQN for the later swap to SDFH and SDFL. Scan flops and clock gates
# come only from the scan step and the RTL. The x1p and xp cells stay out, as in the kit's platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Registers
# Every register of the RTL stays under its own name and holds its own polarity, so that the
# equivalence check and the sign-off RTL comparison can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

# Design
if {$by_module} { set_keep_hierarchy -all }
set read_options {}
foreach param $params { lappend read_options -parameter $param }
read_rtl -top dmfb {*}$read_options {*}$rtl_files
link_design

# Clock gates
# A clock gate whose enable is constant would be dropped, so every gate of the RTL is held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir /opt/signoff $sdc_file

# Build
if {$by_module} {
  synthesize
  report_cell_usage > $out_dir/cells_by_module.txt
  report_results > $out_dir/results.txt
  exit 0
}
synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_check_types -violators > $out_dir/design_rules.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# Cell counts
set total 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match {DFF*} $kind]} { incr flops }
  if {[string match {*_ASAP7_75t_SL} $kind]} { incr slvt }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "cells %d" $total]
puts $summary [format "flops %d" $flops]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary

write_netlist $out_dir/dmfb.v
