// Crossbar. Each data slot of the cycle takes k bits of the gearbox output
// from the offset that the rate controller worked out for it, and the
// unshaped bits follow the last data word. Words of other slots, and every
// word and unshaped bit of a cycle that took nothing, are zero.
module dmfb_xbar #(
  parameter int MATCHERS = 16
) (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic [255:0]  gb_data,
  input  logic          rc_valid,
  input  logic          rc_group,
  input  logic [15:0]   rc_kind,
  input  logic [5:0]    rc_k,
  input  logic [6:0]    rc_u,
  input  logic          rc_dist,
  input  logic          rc_sof,
  input  logic          rc_fstart,
  input  logic          rc_uflag,
  input  logic          rc_underflow,
  input  logic [63:0]   rc_word_offset,
  input  logic [8:0]    rc_ubit_offset,

  output logic          xb_valid,
  output logic          xb_group,
  output logic [255:0]  xb_word,
  output logic [15:0]   xb_kind,
  output logic          xb_dist,
  output logic          xb_sof,
  output logic          xb_fstart,
  output logic          xb_uflag,
  output logic [63:0]   xb_ubit
);

  localparam int HALF = MATCHERS / 2;

  localparam logic [1:0] KIND_DATA = 2'd1;

  // Right shift with the amount's high bits first, so that the stages
  // narrow once the unused bits are pruned.
  function automatic logic [255:0] shift_down(input logic [255:0] bits, input logic [8:0] amount);
    logic [255:0] result;
    result = bits;
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      if (amount[bit_index]) begin
        result = result >> (1 << bit_index);
      end
    end
    return result;
  endfunction

  // Masks
  logic [31:0]  word_mask;
  logic [63:0]  ubit_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word_mask[bit_index] = 6'(bit_index) < rc_k;
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      ubit_mask[bit_index] = 7'(bit_index) < rc_u;
    end
  end

  // Words and unshaped bits
  logic [31:0]   word_shifted [HALF];
  logic [255:0]  word_next;
  logic [63:0]   ubit_shifted;
  logic [63:0]   ubit_next;

  always_comb begin
    word_next = 256'd0;
    for (int slot = 0; slot < HALF; slot++) begin
      word_shifted[slot] = 32'(shift_down(gb_data, {1'b0, rc_word_offset[8*slot +: 8]}));
      if (rc_kind[2*slot +: 2] == KIND_DATA && !rc_underflow) begin
        word_next[32*slot +: 32] = word_shifted[slot] & word_mask;
      end
    end
  end

  assign ubit_shifted = 64'(shift_down(gb_data, rc_ubit_offset));
  assign ubit_next = rc_underflow ? 64'd0 : ubit_shifted & ubit_mask;

  // Output register
  // The clock runs while a cycle is valid and for one edge after, which
  // clears the outputs.
  logic  out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rc_valid | xb_valid | core_rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_rst) begin
      xb_valid <= 1'b0;
      xb_group <= 1'b0;
      xb_word <= 256'd0;
      xb_kind <= 16'd0;
      xb_dist <= 1'b0;
      xb_sof <= 1'b0;
      xb_fstart <= 1'b0;
      xb_uflag <= 1'b0;
      xb_ubit <= 64'd0;
    end else begin
      xb_valid <= rc_valid;
      xb_group <= rc_group;
      xb_word <= word_next;
      xb_kind <= rc_kind;
      xb_dist <= rc_dist;
      xb_sof <= rc_sof;
      xb_fstart <= rc_fstart;
      xb_uflag <= rc_uflag;
      xb_ubit <= ubit_next;
    end
  end

endmodule
