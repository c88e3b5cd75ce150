# dmfb functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]

# axi_clk is divided from clk outside the block and rises on every second clk edge. We give it a clock of
# its own in phase with clk rather than a generated clock, because no path inside the block leads from the
# clk port to the axi_clk port for a generated clock to trace. The sign-off configuration lists the two as
# related, so every path between them is timed as an ordinary single-cycle path.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

# Mode
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# West edge, client input
set client_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_reference -max 450 $client_inputs
set_input_delay {*}$core_reference -min 0 $client_inputs
set_output_delay {*}$core_reference -max 450 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# North edge, labels to the encoder
set label_outputs [get_ports {lbl_valid lbl_sof lbl_dist lbl_data[*] lbl_ubit[*]}]
set_output_delay {*}$core_reference -max 500 $label_outputs
set_output_delay {*}$core_reference -min 0 $label_outputs

# North edge, signs from the encoder
set sign_inputs [get_ports {sgn_valid sgn_data[*]}]
set_input_delay {*}$core_reference -max 550 $sign_inputs
set_input_delay {*}$core_reference -min 0 $sign_inputs

# South edge, frame strobe
set_input_delay {*}$core_reference -max 500 [get_ports frm_strobe]
set_input_delay {*}$core_reference -min 0 [get_ports frm_strobe]

# South edge, AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_reference -max 800 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 800 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# South edge, scan
# scan_in reaches no timed pin in this mode, but scan_out still follows the last flop of its chain.
set_input_delay {*}$core_reference -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
