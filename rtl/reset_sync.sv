// Two-flop reset synchronizer with an active-high output
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= rst_n_in;
    sync_second <= sync_first;
  end

  assign rst_out = ~sync_second;

endmodule
