# Scan flop swap: every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and flavour

source [file join [file dirname [info script]] common.tcl]
read_stage 2_pdn
load_timing

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
      dict incr kept $name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }

  # The scan flop has two more pins, so the instance is made anew under its old name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # Until the chains are stitched, SI takes the flop's own D, so both modes load the same value.
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  dict incr swapped "$name -> [$scan_master getName]"
}

# Report
set out [open $report_dir/scan_swap.rpt w]
set total 0
dict for {pair count} $swapped {
  puts $out [format "%-50s %6d" $pair $count]
  incr total $count
}
puts $out [format "%-50s %6d" "swapped" $total]
set left 0
dict for {name count} $kept {
  puts $out [format "%-50s %6d  not swapped" $name $count]
  incr left $count
}
puts $out [format "%-50s %6d" "registers without scan" $left]
close $out
puts "scan swap: $total flops swapped, $left registers without scan"

# New flops join the supply nets.
global_connect
write_stage_report scan

save_stage 3_scan
