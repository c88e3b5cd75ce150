# Pin vias of the spare gates (release 1.2's base), sourced by the detailed route stage when
# FLOW_SPARES is set (runs V4 and V6 in the runs record)
#
# A metal change keeps M1 only if every pin that it rewires keeps the VIA12 that it has in the
# base. So each data pin of a spare gate gets its via here, before the route, at a place that stays
# legal whichever net the pin ends on: on an M2 track inside the pin, and at least the M2 line end
# spacing from every other spare pad on its track (the router joins pads of one net by a wire, and
# pads of two nets 26 nm apart on one track break the rule once a metal change splits them). Each
# gate output gets a net of its own, <gate>_stub, whose wiring is the via and an M2 patch to the
# pad's minimum area; a metal change that uses the gate moves the output onto its new net and drops
# the stub; a stand-in cell holds each stub's pad for the route (flow/pin_via_cell.tcl). Inputs stay
# on their tie nets with a V1 obstruction on every other via place of their pin, so that the router
# draws each input's via at its place. Spare flops need none: their D, SE and SI pins have M2 shapes of their
# own and their QN is on the scan chain.

source [file join [file dirname [info script]] pin_via_cell.tcl]

set spare_via_block [ord::get_db_block]
set spare_via_tech [ord::get_db_tech]
set spare_via_m1 [$spare_via_tech findLayer M1]
set spare_via_m2 [$spare_via_tech findLayer M2]
set spare_via_tracks [[$spare_via_block findTrackGrid $spare_via_m2] getGridY]

# M2 line end to line end spacing of the technology LEF (ENDTOEND 0.031), convex corner spacing
# (0.02) and the pad's half width, nm
set spare_via_eol 31
set spare_via_corner 20
set spare_via_half 14
# A gate output's pad gets a patch this long on its right, which gives it the M2 minimum area
# (0.037 x 0.018 um); the router places the inputs' patches.
set spare_via_patch 9
set spare_via_pitch [expr {[lindex $spare_via_tracks 1] - [lindex $spare_via_tracks 0]}]

# Pads placed so far: track y -> list of {x0 x1}
array unset spare_via_pads
array set spare_via_pads {}

# Each pad is kept as {e0 e1 b0 b1}: the span that the line end spacing counts from (an input's pad
# with a patch on either side, since the router places that patch) and the metal itself (the pad,
# with its patch for an output).
proc spare_via_fits {y e0 e1 b0 b1} {
  global spare_via_pads spare_via_eol spare_via_corner spare_via_pitch
  if {[info exists spare_via_pads($y)]} {
    foreach pad $spare_via_pads($y) {
      lassign $pad a b
      if {$e0 < $b + $spare_via_eol && $e1 > $a - $spare_via_eol} {
        return 0
      }
    }
  }
  # On the neighbouring tracks the pads lie 18 nm apart in y, under the corner spacing (20 nm) and
  # inside the line end's side window, so their metal keeps 20 nm apart in x too.
  foreach other [list [expr {$y - $spare_via_pitch}] [expr {$y + $spare_via_pitch}]] {
    if {![info exists spare_via_pads($other)]} {
      continue
    }
    foreach pad $spare_via_pads($other) {
      lassign $pad a b c d
      if {$b0 < $d + $spare_via_corner && $b1 > $c - $spare_via_corner} {
        return 0
      }
    }
  }
  return 1
}

# Fixed M2 of other cells (pins and obstructions of flops and clock gates) counts as pads too, on
# every track that it overlaps.
proc spare_via_fixed {rect} {
  global spare_via_pads spare_via_tracks spare_via_patch
  set first [lindex $spare_via_tracks 0]
  set pitch [expr {[lindex $spare_via_tracks 1] - $first}]
  # A pad on a track whose pad would come nearer than the M2 spacing (18 nm) in y takes the shape
  # as a pad of its own track: shapes off the track grid, such as the pins of flops in flipped
  # rows, block both tracks beside them.
  set low [expr {int(ceil(double([$rect yMin] - 27 - $first) / $pitch))}]
  set high [expr {int(floor(double([$rect yMax] + 27 - $first) / $pitch))}]
  for {set i $low} {$i <= $high} {incr i} {
    set y [expr {$first + $i * $pitch}]
    if {$y - 27 < [$rect yMax] && $y + 27 > [$rect yMin]} {
      lappend spare_via_pads($y) [list [$rect xMin] [$rect xMax] [$rect xMin] [$rect xMax]]
    }
  }
}
set spare_via_m2_masters [dict create]
foreach inst [$spare_via_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $spare_via_m2_masters $name]} {
    set has 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
            set has 1
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
        set has 1
      }
    }
    dict set spare_via_m2_masters $name $has
  }
  if {![dict get $spare_via_m2_masters $name] || [$master isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M2"} {
        spare_via_fixed $rect
      }
    }
  }
  set transform [$inst getTransform]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      set rect [$box getBox]
      $transform apply $rect
      spare_via_fixed $rect
    }
  }
}

