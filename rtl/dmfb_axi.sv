// AXI4-Lite slave on axi_clk with one write slot and one read slot. A request
// that has arrived is handed to the register file as a level (wr_pend or
// rd_pend) that we hold until the register file raises its done level; we then
// raise the response and drop the request, and the register file drops done.
// While a core reset is under way the readies stay low, and a request that is
// still unanswered gets SLVERR from here, since the register file may be reset.
module dmfb_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_rst_port,
  input  logic        core_rst_any,

  // write address, data and response
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // read address and data
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // requests to the register file
  output logic        wr_pend,
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_done,
  input  logic        wr_err,
  output logic        rd_pend,
  output logic [11:0] rd_addr,
  input  logic        rd_done,
  input  logic        rd_err,
  input  logic [31:0] rd_data
);

  // write channel handshakes
  logic aw_take;
  logic w_take;
  logic aw_full;
  logic w_full;
  logic aw_have;
  logic w_have;
  logic aw_full_next;
  logic w_full_next;
  logic write_start;
  logic write_answer;
  logic write_refuse;
  logic wr_pend_next;
  logic bvalid_next;
  logic write_free_next;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign aw_have = aw_full | aw_take;
  assign w_have = w_full | w_take;

  // write slot sequence
  assign write_start = aw_have & w_have;
  assign aw_full_next = aw_have & ~write_start;
  assign w_full_next = w_have & ~write_start;
  assign write_refuse = write_start & core_rst_any;
  // The register file executes a write at the first clk edge after wr_pend
  // rises, so wr_done is always back by the next AXI edge. A core reset seen at
  // that edge turns the response into SLVERR.
  assign write_answer = wr_pend & wr_done;
  assign wr_pend_next = wr_pend ? ~write_answer : (write_start & ~core_rst_any);
  assign bvalid_next = s_axi_bvalid ? ~s_axi_bready : (write_answer | write_refuse);
  assign write_free_next = ~wr_pend_next & ~bvalid_next;

  always_ff @(posedge axi_clk) begin
    if (axi_rst_port) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_awready <= write_free_next & ~aw_full_next & ~core_rst_any & ~axi_rst;
      s_axi_wready <= write_free_next & ~w_full_next & ~core_rst_any & ~axi_rst;
      s_axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      wr_pend <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      wr_pend <= wr_pend_next;
      if (write_answer | write_refuse)
        s_axi_bresp <= {core_rst_any | wr_err, 1'b0};
    end
  end

  // write address and data registers
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      wr_addr <= '0;
      wr_data <= '0;
      wr_strb <= '0;
    end else begin
      if (aw_take)
        wr_addr <= s_axi_awaddr;
      if (w_take) begin
        wr_data <= s_axi_wdata;
        wr_strb <= s_axi_wstrb;
      end
    end
  end

  // read slot sequence
  logic ar_take;
  logic read_refuse;
  logic read_answer;
  logic rd_pend_next;
  logic rvalid_next;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign read_refuse = ar_take & core_rst_any;
  assign read_answer = rd_pend & (rd_done | core_rst_any);
  assign rd_pend_next = rd_pend ? ~read_answer : (ar_take & ~core_rst_any);
  assign rvalid_next = s_axi_rvalid ? ~s_axi_rready : (read_answer | read_refuse);

  always_ff @(posedge axi_clk) begin
    if (axi_rst_port) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= ~rd_pend_next & ~rvalid_next & ~core_rst_any & ~axi_rst;
      s_axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      rd_pend <= 1'b0;
      rd_addr <= '0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= '0;
    end else begin
      rd_pend <= rd_pend_next;
      if (ar_take)
        rd_addr <= s_axi_araddr;
      if (read_answer | read_refuse) begin
        s_axi_rresp <= {core_rst_any | rd_err, 1'b0};
        s_axi_rdata <= core_rst_any ? '0 : rd_data;
      end
    end
  end

endmodule
