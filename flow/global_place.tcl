# Global placement, timing-driven at the slow corner

source [file join [file dirname [info script]] common.tcl]
read_stage 3_scan
load_timing

# The rows average under half full, so the target density is set well above it to keep related
# cells together.
set density 0.65
global_placement -timing_driven -density $density

estimate_parasitics -placement
write_stage_report global_place
save_stage 4_gplace
