# Picture of the routed layout, drawn by openroad from DEF
# Run: QT_QPA_PLATFORM=offscreen openroad -exit flow/routed_picture.tcl, with PICTURE_DEF and PICTURE_PNG set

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

# Signal and clock wires over the cells, without the M8 and M9 straps that would cover them
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -width $width {*}$options [file normalize $::env(PICTURE_PNG)]
