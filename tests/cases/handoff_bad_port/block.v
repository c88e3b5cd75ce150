// Netlist of the read-back cases: one flop between two port buffers, all kit cells
module handoff_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire n_in;
  wire n_q;

  BUFx2_ASAP7_75t_R in_buffer (.A(data_in), .Y(n_in));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(n_in), .QN(n_q));
  BUFx2_ASAP7_75t_R out_buffer (.A(n_q), .Y(data_out));
endmodule
