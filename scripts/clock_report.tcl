# Clock tree figures at SS, TT and FF, held to the clocking plan of doc/physical.rst

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]
source [file join $script_dir .. flow corners.tcl]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "10_final"}]
set corners {SS TT FF}
set insertion_limit 350.0
set skew_limit 80.0

read_corner_stage $stage $corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
  set parasitics "extracted ($stage.spef)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The DAC's internal latency is its clock-tree-path arc, read from each corner's Liberty.
proc dac_latency {corner} {
  global project_dir
  set file [open $project_dir/views/dac_frontend_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;.*?values \("([-0-9.]+)"\)} $text -> latency]} {
    error "no max_clock_tree_path arc in dac_frontend_$corner.lib"
  }
  return $latency
}

# Mid arrival, between early and late, of the rising edge at a clock pin, ps
proc rising_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Register clock pins of a clock, macros left out
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

set out [open $report_dir/clock_report.rpt w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}

proc judge {ok} {
  global misses
  if {!$ok} { incr misses }
  return [expr {$ok ? "pass" : "MISS"}]
}

set misses 0
say "clock report on $stage, parasitics $parasitics"
say "arrivals are the mean of early and late, with the SDC's derates"
foreach corner $corners {
  say ""
  say "corner $corner"
  set window {}
  foreach clock {clk axi_clk} {
    set times {}
    set first {}
    set last {}
    foreach pin [register_pins $clock] {
      set time [rising_arrival $pin $clock $corner]
      if {$time ne ""} {
        if {![llength $times] || $time < $first_time} {
          set first_time $time
          set first [get_full_name [get_cells -of_objects $pin]]
        }
        if {![llength $times] || $time > $last_time} {
          set last_time $time
          set last [get_full_name [get_cells -of_objects $pin]]
        }
        lappend times $time
      }
    }
    if {![llength $times]} {
      say [format "  %-8s no register arrival found                         MISS" $clock]
      incr misses
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    say [format "  %-8s registers %5d  earliest %6.1f  mean %6.1f  latest %6.1f ps" \
      $clock [llength $times] $earliest $mean $latest]
    say [format "  %-8s insertion %6.1f ps  (at most %.0f)                  %s" \
      $clock $latest $insertion_limit [judge [expr {$latest <= $insertion_limit}]]]
    say [format "  %-8s skew      %6.1f ps  (at most %.0f)                   %s" \
      $clock $skew $skew_limit [judge [expr {$skew <= $skew_limit}]]]
    if {$clock eq "clk"} {
      set window [list $earliest $latest]

      # Ends of the clk window by register. At the corners that CLOCK_SPARE_ENDS names, a spare flop
      # at either end is a miss, because the spare rule must then change.
      foreach {end name} [list earliest $first latest $last] {
        set spare [string match spare_* $name]
        if {[info exists ::env(CLOCK_SPARE_ENDS)] && $corner in $::env(CLOCK_SPARE_ENDS)} {
          say [format "  %-8s %-8s %-58s %s" $clock $end $name [judge [expr {!$spare}]]]
        } else {
          say [format "  %-8s %-8s %s%s" $clock $end $name [expr {$spare ? " (spare)" : ""}]]
        }
      }
    }
  }

  set arrival [rising_arrival [get_pins u_dac/clk] clk $corner]
  set latency [dac_latency $corner]
  if {$arrival eq "" || ![llength $window]} {
    say "  dac      no arrival at u_dac/clk                                 MISS"
    incr misses
    continue
  }
  set capture [expr {$arrival + $latency}]
  lassign $window earliest latest
  say [format "  dac      pin %6.1f + latency %4.1f = capture %6.1f ps in \[%.1f, %.1f\]  %s" \
    $arrival $latency $capture $earliest $latest \
    [judge [expr {$capture >= $earliest && $capture <= $latest}]]]
}

say ""
say [expr {$misses ? "clock report: $misses MISS" : "clock report: all pass"}]
close $out
if {$misses} {
  exit 1
}
