# Scan stitching by location, after the first global placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] serpentine.tcl]
read_stage 4_gplace
load_timing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set reset_ports {rst_n axi_rst_n}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "no DLLx1_ASAP7_75t_R for the lockup latches"
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock pin net [$net getName] leads to no clock port"
}

# Port behind a data net, through buffers
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Flop fed by a net, through buffers and inverters
proc flop_after {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      set found [concat $found [flop_after [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# Scan flops and their clock domains
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  error "only $flop_total scan flops for $chain_count chains"
}
set domain_size [dict create]
dict for {inst clock} $domain {
  dict incr domain_size $clock
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]

# Synchronizer pairs
# A reset synchronizer's first stage goes on the chain right before its own second stage. Its scan
# output then feeds only that stage, and no chain can end on it.
set second_of [dict create]
foreach inst $flops {
  set port [port_behind [[$inst findITerm D] getNet]]
  if {$port ni $reset_ports} {
    continue
  }
  set seconds [flop_after [[$inst findITerm QN] getNet]]
  if {[llength $seconds] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $seconds] flops, not one"
  }
  dict set second_of $inst [lindex $seconds 0]
}
set paired [dict values $second_of]

# Units: x, y, flop count and flops in chain order
set atoms {}
foreach inst $flops {
  if {$inst in $paired} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lappend atoms [concat [center $inst] [llength $members] [list $members]]
}

proc flatten {units} {
  set order {}
  foreach unit $units {
    lappend order {*}[lindex $unit 3]
  }
  return $order
}

# Every other domain is kept whole, as one unit at its centre, so that it sits on one chain and
# crosses into the main domain once.
set units {}
set minor {}
foreach atom $atoms {
  set clock [dict get $domain [lindex [lindex $atom 3] 0]]
  if {$clock eq $main_domain} {
    lappend units $atom
  } else {
    dict lappend minor $clock $atom
  }
}
set base [expr {$flop_total / $chain_count}]
set longer [expr {$flop_total % $chain_count}]
dict for {clock members} $minor {
  set order [flatten [serpentine $members]]
  if {[llength $order] > $base} {
    error "domain $clock has [llength $order] scan flops, more than one chain of $base"
  }
  set xs [lmap atom $members {lindex $atom 0}]
  set ys [lmap atom $members {lindex $atom 1}]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend units [list $mean_x $mean_y [llength $order] $order $clock]
}

# Regions
# The units are cut in two across the longer side of their spread, again and again, so that each
# chain gets a compact region with its exact length. The first chains take the flops left over.
proc split_units {units lengths} {
  if {[llength $lengths] == 1} {
    return [list $units]
  }
  set half [expr {[llength $lengths] / 2}]
  set wanted [tcl::mathop::+ {*}[lrange $lengths 0 $half-1]]
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set first {}
  set second {}
  set taken 0
  foreach unit [lsort -real -index $axis $units] {
    if {$taken + [lindex $unit 2] <= $wanted} {
      lappend first $unit
      incr taken [lindex $unit 2]
    } else {
      lappend second $unit
    }
  }
  if {$taken != $wanted} {
    error "can't cut a region of $wanted scan flops"
  }
  return [concat [split_units $first [lrange $lengths 0 $half-1]] [split_units $second [lrange $lengths $half end]]]
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base + ($chain < $longer)}]
}
set regions [split_units $units $lengths]

# Chain order: another domain's flops first, then the region's own
set chains {}
foreach region $regions {
  set own {}
  set order {}
  foreach unit $region {
    if {[llength $unit] > 4} {
      lappend order {*}[lindex $unit 3]
    } else {
      lappend own $unit
    }
  }
  lappend chains [concat $order [flatten [serpentine $own]]]
}

