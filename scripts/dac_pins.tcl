# Worst setup and hold slack at the DAC front-end's code pins at SS, TT and FF, ps

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]
source [file join $script_dir .. flow corners.tcl]

set corners {SS TT FF}
read_corner_stage 10_final $corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/10_final.spef

set pins [get_pins u_dac/code*]
if {![llength $pins]} {
  error "no code pins on u_dac"
}
set out [open $report_dir/dac_pins.rpt w]
puts $out [format "%-8s %12s %12s" corner setup_ps hold_ps]
foreach corner $corners {
  set slacks {}
  foreach side {max min} {
    set path [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $path]} {
      error "no $side path to the DAC code pins at $corner"
    }
    lappend slacks [get_property [lindex $path 0] slack]
  }
  puts $out [format "%-8s %12.1f %12.1f" $corner {*}$slacks]
}
close $out
