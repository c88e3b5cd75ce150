// Gearbox: the 256 buffer bits from the read pointer on, registered
module dmfb_gearbox (
  input  logic           clk,
  input  logic           core_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1023:0]  buffer,
  input  logic [9:0]     rptr,
  output logic [255:0]   gb_data
);

  // Rotate
  // The copy repeats the buffer's first 255 bits past its end, so the 256 bits
  // from any pointer are contiguous. The pointer's high bits are applied
  // first, which makes each later stage narrower once unused bits are pruned.
  logic [1278:0]  wrapped;
  logic [1278:0]  rotated;

  assign wrapped = {buffer[254:0], buffer};

  always_comb begin
    rotated = wrapped;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      if (rptr[bit_index]) begin
        rotated = rotated >> (1 << bit_index);
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      gb_data <= 256'd0;
    end else begin
      gb_data <= rotated[255:0];
    end
  end

endmodule
