# Resolution check of one hand-off SDC against the project's, on the same database and parasitics

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
source [file join [file dirname [info script]] common.tcl]
read_stage 10_final

set spef_file [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$build_dir/10_final.spef"}]
read_spef $spef_file

set handoff_dir $::env(HANDOFF_DIR)
set sdc_file [expr {[info exists ::env(HANDOFF_CHECK_SDC)] ? $::env(HANDOFF_CHECK_SDC) : "$handoff_dir/dmfb_${mode}_$corner.sdc"}]
read_sdc $sdc_file

# Project figures
set channel [open $handoff_dir/logs/sdc_${mode}_$corner.figures]
set expected {}
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    spread_ps { set spread [lindex $line 1] }
    port { dict set expected [lindex $line 1] [lrange $line 2 end] }
  }
}
close $channel

# Comparison
# Every data input must keep its slack to 0.01 ps, a tenth of the least digit that the SDC writes.
# An output may only lose the credit for the clock path that its launching register shares with the
# reference register, which is at most the reference's early-to-late spread. A clock port's slack
# can be that of a path to an output, so it is held to the outputs' bound.
set tolerance 0.01
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set failures 0
set input_gap 0.0
set output_loss 0.0
foreach port [get_ports *] {
  set name [get_full_name $port]
  lassign [dict get $expected $name] direction project_max project_min
  foreach side {max min} project [list $project_max $project_min] {
    set handoff [get_property $port slack_$side]
    if {$project eq "INF" || $handoff eq "INF"} {
      if {$project ne $handoff} {
        puts "FAIL  $name $side slack $handoff, project $project"
        incr failures
      }
      continue
    }
    set loss [expr {$project - $handoff}]
    if {$direction eq "input" && $name ni $clock_ports} {
      set input_gap [expr {max($input_gap, abs($loss))}]
      set bad [expr {abs($loss) > $tolerance}]
    } else {
      set output_loss [expr {max($output_loss, $loss)}]
      set bad [expr {$loss < -$tolerance || $loss > $spread + $tolerance}]
    }
    if {$bad} {
      puts [format "FAIL  %s %s slack %.3f, project %.3f" $name $side $handoff $project]
      incr failures
    }
  }
}

puts [format "resolution inputs within %.3f ps, outputs up to %.3f ps below the project's (spread %.3f ps)" \
  $input_gap $output_loss $spread]
if {$failures} {
  puts "resolution FAIL $failures port slacks differ"
  exit 1
}
puts "resolution ok"
