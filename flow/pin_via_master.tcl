# Pin vias of release 1.2's metal change (run V6 in the runs record): per-instance masters that
# leave a touched pin only the M1 of the via that it has in the base, so that the router can reach
# it nowhere else. Sourced by flow/metal_route.tcl.
#
# pin_via_master_prepare dict: inst name -> dict of pin name -> list of {x y} (via places, or empty
# for a pin to be reached on its M2 alone). Each such instance gets a copy of its master, read from
# a LEF written into the report folder, in which those pins' M1 is the VIA12's M1 pad at each place.
# pin_via_master_restore puts every instance back on its own master.

set pin_via_m1_pad {}
foreach box [[[ord::get_db_tech] findVia VIA12] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set pin_via_m1_pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $pin_via_m1_pad]} {
  error "VIA12 has no M1 pad"
}
set pin_via_swapped [dict create]
# inst name -> its own master, and inst name -> the pins held so far (pin -> places)
set pin_via_original [dict create]
set pin_via_held [dict create]
set pin_via_copies 0
set pin_via_lefs 0

proc pin_via_um {value} {
  return [format "%.4f" [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# The place x y of the die in the master's coordinates, for the four orientations of the rows
proc pin_via_to_master {inst x y} {
  set transform [$inst getTransform]
  set orient [$inst getOrient]
  lassign [$transform getOffset] ox oy
  switch $orient {
    R0 { return [list [expr {$x - $ox}] [expr {$y - $oy}]] }
    MX { return [list [expr {$x - $ox}] [expr {$oy - $y}]] }
    MY { return [list [expr {$ox - $x}] [expr {$y - $oy}]] }
    R180 { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
    default { error "instance [$inst getName] has orientation $orient" }
  }
}

proc pin_via_lef_rects {out layer rects} {
  puts $out "      LAYER $layer ;"
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    puts $out "        RECT [pin_via_um $x0] [pin_via_um $y0] [pin_via_um $x1] [pin_via_um $y1] ;"
  }
}

proc pin_via_master_prepare {places} {
  global report_dir pin_via_m1_pad pin_via_swapped pin_via_original pin_via_held pin_via_copies pin_via_lefs
  set block [ord::get_db_block]
  set db [ord::get_db]
  # An instance held before keeps its earlier pins and takes a new copy of its own master.
  dict for {inst_name pins} $places {
    dict for {pin list} $pins {
      dict set pin_via_held $inst_name $pin $list
    }
  }
  set lef $report_dir/pin_via_masters_[incr pin_via_lefs].lef
  set out [open $lef w]
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  set plan {}
  lassign $pin_via_m1_pad px0 py0 px1 py1
  dict for {inst_name unused} $places {
    set pins [dict get $pin_via_held $inst_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "pin via master: no instance $inst_name"
    }
    if {![dict exists $pin_via_original $inst_name]} {
      dict set pin_via_original $inst_name [$inst getMaster]
    }
    set master [dict get $pin_via_original $inst_name]
    set name "[$master getName]_PV[incr pin_via_copies]"
    lappend plan [list $inst $name $master]
    puts $out "MACRO $name"
    puts $out "  CLASS CORE ;"
    puts $out "  ORIGIN 0 0 ;"
    puts $out "  SIZE [pin_via_um [$master getWidth]] BY [pin_via_um [$master getHeight]] ;"
    set pin_obs [dict create]
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      puts $out "  PIN $pin"
      puts $out "    DIRECTION [$mterm getIoType] ;"
      puts $out "    USE [$mterm getSigType] ;"
      puts $out "    PORT"
      set layers [dict create]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            error "pin via master: [$master getName]/$pin has a via in its geometry"
          }
          dict lappend layers [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[dict exists $pins $pin]} {
        set pads {}
        foreach place [dict get $pins $pin] {
          lassign $place x y
          lassign [pin_via_to_master $inst $x $y] mx my
          set pad [list [expr {$mx + $px0}] [expr {$my + $py0}] [expr {$mx + $px1}] [expr {$my + $py1}]]
          # The pad must lie on the pin's own M1.
          set inside 0
          foreach rect [dict get $layers M1] {
            lassign $rect x0 y0 x1 y1
            if {$mx >= $x0 && $mx <= $x1 && $my >= $y0 && $my <= $y1} {
              set inside 1
            }
          }
          if {!$inside} {
            error "pin via master: the via at $x $y is not on the M1 of $inst_name/$pin"
          }
          lappend pads $pad
        }
        if {[llength $pads]} {
          # Shapes of the pin off M1 (an M2 bar and its cuts inside some cells) become obstructions,
          # so that the router reaches the pin at its pad alone.
          dict for {layer rects} $layers {
            if {$layer ne "M1"} {
              foreach rect $rects {
                dict lappend pin_obs $layer $rect
              }
              dict unset layers $layer
            }
          }
          dict set layers M1 $pads
        } else {
          dict unset layers M1
          if {![dict size $layers]} {
            error "pin via master: $inst_name/$pin has no via in the base and no shape off M1"
          }
        }
      }
      dict for {layer rects} $layers {
        pin_via_lef_rects $out $layer $rects
      }
      puts $out "    END"
      puts $out "  END $pin"
    }
    set obs $pin_obs
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend obs [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[dict size $obs]} {
      puts $out "  OBS"
      dict for {layer rects} $obs {
        pin_via_lef_rects $out $layer $rects
      }
      puts $out "  END"
    }
    puts $out "END $name"
  }
  puts $out "END LIBRARY"
  close $out
  read_lef $lef
  foreach entry $plan {
    lassign $entry inst name master
    set copy [$db findMaster $name]
    if {$copy eq "NULL"} {
      error "pin via master: $name was not read from $lef"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $copy]} {
      error "pin via master: [$inst getName] did not take $name"
    }
    $inst setDoNotTouch $held
    dict set pin_via_swapped [$inst getName] [list $inst $master]
  }
  return [llength $plan]
}

proc pin_via_master_restore {} {
  global pin_via_swapped
  dict for {inst_name entry} $pin_via_swapped {
    lassign $entry inst master
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
      error "pin via master: [$inst getName] did not take [$master getName] back"
    }
    $inst setDoNotTouch $held
  }
  set pin_via_swapped [dict create]
}
