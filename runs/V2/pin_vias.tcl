# experiment: old VIA12 positions on the pins of touched nets, from the base
source flow/common.tcl
read_physical_views
read_def build/spare/flow/10_final.def
set block [ord::get_db_block]
# map touched net names (final) -> pins (inst/pin) from the edited DEF is not loaded; use metal final def pins instead
set f [open build/metal/flow/reports/metal_nets.txt]; set names [split [string trim [read $f]] \n]; close $f
# collect all iterms in base whose net (in base) is touched or which belong to spare/lane gates: simplest, all vias of touched nets in base
set shape [odb::dbShape]; set it [odb::dbWireShapeItr]
set out [open build/metal-vias/pin_vias.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  $it begin [$net getWire]
  while {[$it next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    if {[[$via getBottomLayer] getName] ne "M1"} continue
    lassign [$shape getViaXY] x y
    foreach term [$net getITerms] {
      set b [$term getBBox]
      if {$x >= [$b xMin] && $x <= [$b xMax] && $y >= [$b yMin] && $y <= [$b yMax]} {
        puts $out "[[$term getInst] getName] [[$term getMTerm] getName] $x $y [$via getName]"
      }
    }
  }
}
close $out
