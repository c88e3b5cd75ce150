# ECO on the routed database: the last violations, with every placed cell kept where it is

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS FF}
read_corner_stage 8_droute $corners
load_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

proc extract_for_timing {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Hold target
# Hold repair aims at 10 ps on estimated wires, and extraction leaves the worst ends at about
# 7.6 ps. Sign-off's own extraction reads about 8% less capacitance, which took the worst input
# path to 2.7 ps at FF (run S6), while flat timing at the chip can read hold 4 to 6 ps worse than
# the block alone. The ECO therefore pads every end under 9 ps at either corner.
set hold_target 9

proc violations {} {
  global corners hold_target
  set found {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set target [expr {$side eq "min" ? $hold_target * 1e-12 : 0}]
      if {[sta::worst_slack_scene $scene $side] < $target} {
        lappend found ${side}_$corner
      }
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  if {[regexp {max (slew|capacitance|fanout)} $text]} {
    lappend found electrical
  }
  return $found
}

extract_for_timing 9_eco_before
set before [violations]
set markers_before [count_drc_markers $report_dir/eco_check.rpt]

# Metal-only pass
# Router markers are mended by routing again around them, with no change to any cell.
set rerouted 0
if {$markers_before > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/eco_drc.rpt
  incr rerouted $markers_before
}

# Timing pass
# For a miss, or a hold under the target, that metal alone can't mend. Every placed cell is locked, so only new buffers
# and resized cells take free sites, and only their nets are routed again.
set changed_insts {}
if {[llength $before]} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_design -match_cell_footprint
  repair_timing -setup -skip_pin_swap -match_cell_footprint
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_target -match_cell_footprint
  set_dont_use $delay_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed_insts $inst
    }
  }
  detailed_placement

  set touched {}
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/eco_drc.rpt
  incr rerouted [dict size $touched]

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}

save_stage 9_eco

extract_for_timing 9_eco
set after [violations]
write_corner_report eco $corners
set out [open $report_dir/eco.rpt a]
puts $out [format "%-15s %s" before [expr {[llength $before] ? [join $before ,] : "none"}]]
puts $out [format "%-15s %s" after [expr {[llength $after] ? [join $after ,] : "none"}]]
puts $out [format "%-15s %d" cells_changed [llength $changed_insts]]
puts $out [format "%-15s %d" markers_before $markers_before]
puts $out [format "%-15s %d" markers_after [count_drc_markers $report_dir/eco_check.rpt]]
puts $out [format "%-15s %d" nets_rerouted $rerouted]
close $out
