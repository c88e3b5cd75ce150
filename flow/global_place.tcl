# Global placement, timing-driven at the slow corner

source [file join [file dirname [info script]] common.tcl]
read_stage 3_scan
load_timing

# The rows average under half full, so the target density is set well above it to keep related
# cells together.
set density 0.65
global_placement -timing_driven -density $density

# Release 1.2's base takes its spare cells here (FLOW_SPARES names their script); the others have none.
set spare_script [flow_setting FLOW_SPARES {}]
if {$spare_script ne {}} {
  source $spare_script
}

estimate_parasitics -placement
write_stage_report global_place
save_stage 4_gplace
