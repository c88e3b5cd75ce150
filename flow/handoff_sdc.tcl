# Standalone constraints of one mode at one corner, read from the project's SDC on the routed block

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
source [file join [file dirname [info script]] common.tcl]
read_stage 10_final

set spef_file [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$build_dir/10_final.spef"}]
read_spef $spef_file

set handoff_dir $::env(HANDOFF_DIR)
set log_dir $handoff_dir/logs
file mkdir $log_dir

# Corner settings
# The hand-off SDC keeps the port drivers, which only the block's timing views leave out. The SRAM
# derates of common.sdc follow the corner's role, as in sign-off.
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

# Recorder
# Every constraint command that the constraints call is kept with its file and line. Calls that the
# clock arrival helper makes inside its own procs are its workings and are left out. Any other call,
# from another file, a proc or an eval, has no place in the hand-off SDC and stops the script.
namespace eval ::handoff {
  variable calls {}
  variable strays {}

  proc record {command_words operation} {
    variable calls
    variable strays
    if {[info level] > 1} {
      if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
        lappend strays "[lindex $command_words 0] in [lindex [info level [expr {[info level] - 1}]] 0]"
      }
      return
    }
    set site {}
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[string match {::handoff::record *} [dict get $frame cmd]]} continue
      set site $frame
      break
    }
    if {$site eq {} || [dict get $site type] ne "source"} {
      lappend strays "[lindex $command_words 0] outside a file"
      return
    }
    set file [file normalize [dict get $site file]]
    if {[file dirname $file] ni $::handoff::constraint_dirs} {
      lappend strays "[lindex $command_words 0] in $file"
      return
    }
    lappend calls [list $command_words $file [dict get $site line]]
  }
}

set project_dir [file normalize $project_dir]
set ::handoff::constraint_dir [file normalize [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ?
  $::env(HANDOFF_CONSTRAINTS) : "$project_dir/constraints"}]]
set mode_sdc $::handoff::constraint_dir/$mode.sdc
# A speed grade's mode files lie in a folder of their own and source the common constraints from
# the project's constraints folder, so both folders may hold the recorded commands.
set ::handoff::constraint_dirs [lsort -unique [list $::handoff::constraint_dir \
  [file normalize $project_dir/constraints]]]

set traced {}
foreach pattern {set_* create_* group_path unset_* remove_* reset_* delete_* current_design} {
  foreach command [info commands $pattern] {
    if {$command in $traced} continue
    trace add execution $command enter ::handoff::record
    lappend traced $command
  }
}

# The mode's SDC is sourced rather than read with read_sdc, which runs it line by line and so hides
# the file and line of each command from the recorder.
set ::clock_tree_built 1
source $mode_sdc

foreach command $traced {
  trace remove execution $command enter ::handoff::record
}
if {[llength $::handoff::strays]} {
  error "constraint commands that the hand-off SDC can't hold: [join [lsort -unique $::handoff::strays] {, }]"
}
set_propagated_clock [all_clocks]

set source_files {}
foreach call $::handoff::calls {
  if {[lindex $call 1] ni $source_files} {
    lappend source_files [lindex $call 1]
  }
}

# Object names
# Ports are written by bus where a list holds every bit of it, so [get_ports {in_data[*]}] stays short.
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
    dict incr bus_width $bus
  }
}

proc port_patterns {names} {
  global bus_width
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $name
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit] && [llength [dict get $bits $bus]] == [dict get $bus_width $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  return $patterns
}

