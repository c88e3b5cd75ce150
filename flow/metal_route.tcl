# Release 1.2 metal change: routes the touched nets around the held wiring of every other net

source [file join [file dirname [info script]] common.tcl]

# The edited layout is read from DEF, because reading the routed database in this session has
# crashed, and because DEF carries no route guides, which the router would otherwise keep.
read_physical_views
read_def $::env(METAL_EDITED_DEF)
set block [ord::get_db_block]

# Touched nets
set touched [dict create]
set file [open $::env(METAL_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in $::env(METAL_EDITED_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "touched net $name is a supply or special net"
  }
  dict set touched $name $net
}
close $file
if {![dict size $touched]} {
  error "no touched nets in $::env(METAL_NETS)"
}

# Held wiring
# The router reshapes any regular wire near the nets it routes, FIXED or dont_touch alike, but it
# never edits special wiring. Every other net therefore gets its exact shapes (segments, patches
# and vias) as special wires and is marked special, clock nets and nets with a non-default rule
# included.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets 0
set held_shapes 0
set held_list [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
    incr held_nets
    dict set held_list [$net getName] $net
  }
  # A held net without wiring is made special too, so that the router routes no net but the
  # touched ones.
  $net setSpecial
}

# Pin vias (run V6)
# Each cell pin of a touched net keeps the VIA12 that it has in the base (flow/metal_eco.tcl lists
# them): for the route its instance takes a copy of its master in which the pin's M1 is that via's
# M1 pad alone, so that the router reaches the pin there and draws the via and its M2 itself. A
# touched pin with no via in the base keeps only its shapes off M1 (flow/pin_via_master.tcl).
source [file join [file dirname [info script]] pin_via_master.tcl]
set allowed [dict create]
set file [open $::env(METAL_PIN_VIAS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] net_name inst_name pin_name x y
  if {![dict exists $touched $net_name]} {
    error "pin via of $inst_name/$pin_name names net $net_name, which is not touched"
  }
  set key [list $inst_name $pin_name]
  if {![dict exists $allowed $key]} {
    dict set allowed $key {}
  }
  if {[lsearch -exact [dict get $allowed $key] [list $x $y]] < 0} {
    dict lappend allowed $key [list $x $y]
  }
}
close $file
set places [dict create]
set pins_held 0
dict for {name net} $touched {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin [[$term getMTerm] getName]
    set list {}
    if {[dict exists $allowed [list [$inst getName] $pin]]} {
      set list [dict get $allowed [list [$inst getName] $pin]]
    }
    dict set places [$inst getName] $pin $list
    incr pins_held
  }
}
set masters_swapped [pin_via_master_prepare $places]

# A tie net whose every load the change took keeps its driver's via as a stub: the via, its M2
# pad and a patch to the M2 minimum area on the side where the net's M2 ran on in the base. It is
# held as special wiring for the route and written as the net's own wiring afterwards.
set stub_nets {}
set via12 [[ord::get_db_tech] findVia VIA12]
set m2_layer [[ord::get_db_tech] findLayer M2]
set file [open $::env(METAL_PIN_VIAS)]
set stub_lines [split [read $file] \n]
close $file
dict for {name net} $touched {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set term [lindex [$net getITerms] 0]
  set found {}
  foreach line $stub_lines {
    lassign [regexp -all -inline {\S+} $line] net_name inst_name pin_name x y low high
    if {$net_name eq $name && $inst_name eq [[$term getInst] getName] && $pin_name eq [[$term getMTerm] getName]} {
      set found [list $x $y $low $high]
    }
  }
  if {![llength $found]} {
    error "one-pin touched net $name has no via in the base"
  }
  lassign $found x y low high
  if {$high > 14} {
    set patch [list [expr {$x + 14}] [expr {$y - 9}] [expr {$x + 23}] [expr {$y + 9}]]
  } else {
    set patch [list [expr {$x - 23}] [expr {$y - 9}] [expr {$x - 14}] [expr {$y + 9}]]
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $special_wire $via12 $x $y NONE
  odb::dbSBox_create $special_wire $m2_layer {*}$patch NONE
  $net setSpecial
  lappend stub_nets [list $net $x $y $patch]
}
puts "pin vias: [llength $stub_nets] one-pin tie nets keep a stub"
puts "pin vias: $pins_held pins on $masters_swapped instances held to their base vias"
set pin_vias_kept $pins_held

# Routing
set_routing_layers -signal M2-M7 -clock M5-M7
set start [clock milliseconds]
global_route
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# The router stops once its marker count falls too slowly, and a further call goes on from its
# wires. Where markers stay after a call, the held nets with wiring near them are freed and
# routed too, their pins kept at their base vias like the others (run V6), for up to three rounds
# with a wider reach each time.
proc read_markers {report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  return $markers
}

proc is_clock_net {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [expr {[$net getSigType] eq "CLOCK"}]
}

set freed [dict create]
set freed_places {}
proc free_near {markers reach} {
  global held_list touched freed freed_places
  set count 0
  set places [dict create]
  dict for {name net} $held_list {
    if {[dict exists $freed $name] || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2 \
        || [is_clock_net $net] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set near 0
    set vias {}
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "VIA12"} {
          lappend vias [$box getViaXY]
        }
        if {!$near} {
          foreach marker $markers {
            lassign $marker mx0 my0 mx1 my1
            if {[$box xMin] <= $mx1 + $reach && [$box xMax] >= $mx0 - $reach \
                && [$box yMin] <= $my1 + $reach && [$box yMax] >= $my0 - $reach} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    # Each pin must keep a base via, or have shapes off M1.
    set pins {}
    set fit 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      # A macro's pins lie above M1 and need no via of their own.
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set list {}
      set other 0
      foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M1"} {
          set other 1
          continue
        }
        foreach via $vias {
          lassign $via x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax] \
              && [lsearch -exact $list [list $x $y]] < 0} {
            lappend list [list $x $y]
          }
        }
      }
      if {![llength $list] && !$other} {
        set fit 0
        break
      }
      lappend pins [list [$inst getName] [[$term getMTerm] getName] $list]
    }
    if {!$fit} {
      continue
    }
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    dict set freed $name 1
    dict set touched $name $net
    foreach pin $pins {
      lassign $pin inst_name pin_name list
      dict set places $inst_name $pin_name $list
      foreach place $list {
        lappend freed_places [join [list $name $inst_name $pin_name {*}$place] " "]
      }
    }
    incr count
  }
  if {$count} {
    pin_via_master_prepare $places
  }
  return $count
}

