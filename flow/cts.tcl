# Clock trees, then repair at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS FF}
read_corner_stage 5_dplace $corners
load_timing
estimate_parasitics -placement

# Clock wires
# The trees are routed on M5 to M7, so they are estimated with M5's resistance rather than the
# platform's clock average, which is nearly three times higher.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The builder would put the SRAMs on a macro tree of their own and clock them well ahead of
# their flops, which costs hold buffers on every SRAM input. We take their pins off the clock
# here and hang each one on the register tree once it is built.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set srams [concat [instances_of $table_ram_master] [instances_of $stage_ram_master]]
foreach ram $srams {
  [$ram findITerm clk] disconnect
}

# Trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Scan order by leaf
source [file join [file dirname [info script]] scan_leaf_order.tcl]
lassign [order_chains_by_leaf $block 16 $report_dir/scan_leaf_order.rpt] changes_before changes_after
puts "scan links between leaves: $changes_before before, $changes_after after"
estimate_parasitics -placement

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Mid arrival (between early and late) of a clock's rising edge at one pin, ps
proc clock_arrival {pin_name clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising $clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

# Leaves of the register tree: buffers from the builder that drive flops with no clock gate
# between them and the clk port
proc on_free_clock {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[$net getName] eq "clk"}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {![on_free_clock $net]} { continue }
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] isSequential]} {
      lappend leaf_buffers $inst
      break
    }
  }
}

# SRAM clock pins onto the tree
# Each SRAM gets a buffer of its own near its clock pin, fed from the tree above one of the three
# leaf buffers nearest the pin or from one level higher. The pin of a north SRAM in a channel lies
# 40 um from the nearest row, so its net takes the trunk rule below. Feed point and buffer size
# are tried in turn, and we keep the pair that clocks the SRAM closest to sram_lead ahead of the
# earliest register that launches into its inputs. Every SRAM input needs 50 ps of hold at each
# corner, and the matcher's registers behind their clock gate are clocked about 20 ps ahead of the
# register mean, so an SRAM aimed at the mean needed a chain of hold buffers on each address bit,
# on the segment that its own read-to-address path shares. Its reads and the paths into it have
# over 190 ps of setup slack to give. The lead is a setting of the speed grade (FLOW_SRAM_LEAD,
# ps), and 30 ps is release 1.0's.
set sram_lead [flow_setting FLOW_SRAM_LEAD 30.0]
# Feeds are taken from the leaf's own input net and the levels above it, up to feed_levels nets in
# all (FLOW_SRAM_FEED_LEVELS, a setting of the speed grade; release 1.0 takes 2). A higher feed
# clocks the SRAM earlier, where the leaves near it come too late for the lead.
set feed_levels [flow_setting FLOW_SRAM_FEED_LEVELS 2]
set register_mean [mean_clock_arrival clk SS]
set sram_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_clock_nets {}
foreach ram $srams {
  set ram_name [$ram getName]
  set launch_arrivals {}
  foreach start [get_fanin -to [get_pins -quiet [list $ram_name/addr_in* $ram_name/wd_in* $ram_name/we_in* \
                                                      $ram_name/ce_in* $ram_name/w_mask_in*]] -startpoints_only] {
    set start_name [get_full_name $start]
    if {[string match $ram_name/* $start_name] || ![string match */CLK $start_name]} { continue }
    lappend launch_arrivals [clock_arrival $start_name clk SS]
  }
  if {![llength $launch_arrivals]} {
    error "no register launches into $ram_name"
  }
  set sram_aim [expr {[lindex [lsort -real $launch_arrivals] 0] - $sram_lead}]

  set pin [$ram findITerm clk]
  lassign [pin_center $pin] x y
  set ranked {}
  foreach leaf $leaf_buffers {
    set box [$leaf getBBox]
    lappend ranked [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}] $leaf]
  }
  set feeds {}
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 2] {
    set feed [[[lindex $pair 1] findITerm A] getNet]
    for {set level 0} {$level < $feed_levels && $feed ne "NULL"} {incr level} {
      lappend feeds $feed
      set above [$feed getFirstOutput]
      if {$above eq "NULL"} { break }
      set feed [[[$above getInst] findITerm A] getNet]
    }
  }
  set feeds [lsort -unique $feeds]

  $pin connect [lindex $feeds 0]
  set buffer [insert_buffer -buffer_cell [lindex $sram_buffers 0] -load_pins [list [$ram getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  set buffer_input [$buffer findITerm A]
  set choice {}
  set best_offset 1e30
  foreach feed $feeds {
    $buffer_input disconnect
    $buffer_input connect $feed
    foreach master $sram_buffers {
      replace_cell [$buffer getName] $master
      estimate_parasitics -placement
      set offset [expr {[clock_arrival $ram_name/clk clk SS] - $sram_aim}]
      if {abs($offset) < abs($best_offset)} {
        set best_offset $offset
        set choice [list $feed $master]
      }
    }
  }
  lassign $choice feed master
  $buffer_input disconnect
  $buffer_input connect $feed
  replace_cell [$buffer getName] $master
  puts [format "%s clocked by %s (%s) on %s, aim %.1f ps, %.1f ps from it" $ram_name [$buffer getName] \
    $master [$feed getName] $sram_aim $best_offset]
  lappend sram_clock_nets [[$pin getNet] getName]
}
detailed_placement
estimate_parasitics -placement

# DAC clock tap
# The DAC captures its codes 80 ps after its clk pin at SS. Its Liberty gives that latency as
# the pin's insertion delay, so the builder taps the pin early, but only to its own buffer
# steps. We try the tap buffer in each size and flavour and keep the one that puts the capture
# point nearest the mean register arrival, then keep the tap out of repair.
set dac_latency 80.0
set dac_pin [[$block findInst u_dac] findITerm clk]
set tap [[[$dac_pin getNet] getFirstOutput] getInst]
if {[llength [[$dac_pin getNet] getITerms]] != 2} {
  error "the DAC clock pin shares its net, so it has no tap of its own"
}
set tap_choices {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8} {
  foreach flavour {L R SL} {
    lappend tap_choices ${size}_ASAP7_75t_$flavour
  }
}
set best_master ""
set best_offset 1e30
foreach master $tap_choices {
  replace_cell [$tap getName] $master
  set offset [expr {[clock_arrival u_dac/clk clk SS] + $dac_latency - $register_mean}]
  if {abs($offset) < abs($best_offset)} {
    set best_offset $offset
    set best_master $master
  }
}
replace_cell [$tap getName] $best_master
set_dont_touch [$tap getName]
puts [format "DAC tap %s (%s): capture %.1f ps from the register mean of %.1f ps" \
  [$tap getName] $best_master $best_offset $register_mean]

# axi_clk against clk
# The two clocks are synchronous and in phase, and axi_clk's tree is far shallower than clk's.
# A chain of buffers at the axi_clk port brings its registers to clk's mean arrival, so that
# paths between the domains see no skew beyond that of the trees.
set axi_port [$block findBTerm axi_clk]
set axi_box [$axi_port getBBox]
set chain_x [expr {double([$axi_box xMin]) / $dbu}]
set chain_y [expr {double([$axi_box yMax]) / $dbu + 3.0}]
set step 20.0
set chain_length 0
while {$chain_length < 16} {
  set axi_mean [mean_clock_arrival axi_clk SS]
  if {$register_mean - $axi_mean < $step / 2} { break }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net axi_clk -location [list $chain_x $chain_y] \
    -buffer_name clkbuf_axi_delay -net_name clknet_axi_delay
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival axi_clk SS] - $axi_mean}]
  incr chain_length
}
puts [format "axi_clk delay chain of %d buffers: mean arrival %.1f ps against clk's %.1f ps" \
  $chain_length [mean_clock_arrival axi_clk SS] $register_mean]

