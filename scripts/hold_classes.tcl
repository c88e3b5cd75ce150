# Hold buffers of a routed stage by the endpoint class they serve
#   HOLD_STAGE (default 10_final), HOLD_SPEF (default the stage's own SPEF; without one, the global
#   routes), HOLD_OUT (table)

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/corners.tcl
set corners {SS FF}
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "10_final"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$build_dir/$stage.spef"}]
set out_file [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$report_dir/hold_classes.txt"}]

read_corner_stage $stage $corners
load_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_routing_layers -signal M2-M7 -clock M5-M7
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]

# Endpoint class of a pin name
proc endpoint_class {pin_name} {
  if {[string first / $pin_name] < 0} { return output_port }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set master_name [$master getName]
  if {[string match fakeram7_* $master_name]} { return sram_pin }
  if {$master_name eq "dac_frontend"} { return dac_pin }
  if {[string match */SI $pin_name]} { return scan_in }
  return register
}

proc path_ends {pin_name side corner} {
  return [find_timing_paths -through [get_pins $pin_name] -path_delay $side -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
}

# Buffers from hold repair
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

set out [open $out_file w]
puts $out [format "%-12s %-20s %-12s %9s %9s %s" buffer master class hold_ff setup_ss endpoint]
set counts {}
set setup_near 0
foreach inst $hold_buffers {
  set name [$inst getName]
  set input $name/A
  set class none
  set endpoint -
  set start -
  set hold_slack NaN
  set setup_slack NaN
  set hold_ends [path_ends $input min FF]
  if {[llength $hold_ends]} {
    set path_end [lindex $hold_ends 0]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    set hold_slack [get_property $path_end slack]
    set class [endpoint_class $endpoint]
    if {[string first / $start] < 0 && $class ne "output_port"} {
      set class input_port
    }
  }
  set setup_ends [path_ends $input max SS]
  if {[llength $setup_ends]} {
    set setup_slack [get_property [lindex $setup_ends 0] slack]
    if {$setup_slack < 150} { incr setup_near }
  }
  dict incr counts $class
  puts $out [format "%-12s %-20s %-12s %9.1f %9.1f %s <- %s" $name [[$inst getMaster] getName] $class \
    $hold_slack $setup_slack $endpoint $start]
}
close $out

puts "hold buffers: [llength $hold_buffers]"
dict for {class count} $counts {
  puts [format "  %-12s %5d" $class $count]
}
puts "on a path with setup slack under 150 ps at SS: $setup_near"
