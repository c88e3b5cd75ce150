# Bad case for the read-back: the output budget names a port (lbl_data_out) that the netlist lacks
set_units -time ps -capacitance fF

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports data_in]
set_load 4 [get_ports data_out]

set_input_delay -clock clk -max 450 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 450 [get_ports lbl_data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
