// Behavioural model of the DAC front-end macro

package dac_frontend_pkg;
  logic [1023:0] captured_code = '0;
  int unsigned   capture_count = 0;
endpackage

module dac_frontend (
  input logic          clk,
  input logic [1023:0] code
);

  // The bench reads the last captured word from the package, because it
  // can't reach into the design. A clock that never toggles shows as a
  // count that stands still.
  always @(posedge clk) begin
    dac_frontend_pkg::captured_code <= code;
    dac_frontend_pkg::capture_count <= dac_frontend_pkg::capture_count + 1;
  end

endmodule