# Via places inside a pin: the centre line of each 18 nm wide M1 strip of the pin, on each M2 track
# where the via's M1 pad (22 nm tall) stays inside the strip, middle first
proc spare_via_places {term} {
  global spare_via_tracks
  set places {}
  foreach geometry [$term getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "M1" || [$rect xMax] - [$rect xMin] != 18} {
      continue
    }
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set middle [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
    foreach y $spare_via_tracks {
      if {$y - 11 >= [$rect yMin] && $y + 11 <= [$rect yMax]} {
        lappend places [list [expr {abs($y - $middle)}] $x $y]
      }
    }
  }
  return [lmap place [lsort -real -index 0 $places] {lrange $place 1 2}]
}

set spare_via_terms {}
foreach inst [$spare_via_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match TIELO* $master] || [string match SDF* $master]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    # A group's tie-high net has no load in the base, so its cell's output gets a pad like a gate
    # output; the tie-low cells' outputs reach their loads through the router's own vias.
    if {[string match TIEHI* $master] && ([$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] != 1)} {
      error "tie-high output [$inst getName]/[[$term getMTerm] getName] is not alone on its net"
    }
    set places [spare_via_places $term]
    if {![llength $places]} {
      error "spare pin [$inst getName]/[[$term getMTerm] getName] has no via place on an M2 track"
    }
    lappend spare_via_terms [list [llength $places] $term $places]
  }
}

# Each pin takes its first place that fits; pins with the fewest places go first. A gate output
# gets its stub net first, and its patch on the right.
proc spare_via_choose {term places} {
  global spare_via_pads spare_via_half spare_via_patch
  set output [$term isOutputSignal]
  foreach place $places {
    lassign $place x y
    set b0 [expr {$x - $spare_via_half}]
    set b1 [expr {$x + $spare_via_half + ($output ? $spare_via_patch : 0)}]
    set e0 [expr {$output ? $b0 : $b0 - $spare_via_patch}]
    set e1 [expr {$output ? $b1 : $b1 + $spare_via_patch}]
    if {[spare_via_fits $y $e0 $e1 $b0 $b1]} {
      lappend spare_via_pads($y) [list $e0 $e1 $b0 $b1]
      return [list $x $y $e0 $e1 $b0 $b1]
    }
  }
  set inst [$term getInst]
  error "spare pin [$inst getName]/[[$term getMTerm] getName] has no via place that keeps the spacing to the other pads"
}

set spare_via_chosen [dict create]
foreach entry [lsort -integer -index 0 $spare_via_terms] {
  lassign $entry count term places
  set inst [$term getInst]
  set net [$term getNet]
  if {[$term isOutputSignal] && [string match TIEHI* [[$inst getMaster] getName]]} {
    # The tie-high net keeps its name and takes the pad.
  } elseif {[$term isOutputSignal]} {
    if {$net ne "NULL"} {
      error "spare output [$inst getName]/[[$term getMTerm] getName] is on net [$net getName] already"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $spare_via_block "[$inst getName]_stub"]
    $term connect $net
    $inst setDoNotTouch $held
    $net setDoNotTouch 1
  } elseif {$net eq "NULL"} {
    error "spare input [$inst getName]/[[$term getMTerm] getName] is on no net"
  } elseif {[$net getWire] ne "NULL"} {
    error "spare input [$inst getName]/[[$term getMTerm] getName] is on net [$net getName], which has wiring"
  }
  dict set spare_via_chosen $term [list $places [spare_via_choose $term $places]]
}

