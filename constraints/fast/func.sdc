# dmfb functional mode of the 1.2 GHz grade, release 2.0 (times in ps, loads in fF)
# The same constraints as release 1.0's functional mode, with the grade's periods and every port
# budget at the same share of the period (specification, "Release 2.0: the 1.2 GHz grade").

# Clocks
create_clock -name clk -period 833 [get_ports clk]

# axi_clk is divided from clk outside the block and rises on every second clk edge. We give it a clock of
# its own in phase with clk rather than a generated clock, because no path inside the block leads from the
# clk port to the axi_clk port for a generated clock to trace. The sign-off configuration lists the two as
# related, so every path between them is timed as an ordinary single-cycle path. At 1.2 GHz the ratio is
# still 2:1 and the edges still coincide, so a path between the domains still has one clk period.
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports axi_clk]

# Mode
# Functional mode holds the scan enable low. Nothing in the mode depends on the period.
set_case_analysis 0 [get_ports scan_en]

# Reset bounds of the grade: one period of each clock, for the same reason as at 1.0 GHz. The first
# synchronizer flop still has its full cycle to resolve, now 833 ps of clk and 1,666 ps of axi_clk.
set reset_bound_clk 833
set reset_bound_axi 1666
source [file join [file dirname [info script]] .. common.sdc]

# West edge, client input, 45% of the period
set client_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_reference -max 375 $client_inputs
set_input_delay {*}$core_reference -min 0 $client_inputs
set_output_delay {*}$core_reference -max 375 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# North edge, labels to the encoder, 50%
set label_outputs [get_ports {lbl_valid lbl_sof lbl_dist lbl_data[*] lbl_ubit[*]}]
set_output_delay {*}$core_reference -max 417 $label_outputs
set_output_delay {*}$core_reference -min 0 $label_outputs

# North edge, signs from the encoder, 55%, rounded toward the block
set sign_inputs [get_ports {sgn_valid sgn_data[*]}]
set_input_delay {*}$core_reference -max 459 $sign_inputs
set_input_delay {*}$core_reference -min 0 $sign_inputs

# South edge, frame strobe, 50%
set_input_delay {*}$core_reference -max 417 [get_ports frm_strobe]
set_input_delay {*}$core_reference -min 0 [get_ports frm_strobe]

# South edge, AXI4-Lite slave, 40% of the axi_clk period
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_reference -max 667 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 667 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# South edge, scan, 50% as at 1.0 GHz
# scan_in reaches no timed pin in this mode, but scan_out still follows the last flop of its chain.
set_input_delay {*}$core_reference -max 417 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 417 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
