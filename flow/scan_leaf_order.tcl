# Scan order by clock leaf, once the clock tree is built
#
# Chains are stitched by location before the tree exists, so about 3,100 of their 7,500 links
# joined flops on different leaf buffers, and each such link whose capturing flop is clocked later
# needed hold buffers in shift mode (1,160 of them in one run, none on a link within one leaf).
# Here each chain keeps its flops, its start and its lockup latch, but visits its flops leaf by
# leaf: the leaves in a serpentine of their centres and each leaf's flops in a serpentine of their
# own. Links then cross leaves only where the chain passes from one leaf to the next.

source [file join [file dirname [info script]] serpentine.tcl]

proc scan_load_of {net} {
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $term
    }
  }
  return NULL
}

# A repeater is a buffer or an inverter on its A pin. Repair may rebuild a port's buffer as a pair
# of inverters, so the chain is followed through both; a pair keeps the chain's polarity, and the
# scan shift simulation of the routed netlist would show an odd count.
proc is_repeater {term} {
  set master [[[$term getInst] getMaster] getName]
  return [expr {([string match BUF* $master] || [string match INV* $master]) && [[$term getMTerm] getName] eq "A"}]
}

proc scan_output_of {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm Q]
  }
  return [$inst findITerm QN]
}

# Repeaters from a net to a port, in order, or nothing if repeaters alone don't lead there
proc port_path {net port} {
  set path {}
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $path
      }
    }
    set next NULL
    foreach term [$net getITerms] {
      set buffer [$term getInst]
      if {[is_repeater $term] && [port_reached [[$buffer findITerm Y] getNet] $port 8]} {
        set next $buffer
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    lappend path $next
    set net [[$next findITerm Y] getNet]
  }
  return {}
}

