# Release 1.2 metal change: routes the touched nets around the held wiring of every other net

source flow/common.tcl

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
  }
  # A held net without wiring is made special too, so that the router routes no net but the
  # touched ones.
  $net setSpecial
}

# experiment: old pin vias as pre-wires of the touched nets
set pre [dict create]
set f [open build/metal-vias/pin_vias.txt]
foreach line [split [string trim [read $f]] \n] {
  lassign $line inst_name pin x y via_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL" || ![dict exists $touched [$net getName]]} continue
  dict lappend pre [$net getName] [list $x $y $via_name]
}
close $f
set prewired 0
dict for {name entries} $pre {
  set net [dict get $touched $name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry [lsort -unique $entries] {
    lassign $entry x y via_name
    odb::dbSBox_create $swire [[ord::get_db_tech] findVia $via_name] $x $y NONE
    incr prewired
  }
}
puts "prewired $prewired vias on [dict size $pre] nets"
# Routing
set_routing_layers -signal M2-M7 -clock M5-M7
set start [clock milliseconds]
global_route
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# The router stops once its marker count falls too slowly, and a further call goes on from its
# wires. Up to two more calls are made while markers remain.
set start [clock milliseconds]
set detail_calls 0
while 1 {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/metal_route_drc.rpt -verbose 1
  incr detail_calls
  set file [open $report_dir/metal_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers == 0 || $detail_calls == 3} {
    break
  }
}
set detail_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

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
set out [open $report_dir/metal_route.rpt w]
puts $out [format "%-15s %d" touched_nets [dict size $touched]]
puts $out [format "%-15s %d" held_nets $held_nets]
puts $out [format "%-15s %d" held_shapes $held_shapes]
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
