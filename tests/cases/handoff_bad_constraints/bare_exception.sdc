# Bad case for the SDC generator, added to a copy of func.sdc: a false path with no comment of its own

set_false_path -from [get_ports frm_strobe]
