# dmfb scan shift mode of the 1.2 GHz grade, release 2.0 (times in ps, loads in fF)
# Shift runs at 100 MHz on 16 chains in every grade (specification, "Release 2.0: the 1.2 GHz
# grade"), so this mode is release 1.0's shift mode with only the grade's reset bounds, which the
# common constraints share with the functional mode.

# Clocks
# Both clock ports run the 100 MHz shift clock, in phase, so a chain that passes from one domain to
# the other is timed as a single-cycle path.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Mode
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Reset bounds of the grade, the same as in its functional mode.
set reset_bound_clk 833
set reset_bound_axi 1666
source [file join [file dirname [info script]] .. common.sdc]

# Port budgets
# The neighbours shift on the same 100 MHz clock and the tester reaches the scan ports through the
# chip's pads, so every data port gets a third of the period each way.
set data_inputs [get_ports {in_valid in_data[*] sgn_valid sgn_data[*] frm_strobe scan_in[*]}]
set data_outputs [get_ports {in_ready lbl_valid lbl_sof lbl_dist lbl_data[*] lbl_ubit[*] scan_out[*]}]
set_input_delay {*}$core_reference -max 3300 $data_inputs
set_input_delay {*}$core_reference -min 0 $data_inputs
set_output_delay {*}$core_reference -max 3300 $data_outputs
set_output_delay {*}$core_reference -min 0 $data_outputs

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_reference -max 3300 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 3300 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs
