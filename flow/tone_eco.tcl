# Release 1.1 ECO on the routed 1.0 database: the IDLE_ODD register and the odd lanes' idle code

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS FF}
read_corner_views $corners
read_db $::env(TONE_START)
load_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set leaf_limit 24
set flavour R

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

# Start state
# Every 1.0 instance and its place are recorded, so that the script can show that none moved.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_cells [dict size $start_places]

# Every 1.0 cell is locked, and the router follows each edit from here on.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $registers $name]
}

# Output of a register, which holds the complement of its value
proc complement_of {name} {
  return [[[register $name] findITerm QN] getNet]
}

# New cells and nets
# Every new object is named tone_*, a net with _net after the name of its driver, and each net
# whose pins change is kept for routing.
set new_cells {}
set targets [dict create]
set touched [dict create]

proc touch {net} {
  global touched
  if {[$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] $net
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block tone_${name}_net]
  if {$net eq "NULL"} {
    error "net tone_${name}_net exists already"
  }
  touch $net
  return $net
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  # Scan enable leaves are dont_touch against repair, so the mark is lifted for the one edit.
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
  touch $net
}

# add_cell KIND NAME {PIN NET ...} OUTPUT_NET PLACE
proc add_cell {kind name inputs output place {instance_name ""}} {
  global db block flavour new_cells targets
  set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "no master ${kind}_ASAP7_75t_$flavour"
  }
  if {$instance_name eq ""} {
    set instance_name tone_$name
  }
  set inst [odb::dbInst_create $block $master $instance_name]
  if {$inst eq "NULL"} {
    error "instance $instance_name exists already"
  }
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out_pin [expr {[string match SDF* $kind] ? "QN" : "Y"}]
  connect $inst $out_pin $output
  lappend new_cells $inst
  dict set targets [$inst getName] $place
  return $inst
}

# A two-level AND of many nets, from AND cells of up to four inputs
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
      set kind [lindex {- - AND2x2 AND3x1 AND4x1} [llength $group]]
      set inputs {}
      foreach pin {A B C D} net $group {
        if {$net ne ""} {
          lappend inputs $pin $net
        }
      }
      set out [new_net ${name}_${level}_$index]
      add_cell $kind ${name}_${level}_$index $inputs $out $place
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
  add_cell $kind $name [list A $net] $out $place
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
add_cell AND2x2 write_go [list A $wr_pend B [complement_of u_regs.wr_done]] $write_go $regs_place
set read_alone [new_net read_alone]
add_cell NOR2x1 read_alone [list A [complement_of u_axi.rd_pend] B $write_go] $read_alone $regs_place

# The reset reaches every new flop, some of them 80 um away, so it gets a buffer of its own.
set regs_run [new_net regs_run]
add_cell BUFx4 regs_run [list A [complement_of regs_rst]] $regs_run $regs_place

set write_hit [and_tree write_hit [concat $hit(wr) [list $write_go]] $regs_place]
set read_hit [and_tree read_hit [concat $hit(rd) [list $read_alone [complement_of u_regs.rd_done] \
  [complement_of u_regs.table_wait] [complement_of u_regs.table_capture] $regs_run]] $regs_place]
set write_hit_n [inverter write_hit_n $write_hit $regs_place]

set read_hit_n [inverter read_hit_n $read_hit $regs_place]

# Byte enables: bits 7:0 take strobe 0 and bit 8 takes strobe 1. Both senses run to flops up to
# 80 um away, so each leaves through a BUFx4.
foreach lane {0 1} {
  set strobe_n [complement_of u_axi.wr_strb\[$lane\]]
  set gate [new_net write_byte_${lane}_gate]
  add_cell NOR2x1 write_byte_${lane}_gate [list A $write_hit_n B $strobe_n] $gate $regs_place
  set write_byte($lane) [new_net write_byte_$lane]
  add_cell BUFx4 write_byte_$lane [list A $gate] $write_byte($lane) $regs_place
  set gate [new_net write_byte_${lane}_n_gate]
  add_cell OR2x2 write_byte_${lane}_n_gate [list A $write_hit_n B $strobe_n] $gate $regs_place
  set write_byte_n($lane) [new_net write_byte_${lane}_n]
  add_cell BUFx4 write_byte_${lane}_n [list A $gate] $write_byte_n($lane) $regs_place
}

