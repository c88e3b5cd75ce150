# Read-back of the hand-off's LEF and Liberty views in a fresh session of the open tools

set tech_lef [expr {[info exists ::env(VIEWS_TECH_LEF)] ? $::env(VIEWS_TECH_LEF) :
  "$::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef"}]
set top $::env(VIEWS_TOP)
set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set failures 0

proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "pass  $item $text"
  } else {
    puts "FAIL  $item $text"
    incr failures
  }
}

# LEF
read_lef $tech_lef
foreach lef $::env(VIEWS_LEF) {
  read_lef $lef
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

set masters {}
foreach cell $::env(VIEWS_CELLS) {
  set master [find_master $cell]
  verdict [expr {$master ne "NULL"}] lef "$cell is a macro of the abstracts"
  if {$master ne "NULL"} {
    dict set masters $cell $master
  }
}

# Supply pins
# VDD and VSS must be pins on the supply layer, with no obstruction over them.
set block_master [dict get $masters $top]
set supply_boxes {}
foreach {pin use} {VDD POWER VSS GROUND} {
  set mterm [$block_master findMTerm $pin]
  if {$mterm eq "NULL"} {
    verdict 0 supply "$top has no $pin pin"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
        lappend boxes $box
      }
    }
  }
  lappend supply_boxes {*}$boxes
  verdict [expr {[$mterm getSigType] eq $use && [llength $boxes] > 0}] supply \
    "$pin is a $use pin ([$mterm getSigType]) with [llength $boxes] shapes on $supply_layer"
}

set covered 0
foreach obstruction [$block_master getObstructions] {
  if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $supply_layer} continue
  foreach box $supply_boxes {
    if {[$obstruction xMin] < [$box xMax] && [$box xMin] < [$obstruction xMax] &&
        [$obstruction yMin] < [$box yMax] && [$box yMin] < [$obstruction yMax]} {
      incr covered
      break
    }
  }
}
verdict [expr {$covered == 0}] supply "$covered obstructions on $supply_layer lie over the supply pins"

# Liberty
proc liberty_pins {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] name]
      }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $ports finish
  return [lsort $names]
}

# The library is found by the name that its file gives it.
proc find_library {file} {
  set channel [open $file]
  set name {}
  while {$name eq {} && [gets $channel line] >= 0} {
    regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name
  }
  close $channel
  return [expr {$name eq {} ? "NULL" : [sta::find_liberty $name]}]
}

foreach entry $::env(VIEWS_LIB) {
  lassign [split $entry =] cell lib
  read_liberty $lib
  set library [find_library $lib]
  set liberty_cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $cell]}]
  verdict [expr {$liberty_cell ne "NULL"}] liberty "[file tail $lib] holds $cell"
  if {$liberty_cell eq "NULL" || ![dict exists $masters $cell]} continue
  set lef_pins [signal_pins [dict get $masters $cell]]
  set lib_pins [liberty_pins $liberty_cell]
  verdict [expr {$lef_pins eq $lib_pins}] pins \
    "[file tail $lib] has [llength $lib_pins] pins, the abstract [llength $lef_pins]"
}

# Netlist ports
if {[info exists ::env(VIEWS_NETLIST)]} {
  set channel [open $::env(VIEWS_NETLIST)]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $ports]} {
      break
    }
  }
  close $channel
  set lef_pins [signal_pins $block_master]
  verdict [expr {[lsort $ports] eq $lef_pins}] netlist \
    "[file tail $::env(VIEWS_NETLIST)] has [llength $ports] ports, the abstract [llength $lef_pins]"
}

if {$failures} {
  puts "views FAIL $failures"
  exit 1
}
puts "views done"
