# Congestion, cell density, matcher spread and slack of one layout stage of the compact floorplan

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]
foreach name {JUDGE_STAGE JUDGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set stage $::env(JUDGE_STAGE)
set out_dir [file normalize $::env(JUDGE_OUT)]
file mkdir $out_dir
set started [clock milliseconds]

# Router settings of the global route stage
proc set_route_layers {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
set route_layers {M2 M3 M4 M5 M6 M7}

# The two-pin signal net with the shortest span, routed alone for the empty grid
proc short_net {} {
  set best {}
  set best_span {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$best eq {} || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq {}} {
    error "no two-pin signal net to route alone"
  }
  return [$best getName]
}

# Capacity and usage of every GCell and routing layer, as the router left them in the database
proc write_gcells {file_name} {
  global route_layers
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "the database has no GCell grid after global routing"
  }
  set tech [ord::get_db_tech]
  set layers {}
  foreach name $route_layers {
    lappend layers [$tech findLayer $name]
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set out [open $file_name w]
  puts $out "x $xs"
  puts $out "y $ys"
  foreach layer $layers {
    puts $out "layer [$layer getName] [$layer getDirection]"
  }
  for {set j 0} {$j < [llength $ys]} {incr j} {
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set line "$i $j"
      foreach layer $layers {
        append line " [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]"
      }
      puts $out $line
    }
  }
  close $out
}

# Empty grid
# The usage that the router stores counts the tracks that macros, the grid and the layer
# adjustment take, besides the nets' own. A second session reads the stage's DEF, which holds no
# routes, and routes one short net alone, so that its grid gives what the nets did not take.
if {[info exists ::env(JUDGE_EMPTY_GRID)]} {
  read_physical_views
  read_def $build_dir/$stage.def
  set_route_layers
  set_nets_to_route [short_net]
  global_route -allow_congestion
  write_gcells $::env(JUDGE_EMPTY_GRID)
  exit
}

switch -glob -- $stage {
  4_* - 5_* {
    set tree_built 0
    set routed 0
  }
  6_* {
    set tree_built 1
    set routed 0
  }
  7_* {
    set tree_built 1
    set routed 1
  }
  default {
    error "stage $stage is neither placed nor globally routed"
  }
}

read_stage $stage
load_timing
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
if {$routed} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes, propagated clocks"
} elseif {$tree_built} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement, ideal clocks"
}

# Path groups, as scripts/path_groups.tcl selects them
proc pins_of {masters pattern} {
  set found {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  return [get_pins $found]
}

set groups [list \
  sram_loop      [list -from [pins_of $table_ram_master rd_out*] -to [pins_of $table_ram_master addr_in*]] \
  gearbox_select [list -from [get_cells u_rate.rptr*] -to [get_cells u_gearbox.*]] \
  label_outputs  [list -to [get_ports {lbl_*}]] \
  sign_inputs    [list -from [get_ports {sgn_*}]] \
  design         {} ]

set facts_file $out_dir/facts_$stage.txt
set facts [open $facts_file w]
puts $facts "stage\t$stage"
puts $facts "parasitics\t$parasitics"
puts $facts "period\t[format %.1f [get_property [get_clocks clk] period]]"
foreach {name selection} $groups {
  set paths [find_timing_paths -path_delay max {*}$selection -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "group $name: no timed path"
  }
  set path [lindex $paths 0]
  puts $facts [format "slack\t%s\t%.1f\t%s\t%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $facts [format "tns\t%.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Layout geometry, in database units
set block [ord::get_db_block]
puts $facts "dbu\t[[ord::get_db_tech] getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $facts "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
set core [$block getCoreArea]
puts $facts "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $facts "row\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $facts "blockage\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$blockage isSoft]\t[$blockage getMaxDensity]"
}

# A macro's pin face is the side of its box that its signal pins are nearest on average.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set place "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  if {![$master isBlock]} {
    puts $facts "cell\t[$inst getName]\t[$master getName]\t[$inst getPlacementStatus]\t$place"
    continue
  }
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? "0\t0\t0\t0" : "[$halo xMin]\t[$halo yMin]\t[$halo xMax]\t[$halo yMax]"}]
  set sides {west 0 east 0 south 0 north 0}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    dict incr sides west [expr {round($x - [$box xMin])}]
    dict incr sides east [expr {round([$box xMax] - $x)}]
    dict incr sides south [expr {round($y - [$box yMin])}]
    dict incr sides north [expr {round([$box yMax] - $y)}]
    incr pins
  }
  set face none
  if {$pins} {
    set face [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  }
  puts $facts "macro\t[$inst getName]\t[$master getName]\t[$inst getOrient]\t$place\t$margins\t$face"
}
close $facts

# Global route
# A placed stage is routed here on trial, and a routed one keeps the routes that it was saved with.
set grid_file $out_dir/gcells_$stage.txt
set empty_file $out_dir/gcells_${stage}_empty.txt
set congestion_file $out_dir/congestion_$stage.rpt
file delete $grid_file $empty_file $congestion_file
if {$routed} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {!$guided} {
    error "$stage holds no global routes"
  }
  write_gcells $grid_file
  set route_source "routes saved in $stage"
} else {
  set_route_layers
  global_route -allow_congestion -congestion_report_file $congestion_file
  write_gcells $grid_file
  set route_source "trial route of $stage with overflow allowed"
}

set ::env(JUDGE_EMPTY_GRID) $empty_file
exec [info nameofexecutable] -threads [ord::thread_count] -no_splash -exit [info script] \
  >& $out_dir/empty_grid_$stage.log
unset ::env(JUDGE_EMPTY_GRID)

# Figures, report and map
set report_file $out_dir/judge_$stage.rpt
set picture_file $out_dir/congestion_$stage.png
puts [exec python3 [file join $script_dir judge_layout.py] --facts $facts_file --grid $grid_file \
  --empty-grid $empty_file --route-source $route_source --report $report_file --picture $picture_file \
  {*}[expr {$routed ? [list --overflow-list $congestion_file] : {}}] \
  --started [expr {$started / 1000.0}] 2>@1]
puts "wrote $report_file"
