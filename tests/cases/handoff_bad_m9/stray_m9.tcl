# Bad case for the hand-off abstract: a copy of the routed block with a 2 by 10 um obstruction on M9
# between two supply stripes, which is not a supply pin

source [file join [file dirname [info script]] ../../../flow/common.tcl]
read_stage 10_final

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M9] \
  [expr {2 * $dbu}] [expr {20 * $dbu}] [expr {4 * $dbu}] [expr {30 * $dbu}]

file mkdir $::env(HANDOFF_BAD_DB)
write_db $::env(HANDOFF_BAD_DB)/10_final.odb