proc object_words {objects} {
  set groups {}
  foreach object $objects {
    regexp {_p_(\w+)$} $object -> type
    switch -- $type {
      Port { dict lappend groups get_ports [get_full_name $object] }
      Pin { dict lappend groups get_pins [get_full_name $object] }
      Clock { dict lappend groups get_clocks [get_name $object] }
      Instance { dict lappend groups get_cells [get_full_name $object] }
      Net { dict lappend groups get_nets [get_full_name $object] }
      LibertyCell { dict lappend groups get_lib_cells "*/[get_name $object]" }
      default { error "no SDC form for a $type object" }
    }
  }
  set words {}
  dict for {getter names} $groups {
    if {$getter eq "get_ports"} {
      set names [port_patterns $names]
    }
    set names [lsort -unique -dictionary $names]
    if {[llength $names] > 1 || [regexp {[][$\\ ]} [lindex $names 0]]} {
      set names "{[join $names]}"
    }
    lappend words "\[$getter $names\]"
  }
  return [expr {[llength $words] == 1 ? [lindex $words 0] : "\[concat [join $words]\]"}]
}

proc is_objects {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $item]} {
      return 0
    }
  }
  return 1
}

proc number_word {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  return [format %.10g $value]
}

proc command_text {words} {
  set text [lindex $words 0]
  foreach word [lrange $words 1 end] {
    if {[is_objects $word]} {
      append text " [object_words $word]"
    } elseif {[string is double -strict $word]} {
      append text " [number_word $word]"
    } else {
      append text " [list $word]"
    }
  }
  return $text
}

# Budget references
# A budget with a reference pin counts from the clock's arrival at that register. The timer takes
# the late arrival for an input's -max and for an output's -min, and the early one otherwise.
proc clock_arrival {pin clock_name} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock_name at [get_full_name $pin]"
  }
  set clock [lindex [get_clocks $clock_name] 0]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

set references {}
proc resolve_budget {words} {
  global references
  set command [lindex $words 0]
  if {$command ni {set_input_delay set_output_delay}} {
    return [list [command_text $words]]
  }
  set flags {}
  set sides {}
  set positional {}
  set clock_name {}
  set pin {}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock_name [lindex $words [incr index]]; lappend flags -clock $clock_name }
      -reference_pin { set pin [lindex $words [incr index]] }
      -max - -min { lappend sides $word }
      -clock_fall { error "$command: a reference pin with -clock_fall has no hand-off form" }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {$pin eq {}} {
    return [list [command_text $words]]
  }
  lassign $positional budget ports
  lassign [clock_arrival $pin $clock_name] early late
  dict set references $clock_name [list [get_full_name $pin] $early $late]

  set lines {}
  foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
    if {$command eq "set_input_delay"} {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set value [expr {$budget + $arrival}]
      set note [format "%s + %s arrival %.3f" [number_word $budget] [expr {$side eq "-max" ? "late" : "early"}] $arrival]
    } else {
      set arrival [expr {$side eq "-max" ? $early : $late}]
      set value [expr {$budget - $arrival}]
      set note [format "%s - %s arrival %.3f" [number_word $budget] [expr {$side eq "-max" ? "early" : "late"}] $arrival]
    }
    set text [command_text [list $command {*}$flags $side [format %.3f $value] $ports]]
    lappend lines "$text ;# $note"
  }
  return $lines
}

# Source comments
# Each command takes the comment block nearest above it within its paragraph. Exceptions must have one.
set source_lines {}
foreach file $source_files {
  set channel [open $file]
  dict set source_lines $file [split [read $channel] \n]
  close $channel
}

