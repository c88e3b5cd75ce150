# Picture of a layout, drawn by openroad from DEF
# Run: QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set,
# and PICTURE_WIRES=1 to draw the signal and clock wires over the cells. PICTURE_MARKS names a file
# of instances to mark, one a line as "instance colour [set]" (see Marks below).

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/[exec python3 $project_dir/scripts/table_ram.py $::env(PICTURE_DEF)].lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $project_dir/views/dac_frontend.lef
read_def [file normalize $::env(PICTURE_DEF)]

# Without wires: cells and macros only. With wires: everything but the M8 and M9 straps, which
# would cover the rest.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
if {$wires} {
  set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8}
  set default_width 1400
} else {
  set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground}
  foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend hidden Layers/$layer
  }
  set default_width 1000
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : $default_width}]

# Marks
# The colour is one of the GUI's eight highlight colours. Every listed instance is highlighted,
# but a cell is only a pixel or two high in a picture of the whole block, so a glyph is drawn as
# well: a square at the centre of each set (the instances of one colour that share a set name) and
# a dot on each instance listed without a set. The glyphs of later lines are drawn on top.
# PICTURE_MARK_SIZE is the square's font size (24), and a dot takes a third of it.
set marks_file [expr {[info exists ::env(PICTURE_MARKS)] ? $::env(PICTURE_MARKS) : ""}]
set highlight_colours {green yellow cyan magenta red dark_green dark_magenta blue}
set mark_size [expr {[info exists ::env(PICTURE_MARK_SIZE)] ? $::env(PICTURE_MARK_SIZE) : 24}]
set highlights {}
set labels {}
if {$marks_file ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sets [dict create]
  set number 0
  set stream [open [file normalize $marks_file]]
  while {[gets $stream line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[llength $fields] > 3 || [llength $fields] < 2} {
      error "$marks_file line $number is not \"instance colour \[set\]\""
    }
    lassign $fields name colour set_name
    set group [lsearch -exact $highlight_colours $colour]
    if {$group < 0} {
      error "$marks_file line $number: $colour is not one of $highlight_colours"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$marks_file line $number: no instance $name in the DEF"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend highlights $name $group
    set label_colour [string map {_ {}} $colour]
    if {$set_name eq ""} {
      lappend labels [list $x $y \u25cf $label_colour [expr {$mark_size / 3}]]
      continue
    }
    set key [list $colour $set_name]
    if {![dict exists $sets $key]} {
      dict set sets $key [llength $labels]
      lappend labels [list 0.0 0.0 \u25a1 $label_colour $mark_size 0]
    }
    set index [dict get $sets $key]
    lassign [lindex $labels $index] sum_x sum_y glyph label_colour size count
    lset labels $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] $glyph $label_colour $size [incr count]]
  }
  close $stream
  if {![llength $highlights]} {
    error "no marks in $marks_file"
  }

  # Centres of the sets
  dict for {key index} $sets {
    lassign [lindex $labels $index] sum_x sum_y glyph label_colour size count
    lset labels $index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $glyph $label_colour $size]
  }
}

set image [file normalize $::env(PICTURE_PNG)]
if {![llength $highlights]} {
  save_image -width $width {*}$options $image
} else {
  # Highlights and labels can't be made in batch mode, so the picture is saved from the GUI, which
  # draws the same image without a display (QT_QPA_PLATFORM=offscreen).
  gui::show {
    foreach {name group} $highlights {
      gui::highlight_inst $name $group
    }
    foreach label $labels {
      lassign $label x y glyph label_colour size
      gui::add_label $x $y $glyph center $label_colour $size
    }
    save_image -width $width {*}$options $image
  } false
}