# Write response: a write to 0x02C is no longer refused.
set wr_err [register u_regs.wr_err]
set old [[$wr_err findITerm D] getNet]
set new [new_net wr_err_d]
add_cell AND2x2 wr_err_d [list A $old B $write_hit_n] $new [center $wr_err]
connect $wr_err D $new

set rd_err [register u_regs.rd_err]
set old [[$rd_err findITerm D] getNet]
set new [new_net rd_err_d]
add_cell AND2x2 rd_err_d [list A $old B $read_hit_n] $new [center $rd_err]
connect $rd_err D $new

# Scan chains
# Each chain is traced from its scan_in port through buffers, hold cells and lockup latches.
proc scan_successor {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        return [list $inst $term]
      }
      if {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]] && $pin in {A D}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set chain_flops [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set flops {}
  while {[llength [set next [scan_successor $net]]]} {
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_flops $index $flops
}

# Clock leaves
# A new flop may hang only on a leaf of clk with no clock gate on its way to the port, and only
# while the leaf stays within the tree's sink limit. A leaf behind a clock gate is shut in reset
# and while idle, which would leave the register unreset.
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

proc sink_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Chains of the shortest length take one new flop each, nearest first, so that the chains stay
# within one flop of each other. In each chosen chain the new flop goes in ahead of the flop nearest
# the register file whose leaf is an ungated clk leaf with room.
set new_registers {u_regs.cfg_idle_odd_enable}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_registers u_regs.cfg_idle_odd_code\[$bit\]
}
set shortest [tcl::mathfunc::min {*}[lmap index [dict keys $chain_flops] {llength [dict get $chain_flops $index]}]]
set leaf_added [dict create]
set offers {}
dict for {index flops} $chain_flops {
  if {[llength $flops] != $shortest} {
    continue
  }
  set best {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![ungated_clk_leaf $leaf] || [sink_count $leaf] >= $leaf_limit} {
      continue
    }
    set gap [distance [center $flop] $regs_place]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $flop]
    }
  }
  if {[llength $best]} {
    lappend offers [list {*}$best $index]
  }
}
set offers [lsort -real -index 0 $offers]
if {[llength $offers] < [llength $new_registers]} {
  error "only [llength $offers] chains of $shortest flops have an ungated clk leaf with room"
}

# New registers
set register_report {}
set register_index 0
foreach name $new_registers {
  lassign [lindex $offers $register_index] gap neighbour chain
  incr register_index
  set leaf [[$neighbour findITerm CLK] getNet]
  if {![ungated_clk_leaf $leaf]} {
    error "leaf [$leaf getName] of $name is gated"
  }
  if {[sink_count $leaf] + 1 > $leaf_limit} {
    error "leaf [$leaf getName] would hold [expr {[sink_count $leaf] + 1}] sinks, over $leaf_limit"
  }
  set place [center $neighbour]
  if {$name eq "u_regs.cfg_idle_odd_enable"} {
    set byte 1
    set data_bit 8
  } else {
    set byte 0
    regexp {\[(\d+)\]} $name -> data_bit
  }
  set short [string map {u_regs.cfg_ {} \[ _ \] {}} $name]
  set value_n [new_net ${short}_q_n]
  set next_d [new_net ${short}_d]
  set flop_name "[string map {\[ \\\[ \] \\\]} $name]\$_SDFFE_PP0P_"
  set flop [add_cell SDFHx1 $short [list CLK $leaf D $next_d SE [[$neighbour findITerm SE] getNet]] $value_n $place $flop_name]
  dict set registers $name $flop

  # next state: held, or the write data under its byte strobe, and 0 in reset
  set hold [new_net ${short}_hold]
  add_cell AOI22x1 ${short}_hold [list A1 $write_byte($byte) A2 [complement_of u_axi.wr_data\[$data_bit\]] \
    B1 $write_byte_n($byte) B2 $value_n] $hold $place
  add_cell AND2x2 ${short}_d [list A $hold B $regs_run] $next_d $place

  # The value leaves the flop through an inverter beside it, because the read-back and the
  # lane multiplexers can lie 100 um away.
  set value($name) [inverter $short $value_n $place INVx3]

  # Scan link just ahead of the neighbour, which shares its leaf, so the link has no skew. The
  # new flop takes over the neighbour's scan input with whatever hold cells it has.
  set scan_input [[$neighbour findITerm SI] getNet]
  connect $flop SI $scan_input
  connect $neighbour SI $value_n
  lappend register_report [format "%-34s chain %2d before %s, leaf %s (%d sinks)" $name $chain \
    [$neighbour getName] [$leaf getName] [sink_count $leaf]]
}

