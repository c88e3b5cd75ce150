// One matcher turns a k-bit word into sixteen amplitude labels by a two-level
// lookup in its own 256 x 32 table. We read level 1 in the cycle after the
// word is registered and level 2 in the next, so the table is busy in every
// cycle while blocks arrive every other cycle, and the labels leave in two
// halves on consecutive beats. While the block is idle the table port from the
// register file drives the SRAM instead.
module dmfb_matcher #(
  parameter int MATCHERS = 16,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        xb_valid,
  input  logic        xb_group,
  input  logic [31:0] xb_word_slot,
  input  logic [1:0]  xb_kind_slot,
  input  logic        xb_dist,
  input  logic [2:0]  cfg_l1_a,
  input  logic [2:0]  cfg_l1_b,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [3:0]  tbl_matcher,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,

  output logic [15:0] beat_labels,
  output logic [31:0] tbl_rdata_m
);

  localparam logic GROUP = 1'(INDEX / (MATCHERS / 2));
  localparam logic [3:0] SELF = 4'(INDEX);

  logic        word_load;
  logic        word_clk;
  logic        word_valid;
  logic [2:0]  level1_width;
  logic        word_dist;
  logic [6:0]  level1_index;
  logic [30:0] rest;

  logic        lookup_valid;
  logic [31:0] entry;
  logic [6:0]  level2_base;
  logic [2:0]  level2_width;
  logic [6:0]  level2_offset;
  logic [6:0]  level2_index;
  logic        hold_clk;
  logic [30:0] rest_held;
  logic [2:0]  level2_width_held;
  logic [31:0] remain;
  logic [31:0] flip;

  logic        label_load;
  logic        label_clk;
  logic [31:0] labels;
  logic        first_half;
  logic        second_half;

  logic        table_select;
  logic        table_read;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;

  // Word register
  // The word is split at load into its level-1 index and the bits above it,
  // so that no shifter lies between the SRAM output and its address pins.
  assign word_load = xb_valid & (xb_group == GROUP) & (xb_kind_slot == 2'd1);
  assign level1_width = xb_dist ? cfg_l1_b : cfg_l1_a;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_dist <= xb_dist;
    level1_index <= xb_word_slot[6:0] & ~(7'h7f << level1_width);
    rest <= 31'(xb_word_slot >> level1_width);
  end

  // Level-2 address
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= word_valid;
    end
  end

  assign level2_base = entry[6:0];
  assign level2_width = entry[10:8];
  assign level2_offset = rest[6:0] & ~(7'h7f << level2_width);
  assign level2_index = level2_base + level2_offset;

  // Flip mask
  // The bits above the level-2 offset are shifted a cycle later, from copies,
  // so that the SRAM output drives only the offset mask on its way back to
  // the address pins.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rest_held <= rest;
    level2_width_held <= level2_width;
  end

  assign remain = {1'b0, rest_held >> level2_width_held};

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      flip[2 * q] = remain[q];
      flip[2 * q + 1] = remain[16 + q];
    end
  end

  // Label register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      label_load <= 1'b0;
      first_half <= 1'b0;
      second_half <= 1'b0;
    end else begin
      label_load <= lookup_valid;
      first_half <= label_load;
      second_half <= first_half;
    end
  end

  clock_gate u_label_gate (
    .clk         (clk),
    .enable      (label_load),
    .test_enable (scan_en),
    .gclk        (label_clk)
  );

  always_ff @(posedge label_clk) begin
    labels <= entry ^ flip;
  end

  // Beat halves
  always_comb begin
    if (first_half) begin
      beat_labels = labels[15:0];
    end else if (second_half) begin
      beat_labels = labels[31:16];
    end else begin
      beat_labels = 16'd0;
    end
  end

  // Table port
  assign table_select = tbl_req & (tbl_matcher == SELF);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      table_read <= 1'b0;
    end else begin
      table_read <= table_select & ~tbl_we;
    end
  end

  assign tbl_rdata_m = table_read ? entry : 32'd0;

  // SRAM
  assign ram_ce = table_select | word_valid | lookup_valid;
  assign ram_we = table_select & tbl_we;

  always_comb begin
    if (lookup_valid) begin
      ram_addr = {word_dist, level2_index};
    end else if (word_valid) begin
      ram_addr = {word_dist, level1_index};
    end else begin
      ram_addr = tbl_addr;
    end
  end

  sram_256x32 u_table (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tbl_wdata),
    .rdata (entry)
  );

endmodule
