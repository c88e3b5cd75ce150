// Scan shift test of the placed or routed dmfb netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dmfb dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (256'b0),
    .lbl_valid     (),
    .lbl_sof       (),
    .lbl_dist      (),
    .lbl_data      (),
    .lbl_ubit      (),
    .sgn_valid     (1'b0),
    .sgn_data      (128'b0),
    .frm_strobe    (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // Both clocks run the shift clock, in phase.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) axi_clk = ~axi_clk;

  // One shift: scan_out is read and scan_in set at the falling edge, and the rising edge shifts.
  task automatic shift(input logic [15:0] bits, output logic [15:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
    @(posedge clk);
  endtask

  int flops;
  int bound;
  int errors = 0;
  int length [CHAINS];
  logic [15:0] seen;
  logic [15:0] settled;
  logic [15:0] pattern [$];

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "FAIL  no +flops=N, the number of scan flops in the netlist");
    end
    bound = 2 * ((flops + CHAINS - 1) / CHAINS);

    // Length of each chain
    // After a flush with zeros, a single one goes in, and the shifts until scan_out changes give
    // the chain's length. Every scan flop inverts, so the flushed chain settles at the parity of
    // its length.
    repeat (bound) shift('0, seen);
    shift('1, settled);
    for (int step = 1; step <= bound; step++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && seen[chain] !== settled[chain]) begin
          length[chain] = step;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $error("FAIL  chain %0d: no bit came out within %0d shifts", chain, bound);
        errors++;
      end else if (settled[chain] !== 1'(length[chain] % 2)) begin
        $error("FAIL  chain %0d: %0d flops, but scan_out settled at %b after zeros", chain, length[chain],
               settled[chain]);
        errors++;
      end else begin
        $display("chain %2d  %4d flops", chain, length[chain]);
      end
    end

    begin
      int total;
      int shortest;
      int longest;
      total = 0;
      shortest = length[0];
      longest = length[0];
      foreach (length[chain]) begin
        total += length[chain];
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
      end
      $display("chains hold %0d of %0d scan flops, %0d to %0d a chain", total, flops, shortest, longest);
      if (total != flops) begin
        $error("FAIL  the chains hold %0d flops, the netlist has %0d", total, flops);
        errors++;
      end
      if (longest - shortest > 1) begin
        $error("FAIL  chains of %0d to %0d flops are not balanced", shortest, longest);
        errors++;
      end

      // Pattern
      // A random pattern is loaded and shifted out while a second one goes in. Each bit must come
      // out of its chain after as many shifts as the chain is long, inverted once a flop.
      if (errors == 0) begin
        for (int step = 0; step < 2 * longest; step++) begin
          logic [15:0] bits;
          bits = 16'($urandom);
          pattern.push_back(bits);
          shift(bits, seen);
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (step >= length[chain]) begin
              logic expected;
              expected = pattern[step - length[chain]][chain] ^ 1'(length[chain] % 2);
              if (seen[chain] !== expected) begin
                if (errors < 10) begin
                  $error("FAIL  chain %0d, shift %0d: scan_out %b, want %b", chain, step, seen[chain], expected);
                end
                errors++;
              end
            end
          end
        end
        $display("pattern of %0d shifts compared on every chain", 2 * longest);
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL  %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 100000);
    $fatal(1, "FAIL  watchdog");
  end

endmodule
