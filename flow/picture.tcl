# Picture of a layout, drawn by openroad from DEF
# Run: QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set,
# and PICTURE_WIRES=1 to draw the signal and clock wires over the cells.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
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
save_image -width $width {*}$options [file normalize $::env(PICTURE_PNG)]
