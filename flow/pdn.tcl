# Power grid

source [file join [file dirname [info script]] common.tcl]
read_stage 1_floorplan

# Nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rows: rails and M9 straps, um
# M9 straps are the block's supply pins. M8 runs only over the macros, because a horizontal M8
# strap over the rows would sit on the rails it runs along and cut their stacks to M9. Straps of
# 1.0 um keep the 1.0 um spacing that long wide M9 wires need.
set rail_width 0.018
set m9_width 1.0
set m9_pitch 4.32
set m9_offset 2.0

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}

# Two cut columns keep each stack to a few tracks on M3 to M7. The 0.114 um cut pitch keeps V6 and
# V8 at the spacing that the layout deck checks.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# M8 over the macros, um
# The long-wire spacing on M8 is 1.0 um, which sets the gap between straps.
set m8_width 1.6
set m8_pitch 5.4

# SRAMs
# Their supply pins are M4 bars across the full width. M5 straps over the array join them to M8,
# and stay 1.5 um clear of the pin edge. Each grid keeps to its own SRAM: grids that overlap
# across a back-to-back pair cut each other's M8 straps short of M9.
set sram_strap_width 0.12
set sram_strap_pitch 2.0
set sram_strap_offset 1.5
set sram_grid_margin 0.01
foreach master [list $table_ram_master $stage_ram_master] {
  if {![llength [instances_of $master]]} { continue }
  set grid grid_$master
  define_pdn_grid -macro -cells $master -name $grid -halo $sram_grid_margin
  add_pdn_stripe -grid $grid -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
  add_pdn_stripe -grid $grid -layer M8 -width $m8_width -pitch $m8_pitch -offset 0.5 \
    -spacing [expr {$m8_pitch / 2 - $m8_width}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  # Four rows of cuts at most, because a stack under the whole 1.536 um M8 strap leaves M6 pads
  # wider than the deck's 0.64 um maximum (M6.W.2).
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# DAC front-end
# Its M7 straps meet M8 over the whole macro. The grid stops short of the row cut, so that the
# first rail beside the macro keeps its stacks to the core straps.
if {[llength [instances_of $dac_master]]} {
  define_pdn_grid -macro -cells $dac_master -name grid_dac -halo [expr {$dac_halo - 0.5}]
  add_pdn_stripe -grid grid_dac -layer M8 -width $m8_width -pitch $m8_pitch -offset 0.5 \
    -spacing [expr {$m8_pitch / 2 - $m8_width}]
  add_pdn_connect -grid grid_dac -layers {M7 M8} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid grid_dac -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
