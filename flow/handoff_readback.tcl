# Read-back of one hand-off SDC with only the netlist, the SPEF and the Liberty of its corner

set corner $::env(READBACK_CORNER)
set netlist $::env(READBACK_NETLIST)
set spef_file $::env(READBACK_SPEF)
set sdc_file $::env(READBACK_SDC)
set top [expr {[info exists ::env(READBACK_TOP)] ? $::env(READBACK_TOP) : "dmfb"}]
set view_dir [expr {[info exists ::env(READBACK_VIEWS)] ? $::env(READBACK_VIEWS) : [file dirname $netlist]}]

# Liberty
# LVT comes first and sets the units (ps, fF). Where the kit has two dates of one library, the
# older is the one that the layout was timed with.
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $kit_lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*]] 0]
  }
}
# The table SRAM is the one that the netlist names. A netlist without the matchers' tables (the
# read-back's own test case) needs none, and a table macro without its Liberty fails the link.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {![catch {exec python3 $project_dir/scripts/table_ram.py $netlist} table_ram_master]} {
  read_liberty $kit_lib_dir/$table_ram_master.lib
}
read_liberty $kit_lib_dir/fakeram7_64x256.lib
read_liberty $view_dir/dac_frontend_${corner}.lib

# Netlist and parasitics
read_verilog $netlist
link_design $top
puts "readback instances [llength [get_cells *]]"
read_spef $spef_file

# Constraints
# An error stops the read, and the log says where.
if {[catch {read_sdc $sdc_file} message]} {
  puts "Error: read_sdc $sdc_file: $message"
  exit 1
}

# A slack beyond 1e30 ps means that no path was timed, which is written as INF and fails the check.
foreach {name side} {setup_ps -max hold_ps -min} {
  set slack [worst_slack $side]
  puts "readback $name [expr {abs($slack) > 1e30 ? "INF" : [format %.3f $slack]}]"
}
puts "readback done"