# The router never moves the pads, and the rule check sees a clash between a pad and a flop's M2
# pin only once the pad is wiring. So the pads are written as wiring for a check, each pad near a
# marker moves to its next place, and the wiring is taken off again, for up to five rounds; the
# place that clashed stays taken.
proc spare_via_wiring {write} {
  global spare_via_chosen spare_via_m1 spare_via_tech spare_via_half spare_via_patch
  set encoder [odb::dbWireEncoder]
  dict for {term record} $spare_via_chosen {
    set net [$term getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {!$write} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } else {
      lassign [lindex $record 1] x y
      if {[$net getWire] eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
      } else {
        $encoder append [$net getWire]
      }
      $encoder newPath $spare_via_m1 ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia [$spare_via_tech findVia VIA12]
      # An input's patch is the router's to place, so the check takes its pad alone.
      if {[$term isOutputSignal]} {
        $encoder addRect -$spare_via_half -9 [expr {$spare_via_half + $spare_via_patch}] 9
      }
      $encoder end
    }
    $net setDoNotTouch $held
  }
}

proc spare_via_markers {} {
  global report_dir
  set report $report_dir/spare_vias_check.rpt
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  # A marker between shapes of one net alone is left to the router, which joins them.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set markers {}
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline -line \
      {srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    if {[llength [lsort -unique [regexp -all -inline {\S+} $sources]]] < 2} {
      continue
    }
    lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  return $markers
}

set spare_via_rounds 0
while 1 {
  spare_via_wiring 1
  set markers [spare_via_markers]
  spare_via_wiring 0
  if {![llength $markers] || $spare_via_rounds == 5} {
    break
  }
  incr spare_via_rounds
  set moved 0
  dict for {term record} $spare_via_chosen {
    lassign $record places place
    lassign $place x y e0 e1 b0 b1
    foreach marker $markers {
      lassign $marker mx0 my0 mx1 my1
      if {$b0 - 40 <= $mx1 && $b1 + 40 >= $mx0 && $y - 49 <= $my1 && $y + 49 >= $my0} {
        set spare_via_pads($y) [lsearch -all -inline -not -exact $spare_via_pads($y) [list $e0 $e1 $b0 $b1]]
        set rest [lsearch -all -inline -not -exact $places [list $x $y]]
        dict set spare_via_chosen $term [list $rest [spare_via_choose $term $rest]]
        incr moved
        break
      }
    }
  }
  puts "spare pin vias: round $spare_via_rounds, [llength $markers] markers, $moved pads moved"
}
if {[llength $markers]} {
  error "spare pin vias: [llength $markers] rule markers left among the pads after $spare_via_rounds rounds ($report_dir/spare_vias_check.rpt)"
}

# For the route, a stand-in holds each output's pad on its stub net, and each input stays on its
# tie net with a V1 obstruction on every other via place of its pin, so that the router reaches it
# at the chosen place and draws that via itself.
set spare_via_inputs 0
set spare_via_outputs 0
set spare_via_blocks {}
set spare_via_v1 [$spare_via_tech findLayer V1]
dict for {term record} $spare_via_chosen {
  lassign $record places place
  lassign $place x y
  if {[$term isOutputSignal]} {
    pin_via_standin $term [$term getNet] $x $y -$spare_via_half [expr {$spare_via_half + $spare_via_patch}]
    incr spare_via_outputs
    continue
  }
  foreach other $places {
    lassign $other ox oy
    if {$ox != $x || $oy != $y} {
      lappend spare_via_blocks [odb::dbObstruction_create $spare_via_block $spare_via_v1 \
        [expr {$ox - 9}] [expr {$oy - 9}] [expr {$ox + 9}] [expr {$oy + 9}]]
    }
  }
  incr spare_via_inputs
}
puts "spare pin vias: $spare_via_inputs inputs with [llength $spare_via_blocks] other places blocked,\
  $spare_via_outputs outputs held by stand-ins"

# After the route: the obstructions go, the stubs get their vias, and every input must have its
# via at its place.
proc spare_via_finish {} {
  global spare_via_blocks spare_via_chosen
  foreach blockage $spare_via_blocks {
    odb::dbObstruction_destroy $blockage
  }
  set spare_via_blocks {}
  pin_via_restore
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set missed {}
  dict for {term record} $spare_via_chosen {
    lassign [lindex $record 1] x y
    set found 0
    set wire [[$term getNet] getWire]
    if {$wire ne "NULL"} {
      $shape_iterator begin $wire
      while {[$shape_iterator next $shape]} {
        if {[$shape isVia] && [$shape getViaXY] eq [list $x $y]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend missed "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {[llength $missed]} {
    error "[llength $missed] spare pins have no via at their place after the route: [lrange $missed 0 4]"
  }
}