# Trunk rule
# Nets that drive only other cells of the tree are kept at double spacing, which lowers their
# coupling. ASAP7's width table allows 0.024 um and then 0.12 um on M4 to M7, so a doubled width
# can't be drawn there and the rule keeps the least width. Nets into registers keep the default
# rule, so the leaves stay short.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[$net getName] ni {clk axi_clk}} { continue }
  } elseif {![string match clkbuf_* [[$driver getInst] getName]]
            && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set trunk 0
    }
  }
  if {$trunk && $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
foreach net_name $sram_clock_nets {
  assign_ndr -ndr clock_trunk -net $net_name
}
puts "clock_trunk rule on $trunk_nets trunk nets and [llength $sram_clock_nets] SRAM clock nets"

detailed_placement
estimate_parasitics -placement

# Constraints against the built tree
# The port budgets count from the mean register arrival once the tree is built, so the SDC is
# read again now that at_mean_arrival finds a tree.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/cts_latency_before_repair.rpt

# Repair at both corners
# Setup repair leaves the logic as it is, so the equivalence of the netlist stays quick to prove.
# It stops once its margin is reached, and at 40 ps here (20 at global route) the routed design
# kept whatever the first pass left, +50 to +100 ps. Its aim is therefore set near what it can
# reach, at a cost of a few percent of SLVT cells. Hold repair may use the kit's delay cells
# (HB1xp67 to HB4xp67), which the *xp* pattern bars elsewhere, because one of them does the work
# of a chain of two to four buffers. The setup margin is tied to the period, so it is a setting of
# the speed grade (FLOW_CTS_SETUP_MARGIN, ps), and 160 ps is release 1.0's.
set setup_margin [flow_setting FLOW_CTS_SETUP_MARGIN 160]
set hold_margin 10
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $delay_cells
# A speed grade may bound the setup slack that hold repair leaves (FLOW_HOLD_SETUP_MARGIN, ps), so
# that a delay goes on a branch with setup slack to give rather than on a segment that a tight path
# shares; release 1.0 gives none.
set hold_setup_margin [flow_setting FLOW_HOLD_SETUP_MARGIN {}]
repair_timing -hold -hold_margin $hold_margin {*}[expr {$hold_setup_margin ne {} ? [list -setup_margin $hold_setup_margin] : {}}]
set_dont_use $delay_cells

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_corner_report cts $corners
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
set out [open $report_dir/cts.rpt a]
puts $out [format "%-15s %.1f" dac_offset_ps \
  [expr {[clock_arrival u_dac/clk clk SS] + $dac_latency - [mean_clock_arrival clk SS]}]]
puts $out [format "%-15s %.1f" clk_mean_ps [mean_clock_arrival clk SS]]
puts $out [format "%-15s %.1f" axi_mean_ps [mean_clock_arrival axi_clk SS]]
close $out
save_stage 6_cts
