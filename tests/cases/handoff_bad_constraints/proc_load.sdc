# Bad case for the SDC generator, added to a copy of func.sdc: a load set inside a proc, which the
# hand-off SDC can't carry over with its reason
proc load_outputs {} {
  set_load 5 [get_ports in_ready]
}
load_outputs