# Stitching
# SI leaves its own D for the scan output of the flop before it. Where the chain passes into another
# domain, a latch that is open while the launching clock is low holds the bit for half a cycle, so
# that skew between the two trees can't cause a hold miss.
set lockups 0
set chain_lines {}
set order_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    error "no scan_in\[$chain\] net"
  }
  set previous NULL
  set wire 0.0
  set crossings {}
  foreach inst [lindex $chains $chain] {
    if {$previous ne "NULL" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      lappend crossings "[dict get $domain $previous] to [dict get $domain $inst]"
      lappend order_lines "$chain lockup [$latch getName] [dict get $domain $previous]"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$inst getId]]
      $output connect $net
    }
    if {$previous ne "NULL"} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lappend order_lines "$chain flop [$inst getName] [dict get $domain $inst]"
    set previous $inst
  }

  # scan_out takes the last flop through its buffer, which the tie cell fed until now.
  set out_net [$block findNet "scan_out\[$chain\]"]
  set out_driver [driver_of $out_net]
  if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no buffer"
  }
  set buffer_input [[$out_driver getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[driver_of $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set members [lindex $chains $chain]
  lappend chain_lines [format "%5d %6d %8.1f %6.2f  %-40s %-40s %s" $chain [llength $members] $wire \
    [expr {$wire / ([llength $members] - 1)}] [[lindex $members 0] getName] [[lindex $members end] getName] \
    [expr {[llength $crossings] ? [join $crossings ", "] : "-"}]]
}

# scan_en tree
# The tree that global placement leaves has weak leaves, because the case analysis hides the net's
# slews from repair. It is taken out and built again by location, with at most 16 enable pins on a
# leaf and 8 buffers under each upper one.
set enable_net [$block findNet scan_en]
set tree_cells {}
set enable_sinks {}
set level [list $enable_net 0]
while {[llength $level]} {
  set next {}
  foreach {net inverted} $level {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        lappend tree_cells $inst
        lappend next [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
      } elseif {$pin eq "SE" && !$inverted} {
        lappend enable_sinks $term
      } elseif {[$term isInputSignal]} {
        error "scan_en tree reaches [$inst getName]/$pin[expr {$inverted ? " inverted" : ""}]"
      }
    }
  }
  set level $next
}
foreach term $enable_sinks {
  $term disconnect
}
foreach inst $tree_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# A sink farther than the span from its driver is reached through repeaters on the way.
set repeater_span 50.0
set repeaters 0
proc connect_through {source net term} {
  global block db dbu repeater_span repeaters
  lassign $source x0 y0
  lassign [center [$term getInst]] x1 y1
  set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $repeater_span)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set repeater [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] scan_enable_repeater_$repeaters]
    set fraction [expr {double($step) / ($steps + 1)}]
    $repeater setLocation [expr {round(($x0 + ($x1 - $x0) * $fraction) * $dbu)}] \
      [expr {round(($y0 + ($y1 - $y0) * $fraction) * $dbu)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block scan_enable_repeater_${repeaters}_out]
    [$repeater findITerm Y] connect $net
    incr repeaters
  }
  $term connect $net
}

proc buffer_level {sinks fanout master prefix} {
  global block dbu
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set lengths {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend lengths [expr {[llength $sinks] / $groups + ($group < [llength $sinks] % $groups)}]
  }
  set units {}
  foreach term $sinks {
    lappend units [concat [center [$term getInst]] 1 [list [list $term]]]
  }
  set inputs {}
  set index 0
  foreach region [split_units $units $lengths] {
    set xs [lmap unit $region {lindex $unit 0}]
    set ys [lmap unit $region {lindex $unit 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_${index}_out]
    [$buffer findITerm Y] connect $net
    foreach unit $region {
      connect_through [list $x $y] $net [lindex $unit 3 0]
    }
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set sinks [buffer_level $enable_sinks 16 [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_leaf]
set depth 1
while {[llength $sinks] > 1} {
  incr depth
  set sinks [buffer_level $sinks 8 [$db findMaster BUFx8_ASAP7_75t_R] scan_enable_branch$depth]
}
set port_box [[lindex [$enable_net getBTerms] 0] getBBox]
connect_through [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]] \
  $enable_net [lindex $sinks 0]

# Repair can't time the held net, and its buffer removal would thin the tree out again, so the
# tree is kept out of later repairs.
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
global_connect

# Slews of the tree, timed with the case analysis lifted
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set enable_slew 0.0
foreach pin [get_pins -hierarchical */SE] {
  set enable_slew [expr {max($enable_slew, [get_property $pin slew_max])}]
}
set enable_fanout 0
set enable_buffers 0
set enable_depth 0
set level [list $enable_net]
while {[llength $level]} {
  incr enable_depth
  set next {}
  foreach net $level {
    set loads [expr {[llength [$net getITerms]] - ([driver_of $net] ne "NULL")}]
    set enable_fanout [expr {max($enable_fanout, $loads)}]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
        lappend next [[$inst findITerm Y] getNet]
        incr enable_buffers
      }
    }
  }
  set level $next
}
set_case_analysis 0 [get_ports scan_en]

# Report
set out [open $report_dir/scan_chains.rpt w]
puts $out [format "%5s %6s %8s %6s  %-40s %-40s %s" chain flops wire_um link first last crossings]
foreach line $chain_lines {
  puts $out $line
}
puts $out ""
puts $out [format "scan flops         %6d in %d chains of %d to %d" $flop_total $chain_count $base \
  [expr {$base + ($longer > 0)}]]
dict for {clock count} $domain_size {
  puts $out [format "domain %-11s %6d" $clock $count]
}
puts $out [format "lockup latches     %6d" $lockups]
dict for {first second} $second_of {
  puts $out "synchronizer       [$first getName] -> [$second getName]"
}
puts $out [format "scan_en tree       %6d buffers, %d of them repeaters, %d levels, fan-out at most %d" \
  $enable_buffers $repeaters $enable_depth $enable_fanout]
puts $out [format "scan_en slew       %6.1f ps at most, at %d SE pins" $enable_slew [llength $enable_sinks]]
close $out
set out [open $report_dir/scan_order.txt w]
puts $out [join $order_lines "\n"]
close $out

estimate_parasitics -placement
write_stage_report scan_stitch
save_stage 4_stitch