set start [clock milliseconds]
set detail_calls 0
set free_rounds 0
set calls_since_free 0
while 1 {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/metal_route_drc.rpt -verbose 1
  incr detail_calls
  incr calls_since_free
  set file [open $report_dir/metal_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers == 0} {
    break
  }
  if {$calls_since_free < 1} {
    continue
  }
  if {$free_rounds == 3} {
    break
  }
  set reach [lindex {300 600 1000} $free_rounds]
  incr free_rounds
  set count [free_near [read_markers $report_dir/metal_route_drc.rpt] $reach]
  puts "metal route: round $free_rounds frees $count held nets within $reach nm of $markers markers"
  global_route
  set calls_since_free 0
}
set detail_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Each instance goes back to its own master, the one-pin tie nets get their stubs as wiring, and
# every via that was listed, or that a freed net had in the base, must be where it was.
pin_via_master_restore
set encoder [odb::dbWireEncoder]
foreach entry $stub_nets {
  lassign $entry net x y patch
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  lassign $patch px0 py0 px1 py1
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer M1] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via12
  $encoder addRect [expr {min($px0, $x - 14) - $x}] -9 [expr {max($px1, $x + 14) - $x}] 9
  $encoder end
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set moved_vias {}
set file [open $::env(METAL_PIN_VIAS)]
set kept [dict create]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[$shape getTechVia] getName] eq "VIA12"} {
      dict set kept "$name [$shape getViaXY]" 1
    }
  }
}
foreach line [concat [split [read $file] \n] $freed_places] {
  if {[string trim $line] ne ""} {
    lassign [regexp -all -inline {\S+} $line] net_name inst_name pin_name x y
    if {![dict exists $kept "$net_name $x $y"]} {
      lappend moved_vias "$inst_name/$pin_name"
    }
  }
}
close $file
if {[llength $moved_vias]} {
  error "[llength $moved_vias] pin vias are not where they were after the route: [lrange $moved_vias 0 4]"
}
drt::check_drc -output_file $report_dir/metal_route_check.rpt
set file [open $report_dir/metal_route_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file

# Connectivity
# A touched net is whole when its wires, vias and pins form one connected set of shapes. Rects
# that touch on the same layer are connected, and a via joins its own layers.
proc rects_touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc find_root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

proc is_open {net} {
  set groups {}
  foreach term [$net getITerms] {
    set rects {}
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups $rects
  }
  foreach term [$net getBTerms] {
    set rects {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups $rects
  }
  set terms [llength $groups]
  if {$terms < 2} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }

  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      lappend groups [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set rects {}
    foreach box [$via getBoxes] {
      lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    lappend groups $rects
  }

  set count [llength $groups]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a [lindex $groups $i] {
        foreach b [lindex $groups $j] {
          if {[rects_touch $a $b]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set root_i [find_root $parents $i]
        set root_j [find_root $parents $j]
        if {$root_i != $root_j} {
          lset parents $root_j $root_i
        }
      }
    }
  }
  set root [find_root $parents 0]
  for {set i 1} {$i < $terms} {incr i} {
    if {[find_root $parents $i] != $root} {
      return 1
    }
  }
  return 0
}

set open_nets {}
set layers [dict create]
dict for {name net} $touched {
  if {[is_open $net]} {
    lappend open_nets $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
}

# Report
set out [open $report_dir/metal_nets_routed.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set out [open $report_dir/metal_route.rpt w]
puts $out [format "%-15s %d" touched_nets [dict size $touched]]
puts $out [format "%-15s %d" held_nets $held_nets]
puts $out [format "%-15s %d" held_shapes $held_shapes]
puts $out [format "%-15s %d" pin_vias_kept $pin_vias_kept]
puts $out [format "%-15s %d" freed_nets [dict size $freed]]
puts $out [format "%-15s %d" free_rounds $free_rounds]
puts $out [format "%-15s %.1f" global_route_s $global_seconds]
puts $out [format "%-15s %.1f" detail_route_s $detail_seconds]
puts $out [format "%-15s %d" detail_calls $detail_calls]
puts $out [format "%-15s %d" drc_markers $markers]
puts $out [format "%-15s %d" open_nets [llength $open_nets]]
puts $out [format "%-15s %s" layers [lsort [dict keys $layers]]]
foreach name $open_nets {
  puts $out [format "%-15s %s" open $name]
}
close $out

# A failed route is kept for a look beside the reports, never at the output's name.
if {$markers > 0 || [llength $open_nets] > 0} {
  write_def $report_dir/metal_route_failed.def
  error "metal route: $markers router markers and [llength $open_nets] open touched nets (see $report_dir/metal_route.rpt)"
}
write_def $::env(METAL_ROUTED_DEF)
