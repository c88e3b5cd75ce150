# Scan order along bands, shared by the stitching and the reordering after the clock tree

# Order along horizontal or vertical bands, turning at each band's end. The band is about as wide
# as the mean spacing of the units times the square root of three.
proc serpentine {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 0.01}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 0.01}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $units])}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    if {$width >= $height} {
      set index [expr {int(($y - $y0) / $band)}]
      set along [expr {$index % 2 ? $width - ($x - $x0) : $x - $x0}]
      set key [expr {$index * 2.0 * $width + $along}]
    } else {
      set index [expr {int(($x - $x0) / $band)}]
      set along [expr {$index % 2 ? $height - ($y - $y0) : $y - $y0}]
      set key [expr {$index * 2.0 * $height + $along}]
    }
    lappend keyed [list $key $unit]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}
