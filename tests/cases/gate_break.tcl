# Deliberately broken copy of the placed design, for the gate checks' own test:
# one SRAM moved onto its neighbour and off the grid, one cell's supply pin cut,
# an SDC line that names a port the block does not have, and a flop whose clock is held constant.

source [file join [file dirname [info script]] .. .. flow common.tcl]
read_stage 5_dplace

set block [ord::get_db_block]
set rams [instances_of $table_ram_master]
set first [lindex $rams 0]
set second [lindex $rams 1]
set box [$second getBBox]
$first setPlacementStatus PLACED
$first setLocation [expr {[$box xMin] + 13}] [$box yMin]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "POWER"} {
        $term disconnect
        break
      }
    }
    break
  }
}

file mkdir $::env(GATE_BAD_DIR)
write_db $::env(GATE_BAD_DIR)/5_dplace.odb
set sdc [open $::env(GATE_BAD_DIR)/bad.sdc w]
puts $sdc "source [file normalize $sdc_file]"
puts $sdc "set_input_delay -clock clk 100 \[get_ports no_such_port\]"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts $sdc "set_case_analysis 0 \[get_pins {[$inst getName]/CLK}\]"
    break
  }
}
close $sdc
