# Release 1.2: the 1.1 change on the routed 1.2 base, in metal only

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS FF}
read_corner_views $corners
read_db $::env(METAL_START)
load_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Start state
# Every cell, its master and place are recorded, so that the script can show that none changed.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![string match spare_* [$inst getName]]} {
    dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the base"
  }
  return [dict get $registers $name]
}

# Output of a register, which holds the complement of its value
proc complement_of {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Clock leaves
# A spare flop may take a register only on a leaf of clk with no clock gate on its way to the port.
proc clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $path]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock net [$net getName] leads to no clock port"
}

proc ungated_clk_leaf {net} {
  lassign [clock_path $net] port path
  if {$port ne "clk"} {
    return 0
  }
  foreach inst $path {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Spares
# A spare is free while every data input is on a tie net of its group and its output drives
# nothing beyond the scan chain. Free spares are kept by master.
proc tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_[a-z]\d+_tie(lo_\d+|hi)_net$} [$net getName]]}]
}

proc spare_is_free {inst} {
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && $pin ni {CLK SE SI} && ![tie_net [$term getNet]]} {
      return 0
    }
    if {[$term isOutputSignal] && $pin ne "QN" && [$term getNet] ne "NULL" && [load_count [$term getNet]] > 0} {
      return 0
    }
  }
  return 1
}

set free [dict create]
set spare_total [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match TIE* $master]} {
    continue
  }
  dict incr spare_total $master
  if {[spare_is_free $inst]} {
    dict lappend free $master $inst
  }
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] $net
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block metal_${name}_net]
  if {$net eq "NULL"} {
    error "net metal_${name}_net exists already"
  }
  touch $net
  return $net
}

# Dont-touch marks on spares, ties and scan enable leaves are lifted for the one edit.
proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$term getNet] ne "NULL"} {
    set old [$term getNet]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    $term disconnect
    $old setDoNotTouch $old_held
  }
  $term connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  touch $net
}

# Tie-high net of a spare's own group
proc group_tie_high {inst} {
  global block
  regexp {^(spare_[a-z]\d+)_} [$inst getName] -> group
  set net [$block findNet ${group}_tiehi_net]
  if {$net eq "NULL"} {
    error "no tie-high net for [$inst getName]"
  }
  return $net
}

# use_spare KIND NAME {PIN NET ...} OUTPUT_NET PLACE
# The nearest free spare of the kind takes the gate. Inputs that the gate leaves unused go to the
# group's tie-high net, which holds an AND4 as an AND3.
set used {}
proc use_spare {kind name inputs output place} {
  global free used
  set master ${kind}_ASAP7_75t_R
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "no free spare $master for $name"
  }
  set best {}
  foreach inst [dict get $free $master] {
    set gap [distance [center $inst] $place]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  lassign $best gap inst
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]

  set given {}
  foreach {pin net} $inputs {
    connect $inst $pin $net
    lappend given $pin
  }
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && $pin ni $given && $pin ni {CLK SE SI}} {
      connect $inst $pin [group_tie_high $inst]
    }
  }
  if {$output ne ""} {
    connect $inst [expr {[string match SDF* $kind] ? "QN" : "Y"}] $output
  }
  lappend used [list $name [$inst getName] $kind $gap]
  return $inst
}

