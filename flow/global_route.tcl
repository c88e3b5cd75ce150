# Global route, then repair on the routed estimates at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS FF}
read_corner_stage 6_cts $corners
load_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Layers
# Signals take M2 to M7 and the clock trees M5 to M7. M1 is left to the pins, and M8 and M9 carry
# the supply.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $report_dir/congestion.rpt -critical_nets_percentage 10

# Repair
# Cells that the repair adds or moves are routed again in one incremental pass.
estimate_parasitics -global_routing
# The margins and the delay cells are as at the clock tree stage. The setup margin is a setting of
# the speed grade (FLOW_GROUTE_SETUP_MARGIN, ps), and 140 ps is release 1.0's.
set setup_margin [flow_setting FLOW_GROUTE_SETUP_MARGIN 140]
set hold_margin 10
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $delay_cells
# A speed grade may bound the setup slack that hold repair leaves (FLOW_HOLD_SETUP_MARGIN, ps), so
# that a delay goes on a branch with setup slack to give rather than on a segment that a tight path
# shares; release 1.0 gives none.
set hold_setup_margin [flow_setting FLOW_HOLD_SETUP_MARGIN {}]
repair_timing -hold -hold_margin $hold_margin {*}[expr {$hold_setup_margin ne {} ? [list -setup_margin $hold_setup_margin] : {}}]
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental

check_placement
global_connect

# Antennas
# The kit's technology LEF holds no antenna rules, so the check is expected to find nothing. A
# finding stops the run, because the kit has no diode cell to repair it with.
set antenna_nets [check_antennas -report_file $report_dir/global_route_antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules after global route"
}

estimate_parasitics -global_routing
write_corner_report global_route $corners
set out [open $report_dir/global_route.rpt a]
puts $out [format "%-15s %d" antenna_nets $antenna_nets]
close $out
save_stage 7_groute
