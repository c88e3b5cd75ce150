# dmfb constraints shared by the functional and shift modes (times in ps, loads in fF)

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The kit's SRAM views are typical only. We give them 10% each way and widen the slow side further by
# the kit's own ratio of cell delay to typical, measured on the RVT Liberty (mean over the INVBUF,
# SIMPLE, AO and OA cells at mid-table): late paths by 1.42 at SS and early paths by 0.74 at FF. A
# session that loads several corners at once gets both. The setup time scales with the late side,
# while the 50 ps hold time is kept as given.
set sram_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "mixed"}]
switch -- $sram_role {
  slow    { set sram_early 1.00; set sram_late 1.42 }
  fast    { set sram_early 0.74; set sram_late 1.00 }
  typical { set sram_early 1.00; set sram_late 1.00 }
  default { set sram_early 0.74; set sram_late 1.42 }
}
# The SRAMs are every kit SRAM that the session read, so that the table SRAM follows the netlist.
set sram_cells [get_lib_cells */fakeram7_*]
set_timing_derate -early [expr {0.90 * $sram_early}] -cell_delay $sram_cells
set_timing_derate -late [expr {1.10 * $sram_late}] -cell_delay $sram_cells
set_timing_derate -late [expr {1.10 * $sram_late}] -cell_check $sram_cells

# Port drivers
# The neighbours (client logic, FEC encoder, AXI interconnect and frame strobe source) launch from
# their own boundary buffers, which we take as a BUFx4, so each input sees the slew of a BUFx4 driving
# the port buffer and the wire to it. Clock ports come from the last stage of the chip's tree, a BUFx8.
# The block's timing views are written without them, because the timing model would count the
# driver's delay into every arc and the chip adds its own.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
}

# Port loads
# Each output drives the neighbour's port buffer (0.5 to 1 fF for a BUFx2 to BUFx4 input) and about
# 20 um of wire at 0.17 fF/um, which is 4 fF.
set_load 4 [all_outputs]

# Resets
# rst_n and axi_rst_n arrive with no timing relation to either clock and feed only the first flop of
# their two-flop synchronizers. A zero input delay on the capturing clock gives the timer an arrival
# to start from, and a bound of one period of that clock replaces the setup check, so the
# synchronizer keeps its full cycle to resolve. The bounds belong to the speed grade: a grade's mode
# file sets reset_bound_clk and reset_bound_axi (ps) before it sources this file, and releases 1.0
# and 1.1 keep the defaults of 1,000 and 2,000 ps, one period of each clock at 1.0 GHz.
if {![info exists reset_bound_clk]} { set reset_bound_clk 1000 }
if {![info exists reset_bound_axi]} { set reset_bound_axi 2000 }
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
# Bound on the asynchronous core reset, one clk period.
set_max_delay -ignore_clock_latency $reset_bound_clk -from [get_ports rst_n]
# A hold check means nothing for an asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]
# Bound on the asynchronous AXI reset, one axi_clk period.
set_max_delay -ignore_clock_latency $reset_bound_axi -from [get_ports axi_rst_n]
# No hold check on the asynchronous AXI reset input.
set_false_path -hold -from [get_ports axi_rst_n]

# Port budget reference
# Port delays count from the mean clock arrival at the registers once the tree is built, and from
# the ideal clock before that.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]