# A two-level AND of many nets, from AND2 and AND4 spares; a group of three takes an AND4 with
# its last input held high.
proc and_tree {name nets place} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set index 0
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set group [lrange $nets $first [expr {$first + 3}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set kind [expr {[llength $group] == 2 ? "AND2x2" : "AND4x1"}]
      set inputs {}
      foreach pin {A B C D} net $group {
        if {$net ne ""} {
          lappend inputs $pin $net
        }
      }
      set out [new_net ${name}_${level}_$index]
      use_spare $kind ${name}_${level}_$index $inputs $out $place
      lappend next $out
      incr index
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

proc inverter {name net place {kind INVx1}} {
  set out [new_net $name]
  use_spare $kind $name [list A $net] $out $place
  return $out
}

# Register file side
# Word address 0x00B on wr_addr[11:2] and rd_addr[11:2]. Only bits 2, 3 and 5 are ones, so
# those take the true value and the rest the flop's complement output directly.
set regs_place [centroid [lmap name {u_regs.wr_done u_regs.rd_done u_regs.wr_err u_regs.rd_err regs_rst} {
  center [register $name]
}]]
set word_ones {2 3 5}
foreach side {wr rd} {
  set terms {}
  for {set bit 2} {$bit < 12} {incr bit} {
    set complement [complement_of u_axi.${side}_addr\[$bit\]]
    if {$bit in $word_ones} {
      lappend terms [inverter ${side}_addr_$bit $complement $regs_place]
    } else {
      lappend terms $complement
    }
  }
  set hit($side) $terms
}

# write_go = wr_pend & ~wr_done, and the read is the register file's read_go without a reset
set wr_pend [inverter wr_pend [complement_of u_axi.wr_pend] $regs_place]
set write_go [new_net write_go]
use_spare AND2x2 write_go [list A $wr_pend B [complement_of u_regs.wr_done]] $write_go $regs_place
set read_alone [new_net read_alone]
use_spare NOR2x1 read_alone [list A [complement_of u_axi.rd_pend] B $write_go] $read_alone $regs_place

set regs_run [new_net regs_run]
use_spare BUFx4 regs_run [list A [complement_of regs_rst]] $regs_run $regs_place

set write_hit [and_tree write_hit [concat $hit(wr) [list $write_go]] $regs_place]
set read_hit [and_tree read_hit [concat $hit(rd) [list $read_alone [complement_of u_regs.rd_done] \
  [complement_of u_regs.table_wait] [complement_of u_regs.table_capture] $regs_run]] $regs_place]
set write_hit_n [inverter write_hit_n $write_hit $regs_place]
set read_hit_n [inverter read_hit_n $read_hit $regs_place]

# Byte enables: bits 7:0 take strobe 0 and bit 8 takes strobe 1. The complement is the inverse of
# the gate's own output, since the spare mix holds no OR2.
foreach lane {0 1} {
  set strobe_n [complement_of u_axi.wr_strb\[$lane\]]
  set gate [new_net write_byte_${lane}_gate]
  use_spare NOR2x1 write_byte_${lane}_gate [list A $write_hit_n B $strobe_n] $gate $regs_place
  set write_byte($lane) [new_net write_byte_$lane]
  use_spare BUFx4 write_byte_$lane [list A $gate] $write_byte($lane) $regs_place
  set gate_n [inverter write_byte_${lane}_n_gate $gate $regs_place]
  set write_byte_n($lane) [new_net write_byte_${lane}_n]
  use_spare BUFx4 write_byte_${lane}_n [list A $gate_n] $write_byte_n($lane) $regs_place
}

# Write response: a write to 0x02C is no longer refused.
set wr_err [register u_regs.wr_err]
set new [new_net wr_err_d]
use_spare AND2x2 wr_err_d [list A [[$wr_err findITerm D] getNet] B $write_hit_n] $new [center $wr_err]
connect $wr_err D $new

set rd_err [register u_regs.rd_err]
set new [new_net rd_err_d]
use_spare AND2x2 rd_err_d [list A [[$rd_err findITerm D] getNet] B $read_hit_n] $new [center $rd_err]
connect $rd_err D $new

# New registers
# Each takes the free spare flop nearest the register file on an ungated clk leaf. The flop is
# already on a chain, and its complement output keeps its scan link and gains the register's loads.
set new_registers {u_regs.cfg_idle_odd_enable}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_registers u_regs.cfg_idle_odd_code\[$bit\]
}
set flop_master SDFHx1_ASAP7_75t_R
set register_report {}
set register_names {}
foreach name $new_registers {
  set candidates {}
  foreach inst [dict get $free $flop_master] {
    if {[ungated_clk_leaf [[$inst findITerm CLK] getNet]]} {
      lappend candidates [list [distance [center $inst] $regs_place] $inst]
    }
  }
  if {![llength $candidates]} {
    error "no free spare flop on an ungated clk leaf for $name"
  }
  lassign [lindex [lsort -real -index 0 $candidates] 0] gap flop
  dict set free $flop_master [lsearch -all -inline -not -exact [dict get $free $flop_master] $flop]
  set place [center $flop]
  if {$name eq "u_regs.cfg_idle_odd_enable"} {
    set byte 1
    set data_bit 8
  } else {
    set byte 0
    regexp {\[(\d+)\]} $name -> data_bit
  }
  set short [string map {u_regs.cfg_ {} \[ _ \] {}} $name]
  set value_n [[$flop findITerm QN] getNet]
  set next_d [new_net ${short}_d]
  connect $flop D $next_d
  touch $value_n
  lappend used [list $short [$flop getName] SDFHx1 $gap]
  lappend register_names [list [$flop getName] $name]
  dict set registers $name $flop

  # next state: held, or the write data under its byte strobe, and 0 in reset
  set hold [new_net ${short}_hold]
  use_spare AOI22x1 ${short}_hold [list A1 $write_byte($byte) A2 [complement_of u_axi.wr_data\[$data_bit\]] \
    B1 $write_byte_n($byte) B2 $value_n] $hold $place
  use_spare AND2x2 ${short}_d [list A $hold B $regs_run] $next_d $place

  set value($name) [inverter $short $value_n $place INVx3]
  lappend register_report [format "%-34s %s, leaf %s, %.1f um from the register file" $name [$flop getName] \
    [[[$flop findITerm CLK] getNet] getName] $gap]
}

# Read-back: rd_data[8:0] takes IDLE_ODD on a read of 0x02C.
for {set bit 0} {$bit < 9} {incr bit} {
  set target [register u_regs.rd_data\[$bit\]]
  set source [expr {$bit == 8 ? "u_regs.cfg_idle_odd_enable" : "u_regs.cfg_idle_odd_code\[$bit\]"}]
  set old [[$target findITerm D] getNet]
  set new [new_net rd_data_${bit}_d]
  use_spare AO22x1 rd_data_${bit}_d [list A1 $read_hit A2 $value($source) B1 $read_hit_n B2 $old] $new [center $target]
  connect $target D $new
}

# Frame builder side
# The idle code reaches each lane of the code register through the buffer tree of its
# cfg_idle_code flop. Every gate that the tree feeds is traced forward to the registers that it
# reaches, and the gates that reach only one odd lane's code bit move to the new idle code.
proc reached_registers {inst} {
  set found [dict create]
  set queue [list [list $inst 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] inst depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {$depth > 12} {
      dict set found DEEP 1
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach term [[$out getNet] getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set load [$term getInst]
        if {[is_register $load] || [[$load getMaster] isBlock]} {
          dict set found [regsub {\$.*$} [string map {\\ {}} [$load getName]] {}] [[$term getMTerm] getName]
        } else {
          lappend queue [list $load [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set enable $value(u_regs.cfg_idle_odd_enable)
set enable_n {}
set lane_report {}
set idle_trees {}
for {set bit 0} {$bit < 8} {incr bit} {
  set root [complement_of u_regs.cfg_idle_code\[$bit\]]

  # tree of the bit, with the sense of each net: 0 for the complement, 1 for the value
  set sense [dict create [$root getName] 0]
  set nets [list $root]
  set moves {}
  for {set position 0} {$position < [llength $nets]} {incr position} {
    set net [lindex $nets $position]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[is_repeater $inst] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        dict set sense [$out getName] [expr {[dict get $sense [$net getName]] ^ $flip}]
        lappend nets $out
        continue
      }
      if {[is_register $inst]} {
        continue
      }
      set lanes {}
      set others 0
      dict for {name load_pin} [reached_registers $inst] {
        if {[regexp {^u_frame\.code\[(\d+)\]$} $name -> code_bit]} {
          lappend lanes $code_bit
        } else {
          incr others
        }
      }
      if {![llength $lanes]} {
        continue
      }
      if {$others || [llength $lanes] != 1} {
        error "[$inst getName] on the idle code tree of bit $bit reaches [llength $lanes] code bits and $others other registers"
      }
      set code_bit [lindex $lanes 0]
      if {$code_bit % 8 != $bit} {
        error "[$inst getName] on the idle code tree of bit $bit reaches code bit $code_bit"
      }
      if {($code_bit / 8) % 2 == 1} {
        lappend moves [list $inst $pin [dict get $sense [$net getName]] [center $inst] [expr {$code_bit / 8}]]
      }
    }
  }
  if {[llength $moves] != 64} {
    error "bit $bit of the idle code reaches [llength $moves] odd lanes, not 64"
  }
  lappend idle_trees $nets

  # Multiplexer of the bit at the odd lanes' centroid, then a trunk buffer. The multiplexer gives
  # the sense that most of the lane gates take (AOI22 the value, AO22 its complement).
  set complements 0
  foreach move $moves {
    incr complements [expr {![lindex $move 2]}]
  }
  set leaf_sense [expr {$complements > 32 ? 0 : 1}]
  set kind [expr {$leaf_sense ? "AO22x1" : "AOI22x1"}]
  set mux_place [centroid [lmap move $moves {lindex $move 3}]]
  if {$enable_n eq ""} {
    set enable_n [inverter idle_odd_enable_n $enable $mux_place INVx3]
  }
  set idle_code [inverter idle_code_$bit $root [center [register u_regs.cfg_idle_code\[$bit\]]] INVx3]
  set mux_out [new_net idle_odd_$bit]
  use_spare $kind idle_odd_$bit [list A1 $enable A2 $value(u_regs.cfg_idle_odd_code\[$bit\]) \
    B1 $enable_n B2 $idle_code] $mux_out $mux_place
  set trunk [new_net idle_odd_${bit}_trunk]
  use_spare BUFx4 idle_odd_${bit}_trunk [list A $mux_out] $trunk $mux_place

  # leaf buffers, one for each 16 lanes along the columns, and an inverter where a gate takes
  # the complement
  set moves [lsort -real -index 1 [lmap move $moves {list $move [lindex $move 3 1]}]]
  set moves [lmap entry $moves {lindex $entry 0}]
  set minority 0
  for {set group 0} {$group < 4} {incr group} {
    set members [lrange $moves [expr {16 * $group}] [expr {16 * $group + 15}]]
    set place [centroid [lmap move $members {lindex $move 3}]]
    set leaf_net [new_net idle_odd_${bit}_leaf_$group]
    use_spare BUFx4 idle_odd_${bit}_leaf_$group [list A $trunk] $leaf_net $place
    foreach move $members {
      lassign $move inst pin pin_sense where lane
      if {$pin_sense != $leaf_sense} {
        set net [inverter idle_odd_${bit}_lane_$lane $leaf_net $where]
        incr minority
      } else {
        set net $leaf_net
      }
      connect $inst $pin $net
    }
  }
  lappend lane_report [format "bit %d: 64 odd lanes moved, %d of them through an inverter, multiplexer %s" \
    $bit $minority $kind]
}

# Repeaters of the old trees that now drive nothing stay in place, since a metal change removes
# no cell. Their output nets keep no wiring.
set idle_repeaters {}
foreach nets $idle_trees {
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [load_count $net] == 0 && [is_repeater [$driver getInst]]} {
      lappend idle_repeaters [[$driver getInst] getName]
    }
  }
}

# No cell may have been added, removed, resized or moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "changed $name"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "the edit changed cells: [lrange $changed 0 4]"
}

# Pin vias
# ASAP7's cell pins lie on M1, and a wire reaches each one through a VIA12 whose M1 pad is part of
# the M1 mask. Every cell pin of a touched net keeps the VIA12 that it has in the base, whichever
# net that via belonged to there: a spare input takes its tie net's via, a spare gate output its
# stub's, and a moved pin its old net's. The routing session reaches each pin at that via alone
# (flow/metal_route.tcl). A pin with no via in the base is listed; it is reached on its own M2.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
# Each via is listed with the span of the net's M2 beside it in the base along the via's track, up
# to a patch's length on either side (23 nm from the via), as offsets from the via: a tie net that
# loses all its loads keeps its driver's via as a stub, with its patch on the side where the net
# ran on.
set via_points {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set points {}
  set boxes {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$shape getViaXY] x y
      if {[$via getName] eq "VIA12"} {
        lappend points [list $x $y]
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "M2"} {
      set box [$shape getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach point $points {
    lassign $point x y
    set low -14
    set high 14
    set grown 1
    while {$grown} {
      set grown 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 <= $y - 9 && $y1 >= $y + 9 && $x0 <= $x + $high && $x1 >= $x + $low} {
          set new_low [expr {max(-23, min($low, $x0 - $x))}]
          set new_high [expr {min(23, max($high, $x1 - $x))}]
          if {$new_low < $low || $new_high > $high} {
            set low $new_low
            set high $new_high
            set grown 1
          }
        }
      }
    }
    lappend via_points [list $x $y $low $high $name]
  }
}
set pin_vias {}
set pins_without_via {}
dict for {name net} $touched {
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set found 0
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M1"} {
        continue
      }
      foreach point $via_points {
        lassign $point x y low high owner
        if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          lappend pin_vias [list $name [[$term getInst] getName] [[$term getMTerm] getName] $x $y $low $high \
            [expr {$owner ne $name}]]
          incr found
        }
      }
    }
    if {!$found} {
      lappend pins_without_via "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
}

# Edited design
# Every touched net loses its wiring, and the design is written as DEF for the routing session,
# which holds every other net. A spare's stub net that lost its output is removed.
set stubs_removed 0
set removed_nets {}
dict for {name net} $touched {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![string match spare_*_stub $name]} {
      error "touched net $name lost all its pins"
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend removed_nets $name
    incr stubs_removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $build_dir/9_metal_edit.odb
write_def $build_dir/9_metal_edit.def

# Reports
set out [open $report_dir/metal_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

# The spare flops keep their names in the layout. The list gives each one's register, for a check
# that pairs registers by name.
set out [open $report_dir/metal_registers.txt w]
foreach entry $register_names {
  puts $out [join $entry " "]
}
close $out

set out [open $report_dir/metal_nets_removed.txt w]
foreach name $removed_nets {
  puts $out $name
}
close $out

set out [open $report_dir/metal_pin_vias.txt w]
foreach entry $pin_vias {
  puts $out [join $entry " "]
}
close $out

set out [open $report_dir/metal_spares.txt w]
puts $out [format "%-28s %-34s %-10s %s" gate spare kind distance_um]
foreach entry $used {
  lassign $entry name inst kind gap
  puts $out [format "%-28s %-34s %-10s %.1f" $name $inst $kind $gap]
}
close $out

set used_kinds [dict create]
foreach entry $used {
  dict incr used_kinds [lindex $entry 2]_ASAP7_75t_R
}
set out [open $report_dir/metal.rpt w]
puts $out [format "%-15s %d" spares_used [llength $used]]
puts $out [format "%-15s %d" nets_touched [dict size $touched]]
puts $out [format "%-15s %d" stubs_removed $stubs_removed]
puts $out [format "%-15s %d" pin_vias [llength $pin_vias]]
puts $out [format "%-15s %d" pins_no_via [llength $pins_without_via]]
foreach pin $pins_without_via {
  puts $out [format "%-15s %s" no_via $pin]
}
puts $out [format "%-15s %d" idle_repeaters [llength $idle_repeaters]]
puts $out [format "%-24s %6s %6s %6s" kind total used left]
dict for {master total} $spare_total {
  set taken [expr {[dict exists $used_kinds $master] ? [dict get $used_kinds $master] : 0}]
  puts $out [format "%-24s %6d %6d %6d" $master $total $taken [expr {$total - $taken}]]
}
foreach line $register_report {
  puts $out $line
}
foreach line $lane_report {
  puts $out $line
}
close $out
