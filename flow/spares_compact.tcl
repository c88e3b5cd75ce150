# Spare cells of release 3.0, created after global placement when FLOW_SPARES names this file
#
# Release 1.2's base (flow/spares.tcl) had denser groups sized from the remap of the 1.1 change;
# that change is in 3.0's RTL, so 3.0 has the uniform mix at the same reach and the spare flops
# about the register file. Groups are spare_u<N> (the uniform mix's gates), spare_f<N> (its flops)
# and spare_r<N> (register file flops), named as in the base: a group's cells are
# <group>_<kind>_<n>, its ties <group>_tiehi and <group>_tielo_<n>, driving nets of the same name
# with _net added. Gate inputs and flop D pins sit on the group's TIELO nets, gate outputs stay
# unconnected, and the flops go on the clk port's net.
#
# A spare flop's place is chosen here, once: the detailed placement stage fixes every spare once it
# is legal, and the clock tree is built after. So the flops have a cover of their own, whose groups
# stand on functional flops that the clk port clocks through no clock gate (the tree's ungated
# leaves) and that have such flops about them, never alone in an empty corner.

set spare_flavour R
# Reach, um: every point of the core rows has each kind of the uniform mix within it, and the dense
# groups give twice the remap's cells of each kind within it of where the 1.1 change put them.
set spare_reach 25.0
# The groups are planned to a shorter reach, which leaves room for legalization and the group's own
# width.
set spare_plan_reach 19.0
set spare_sample_step 5.0
set spare_tie_loads 24

# Mixes, kind and count of each group: the base's uniform mix, split into gates and flops
set spare_mix(u) {INVx1 2 INVx3 2 BUFx4 2 AND2x2 2 AND4x1 1 NOR2x1 1 NAND2x1 1 AOI22x1 2 AO22x1 1 OAI22x1 1}
set spare_mix(f) {SDFHx1 2}
set spare_mix(r) {SDFHx1 3}

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_master {kind} {
  global spare_db spare_flavour
  set master [$spare_db findMaster ${kind}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "no master ${kind}_ASAP7_75t_$spare_flavour for the spares"
  }
  return $master
}

proc spare_center {inst} {
  global spare_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
}

