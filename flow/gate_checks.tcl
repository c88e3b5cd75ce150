# Gate checks on a placed design: constraints, macros and supplies
#
# Each check prints one line, and the script ends with an error if any fails, so that make
# stops. The SDC is read again with the object queries counted, because a query that finds
# nothing only warns.

source [file join [file dirname [info script]] common.tcl]
read_stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "5_dplace"}]

set failures {}

proc result {name ok detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failures $name
  }
}

# Queries that match nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query counted_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [counted_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
load_timing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename counted_$query $query
}
result sdc_matches [expr {[llength $unmatched] == 0}] "[llength $unmatched] queries match nothing"
foreach query $unmatched {
  puts "      $query"
}

# Unconstrained endpoints
set check_file $report_dir/gate_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $check_file
set check_text [string trim [read [set stream [open $check_file]]]]
close $stream
result constrained [expr {$check_text eq ""}] "check_setup: [expr {$check_text eq "" ? "clean" : "see $check_file"}]"

# Macros: placed and fixed, inside the core, on the manufacturing grid, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.001 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed} {
    lappend bad_macros "[$inst getName] inside=$inside grid=$on_grid fixed=$fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result macros [expr {[llength $bad_macros] == 0}] "[llength $macros] macros, [llength $bad_macros] illegal"
foreach line $bad_macros {
  puts "      $line"
}

# Supplies: every supply pin on a net of its kind, every supply net joined
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      lappend loose "[$inst getName]/[$mterm getName]"
    }
  }
}
result supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net"
foreach pin [lrange $loose 0 9] {
  puts "      $pin"
}
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -error_file $report_dir/gate_grid_$net.rpt} message]}]
  result grid_$net $ok [expr {$ok ? "joined" : $message}]
}

if {[llength $failures]} {
  error "gate checks failed: $failures"
}
