# Shared by the stages from the clock tree on: both corners in one session, reports, router check

proc read_corner_views {corners} {
  global kit_lib_dir project_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour {LVT RVT SLVT} {
      foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [lindex [glob $kit_lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*] 0]
      }
    }
    # The kit's SRAM views are typical only, and the SDC derates them for each corner.
    read_liberty -corner $corner $kit_lib_dir/[table_ram].lib
    read_liberty -corner $corner $kit_lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $project_dir/views/dac_frontend_${corner}.lib
  }

  # cells kept out of repair, the same list as read_timing_views
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
}

proc read_corner_stage {name corners} {
  global build_dir
  read_corner_views $corners
  read_db $build_dir/$name.odb
}

# Setup at the slow corner and hold at both, for the stage report
proc write_corner_report {stage corners} {
  global report_dir
  write_stage_report $stage
  set out [open $report_dir/$stage.rpt a]
  foreach corner $corners {
    puts $out [format "%-15s %.1f" setup_wns_${corner}_ps \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]]
    puts $out [format "%-15s %.1f" hold_wns_${corner}_ps \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
    puts $out [format "%-15s %.1f" hold_tns_${corner}_ps \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min] * 1e12}]]
  }
  close $out
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end \
      > $report_dir/${stage}_hold_${corner}_ends.rpt
  }
}

# The router's rule check over the whole design; returns the count of markers in the report.
proc count_drc_markers {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}