proc spare_centroid {insts} {
  if {![llength $insts]} {
    error "no cells to take a centroid of"
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [spare_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Registers by their RTL names, as the 1.1 ECO script finds them
set spare_registers [dict create]
foreach inst [$spare_block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set spare_registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc spare_registers_matching {pattern} {
  global spare_registers
  set found {}
  foreach name [lsort [dict keys $spare_registers]] {
    if {[regexp $pattern $name]} {
      lappend found [dict get $spare_registers $name]
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# Placeable points
# Points on a 5 um lattice that lie in a row and outside every macro's halo and every placement
# blockage.
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_placeable {x y} {
  global spare_keepouts spare_dbu spare_block
  set px [expr {round($x * $spare_dbu)}]
  set py [expr {round($y * $spare_dbu)}]
  foreach box $spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      return 0
    }
  }
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Band facing the DAC pins
# The code registers' wires to the DAC cross the rows in front of its halo, so no spare stands
# there. A group spreads a few um about its anchor and the legalizer moves it further, so anchors
# keep spare_face_margin from the band.
set spare_face_band 10.0
set spare_face_margin 2.0
set dac_box [[lindex [instances_of $dac_master] 0] getBBox]
set face_x0 [expr {[$dac_box xMin] / double($spare_dbu) - $dac_halo - $spare_face_band}]
set face_x1 [expr {[$dac_box xMin] / double($spare_dbu) - $dac_halo}]
set face_y0 [expr {[$dac_box yMin] / double($spare_dbu) - $dac_halo}]
set face_y1 [expr {[$dac_box yMax] / double($spare_dbu) + $dac_halo}]

proc spare_near_dac {x y} {
  global face_x0 face_x1 face_y0 face_y1 spare_face_margin
  set margin $spare_face_margin
  return [expr {$x >= $face_x0 - $margin && $x <= $face_x1 + $margin
                && $y >= $face_y0 - $margin && $y <= $face_y1 + $margin}]
}

set core [$spare_block getCoreArea]
set spare_samples {}
for {set y [expr {[$core yMin] / double($spare_dbu) + $spare_sample_step / 2}]} \
    {$y < [$core yMax] / double($spare_dbu)} {set y [expr {$y + $spare_sample_step}]} {
  for {set x [expr {[$core xMin] / double($spare_dbu) + $spare_sample_step / 2}]} \
      {$x < [$core xMax] / double($spare_dbu)} {set x [expr {$x + $spare_sample_step}]} {
    if {[spare_placeable $x $y]} {
      lappend spare_samples [list $x $y]
    }
  }
}
if {![llength $spare_samples]} {
  error "no placeable point for the spares"
}

# Greedy cover of the sample points from a list of candidate places: each group goes on the
# candidate that brings the most uncovered points within the reach, the first on a tie. Returns the
# chosen places and the points left uncovered.
proc spare_cover {candidates reach uncovered_points} {
  global spare_samples
  set limit [expr {$reach * $reach}]
  set uncovered [dict create]
  foreach j $uncovered_points {
    dict set uncovered $j 1
  }
  set near {}
  foreach candidate $candidates {
    lassign $candidate xi yi
    set points {}
    dict for {j _} $uncovered {
      lassign [lindex $spare_samples $j] xj yj
      if {($xi - $xj) * ($xi - $xj) + ($yi - $yj) * ($yi - $yj) <= $limit} {
        lappend points $j
      }
    }
    lappend near $points
  }
  set chosen {}
  while {[dict size $uncovered]} {
    set best -1
    set best_gain 0
    set index 0
    foreach points $near {
      set gain 0
      foreach j $points {
        if {[dict exists $uncovered $j]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
      incr index
    }
    if {$best < 0} {
      break
    }
    foreach j [lindex $near $best] {
      dict unset uncovered $j
    }
    lappend chosen [lindex $candidates $best]
  }
  return [list $chosen [dict keys $uncovered]]
}

# Uniform gate groups
# The candidates lie on a lattice of half the sample step, because the rows between the staging
# column and the DAC band are narrower than a sample step, and the band can only be covered from
# them.
set spare_candidates {}
set candidate_step [expr {$spare_sample_step / 2}]
for {set y [expr {[$core yMin] / double($spare_dbu) + $candidate_step / 2}]} \
    {$y < [$core yMax] / double($spare_dbu)} {set y [expr {$y + $candidate_step}]} {
  for {set x [expr {[$core xMin] / double($spare_dbu) + $candidate_step / 2}]} \
      {$x < [$core xMax] / double($spare_dbu)} {set x [expr {$x + $candidate_step}]} {
    if {[spare_placeable $x $y] && ![spare_near_dac $x $y]} {
      lappend spare_candidates [list $x $y]
    }
  }
}
set all_points {}
for {set j 0} {$j < [llength $spare_samples]} {incr j} {
  lappend all_points $j
}
lassign [spare_cover $spare_candidates $spare_plan_reach $all_points] gate_places left
if {[llength $left]} {
  error "[llength $left] placeable points can't be covered by gates, first at [lindex $spare_samples [lindex $left 0]]"
}
set spare_anchors {}
foreach place $gate_places {
  lappend spare_anchors [list u $place]
}

# Flop places
# Functional flops whose clock pin is on the clk port's net itself (before the tree, a gated flop
# hangs on its clock gate's output), away from the DAC band, with at least spare_site_company
# others within spare_site_near um.
set spare_site_near 4.0
set spare_site_company 3
set spare_clk_net [$spare_block findNet clk]
if {$spare_clk_net eq "NULL"} {
  error "no clk net"
}
set spare_ungated {}
foreach iterm [$spare_clk_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend spare_ungated [spare_center $inst]
  }
}
array unset spare_bins
foreach place $spare_ungated {
  lassign $place x y
  lappend spare_bins([expr {int(floor($x / $spare_site_near))}],[expr {int(floor($y / $spare_site_near))}]) $place
}
set spare_sites {}
foreach place $spare_ungated {
  lassign $place x y
  if {[spare_near_dac $x $y]} {
    continue
  }
  set bx [expr {int(floor($x / $spare_site_near))}]
  set by [expr {int(floor($y / $spare_site_near))}]
  set company -1
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![info exists spare_bins([expr {$bx + $dx}],[expr {$by + $dy}])]} {
        continue
      }
      foreach other $spare_bins([expr {$bx + $dx}],[expr {$by + $dy}]) {
        lassign $other ox oy
        if {hypot($ox - $x, $oy - $y) <= $spare_site_near} {
          incr company
        }
      }
    }
  }
  if {$company >= $spare_site_company} {
    lappend spare_sites $place
  }
}
if {[llength $spare_sites] < 10} {
  error "only [llength $spare_sites] functional flops on ungated leaves of clk have company for a spare flop"
}

# Uniform flop groups
# The same cover from the flop places at the planning reach, and then at a reach 2 um short of the
# full one for the points that none of them covers. A point that no flop place covers even so lies
# in a corner without ungated functional flops, and is left without a spare flop, which the report
# counts.
lassign [spare_cover $spare_sites $spare_plan_reach $all_points] flop_places left
set spare_flop_far 0
if {[llength $left]} {
  lassign [spare_cover $spare_sites [expr {$spare_reach - 2.0}] $left] far_places left
  set spare_flop_far [llength $far_places]
  set flop_places [concat $flop_places $far_places]
}

# Flops with less company
# Legalization packs functional flops, so a point that no flop place covers here can have one within
# the reach after detailed placement, which the spare check then holds. With FLOW_SPARE_FLOP_LOOSE
# (release 4.0) such points are covered at the same reach from functional flops on clk that have at
# least that many others within spare_site_near.
set spare_flop_loose_company [flow_setting FLOW_SPARE_FLOP_LOOSE {}]
set spare_flop_loose 0
if {$spare_flop_loose_company ne "" && [llength $left]} {
  set loose_sites {}
  foreach place $spare_ungated {
    lassign $place x y
    if {[spare_near_dac $x $y]} {
      continue
    }
    set company -1
    foreach other $spare_ungated {
      lassign $other ox oy
      if {abs($ox - $x) <= $spare_site_near && abs($oy - $y) <= $spare_site_near
          && hypot($ox - $x, $oy - $y) <= $spare_site_near} {
        incr company
      }
    }
    if {$company >= $spare_flop_loose_company} {
      lappend loose_sites $place
    }
  }
  lassign [spare_cover $loose_sites [expr {$spare_reach - 2.0}] $left] loose_places left
  set spare_flop_loose [llength $loose_places]
  set flop_places [concat $flop_places $loose_places]
}
set spare_flop_bare [llength $left]
set spare_flop_bare_first [expr {[llength $left] ? [lindex $spare_samples [lindex $left 0]] : "-"}]
foreach place $flop_places {
  lappend spare_anchors [list f $place]
}

# Register file flops
# Six groups of three flops about the point where the 1.1 change put its register file decode (the
# centroid of the write and read handshake and response flops and the reset register), as in the
# base, and beside the idle code register: each on the flop place nearest its point that is at
# least 3 um from the others.
set regs_place [spare_centroid [concat [spare_registers_matching {^u_regs\.(wr_done|rd_done|wr_err|rd_err)$}] \
  [spare_registers_matching {^regs_rst$}]]]
lassign $regs_place rx ry
set register_points {}
foreach offset {{0 0} {-8 0} {8 0} {0 -5} {0 5}} {
  lappend register_points [list [expr {$rx + [lindex $offset 0]}] [expr {$ry + [lindex $offset 1]}]]
}
lappend register_points [spare_centroid [spare_registers_matching {^u_regs\.cfg_idle_code\[}]]
set register_places {}
foreach point $register_points {
  lassign $point px py
  set best {}
  set best_distance {}
  foreach site $spare_sites {
    lassign $site sx sy
    set distance [expr {hypot($sx - $px, $sy - $py)}]
    if {$best_distance ne {} && $distance >= $best_distance} {
      continue
    }
    set apart 1
    foreach used $register_places {
      lassign $used ux uy
      if {hypot($sx - $ux, $sy - $uy) < 3.0} {
        set apart 0
        break
      }
    }
    if {$apart} {
      set best $site
      set best_distance $distance
    }
  }
  lassign $best bx by
  if {$best eq {} || hypot($bx - $rx, $by - $ry) > $spare_plan_reach} {
    error "no flop place for the register file within $spare_plan_reach um of ($rx, $ry)"
  }
  lappend register_places $best
  lappend spare_anchors [list r $best]
}

# Creation
proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set clock_net [$spare_block findNet clk]
set scan_enable [$spare_block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "no clk or scan_en net for the spare flops"
}
set row_height [[lindex [$spare_block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set spare_cells {}
set spare_area 0.0
set group_index [dict create u 0 f 0 r 0]
foreach anchor $spare_anchors {
  lassign $anchor type point
  set index [dict get $group_index $type]
  dict incr group_index $type
  set group [format "spare_%s%02d" $type $index]

  set cells {}
  set tie_nets {}
  set tie_hi [odb::dbNet_create $spare_block ${group}_tiehi_net]
  set inst [odb::dbInst_create $spare_block [spare_master TIEHIx1] ${group}_tiehi]
  [$inst findITerm H] connect $tie_hi
  lappend cells $inst
  lappend tie_nets $tie_hi

  # A TIELO drives at most spare_tie_loads inputs, which keeps it well under its load limit.
  set tie_lo NULL
  set tie_loads $spare_tie_loads
  foreach {kind number} $spare_mix($type) {
    set master [spare_master $kind]
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $spare_block $master ${group}_${kind}_$n]
      lappend cells $inst
      foreach pin [spare_input_pins $master] {
        switch $pin {
          CLK { [$inst findITerm CLK] connect $clock_net }
          SE { [$inst findITerm SE] connect $scan_enable }
          SI {}
          default {
            if {$tie_loads >= $spare_tie_loads} {
              set name ${group}_tielo_[llength $tie_nets]
              set tie_lo [odb::dbNet_create $spare_block ${name}_net]
              set tie [odb::dbInst_create $spare_block [spare_master TIELOx1] $name]
              [$tie findITerm L] connect $tie_lo
              lappend cells $tie
              lappend tie_nets $tie_lo
              set tie_loads 0
            }
            [$inst findITerm $pin] connect $tie_lo
            incr tie_loads
          }
        }
      }
    }
  }

  # The group's cells start side by side in two rows about the anchor.
  set widths 0
  foreach inst $cells {
    incr widths [[$inst getMaster] getWidth]
  }
  lassign $point x y
  set x0 [expr {round($x * $spare_dbu) - $widths / 4}]
  set px $x0
  set py [expr {round($y * $spare_dbu)}]
  foreach inst $cells {
    if {$px - $x0 > $widths / 2} {
      set px $x0
      set py [expr {$py - $row_height}]
    }
    $inst setLocation $px $py
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set px [expr {$px + [$master getWidth]}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
    lappend spare_cells $inst
  }

  # Repair leaves the gates and ties alone; the flops stay free for the tree builder.
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

# Report: groups by type, cells by kind, and the area against the synthesized cell area
set synth_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  }
}
set kinds [dict create]
foreach inst $spare_cells {
  dict incr kinds [[$inst getMaster] getName]
}
set out [open $report_dir/spares.rpt w]
puts $out [format "%-24s %.1f um" reach $spare_reach]
puts $out [format "%-24s %.1f um" plan_reach $spare_plan_reach]
dict for {type number} $group_index {
  puts $out [format "%-24s %d" groups_$type $number]
}
foreach name [lsort [dict keys $kinds]] {
  puts $out [format "%-24s %d" $name [dict get $kinds $name]]
}
puts $out [format "%-24s %.1f um" flop_site_near $spare_site_near]
puts $out [format "%-24s %d" flop_site_company $spare_site_company]
puts $out [format "%-24s %d" flop_sites [llength $spare_sites]]
puts $out [format "%-24s %d" flop_groups_far $spare_flop_far]
puts $out [format "%-24s %d" flop_points_bare $spare_flop_bare]
if {$spare_flop_loose_company ne ""} {
  puts $out [format "%-24s %d" flop_groups_loose $spare_flop_loose]
}
puts $out [format "%-24s %d" cells [llength $spare_cells]]
puts $out [format "%-24s %.2f" area_um2 $spare_area]
puts $out [format "%-24s %.2f" cell_area_um2_at_gplace $synth_area]
puts $out [format "%-24s %.4f" area_share [expr {$spare_area / $synth_area}]]
close $out
if {$spare_area > 0.03 * $synth_area} {
  error [format "the spares take %.1f um2, over 3%% of the %.1f um2 of cells at global placement" $spare_area $synth_area]
}
puts [format "spares: %d cells in %d groups, %.1f um2" [llength $spare_cells] [llength $spare_anchors] $spare_area]
