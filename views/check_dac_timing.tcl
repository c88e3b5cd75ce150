# Check that STA captures code at the clk pin arrival plus the internal latency, at one corner.
# Run from the project root: CORNER=SS sta -no_init -exit views/check_dac_timing.tcl

# figures from the generator, ps
set setup 30.0
set hold 20.0
set latency {SS 80.0 TT 56.9 FF 42.2}
set period 1000.0
set failures 0

set corner $::env(CORNER)
if {![dict exists $latency $corner]} {
  puts "unknown corner $corner"
  exit 1
}
set internal [dict get $latency $corner]

proc expect {name value expected} {
  global failures
  set ok [expr {abs($value - $expected) < 0.05}]
  puts [format "%-18s %8.1f ps, expected %8.1f ps  %s" $name $value $expected [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} { incr failures }
}

# one launch flop into code[0]
set work build/views
file mkdir $work
set netlist [open $work/dac_timing.v w]
puts $netlist {module dac_timing (input clk, input d);
  wire q;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(q));
  dac_frontend u_dac (.clk(clk), .code({1023'b0, q}));
endmodule}
close $netlist

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty views/dac_frontend_${corner}.lib
read_verilog $work/dac_timing.v
link_design dac_timing
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]

# setup: required = period + pin arrival (0 here) + latency - setup
set path [lindex [find_timing_paths -to u_dac/code[0] -path_delay max] 0]
set arrival [get_property [lindex [get_property $path points] end] arrival]
expect "$corner setup slack" [get_property $path slack] [expr {$period + $internal - $setup - $arrival}]

# hold: required = pin arrival + latency + hold
set path [lindex [find_timing_paths -to u_dac/code[0] -path_delay min] 0]
set arrival [get_property [lindex [get_property $path points] end] arrival]
expect "$corner hold slack" [get_property $path slack] [expr {$arrival - $internal - $hold}]

if {$failures} {
  puts "dac_frontend $corner: $failures FAILED"
  exit 1
}
puts "dac_frontend $corner: capture at pin arrival plus $internal ps"
