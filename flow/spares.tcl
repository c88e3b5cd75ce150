# Spare cells of release 1.2's base, created after global placement when FLOW_SPARES names this file

# Groups are spare_u<N> (uniform sprinkle), spare_r<N> (register file), spare_d<N> (beside the read
# data flops), spare_c<N> (code register columns) and spare_m<N> (beside the columns' multiplexer
# point). A group's cells are
# <group>_<kind>_<n>, and its tie cells <group>_tiehi and <group>_tielo_<n> drive nets of the same
# name with _net added. Gate inputs and flop D pins sit on the group's TIELO nets, and the TIEHI
# net is kept for a metal change that uses an AND4x1 as an AND3. Gate outputs stay unconnected.
# The flops go on the clk port's net, which the tree builder turns into ungated leaves, and the
# stitch stage makes their SI and QN scan links. Gates, ties and tie nets are dont_touch, and the
# detailed placement stage fixes every spare once it is legal.

set spare_flavour R
# Reach, um: every point of the core rows has each kind of the uniform mix within it, and the dense
# groups give twice the remap's cells of each kind within it of where the 1.1 change put them.
set spare_reach 25.0
# The groups are planned to a shorter reach, which leaves room for legalization and the group's own
# width.
set spare_plan_reach 19.0
set spare_sample_step 5.0
set spare_tie_loads 24

# Mixes, kind and count of each group
set spare_mix(u) {SDFHx1 2 INVx1 2 INVx3 2 BUFx4 2 AND2x2 2 AND4x1 1 NOR2x1 1 NAND2x1 1 AOI22x1 2 AO22x1 1
                  OAI22x1 1}
set spare_mix(r) {SDFHx1 3 INVx1 5 INVx3 6 BUFx4 2 AND2x2 4 AND4x1 3 NOR2x1 1 AOI22x1 3 AO22x1 3}
set spare_mix(d) {AO22x1 8}
set spare_mix(c) {BUFx4 8 INVx1 2 INVx3 1 AOI22x1 1 AO22x1 1}
set spare_mix(m) {BUFx4 4 INVx3 1 AOI22x1 2 AO22x1 4}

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
# The code registers' wires to the DAC cross the rows in front of its halo, so no group is anchored
# there: the column groups stand west of it, and the uniform cover takes no point in it as an anchor,
# though its points must still be covered.
set spare_face_band 10.0
set dac_box [[lindex [instances_of $dac_master] 0] getBBox]
set face_x0 [expr {[$dac_box xMin] / double($spare_dbu) - $dac_halo - $spare_face_band}]
set face_x1 [expr {[$dac_box xMin] / double($spare_dbu) - $dac_halo}]
set face_y0 [expr {[$dac_box yMin] / double($spare_dbu) - $dac_halo}]
set face_y1 [expr {[$dac_box yMax] / double($spare_dbu) + $dac_halo}]