proc port_reached {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    set buffer [$term getInst]
    if {[is_repeater $term] && [port_reached [[$buffer findITerm Y] getNet] $port [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The scan input behind a net that has none of its own: behind one buffer, as repair leaves it, or
# else behind up to four repeaters with an even count of inverters, where repair rebuilt a link
# through a pair of inverters or through an inverter of the logic. Returns the load, or NULL, and
# the repeaters passed.
# A link from a flop of high fanout can sink deeper, into the buffer tree that repair built for its
# functional loads: in release 4.0 the core reset register's successor, a spare flop, sat behind
# five repeaters (run J1). FLOW_SCAN_LINK_DEPTH lets such a release search deeper.
proc scan_load_behind {net} {
  set depth_max [flow_setting FLOW_SCAN_LINK_DEPTH 4]
  set frontier [list [list $net {} 0]]
  for {set depth 0} {$depth < $depth_max} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item from passed inverted
      foreach term [$from getITerms] {
        if {![is_repeater $term]} { continue }
        set repeater [$term getInst]
        set odd [expr {$inverted ^ [string match INV* [[$repeater getMaster] getName]]}]
        set out [[$repeater findITerm Y] getNet]
        if {$out eq "NULL"} { continue }
        set found [scan_load_of $out]
        if {$found ne "NULL" && !$odd} {
          return [list $found [concat $passed [list $repeater]]]
        }
        lappend next [list $out [concat $passed [list $repeater]] $odd]
      }
    }
    set frontier $next
  }
  return [list NULL {}]
}

# Elements of a chain in order, from the net on its first scan input to the net into scan_out
proc trace_chain {block chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $port_net
  set load [scan_load_of $net]
  set inverters 0
  for {set depth 0} {$load eq "NULL" && $depth < 8} {incr depth} {
    foreach term [$net getITerms] {
      if {[is_repeater $term]} {
        incr inverters [string match INV* [[[$term getInst] getMaster] getName]]
        set net [[[$term getInst] findITerm Y] getNet]
        set load [scan_load_of $net]
        break
      }
    }
  }
  if {$load eq "NULL"} {
    error "scan_in\[$chain\] reaches no scan input"
  }
  if {$inverters % 2} {
    error "scan_in\[$chain\] reaches its first scan input through $inverters inverters"
  }
  set head $net
  set elements {}
  set link_buffers {}
  set deep_links {}
  while {$load ne "NULL"} {
    set inst [$load getInst]
    if {[llength $elements] > 10000} {
      error "chain $chain does not end"
    }
    lappend elements $inst
    set net [[scan_output_of $inst] getNet]
    set load [scan_load_of $net]

    # Where repair buffered a link, the link is joined again directly, and a buffer left with no
    # load is dropped. Deeper links keep their repeaters apart, to be dropped from the far end.
    if {$load eq "NULL"} {
      foreach term [$net getITerms] {
        set buffer [$term getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
          set buffered [scan_load_of [[$buffer findITerm Y] getNet]]
          if {$buffered ne "NULL"} {
            lappend link_buffers $buffer
            set load $buffered
            break
          }
        }
      }
    }
    if {$load eq "NULL"} {
      lassign [scan_load_behind $net] load passed
      if {$load ne "NULL"} {
        lappend deep_links $passed
      }
    }
  }

  # The chain leaves through buffers to scan_out. Where repair shared the first of them with
  # functional loads, the chain is joined at the first buffer that feeds the port alone.
  set path [port_path $net "scan_out\[$chain\]"]
  if {![llength $path]} {
    error "chain $chain stops after [llength $elements] flops, at [[lindex $elements end] getName], short of scan_out\[$chain\]"
  }
  set join [expr {[llength $path] - 1}]
  for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
    set next_net [[[lindex $path $index] findITerm Y] getNet]
    if {[llength [$next_net getITerms]] != 2} {
      break
    }
    set join $index
  }

  # The join must leave an even count of inverters ahead of the port, or the chain would come out
  # inverted. Where repair split a pair of inverters across a net of the logic, the chain joins
  # past the second one, which is dropped.
  set inverters 0
  foreach repeater [lrange $path $join end] {
    incr inverters [string match INV* [[$repeater getMaster] getName]]
  }
  set dropped {}
  while {$inverters % 2} {
    set repeater [lindex $path $join]
    if {[string match INV* [[$repeater getMaster] getName]]} {
      incr inverters -1
    }
    lappend dropped $repeater
    incr join
    if {$join >= [llength $path]} {
      error "chain $chain can't reach scan_out\[$chain\] through an even count of inverters"
    }
  }
  set out_buffer [lindex $path $join]
  return [list $head $elements $out_buffer $link_buffers $deep_links $dropped]
}

# Reset port behind a data net, through buffers
proc reset_port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n axi_rst_n} ? [$bterm getName] : ""}]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc inst_center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc link_length {first second} {
  lassign [inst_center $first] x0 y0
  lassign [inst_center $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc order_chains_by_leaf {block chain_count report_file} {
  set out [open $report_file w]
  puts $out [format "%5s %6s %7s %7s %9s %9s" chain flops leaves_before leaves_after wire_before wire_after]
  set totals {0 0}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $block $chain] head elements out_buffer link_buffers deep_links dropped

    # The part up to the lockup latch (another domain's flops) keeps its order.
    set fixed {}
    set free $elements
    for {set index 0} {$index < [llength $elements]} {incr index} {
      if {[string match DLL* [[[lindex $elements $index] getMaster] getName]]} {
        set fixed [lrange $elements 0 $index]
        set free [lrange $elements $index+1 end]
      }
    }

    # A reset synchronizer's first stage stays right before its second stage, as stitched, so
    # that its output feeds that stage alone.
    set atoms {}
    for {set index 0} {$index < [llength $free]} {incr index} {
      set inst [lindex $free $index]
      set members [list $inst]
      if {[reset_port_behind [[$inst findITerm D] getNet]] ne ""} {
        if {$index + 1 >= [llength $free]} {
          error "chain $chain ends on the synchronizer stage [$inst getName]"
        }
        lappend members [lindex $free [incr index]]
      }
      lappend atoms $members
    }

    set leaves [dict create]
    foreach members $atoms {
      set leaf [[[[lindex $members 0] findITerm CLK] getNet] getName]
      lassign [inst_center [lindex $members 0]] x y
      dict lappend leaves $leaf [list $x $y [llength $members] $members]
    }
    set groups {}
    dict for {leaf units} $leaves {
      set order [serpentine $units]
      set xs [lmap unit $units {lindex $unit 0}]
      set ys [lmap unit $units {lindex $unit 1}]
      lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $order] $order]
    }
    set ordered $fixed
    foreach group [serpentine $groups] {
      foreach unit [lindex $group 3] {
        lappend ordered {*}[lindex $unit 3]
      }
    }
    if {[llength $ordered] != [llength $elements]} {
      error "chain $chain: reordering lost flops"
    }

    # Restitching
    set wire_before 0.0
    set crossings_before 0
    for {set index 1} {$index < [llength $elements]} {incr index} {
      set wire_before [expr {$wire_before + [link_length [lindex $elements $index-1] [lindex $elements $index]]}]
    }
    set net $head
    set previous NULL
    set wire_after 0.0
    foreach inst $ordered {
      set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
      set input [$inst findITerm $pin]
      $input disconnect
      $input connect $net
      if {$previous ne "NULL"} {
        set wire_after [expr {$wire_after + [link_length $previous $inst]}]
      }
      set output [scan_output_of $inst]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_[$inst getId]]
        $output connect $net
      }
      set previous $inst
    }
    set buffer_input [$out_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    foreach buffer $link_buffers {
      set buffer_net [[$buffer findITerm Y] getNet]
      if {[llength [$buffer_net getITerms]] == 1 && ![llength [$buffer_net getBTerms]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
      }
    }
    foreach repeater [lreverse $dropped] {
      set repeater_net [[$repeater findITerm Y] getNet]
      if {[llength [$repeater_net getITerms]] == 1 && ![llength [$repeater_net getBTerms]]} {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $repeater_net
      }
    }
    foreach passed $deep_links {
      foreach repeater [lreverse $passed] {
        set repeater_net [[$repeater findITerm Y] getNet]
        if {[llength [$repeater_net getITerms]] != 1 || [llength [$repeater_net getBTerms]]} {
          break
        }
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $repeater_net
      }
    }

    # Leaf changes along the chain, before and after
    set counts {}
    foreach order [list $elements $ordered] {
      set changes 0
      for {set index 1} {$index < [llength $order]} {incr index} {
        if {[[[lindex $order $index-1] findITerm CLK] getNet] ne [[[lindex $order $index] findITerm CLK] getNet]} {
          incr changes
        }
      }
      lappend counts $changes
    }
    puts $out [format "%5d %6d %7d %7d %9.1f %9.1f" $chain [llength $elements] {*}$counts $wire_before $wire_after]
    set totals [list [expr {[lindex $totals 0] + [lindex $counts 0]}] [expr {[lindex $totals 1] + [lindex $counts 1]}]]
  }
  puts $out [format "leaf changes on the chains: %d before, %d after" {*}$totals]
  close $out
  return $totals
}
