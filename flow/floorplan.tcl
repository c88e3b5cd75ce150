# Floorplan: outline, macros, halos, rows, taps and pins

source [file join [file dirname [info script]] common.tcl]
read_physical_views
read_timing_views
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table_rams [instances_of $table_ram_master]
set stage_rams [instances_of $stage_ram_master]
set dacs [instances_of $dac_master]
if {[llength $table_rams] != 16 || [llength $stage_rams] != 2 || [llength $dacs] != 1} {
  error "expected 16 table SRAMs, 2 staging SRAMs and 1 DAC macro, found\
    [llength $table_rams], [llength $stage_rams] and [llength $dacs]"
}
set dac [lindex $dacs 0]

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size [lindex $table_rams 0]] table_width table_height
lassign [master_size [lindex $stage_rams 0]] stage_width stage_height
lassign [master_size $dac] dac_width dac_height

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [master_size $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Outline, um
# The core starts from the target utilization over cells and macros. Its width must then hold the
# macro columns, west to east: the west band, four table SRAM pairs with a routing channel between
# each two, the open area east of the last pair, the staging SRAMs, the frame builder column and
# the DAC. The west band, the open area and the frame builder column keep row_min of rows between
# the halos, because row pieces under 14 um beside a macro get no taps.
set utilization 0.46
set aspect_min 1.0
set aspect_start 1.2
set aspect_max 1.3
set row_min 14.5
set height_step 2.16
set width_step 0.432
set track_grid 0.048
set core_margin 2.16
set pair_gap 0.1

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set west_min [expr {ceil(($row_min + $ram_halo) / $track_grid) * $track_grid}]
set east_min [expr {$row_min + 2 * $ram_halo}]
set frame_column [expr {$row_min + $ram_halo + $dac_halo}]

# Routing channels
# The channel between two pairs has no rows. Its width holds one vertical M5 track for every pin
# of the two SRAM faces in it, with a fifth of the tracks spare for vias and pin access, and a
# placement blockage keeps cells out of it.
set channel_layer M5
set track_share 0.8
set table_pins 0
foreach mterm [[[lindex $table_rams 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr table_pins
  }
}
set track_pitch [expr {double([[[ord::get_db_tech] findLayer $channel_layer] getPitch]) / $dbu}]
set channel_min [expr {2 * $table_pins * $track_pitch / $track_share}]

# A pair is two SRAMs back to back, on the track grid, and pairs repeat at a whole number of grid
# steps, so every SRAM stays on the grid.
set pair_back [expr {ceil(($table_width + $pair_gap) / $track_grid) * $track_grid}]
set pair_width [expr {$pair_back + $table_width}]
set pair_pitch [expr {ceil(($pair_width + $channel_min) / $track_grid) * $track_grid}]
set channel [expr {$pair_pitch - $pair_width}]

set arranged_width [expr {$west_min + 3 * $pair_pitch + $pair_width + $east_min \
  + $stage_width + $frame_column + $dac_width}]

# Release 3.0's arrangement (FLOW_ARRANGEMENT = compact; physical design notes, section "Release
# 3.0"). Each table SRAM row starts and ends with an SRAM's back: a single SRAM with its pins east,
# three back-to-back pairs and a single SRAM with its pins west, so that each of the four channels
# faces two pin edges. The row starts one halo from the west core edge, and the staging column
# stands one halo east of it, then the frame column and the DAC. A channel step is an SRAM and its
# channel, on the track grid.
set arrangement [flow_setting FLOW_ARRANGEMENT 1.0]
if {$arrangement ni {1.0 compact}} {
  error "unknown arrangement $arrangement (1.0 or compact)"
}
if {$arrangement eq "compact"} {
  set channel_step [expr {ceil(($table_width + $channel_min) / $track_grid) * $track_grid}]
  set channel [expr {$channel_step - $table_width}]
  set row_width [expr {4 * $channel_step + 3 * $pair_back + $table_width}]
  set frame_column [expr {$row_min + $ram_halo + $dac_halo}]
  set arranged_width [expr {$ram_halo + $row_width + $ram_halo + $stage_width + $frame_column + $dac_width}]
}
# A speed grade may take a core as given (FLOW_CORE, width and height in um) instead of deriving
# it from the cell area, and bound its starting utilization (FLOW_UTILIZATION_MAX): release 2.0 keeps
# the 1.0 core, so that it drops into a 1.0 slot. The given core must still hold the arrangement.
# Release 4.0 gives only its rows (FLOW_ROWS): the core is as wide as the arrangement, rounded up
# to the width grid, and that many rows high.
set given_core [flow_setting FLOW_CORE {}]
set utilization_max [flow_setting FLOW_UTILIZATION_MAX {}]
set given_rows [flow_setting FLOW_ROWS {}]
if {[llength $given_core] && $given_rows ne {}} {
  error "FLOW_CORE and FLOW_ROWS both given"
}
if {$given_rows ne {}} {
  set given_core [list [expr {ceil($arranged_width / $width_step - 1e-9) * $width_step}] \
    [expr {$given_rows * $height_step}]]
}
if {[llength $given_core]} {
  lassign $given_core core_width core_height
  if {$core_width < $arranged_width} {
    error [format "the given core is %.3f um wide, and the arrangement needs %.3f um" $core_width $arranged_width]
  }
  set starting [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {$utilization_max ne {} && $starting > $utilization_max} {
    error [format "cells and macros fill %.3f of the given core, over the grade's %.3f (cell area %.1f um2)" \
      $starting $utilization_max $cell_area]
  }
} else {
  set core_width [expr {max(sqrt($core_target * $aspect_start), $arranged_width)}]
  set core_width [expr {ceil($core_width / $width_step) * $width_step}]
  set core_height [expr {round($core_target / $core_width / $height_step) * $height_step}]
}
set aspect [expr {$core_width / $core_height}]

# The outline is not grown to make the arrangement fit: a core that misses the aspect range or
# can't stack its macros stops the run.
set height_min [expr {max(2 * ($table_height + $ram_halo) + $row_min, \
  2 * ($stage_height + $ram_halo), $dac_height + 2 * $dac_halo)}]
if {$aspect < $aspect_min || $aspect > $aspect_max || $core_height < $height_min} {
  error [format "the %.0f%% core doesn't fit: %.2f x %.2f um, aspect %.3f, arranged width %.2f um,\
    least height %.2f um" [expr {$utilization * 100}] $core_width $core_height $aspect $arranged_width \
    $height_min]
}

# The west band and the open area share the width that the arrangement leaves. The compact
# arrangement has no west band: its rows start one halo from the west core edge.
set west_band [expr {$west_min + floor(($core_width - $arranged_width) / 2 / $track_grid) * $track_grid}]
if {$arrangement eq "compact"} {
  set west_band [expr {ceil($ram_halo / $track_grid) * $track_grid}]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
load_timing

# Macros
# Every macro sits on the 48 nm grid of M4 and M5, so that its pins lie on tracks. A mirrored
# SRAM is flipped about its vertical axis (MY), which keeps its pins on the same tracks. The two
# SRAMs of a pair stand back to back, at least 0.1 um apart, so that the M8 straps over them
# keep their end spacing.
proc snap {value} {
  global track_grid
  return [expr {round($value / $track_grid) * $track_grid}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Table SRAMs: matchers 0 to 7 along the north edge, 8 to 15 along the south edge. Each pair stands
# back to back, the even matcher's pins to the west and the odd one's to the east. In the compact
# arrangement slot 0 stands alone with its pins east, slots 1 and 2, 3 and 4, 5 and 6 are pairs
# back to back with the odd slot's pins west, and slot 7 stands alone with its pins west.
foreach ram $table_rams {
  if {![regexp {gen_matcher\\?\[(\d+)\\?\]} [$ram getName] -> matcher]} {
    error "can't read the matcher number of [$ram getName]"
  }
  set slot [expr {$matcher % 8}]
  set y [expr {$matcher < 8 ? $core_y1 - $table_height : $core_y0}]
  if {$arrangement eq "compact"} {
    set x [expr {$core_x0 + $west_band + (($slot + 1) / 2) * $channel_step + ($slot / 2) * $pair_back}]
    place $ram $x $y [expr {$slot % 2 ? "R0" : "MY"}]
  } else {
    set pair [expr {$slot / 2}]
    set x [expr {$core_x0 + $west_band + $pair * $pair_pitch + ($slot % 2) * $pair_back}]
    place $ram $x $y [expr {$slot % 2 ? "MY" : "R0"}]
  }
}
set pairs_x1 [expr {$core_x0 + $west_band + 3 * $pair_pitch + $pair_width}]
if {$arrangement eq "compact"} {
  set pairs_x1 [expr {$core_x0 + $west_band + $row_width}]
}

# DAC front-end, centred on the east edge
set dac_x [expr {$core_x1 - $dac_width}]
set dac_y [expr {($core_y0 + $core_y1 - $dac_height) / 2}]
place $dac $dac_x $dac_y R0

# Staging SRAMs stacked in the north-east corner, pins east toward the frame builder. In the
# compact arrangement the column stands one halo east of the north row, and the frame column takes
# what the width grid leaves.
set stage_x [expr {$dac_x - $frame_column - $stage_width}]
if {$arrangement eq "compact"} {
  set stage_x [expr {ceil(($pairs_x1 + $ram_halo) / $track_grid) * $track_grid}]
}
set stage_y [expr {$core_y1 - $stage_height}]
foreach ram $stage_rams {
  place $ram $stage_x $stage_y MY
  set stage_y [expr {$stage_y - $stage_height - 2 * $ram_halo}]
}

# Halos
# The rows are cut at the SRAM halo around every macro. The DAC's wider halo is kept by a placement
# blockage over the ring between the two.
proc add_halo {inst margin} {
  global dbu
  set size [expr {round($margin * $dbu)}]
  odb::dbBox_create $inst $size $size $size $size
}

foreach ram [concat $table_rams $stage_rams] {
  add_halo $ram $ram_halo
}
add_halo $dac $dac_halo
set dac_box [$dac getBBox]
set ring [expr {round($dac_halo * $dbu)}]
odb::dbBlockage_create $block [expr {[$dac_box xMin] - $ring}] [expr {[$dac_box yMin] - $ring}] \
  [$dac_box xMin] [expr {[$dac_box yMax] + $ring}]
odb::dbBlockage_create $block [$dac_box xMin] [expr {[$dac_box yMin] - $ring}] \
  [$dac_box xMax] [$dac_box yMin]
odb::dbBlockage_create $block [$dac_box xMin] [$dac_box yMax] \
  [$dac_box xMax] [expr {[$dac_box yMax] + $ring}]

# Channels between the pairs, from the core edge to the SRAMs' inner edge and its halo
set north_mouth [expr {$core_y1 - $table_height - $ram_halo}]
set south_mouth [expr {$core_y0 + $table_height + $ram_halo}]
set channel_spans {}
for {set pair 0} {$pair < 3} {incr pair} {
  lappend channel_spans [expr {$core_x0 + $west_band + $pair * $pair_pitch + $pair_width}] \
    [expr {$core_x0 + $west_band + ($pair + 1) * $pair_pitch}]
}
if {$arrangement eq "compact"} {
  set channel_spans {}
  for {set index 0} {$index < 4} {incr index} {
    set channel_x1 [expr {$core_x0 + $west_band + ($index + 1) * $channel_step + $index * $pair_back}]
    lappend channel_spans [expr {$channel_x1 - $channel}] $channel_x1
  }
}
foreach {channel_x0 channel_x1} $channel_spans {
  foreach {y0 y1} [list $north_mouth $core_y1 $core_y0 $south_mouth] {
    odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($channel_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# Rows and taps
# Row pieces under 14 um, as in the channels, would get no taps, so they are dropped. The pieces
# that row_min keeps lose up to one site at each end to the site grid.
set tap_row_min 14.0
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $ram_halo -halo_width_y $ram_halo -row_min_width $tap_row_min

# Pins
# West: client input. North: labels on the west half, signs on the east half. South: AXI, frame
# strobe, resets and scan, east of the south SRAM pairs. The clocks enter next to the middle of the
# south edge, just east of the last pair's halo, and not under an SRAM or in a channel, which the
# SRAM pins need.
set die_width [expr {$core_x1 + $core_margin}]
set middle [expr {$die_width / 2}]
set south_x0 [expr {$pairs_x1 + $ram_halo}]
set clock_span 4.0
# A speed grade that drops into a slot of an earlier release may copy that release's pins from its
# floorplan DEF (FLOW_PINS_FROM), so that the chip's wiring to the block stays as it is.
set pins_from [flow_setting FLOW_PINS_FROM {}]
if {$arrangement eq "compact"} {
  # Release 3.0: the client input within the middle band's span of the west edge, since the SRAM
  # rows block M1 to M4; the labels over the north row and the staging column; the signs over the
  # frame column and the rows above the DAC, east of the staging column's halo; the clocks on the
  # south edge just east of the south row's halo, and the other south pins east of them.
  set stage_x1 [expr {$stage_x + $stage_width}]
  set sign_x0 [expr {$stage_x1 + $ram_halo}]
  set_io_pin_constraint -pin_names [get_ports {in_valid in_ready in_data[*]}] -region left:$south_mouth-$north_mouth
  set_io_pin_constraint -pin_names [get_ports {lbl_*}] -region top:0-$stage_x1
  set_io_pin_constraint -pin_names [get_ports {sgn_*}] -region top:$sign_x0-$die_width
  set_io_pin_constraint -pin_names [get_ports {clk axi_clk}] \
    -region bottom:$south_x0-[expr {$south_x0 + $clock_span}]
  set_io_pin_constraint -pin_names [get_ports {s_axi_* frm_strobe rst_n axi_rst_n scan_*}] \
    -region bottom:[expr {$south_x0 + $clock_span}]-$die_width
  place_pins -hor_layers M4 -ver_layers M5
} elseif {$pins_from eq {}} {
  set_io_pin_constraint -pin_names [get_ports {in_valid in_ready in_data[*]}] -region left:*
  set_io_pin_constraint -pin_names [get_ports {lbl_*}] -region top:0-$middle
  set_io_pin_constraint -pin_names [get_ports {sgn_*}] -region top:$middle-$die_width
  set_io_pin_constraint -pin_names [get_ports {clk axi_clk}] \
    -region bottom:$south_x0-[expr {$south_x0 + $clock_span}]
  set_io_pin_constraint -pin_names [get_ports {s_axi_* frm_strobe rst_n axi_rst_n scan_*}] \
    -region bottom:[expr {$south_x0 + $clock_span}]-$die_width
  place_pins -hor_layers M4 -ver_layers M5
} else {
  set pin_file [open $pins_from]
  set text [read $pin_file]
  close $pin_file
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> pin_dbu]
      || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
    error "$pins_from has no units or no PINS section"
  }
  set copied 0
  foreach {-> name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $pin_section] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "$pins_from places $name, which the netlist has no port for"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) / $pin_dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $pin_dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $pin_dbu}] [expr {double($y1 - $y0) / $pin_dbu}]]
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "$pins_from places $copied pins, and the netlist has [llength [$block getBTerms]] ports"
  }
}

# Report
set out [open $report_dir/floorplan.rpt w]
puts $out [format "cell area          %10.1f um2" $cell_area]
puts $out [format "macro area         %10.1f um2" $macro_area]
if {$given_rows ne {}} {
  puts $out [format "given rows         %10d, core %.3f x %.3f um" $given_rows {*}$given_core]
} elseif {[llength $given_core]} {
  puts $out [format "given core         %10.3f x %.3f um" {*}$given_core]
  if {$utilization_max ne {}} {
    puts $out [format "utilization max    %10.3f" $utilization_max]
  }
} else {
  puts $out [format "target utilization %10.2f" $utilization]
  puts $out [format "target core        %10.1f um2" $core_target]
}
puts $out [format "arranged width     %10.3f um" $arranged_width]
puts $out [format "least height       %10.3f um" $height_min]
puts $out [format "core               %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $out [format "aspect (w/h)       %10.3f" $aspect]
puts $out [format "utilization        %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$arrangement eq "compact"} {
  puts $out [format "arrangement        %10s" $arrangement]
  puts $out [format "row start          %10.3f um" $west_band]
  puts $out [format "table row          %10.3f um" $row_width]
  puts $out [format "channel            %10.3f um (%d pins a face, %.3f um pitch on %s)" $channel $table_pins $track_pitch $channel_layer]
  puts $out [format "channel step       %10.3f um" $channel_step]
  puts $out [format "middle band        %10.3f um high, %.3f to %.3f um" [expr {$north_mouth - $south_mouth}] $south_mouth $north_mouth]
} else {
  puts $out [format "west band          %10.3f um" $west_band]
  puts $out [format "channel            %10.3f um (%d pins a face, %.3f um pitch on %s)" $channel $table_pins $track_pitch $channel_layer]
  puts $out [format "pair pitch         %10.3f um" $pair_pitch]
}
puts $out [format "open area          %10.3f um" [expr {[[[lindex $stage_rams 0] getBBox] xMin] / double($dbu) - $pairs_x1}]]
puts $out [format "frame column       %10.3f um" [expr {([[$dac getBBox] xMin] - [[[lindex $stage_rams 0] getBBox] xMax]) / double($dbu)}]]
puts $out [format "clock pins         %10.3f to %.3f um (die middle %.3f)" $south_x0 [expr {$south_x0 + $clock_span}] $middle]
foreach inst [concat $table_rams $stage_rams [list $dac]] {
  set box [$inst getBBox]
  puts $out [format "%-45s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $out
write_stage_report floorplan_timing

save_stage 1_floorplan