proc spare_facing_dac {x y} {
  global face_x0 face_x1 face_y0 face_y1
  return [expr {$x >= $face_x0 && $x <= $face_x1 && $y >= $face_y0 && $y <= $face_y1}]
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

# Uniform groups
# A greedy cover of the placeable points: each group goes on the point outside the DAC band that
# brings the most uncovered points within the planning reach, the first in lattice order on a tie,
# until every point is covered.
set count [llength $spare_samples]
for {set i 0} {$i < $count} {incr i} {
  set near($i) {}
}
set limit [expr {$spare_plan_reach * $spare_plan_reach}]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $spare_samples $i] xi yi
  for {set j $i} {$j < $count} {incr j} {
    lassign [lindex $spare_samples $j] xj yj
    if {($xi - $xj) * ($xi - $xj) + ($yi - $yj) * ($yi - $yj) <= $limit} {
      lappend near($i) $j
      if {$j != $i} {
        lappend near($j) $i
      }
    }
  }
}
set uncovered [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict set uncovered $i 1
}
set spare_anchors {}
while {[dict size $uncovered]} {
  set best -1
  set best_gain 0
  for {set i 0} {$i < $count} {incr i} {
    if {[spare_facing_dac {*}[lindex $spare_samples $i]]} {
      continue
    }
    set gain 0
    foreach j $near($i) {
      if {[dict exists $uncovered $j]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $i
      set best_gain $gain
    }
  }
  foreach j $near($best) {
    dict unset uncovered $j
  }
  lappend spare_anchors [list u [lindex $spare_samples $best]]
}

# Register file groups
# Around the point where the 1.1 script put its decode (the centroid of the write and read
# handshake and response flops and the reset register) and beside the idle code register, whose
# bits take an inverter each. The read data flops, in two halves by x, get groups of AO22 cells for
# the read-back multiplexers.
set regs_place [spare_centroid [concat [spare_registers_matching {^u_regs\.(wr_done|rd_done|wr_err|rd_err)$}] \
  [spare_registers_matching {^regs_rst$}]]]
lassign $regs_place rx ry
foreach offset {{0 0} {-8 0} {8 0} {0 -5} {0 5}} {
  lappend spare_anchors [list r [list [expr {$rx + [lindex $offset 0]}] [expr {$ry + [lindex $offset 1]}]]]
}
set read_data [lsort -real -index 1 [lmap inst [spare_registers_matching {^u_regs\.rd_data\[[0-8]\]$}] {
  list $inst [lindex [spare_center $inst] 0]
}]]
set read_data [lmap entry $read_data {lindex $entry 0}]
lappend spare_anchors [list d [spare_centroid [lrange $read_data 0 4]]]
lappend spare_anchors [list d [spare_centroid [lrange $read_data 5 end]]]
lappend spare_anchors [list r [spare_centroid [spare_registers_matching {^u_regs\.cfg_idle_code\[}]]]

# Code register column groups
# The odd lanes' code bits, in four bands of 16 lanes by height as the 1.1 script groups them for
# its leaf buffers: a pair of groups at each band's centroid and between bands, and the multiplexer
# pair at the centroid of all odd lanes.
set odd_bits {}
foreach inst [spare_registers_matching {^u_frame\.code\[\d+\]$}] {
  regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit
  if {($bit / 8) % 2 == 1} {
    lappend odd_bits [list $inst [lindex [spare_center $inst] 1]]
  }
}
set odd_bits [lmap entry [lsort -real -index 1 $odd_bits] {lindex $entry 0}]
set band_size [expr {[llength $odd_bits] / 4}]
set band_centers {}
for {set band 0} {$band < 4} {incr band} {
  lappend band_centers [spare_centroid [lrange $odd_bits [expr {$band * $band_size}] \
    [expr {($band + 1) * $band_size - 1}]]]
}
lassign [spare_centroid $odd_bits] cx cy
set column_points {}
for {set band 0} {$band < 4} {incr band} {
  lappend column_points [lindex $band_centers $band]
  if {$band < 3} {
    lassign [lindex $band_centers $band] x0 y0
    lassign [lindex $band_centers [expr {$band + 1}]] x1 y1
    lappend column_points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
# The eastern group of each pair stands at most 2.5 um short of the DAC band, the western 10 um west
# of it.
foreach point $column_points {
  lassign $point x y
  set east [expr {min($x + 5, $face_x0 - 2.5)}]
  foreach offset {-10 0} {
    lappend spare_anchors [list c [list [expr {$east + $offset}] $y]]
  }
}
set east [expr {min($cx + 5, $face_x0 - 2.5)}]
foreach offset {-10 0} {
  lappend spare_anchors [list m [list [expr {$east + $offset}] $cy]]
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
set group_index [dict create u 0 r 0 d 0 c 0 m 0]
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
puts $out [format "%-24s %d" cells [llength $spare_cells]]
puts $out [format "%-24s %.2f" area_um2 $spare_area]
puts $out [format "%-24s %.2f" cell_area_um2_at_gplace $synth_area]
puts $out [format "%-24s %.4f" area_share [expr {$spare_area / $synth_area}]]
close $out
if {$spare_area > 0.03 * $synth_area} {
  error [format "the spares take %.1f um2, over 3%% of the %.1f um2 of cells at global placement" $spare_area $synth_area]
}
puts [format "spares: %d cells in %d groups, %.1f um2" [llength $spare_cells] [llength $spare_anchors] $spare_area]
