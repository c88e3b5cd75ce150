# Stand-in cells for pins' VIA12s (release 1.2's base, runs V4 and V6 in the runs record)
#
# ASAP7's cell pins lie on M1, and a wire reaches each one through a VIA12 whose M1 pad belongs to
# the M1 mask. Where a pin's via must stand where the flow chooses (the spare gates' outputs in
# release 1.2's base, flow/spare_vias.tcl), the pin leaves its net for the
# route, and a stand-in cell at the via's place takes the net: one M2 pin over the via's M2 pad,
# lengthened along the track where the pad is to keep metal beside it. The router reaches that pin
# on M2 or from above and draws no via onto M1 there. Afterwards the stand-ins go, each pin joins
# its net again and its via, with the M2 beyond the pad, is written into the net's wiring. The
# cells are read from a LEF that the session writes into the report folder, and no database or DEF
# is written while a stand-in is placed.

set pin_via_pad {}
foreach box [[[ord::get_db_tech] findVia VIA12] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M2"} {
    set pin_via_pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $pin_via_pad]} {
  error "VIA12 has no M2 pad"
}
set pin_via_standins {}
set pin_via_count 0
set pin_via_lefs 0

# The stand-in cell whose pin runs from low to high (database units, from the via's centre) along
# the track, over the pad's height
proc pin_via_cell {low high} {
  global report_dir pin_via_pad pin_via_lefs
  lassign $pin_via_pad x0 y0 x1 y1
  if {$low > $x0 || $high < $x1} {
    error "a stand-in from $low to $high does not hold the via's pad"
  }
  set name PIN_VIA_STANDIN_[expr {-$low}]_$high
  set db [ord::get_db]
  set master [$db findMaster $name]
  if {$master ne "NULL"} {
    return $master
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double($high - $low) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  set lef $report_dir/pin_via_standin_[incr pin_via_lefs].lef
  set out [open $lef w]
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "MACRO $name"
  puts $out "  CLASS CORE ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out [format "  SIZE %.3f BY %.3f ;" $width $height]
  puts $out "  PIN P"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE SIGNAL ;"
  puts $out "    PORT"
  puts $out "      LAYER M2 ;"
  puts $out [format "        RECT 0 0 %.3f %.3f ;" $width $height]
  puts $out "    END"
  puts $out "  END P"
  puts $out "END $name"
  puts $out "END LIBRARY"
  close $out
  read_lef $lef
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "the stand-in cell $name was not read from $lef"
  }
  return $master
}

# Moves a pin off its net and puts a stand-in onto the net at the via place x y, its pin running
# from low to high along the track.
proc pin_via_standin {term net x y low high} {
  global pin_via_pad
  set master [pin_via_cell $low $high]
  set block [ord::get_db_block]
  set inst [$term getInst]
  if {[$term getNet] ne "NULL"} {
    if {[[$term getNet] getName] ne [$net getName]} {
      error "[$inst getName]/[[$term getMTerm] getName] is on [[$term getNet] getName], not [$net getName]"
    }
    set held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $term disconnect
    $inst setDoNotTouch $held
    $net setDoNotTouch $net_held
  }
  set standin [odb::dbInst_create $block $master pin_via_standin_[incr ::pin_via_count]]
  if {$standin eq "NULL"} {
    error "no stand-in could be made for [$inst getName]/[[$term getMTerm] getName]"
  }
  $standin setLocation [expr {$x + $low}] [expr {$y + [lindex $pin_via_pad 1]}]
  $standin setPlacementStatus FIRM
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$standin findITerm P] connect $net
  $net setDoNotTouch $net_held
  lappend ::pin_via_standins [list $standin $term $net $x $y $low $high]
}

# Removes every stand-in, puts each pin back on its net and writes its via, and the M2 beyond the
# pad, into the net's wiring. Returns the count of vias written.
proc pin_via_restore {} {
  global pin_via_pad
  lassign $pin_via_pad x0 y0 x1 y1
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set via12 [$tech findVia VIA12]
  set encoder [odb::dbWireEncoder]
  set count 0
  foreach entry $::pin_via_standins {
    lassign $entry standin term net x y low high
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbInst_destroy $standin
    if {[$term getNet] eq "NULL"} {
      set inst [$term getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $term connect $net
      $inst setDoNotTouch $held
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append $wire
    }
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via12
    if {$low < $x0 || $high > $x1} {
      $encoder addRect $low $y0 $high $y1
    }
    $encoder end
    $net setDoNotTouch $net_held
    incr count
  }
  set ::pin_via_standins {}
  return $count
}
