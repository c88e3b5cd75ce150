# Settings shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/flow"}]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$project_dir/build/synth/dmfb.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$project_dir/constraints/func.sdc"}]
set top dmfb

# Table SRAM master
# It is read from the netlist that the stage builds (fakeram7_256x32 up to release 3.0,
# fakeram7_256x34 from 4.0 on), never set here.
proc table_ram {} {
  global netlist project_dir table_ram_master
  if {![info exists table_ram_master]} {
    set table_ram_master [exec python3 $project_dir/scripts/table_ram.py $netlist]
  }
  return $table_ram_master
}

# Settings that belong to a speed grade come from the environment, and a stage without them takes
# release 1.0's value. The Makefile counts each one given into the stage's input sums.
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Placement and repair run at the slow corner; a report script may set another first.
if {![info exists corner]} {
  set corner SS
}
set flavours {L R SL}

proc read_physical_views {} {
  global platform_dir project_dir flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/[table_ram].lef
  read_lef $platform_dir/lef/fakeram7_64x256.lef
  read_lef $project_dir/views/dac_frontend.lef
}

proc read_timing_views {} {
  global kit_lib_dir project_dir corner
  foreach flavour {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [glob $kit_lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*] 0]
    }
  }
  read_liberty $kit_lib_dir/[table_ram].lib
  read_liberty $kit_lib_dir/fakeram7_64x256.lib
  read_liberty $project_dir/views/dac_frontend_${corner}.lib

  # cells kept out of repair, as in synthesis
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
}

# Cell names
set tap_master TAPCELL_ASAP7_75t_R
if {[file exists $netlist]} {
  table_ram
}
set stage_ram_master fakeram7_64x256
set dac_master dac_frontend

# Halos, um
set dac_halo 4.0
set ram_halo 2.0

proc read_stage {name} {
  global build_dir
  read_timing_views
  read_db $build_dir/$name.odb
}

proc load_timing {} {
  global sdc_file platform_dir
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Stage figures: timing at the slow corner, area, utilization and the SLVT share
proc write_stage_report {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }

  set out [open $report_dir/$stage.rpt w]
  puts $out "stage           $stage"
  puts $out [format "setup_wns_ps    %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "setup_tns_ps    %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $out [format "hold_wns_ps     %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts $out [format "cells           %d" $cells]
  puts $out [format "cell_area_um2   %.1f" $cell_area]
  puts $out [format "macro_area_um2  %.1f" $macro_area]
  puts $out [format "core_area_um2   %.1f" $core_area]
  puts $out [format "utilization     %.3f" [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $out [format "slvt_share      %.3f" [expr {$cells ? double($slvt) / $cells : 0}]]
  close $out

  report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${stage}_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    > $report_dir/${stage}_paths.rpt
}
