module dmfb #(
  parameter int MATCHERS = 16
) (
  // clocks and resets
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  // scan
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out,

  // client input, west
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [255:0]  in_data,

  // labels to the encoder, north
  output logic          lbl_valid,
  output logic          lbl_sof,
  output logic          lbl_dist,
  output logic [255:0]  lbl_data,
  output logic [63:0]   lbl_ubit,

  // signs from the encoder, north
  input  logic          sgn_valid,
  input  logic [127:0]  sgn_data,

  // frame strobe, south
  input  logic          frm_strobe,

  // AXI4-Lite slave, south
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  localparam int HALF = MATCHERS / 2;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // reset steps
  logic core_rst_port;
  logic core_rst;
  logic regs_rst;
  logic core_rst_any;
  logic axi_rst_port;
  logic axi_rst;

  reset_sync u_core_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (core_rst_port)
  );

  reset_sync u_axi_rst_sync (
    .clk      (axi_clk),
    .rst_n_in (axi_rst_n),
    .rst_out  (axi_rst_port)
  );

  always_ff @(posedge clk) begin
    core_rst <= core_rst_port;
    regs_rst <= core_rst;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst <= axi_rst_port;
  end

  assign core_rst_any = core_rst_port | core_rst | regs_rst;

  // configuration and status
  logic        cfg_enable;
  logic [11:0] cfg_sub_cycles;
  logic [11:0] cfg_frame_subs;
  logic [11:0] cfg_mix_b;
  logic [9:0]  cfg_pilot_spacing;
  logic [1:0]  cfg_pilot_amp;
  logic [1:0]  cfg_header_amp;
  logic [5:0]  cfg_k_a;
  logic [6:0]  cfg_u_a;
  logic [2:0]  cfg_l1_a;
  logic [5:0]  cfg_k_b;
  logic [6:0]  cfg_u_b;
  logic [2:0]  cfg_l1_b;
  logic [30:0] cfg_prbs_seed;
  logic [7:0]  cfg_idle_code;
  logic [31:0] cfg_level_pos;
  logic [31:0] cfg_level_neg;
  logic        st_idle;
  logic        st_framing;
  logic        ev_underflow;
  logic        ev_align;
  logic        ev_sign;

  // table port
  logic        tbl_req;
  logic        tbl_we;
  logic [3:0]  tbl_matcher;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;

  // input buffer
  logic [8:0]    taken;
  logic [10:0]   occupancy;
  logic [1023:0] buffer;

  dmfb_inbuf u_inbuf (
    .clk           (clk),
    .core_rst      (core_rst),
    .core_rst_port (core_rst_port),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .taken         (taken),
    .occupancy     (occupancy),
    .buffer        (buffer)
  );

  // rate controller
  logic [9:0]  rptr;
  logic        rc_valid;
  logic        rc_group;
  logic [15:0] rc_kind;
  logic [5:0]  rc_k;
  logic [6:0]  rc_u;
  logic        rc_dist;
  logic        rc_sof;
  logic        rc_fstart;
  logic        rc_uflag;
  logic        rc_underflow;
  logic [63:0] rc_word_offset;
  logic [8:0]  rc_ubit_offset;

  dmfb_rate #(
    .MATCHERS (MATCHERS)
  ) u_rate (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .frm_strobe        (frm_strobe),
    .cfg_enable        (cfg_enable),
    .cfg_sub_cycles    (cfg_sub_cycles),
    .cfg_frame_subs    (cfg_frame_subs),
    .cfg_mix_b         (cfg_mix_b),
    .cfg_pilot_spacing (cfg_pilot_spacing),
    .cfg_k_a           (cfg_k_a),
    .cfg_u_a           (cfg_u_a),
    .cfg_k_b           (cfg_k_b),
    .cfg_u_b           (cfg_u_b),
    .occupancy         (occupancy),
    .taken             (taken),
    .rptr              (rptr),
    .rc_valid          (rc_valid),
    .rc_group          (rc_group),
    .rc_kind           (rc_kind),
    .rc_k              (rc_k),
    .rc_u              (rc_u),
    .rc_dist           (rc_dist),
    .rc_sof            (rc_sof),
    .rc_fstart         (rc_fstart),
    .rc_uflag          (rc_uflag),
    .rc_underflow      (rc_underflow),
    .rc_word_offset    (rc_word_offset),
    .rc_ubit_offset    (rc_ubit_offset),
    .st_idle           (st_idle),
    .st_framing        (st_framing),
    .ev_underflow      (ev_underflow),
    .ev_align          (ev_align)
  );

  // gearbox and crossbar
  logic [255:0] gb_data;
  logic         xb_valid;
  logic         xb_group;
  logic [255:0] xb_word;
  logic [15:0]  xb_kind;
  logic         xb_dist;
  logic         xb_sof;
  logic         xb_fstart;
  logic         xb_uflag;
  logic [63:0]  xb_ubit;

  dmfb_gearbox u_gearbox (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .buffer   (buffer),
    .rptr     (rptr),
    .gb_data  (gb_data)
  );

  dmfb_xbar #(
    .MATCHERS (MATCHERS)
  ) u_xbar (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .gb_data        (gb_data),
    .rc_valid       (rc_valid),
    .rc_group       (rc_group),
    .rc_kind        (rc_kind),
    .rc_k           (rc_k),
    .rc_u           (rc_u),
    .rc_dist        (rc_dist),
    .rc_sof         (rc_sof),
    .rc_fstart      (rc_fstart),
    .rc_uflag       (rc_uflag),
    .rc_underflow   (rc_underflow),
    .rc_word_offset (rc_word_offset),
    .rc_ubit_offset (rc_ubit_offset),
    .xb_valid       (xb_valid),
    .xb_group       (xb_group),
    .xb_word        (xb_word),
    .xb_kind        (xb_kind),
    .xb_dist        (xb_dist),
    .xb_sof         (xb_sof),
    .xb_fstart      (xb_fstart),
    .xb_uflag       (xb_uflag),
    .xb_ubit        (xb_ubit)
  );

  // matchers
  logic [MATCHERS*16-1:0] beat_labels;
  logic [31:0]            matcher_rdata [MATCHERS];

  for (genvar m = 0; m < MATCHERS; m++) begin : gen_matcher
    dmfb_matcher #(
      .MATCHERS (MATCHERS),
      .INDEX    (m)
    ) u_matcher (
      .clk          (clk),
      .core_rst     (core_rst),
      .scan_en      (scan_en),
      .xb_valid     (xb_valid),
      .xb_group     (xb_group),
      .xb_word_slot (xb_word[32*(m%HALF) +: 32]),
      .xb_kind_slot (xb_kind[2*(m%HALF) +: 2]),
      .xb_dist      (xb_dist),
      .cfg_l1_a     (cfg_l1_a),
      .cfg_l1_b     (cfg_l1_b),
      .tbl_req      (tbl_req),
      .tbl_we       (tbl_we),
      .tbl_matcher  (tbl_matcher),
      .tbl_addr     (tbl_addr),
      .tbl_wdata    (tbl_wdata),
      .beat_labels  (beat_labels[16*m +: 16]),
      .tbl_rdata_m  (matcher_rdata[m])
    );
  end

  // table read data
  // Only the matcher addressed by the read drives its output, so an OR is
  // enough.
  always_comb begin
    tbl_rdata = '0;
    for (int m = 0; m < MATCHERS; m++) begin
      tbl_rdata = tbl_rdata | matcher_rdata[m];
    end
  end

  // label port and staging
  logic       rec_start;
  logic       rec_group;
  logic [7:0] rec_pilot;
  logic       rec_sof;
  logic       rec_fstart;
  logic       rec_dist;
  logic       rec_uflag;
  logic [255:0] stage_data;

  dmfb_label #(
    .MATCHERS (MATCHERS)
  ) u_label (
    .clk           (clk),
    .core_rst      (core_rst),
    .core_rst_port (core_rst_port),
    .scan_en       (scan_en),
    .beat_labels   (beat_labels),
    .xb_valid      (xb_valid),
    .xb_group      (xb_group),
    .xb_kind       (xb_kind),
    .xb_dist       (xb_dist),
    .xb_sof        (xb_sof),
    .xb_fstart     (xb_fstart),
    .xb_uflag      (xb_uflag),
    .xb_ubit       (xb_ubit),
    .lbl_valid     (lbl_valid),
    .lbl_sof       (lbl_sof),
    .lbl_dist      (lbl_dist),
    .lbl_data      (lbl_data),
    .lbl_ubit      (lbl_ubit),
    .rec_start     (rec_start),
    .rec_group     (rec_group),
    .rec_pilot     (rec_pilot),
    .rec_sof       (rec_sof),
    .rec_fstart    (rec_fstart),
    .rec_dist      (rec_dist),
    .rec_uflag     (rec_uflag)
  );

  dmfb_stage u_stage (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .lbl_valid (lbl_valid),
    .lbl_data  (lbl_data),
    .rd_data   (stage_data)
  );

  // frame builder and DAC
  logic [1023:0] code;

  dmfb_frame #(
    .MATCHERS (MATCHERS)
  ) u_frame (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .sgn_valid         (sgn_valid),
    .sgn_data          (sgn_data),
    .rd_data           (stage_data),
    .lbl_valid         (lbl_valid),
    .rec_start         (rec_start),
    .rec_group         (rec_group),
    .rec_pilot         (rec_pilot),
    .rec_sof           (rec_sof),
    .rec_fstart        (rec_fstart),
    .rec_dist          (rec_dist),
    .rec_uflag         (rec_uflag),
    .cfg_pilot_amp     (cfg_pilot_amp),
    .cfg_header_amp    (cfg_header_amp),
    .cfg_prbs_seed     (cfg_prbs_seed),
    .cfg_idle_code     (cfg_idle_code),
    .cfg_level_pos     (cfg_level_pos),
    .cfg_level_neg     (cfg_level_neg),
    .code              (code),
    .ev_sign           (ev_sign)
  );

  (* keep *)
  dac_frontend u_dac (
    .clk  (clk),
    .code (code)
  );

  // AXI slave and register file
  logic        wr_pend;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        wr_done;
  logic        wr_err;
  logic        rd_pend;
  logic [11:0] rd_addr;
  logic        rd_done;
  logic        rd_err;
  logic [31:0] rd_data;

  dmfb_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .axi_rst_port  (axi_rst_port),
    .core_rst_any  (core_rst_any),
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
    .s_axi_rresp   (s_axi_rresp),
    .wr_pend       (wr_pend),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_done       (wr_done),
    .wr_err        (wr_err),
    .rd_pend       (rd_pend),
    .rd_addr       (rd_addr),
    .rd_done       (rd_done),
    .rd_err        (rd_err),
    .rd_data       (rd_data)
  );

  dmfb_regs #(
    .MATCHERS (MATCHERS)
  ) u_regs (
    .clk               (clk),
    .regs_rst          (regs_rst),
    .scan_en           (scan_en),
    .wr_pend           (wr_pend),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_strb           (wr_strb),
    .wr_done           (wr_done),
    .wr_err            (wr_err),
    .rd_pend           (rd_pend),
    .rd_addr           (rd_addr),
    .rd_done           (rd_done),
    .rd_err            (rd_err),
    .rd_data           (rd_data),
    .st_idle           (st_idle),
    .st_framing        (st_framing),
    .ev_underflow      (ev_underflow),
    .ev_align          (ev_align),
    .ev_sign           (ev_sign),
    .cfg_enable        (cfg_enable),
    .cfg_sub_cycles    (cfg_sub_cycles),
    .cfg_frame_subs    (cfg_frame_subs),
    .cfg_mix_b         (cfg_mix_b),
    .cfg_pilot_spacing (cfg_pilot_spacing),
    .cfg_pilot_amp     (cfg_pilot_amp),
    .cfg_header_amp    (cfg_header_amp),
    .cfg_k_a           (cfg_k_a),
    .cfg_u_a           (cfg_u_a),
    .cfg_l1_a          (cfg_l1_a),
    .cfg_k_b           (cfg_k_b),
    .cfg_u_b           (cfg_u_b),
    .cfg_l1_b          (cfg_l1_b),
    .cfg_prbs_seed     (cfg_prbs_seed),
    .cfg_idle_code     (cfg_idle_code),
    .cfg_level_pos     (cfg_level_pos),
    .cfg_level_neg     (cfg_level_neg),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_matcher       (tbl_matcher),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_rdata         (tbl_rdata)
  );

endmodule