proc comment_block {file line} {
  global source_lines
  set lines [dict get $source_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![string match #* [string trim [lindex $lines $index]]]} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return [list [expr {$index + 2}] $block]
}

proc paragraph_start {file line} {
  global source_lines
  set lines [dict get $source_lines $file]
  set index [expr {$line - 1}]
  while {$index > 0 && [string trim [lindex $lines [expr {$index - 1}]]] ne ""} {
    incr index -1
  }
  return $index
}

set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
  set_case_analysis set_disable_timing set_clock_sense set_sense set_logic_zero set_logic_one set_logic_dc
  set_data_check}

# Provenance
proc relative {path} {
  global project_dir
  if {[string first $project_dir/ $path] == 0} {
    return [string range $path [string length $project_dir/] end]
  }
  return $path
}

set commit [expr {[info exists ::env(HANDOFF_COMMIT)] ? $::env(HANDOFF_COMMIT) : [exec git -C $project_dir rev-parse HEAD]}]
if {[info exists ::env(HANDOFF_TREE)]} {
  set tree $::env(HANDOFF_TREE)
} else {
  set tree [expr {[exec git -C $project_dir status --porcelain] eq "" ? "clean" : "modified"}]
}

with_output_to_variable units { report_units }
regexp {time\s+1(\w+)} $units -> time_unit
regexp {capacitance\s+1(\w+)} $units -> load_unit

# Body
# Commands come out in the order the timer ran them, under their source comments. The resolved
# references head the first budget, and the trees are made propagated after the last clock.
set resolved [lmap call $::handoff::calls { resolve_budget [lindex $call 0] }]

set last_clock -1
set first_budget -1
for {set index 0} {$index < [llength $::handoff::calls]} {incr index} {
  set words [lindex $::handoff::calls $index 0]
  if {[lindex $words 0] in {create_clock create_generated_clock}} {
    set last_clock $index
  }
  if {$first_budget < 0 && "-reference_pin" in $words} {
    set first_budget $index
  }
}

set body {}
set shown {}
set paragraph {}
set current_file {}
for {set index 0} {$index < [llength $::handoff::calls]} {incr index} {
  lassign [lindex $::handoff::calls $index] words file line
  set command [lindex $words 0]

  if {$file ne $current_file} {
    lappend body "" "# From [relative $file]"
    set current_file $file
    set paragraph {}
  }
  set start [paragraph_start $file $line]
  if {"$file:$start" ne $paragraph} {
    lappend body ""
    set paragraph "$file:$start"
  }

  if {$index == $first_budget} {
    lappend body "# Budget references at $corner on the routed, propagated tree ($time_unit after the clock edge)"
    dict for {clock_name reference} $references {
      lassign $reference pin early late
      lappend body [format "#   %-8s %s early %.3f late %.3f" $clock_name $pin $early $late]
    }
    lappend body "# Each budget below names the arrival that was added to it or taken from it." ""
  }

  lassign [comment_block $file $line] block_line block
  if {![llength $block] && $command in $exceptions} {
    error "[relative $file]:$line: $command has no comment to give its reason"
  }
  if {[llength $block] && "$file:$block_line" ni $shown} {
    lappend shown "$file:$block_line"
    lappend body {*}$block
  }
  lappend body {*}[lindex $resolved $index]

  if {$index == $last_clock} {
    lappend body "" "# The block's clock trees are routed, so their latency is timed from the parasitics."
    lappend body [command_text [list set_propagated_clock [all_clocks]]]
  }
}

set sdc_out $handoff_dir/dmfb_${mode}_$corner.sdc
set out [open $sdc_out w]
puts $out "# Generated by flow/handoff_sdc.tcl from [relative $build_dir/10_final.odb] (stage 10_final), commit $commit ($tree tree)"
puts $out "# dmfb, $mode mode at the $corner corner with the SRAM derates of its $::env(SIGNOFF_ROLE) role, from [join [lmap file $source_files { relative $file }] { and }]"
puts $out "# Resolved with the parasitics of dmfb_$corner.spef (from [relative $spef_file]). Times in $time_unit, loads in $load_unit."
puts $out ""
puts $out "set_units -time $time_unit -capacitance $load_unit"
puts $out [join $body \n]
close $out

# Figures of the project's own constraints in this session: the worst slack, for the read-back to be
# compared with, and each port's slack with the widest reference spread, for the resolution check
set figures [open $log_dir/sdc_${mode}_$corner.figures w]
puts $figures [format "setup_ps %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $figures [format "hold_ps %.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set spread 0.0
dict for {clock_name reference} $references {
  set spread [expr {max($spread, [lindex $reference 2] - [lindex $reference 1])}]
}
puts $figures [format "spread_ps %.3f" $spread]
foreach port [get_ports *] {
  puts $figures [list port [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $figures
puts "wrote $sdc_out with [llength $::handoff::calls] constraint commands"
