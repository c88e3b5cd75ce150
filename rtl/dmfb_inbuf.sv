// Input register and 1,024-bit circular input buffer. A client word waits one
// cycle in the input register and is then written into the next of four
// 256-bit slots. The occupancy counts bits written and not yet taken, and
// in_ready is set only while the buffer has room for the word in flight and
// one more.
module dmfb_inbuf (
  input  logic           clk,
  input  logic           core_rst,
  input  logic           core_rst_port,
  input  logic           scan_en,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [255:0]   in_data,

  input  logic [8:0]     taken,
  output logic [10:0]    occupancy,
  output logic [1023:0]  buffer
);

  logic          accept;
  logic          word_clk;
  logic [255:0]  word;
  logic          word_valid;
  logic [1:0]    write_slot;
  logic [3:0]    slot_clk;

  assign accept = in_valid & in_ready;

  // Input register
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= in_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      write_slot <= 2'd0;
    end else begin
      word_valid <= accept;
      write_slot <= write_slot + {1'b0, word_valid};
    end
  end

  // Buffer slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && write_slot == 2'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_clk[slot])
    );

    logic [255:0] bits;

    always_ff @(posedge slot_clk[slot]) begin
      bits <= word;
    end

    assign buffer[256*slot +: 256] = bits;
  end

  // Occupancy
  logic [10:0]  filled;
  logic [10:0]  occupancy_next;

  assign filled = occupancy + {2'b0, word_valid, 8'd0};
  assign occupancy_next = filled - {2'b0, taken};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      occupancy <= 11'd0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // Ready
  // taken comes late from the rate controller's compare, so we test
  // filled - taken <= limit as taken >= filled - limit, with the right side
  // ready before taken arrives.
  logic [10:0]  excess_hold;
  logic [10:0]  excess_accept;
  logic         room_hold;
  logic         room_accept;

  assign excess_hold = filled - 11'd768;
  assign excess_accept = filled - 11'd512;
  assign room_hold = filled <= 11'd768 || {2'b0, taken} >= excess_hold;
  assign room_accept = filled <= 11'd512 || {2'b0, taken} >= excess_accept;

  always_ff @(posedge clk) begin
    if (core_rst_port || core_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept ? room_accept : room_hold;
    end
  end

endmodule
