// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module dmfb_xcheck_tb;

  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] PARAMS   = 12'h04C;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_WORDS  = 2048;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 1.0;

  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [255:0]  in_data = '0;
  logic          lbl_valid;
  logic          lbl_sof;
  logic          lbl_dist;
  logic [255:0]  lbl_data;
  logic [63:0]   lbl_ubit;
  logic          sgn_valid = 1'b0;
  logic [127:0]  sgn_data = '0;
  logic          frm_strobe = 1'b0;
  logic [15:0]   scan_out;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = 4'hF;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  dmfb dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .lbl_valid     (lbl_valid),
    .lbl_sof       (lbl_sof),
    .lbl_dist      (lbl_dist),
    .lbl_data      (lbl_data),
    .lbl_ubit      (lbl_ubit),
    .sgn_valid     (sgn_valid),
    .sgn_data      (sgn_data),
    .frm_strobe    (frm_strobe),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  int errors = 0;
  int checked = 0;
  bit checking = 0;

  // controls and the captured code word, at every falling edge once both resets have acted
  always @(negedge clk) begin
    if (checking) begin
      logic [9:0] controls;
      controls = {in_ready, lbl_valid, lbl_sof, lbl_dist, s_axi_awready, s_axi_wready,
                  s_axi_arready, s_axi_bvalid, s_axi_rvalid, 1'b0};
      checked++;
      if ($isunknown(controls)) begin
        errors++;
        if (errors <= 20)
          $display("FAIL at %0t: unknown control {in_ready, lbl_valid, lbl_sof, lbl_dist, awready, wready, arready, bvalid, rvalid} = %b",
                   $time, controls[9:1]);
      end
      if ($isunknown(dac_frontend_pkg::captured_code)) begin
        errors++;
        if (errors <= 20)
          $display("FAIL at %0t: captured DAC code has unknown bits", $time);
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    while (axi_clk !== 1'b1) @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      logic aw_taken;
      logic w_taken;
      logic b_taken;
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      b_taken = !s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1;
      @(negedge clk);
      @(negedge clk);
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      if (b_taken) s_axi_bready = 1'b0;
      if (++waited > 200) begin
        $display("FAIL: no response to the write of 0x%03h", address);
        errors++;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    while (axi_clk !== 1'b1) @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    data = 'x;
    while (s_axi_arvalid || s_axi_rready) begin
      logic ar_taken;
      logic r_taken;
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      r_taken = s_axi_rready && s_axi_rvalid === 1'b1;
      if (r_taken) data = s_axi_rdata;
      @(negedge clk);
      @(negedge clk);
      if (ar_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
      end
      if (r_taken) s_axi_rready = 1'b0;
      if (++waited > 200) begin
        $display("FAIL: no response to the read of 0x%03h", address);
        errors++;
        return;
      end
    end
  endtask

  logic [43:0]  case_cfg    [0:MAX_WRITES-1];
  logic [255:0] case_client [0:MAX_WORDS-1];
  logic [31:0]  case_params [0:7];
  int client_index = 0;

  // client and encoder: signs come back 48 edges after each beat
  logic         record_valid [0:63];
  logic [127:0] record_signs [0:63];
  int edge_number = 0;
  bit traffic = 0;
  logic ready_before = 1'b0;

  always @(negedge clk) begin
    int back;
    edge_number++;
    if (traffic) begin
      if (in_valid && ready_before === 1'b1) client_index++;
      in_valid = 1'b1;
      in_data = case_client[client_index % MAX_WORDS];
    end
    ready_before = in_ready;
    record_valid[edge_number % 64] = lbl_valid === 1'b1;
    for (int lane = 0; lane < 128; lane++)
      record_signs[edge_number % 64][lane] = lbl_data[2*lane] ^ lbl_ubit[lane % 64];
    back = (edge_number + 1 - 48) % 64;
    sgn_valid = edge_number >= 48 && record_valid[back];
    sgn_data = sgn_valid ? record_signs[back] : '0;
  end

  initial begin
    logic [31:0] data;
    for (int n = 0; n < 64; n++) begin
      record_valid[n] = 1'b0;
      record_signs[n] = '0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(40000.0 * period_ns);
        $display("FAIL: watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets at their minimum lengths, then two cycles for the last reset step
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    checking = 1;
    repeat (100) @(negedge clk);

    axi_read(PARAMS, data);
    if ($isunknown(data)) begin
      errors++;
      $display("FAIL: PARAMS reads %h", data);
    end

    // a short framing run on the workload's configuration
    $readmemh("tests/cases/sustained/params.hex", case_params);
    $readmemh("tests/cases/sustained/cfg.hex", case_cfg, 0, case_params[1] - 1);
    $readmemh("tests/cases/sustained/client.hex", case_client, 0, case_params[2] - 1);
    traffic = 1;
    for (int n = 0; n < int'(case_params[1]); n++)
      axi_write(case_cfg[n][43:32], case_cfg[n][31:0]);
    axi_write(CTRL, 32'h1);
    axi_read(STATUS, data);
    if (data[2] !== 1'b0) begin
      errors++;
      $display("FAIL: configuration refused, STATUS %h", data);
    end
    @(negedge clk);
    frm_strobe = 1'b1;
    @(negedge clk);
    frm_strobe = 1'b0;
    repeat (300) @(negedge clk);
    axi_write(CTRL, 32'h0);
    repeat (200) @(negedge clk);

    $display("%0d cycles checked in four states", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
