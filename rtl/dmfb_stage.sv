// The stage holds each label beat until its signs return. Beats go to two
// 64 x 256 SRAM banks by parity, so in every cycle one bank is written and
// the other is read. The word of beat t is written at t+1 and read at t+48,
// 47 beats behind the write address, and both counters stop while nothing is
// in flight.
module dmfb_stage (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         lbl_valid,
  input  logic [255:0] lbl_data,
  output logic [255:0] rd_data
);

  localparam logic [6:0] READ_BEHIND = 7'd47;

  logic         count_enable;
  logic         count_clk;
  logic [6:0]   beat;
  logic [5:0]   pending;
  logic         reading;
  logic [5:0]   read_addr;

  logic         bank0_write;
  logic         bank0_ce;
  logic [5:0]   bank0_addr;
  logic [255:0] bank0_rdata;
  logic         bank1_write;
  logic         bank1_ce;
  logic [5:0]   bank1_addr;
  logic [255:0] bank1_rdata;

  // Beat counter
  // A beat written at t+1 keeps the counters running until its read at t+48,
  // so the read address stays exactly 47 beats behind.
  assign reading = pending != 6'd0;
  assign count_enable = core_rst | lbl_valid | reading;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      beat <= 7'd0;
      pending <= 6'd0;
    end else begin
      beat <= beat + 7'd1;
      pending <= lbl_valid ? 6'(READ_BEHIND) : pending - 6'd1;
    end
  end

  assign read_addr = 6'((beat - READ_BEHIND) >> 1);

  // Bank ports
  assign bank0_write = ~beat[0];
  assign bank0_ce = bank0_write ? lbl_valid : reading;
  assign bank0_addr = bank0_write ? beat[6:1] : read_addr;

  assign bank1_write = beat[0];
  assign bank1_ce = bank1_write ? lbl_valid : reading;
  assign bank1_addr = bank1_write ? beat[6:1] : read_addr;

  sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank0_write),
    .addr  (bank0_addr),
    .wdata (lbl_data),
    .rdata (bank0_rdata)
  );

  sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank1_write),
    .addr  (bank1_addr),
    .wdata (lbl_data),
    .rdata (bank1_rdata)
  );

  // Read data
  // The bank read at the last edge has the parity of the beat now counted.
  assign rd_data = beat[0] ? bank1_rdata : bank0_rdata;

endmodule
