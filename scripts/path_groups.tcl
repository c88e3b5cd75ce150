# Worst setup slack at SS by path group, on one stage of a layout: the table SRAM loop (read data
# through the matcher's level-2 address adder into the same SRAM's address), the read pointer into
# the gearbox, the sign inputs, the port paths of each interface, and all else. The stage is
# PATHS_STAGE in FLOW_BUILD; its parasitics are extracted where the stage left a SPEF beside it, and
# estimated from the placement otherwise. Writes reports/path_groups_STAGE.rpt, with the worst path
# of each group.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "5_dplace"}]

read_stage $stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[file exists $build_dir/$stage.spef]} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $build_dir/$stage.spef
  set parasitics "extracted ($stage.spef), propagated clocks"
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
  set parasitics "estimated from the placement, ideal clocks"
}

proc pins_of {masters pattern} {
  set found {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  return [get_pins $found]
}

set table_read [pins_of $table_ram_master rd_out*]
set table_address [pins_of $table_ram_master addr_in*]
set groups [list \
  sram_loop      [list -from $table_read -to $table_address] \
  staging_sram   [list -to [pins_of $stage_ram_master *_in*]] \
  gearbox_select [list -from [get_cells u_rate.rptr*] -to [get_cells u_gearbox.*]] \
  sign_inputs    [list -from [get_ports {sgn_*}]] \
  client_inputs  [list -from [get_ports {in_valid in_data[*]}]] \
  client_ready   [list -to [get_ports in_ready]] \
  label_outputs  [list -to [get_ports {lbl_*}]] \
  frame_strobe   [list -from [get_ports frm_strobe]] \
  axi_inputs     [list -from [get_ports {s_axi_*}]] \
  axi_outputs    [list -to [get_ports {s_axi_*}]] \
  any            {} ]

set out [open $report_dir/path_groups_$stage.rpt w]
puts $out "path groups, setup at SS, stage $stage, $parasitics, clk period [format %.0f [get_property [get_clocks clk] period]] ps"
puts $out [format "%-16s %10s  %s" group slack_ps "worst path (start -> end)"]
set details {}
foreach {name selection} $groups {
  set paths [find_timing_paths -path_delay max {*}$selection -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "group $name: no timed path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-16s %10.1f  %s -> %s" $name $slack $start $end]
  lappend details $name $selection
}
close $out
foreach {name selection} $details {
  report_checks -path_delay max {*}$selection -fields {fanout capacitance slew} -digits 1 \
    > $report_dir/path_groups_${stage}_$name.rpt
}
