# Static IR drop of the placed design at the typical corner

set corner TT
source [file join [file dirname [info script]] common.tcl]
read_stage 5_dplace
load_timing

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro power, W
set macro_power [list $table_ram_master 0.003 $stage_ram_master 0.010 $dac_master 0.035]
foreach {master power} $macro_power {
  foreach inst [instances_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
}

# Worst drop by kind of instance, from the pin voltages. The block is fed along its M9 pins.
set supply 0.70
set block [ord::get_db_block]
set out [open $report_dir/ir.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $report_dir/ir_$net.csv
  set worst [dict create cells 0.0 $table_ram_master 0.0 $stage_ram_master 0.0 $dac_master 0.0]
  set csv [open $report_dir/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set inst [$block findInst [lindex $fields 0]]
    if {$inst eq "NULL"} { continue }
    set kind [[$inst getMaster] getName]
    if {![dict exists $worst $kind]} { set kind cells }
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > [dict get $worst $kind]} { dict set worst $kind $drop }
  }
  close $csv
  dict for {kind drop} $worst {
    puts $out [format "%-4s %-16s worst drop %6.2f mV  %5.2f %%" $net $kind [expr {$drop * 1e3}] [expr {$drop / $supply * 100}]]
  }
}
close $out