# Read-back: rd_data[8:0] takes IDLE_ODD on a read of 0x02C.
for {set bit 0} {$bit < 9} {incr bit} {
  set target [register u_regs.rd_data\[$bit\]]
  set source [expr {$bit == 8 ? "u_regs.cfg_idle_odd_enable" : "u_regs.cfg_idle_odd_code\[$bit\]"}]
  set old [[$target findITerm D] getNet]
  set new [new_net rd_data_${bit}_d]
  add_cell AO22x1 rd_data_${bit}_d [list A1 $read_hit A2 $value($source) B1 $read_hit_n B2 $old] $new [center $target]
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
set removed {}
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

  # Multiplexer of the bit, beside its register, then a root buffer. The multiplexer gives the
  # sense that most of the lane gates take (AOI22 the value, AO22 its complement).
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
  add_cell $kind idle_odd_$bit [list A1 $enable A2 $value(u_regs.cfg_idle_odd_code\[$bit\]) \
    B1 $enable_n B2 $idle_code] $mux_out $mux_place
  set trunk [new_net idle_odd_${bit}_trunk]
  add_cell BUFx4 idle_odd_${bit}_trunk [list A $mux_out] $trunk $mux_place

  # leaf buffers, one for each 16 lanes along the macro face, and an inverter where a gate
  # takes the complement
  set moves [lsort -real -index 1 [lmap move $moves {list $move [lindex $move 3 1]}]]
  set moves [lmap entry $moves {lindex $entry 0}]
  set minority 0
  for {set group 0} {$group < 4} {incr group} {
    set members [lrange $moves [expr {16 * $group}] [expr {16 * $group + 15}]]
    set place [centroid [lmap move $members {lindex $move 3}]]
    set leaf_net [new_net idle_odd_${bit}_leaf_$group]
    add_cell BUFx4 idle_odd_${bit}_leaf_$group [list A $trunk] $leaf_net $place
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
  lappend lane_report [format "bit %d: 64 odd lanes moved, %d of them through an inverter" $bit $minority]

  # Repeaters of the old tree that drive nothing now are taken out.
  foreach net [lreverse $nets] {
    if {$net eq $root || [dict exists $touched [$net getName]] == 0} {
      continue
    }
    if {[sink_count $net] == 0} {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set inst [$driver getInst]
        lappend removed [$inst getName]
        touch [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}

# Placement
# Every new cell starts at the place given above, and only new cells take free sites.
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement

# Routing of the touched nets alone
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/tone_drc.rpt
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# No 1.0 cell may have moved.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}

save_stage 9_eco

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
read_spef $build_dir/9_eco.spef
write_corner_report tone $corners
set markers [count_drc_markers $report_dir/tone_check.rpt]
set out [open $report_dir/tone.rpt a]
puts $out [format "%-15s %d" cells_added [llength $new_cells]]
puts $out [format "%-15s %d" cells_removed [llength $removed]]
puts $out [format "%-15s %d" cells_moved [llength $moved]]
puts $out [format "%-15s %d" nets_rerouted [dict size $touched]]
puts $out [format "%-15s %d" drc_markers $markers]
foreach line $register_report {
  puts $out $line
}
foreach line $lane_report {
  puts $out $line
}
foreach name $removed {
  puts $out "removed $name"
}
close $out
set out [open $report_dir/tone_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

if {[llength $moved]} {
  error "[llength $moved] cells of the 1.0 layout moved, first [lindex $moved 0]"
}
if {$markers} {
  error "$markers router markers after the ECO route"
}
