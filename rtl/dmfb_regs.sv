// Register file on clk, serving the AXI slave's write and read requests one at
// a time. A request is executed at the first edge that sees its pend level, and
// the answer is held on wr_done or rd_done until pend falls. When a write and a
// read arrive together the write goes first, so the read returns the new value.
// Table entries are reached through TBL_ADDR and TBL_DATA, and a table read
// waits two cycles for the addressed matcher's SRAM.
module dmfb_regs #(
  parameter int MATCHERS = 16
) (
  input  logic        clk,
  input  logic        regs_rst,
  input  logic        scan_en,

  // requests from the AXI slave
  input  logic        wr_pend,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] wr_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  output logic        wr_done,
  output logic        wr_err,
  input  logic        rd_pend,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] rd_addr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        rd_done,
  output logic        rd_err,
  output logic [31:0] rd_data,

  // status and events
  input  logic        st_idle,
  input  logic        st_framing,
  input  logic        ev_underflow,
  input  logic        ev_align,
  input  logic        ev_sign,

  // configuration
  output logic        cfg_enable,
  output logic [11:0] cfg_sub_cycles,
  output logic [11:0] cfg_frame_subs,
  output logic [11:0] cfg_mix_b,
  output logic [9:0]  cfg_pilot_spacing,
  output logic [1:0]  cfg_pilot_amp,
  output logic [1:0]  cfg_header_amp,
  output logic [5:0]  cfg_k_a,
  output logic [6:0]  cfg_u_a,
  output logic [2:0]  cfg_l1_a,
  output logic [5:0]  cfg_k_b,
  output logic [6:0]  cfg_u_b,
  output logic [2:0]  cfg_l1_b,
  output logic [30:0] cfg_prbs_seed,
  output logic [7:0]  cfg_idle_code,
  output logic [31:0] cfg_level_pos,
  output logic [31:0] cfg_level_neg,

  // table port
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [3:0]  tbl_matcher,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata
);

  localparam int HALF = MATCHERS / 2;

  // word addresses
  localparam logic [9:0] ADDR_CTRL      = 10'h000;
  localparam logic [9:0] ADDR_STATUS    = 10'h001;
  localparam logic [9:0] ADDR_SUBFRAME  = 10'h002;
  localparam logic [9:0] ADDR_FRAME     = 10'h003;
  localparam logic [9:0] ADDR_PILOT     = 10'h004;
  localparam logic [9:0] ADDR_DIST_A    = 10'h005;
  localparam logic [9:0] ADDR_DIST_B    = 10'h006;
  localparam logic [9:0] ADDR_SEED      = 10'h007;
  localparam logic [9:0] ADDR_IDLE_CODE = 10'h008;
  localparam logic [9:0] ADDR_LEVEL_POS = 10'h009;
  localparam logic [9:0] ADDR_LEVEL_NEG = 10'h00A;
  localparam logic [9:0] ADDR_UNDERFLOW = 10'h00C;
  localparam logic [9:0] ADDR_ALIGN     = 10'h00D;
  localparam logic [9:0] ADDR_SIGN      = 10'h00E;
  localparam logic [9:0] ADDR_TBL_ADDR  = 10'h010;
  localparam logic [9:0] ADDR_TBL_DATA  = 10'h011;
  localparam logic [9:0] ADDR_PARAMS    = 10'h013;

  // status inputs
  logic idle_seen;
  logic framing_seen;
  logic underflow_event;
  logic align_event;
  logic sign_event;

  always_ff @(posedge clk) begin
    if (regs_rst) begin
      idle_seen <= 1'b1;
      framing_seen <= 1'b0;
      underflow_event <= 1'b0;
      align_event <= 1'b0;
      sign_event <= 1'b0;
    end else begin
      idle_seen <= st_idle;
      framing_seen <= st_framing;
      underflow_event <= ev_underflow;
      align_event <= ev_align;
      sign_event <= ev_sign;
    end
  end

  // The registered idle flag lags an enable write by a cycle, so we mask it
  // with the enable register itself.
  logic idle;
  assign idle = idle_seen & ~cfg_enable;

  // request sequencing
  logic write_go;
  logic read_go;
  logic table_busy;

  assign write_go = wr_pend & ~wr_done;
  assign read_go = rd_pend & ~rd_done & ~table_busy & ~write_go;

  // write decode
  logic [9:0] write_word;
  logic write_ctrl;
  logic write_status;
  logic write_subframe;
  logic write_frame;
  logic write_pilot;
  logic write_dist_a;
  logic write_dist_b;
  logic write_seed;
  logic write_idle_code;
  logic write_level_pos;
  logic write_level_neg;
  logic write_underflow;
  logic write_align;
  logic write_sign;
  logic write_tbl_addr;
  logic write_tbl_data;
  logic write_params;
  logic write_idle_only;
  logic write_mapped;
  logic enable_request;
  logic [4:0] matcher_field;
  logic matcher_absent;
  logic write_refused;
  logic write_ok;

  assign write_word = wr_addr[11:2];
  assign write_ctrl = write_word == ADDR_CTRL;
  assign write_status = write_word == ADDR_STATUS;
  assign write_subframe = write_word == ADDR_SUBFRAME;
  assign write_frame = write_word == ADDR_FRAME;
  assign write_pilot = write_word == ADDR_PILOT;
  assign write_dist_a = write_word == ADDR_DIST_A;
  assign write_dist_b = write_word == ADDR_DIST_B;
  assign write_seed = write_word == ADDR_SEED;
  assign write_idle_code = write_word == ADDR_IDLE_CODE;
  assign write_level_pos = write_word == ADDR_LEVEL_POS;
  assign write_level_neg = write_word == ADDR_LEVEL_NEG;
  assign write_underflow = write_word == ADDR_UNDERFLOW;
  assign write_align = write_word == ADDR_ALIGN;
  assign write_sign = write_word == ADDR_SIGN;
  assign write_tbl_addr = write_word == ADDR_TBL_ADDR;
  assign write_tbl_data = write_word == ADDR_TBL_DATA;
  assign write_params = write_word == ADDR_PARAMS;

  assign write_idle_only = write_subframe | write_frame | write_pilot | write_dist_a | write_dist_b
                         | write_seed;
  assign write_mapped = write_ctrl | write_status | write_idle_only | write_idle_code
                      | write_level_pos | write_level_neg | write_underflow | write_align
                      | write_sign | write_tbl_addr | write_tbl_data | write_params;
  assign enable_request = write_ctrl & wr_strb[0] & wr_data[0];

  // write checks
  logic [3:0] table_matcher;
  logic [7:0] table_entry;

  assign matcher_field = {1'b0, table_matcher};
  assign matcher_absent = matcher_field >= 5'(MATCHERS);
  assign write_refused = ~write_mapped
                       | ((write_idle_only | enable_request) & ~idle)
                       | (write_tbl_data & (~idle | ~&wr_strb | matcher_absent));
  assign write_ok = write_go & ~write_refused;

  // register words
  logic [31:0] ctrl_word;
  logic [31:0] status_word;
  logic [31:0] subframe_word;
  logic [31:0] frame_word;
  logic [31:0] pilot_word;
  logic [31:0] dist_a_word;
  logic [31:0] dist_b_word;
  logic [31:0] seed_word;
  logic [31:0] idle_code_word;
  logic [31:0] tbl_addr_word;
  logic [31:0] params_word;
  logic cfg_err;
  logic align_err;
  logic sign_err;
  logic underflow_err;

  assign ctrl_word = {31'b0, cfg_enable};
  assign status_word = {26'b0, underflow_err, sign_err, align_err, cfg_err, framing_seen, idle};
  assign subframe_word = {20'b0, cfg_sub_cycles};
  assign frame_word = {4'b0, cfg_mix_b, 4'b0, cfg_frame_subs};
  assign pilot_word = {10'b0, cfg_header_amp, 2'b0, cfg_pilot_amp, 6'b0, cfg_pilot_spacing};
  assign dist_a_word = {5'b0, cfg_l1_a, 1'b0, cfg_u_a, 10'b0, cfg_k_a};
  assign dist_b_word = {5'b0, cfg_l1_b, 1'b0, cfg_u_b, 10'b0, cfg_k_b};
  assign seed_word = {1'b0, cfg_prbs_seed};
  assign idle_code_word = {24'b0, cfg_idle_code};
  assign tbl_addr_word = {20'b0, table_matcher, table_entry};
  assign params_word = {27'b0, 5'(MATCHERS)};

  // byte strobes
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};

  // configuration registers
  // These change only on a write, so they sit behind a clock gate that opens
  // for each write and for the reset.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (regs_rst | write_go),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (regs_rst) begin
      cfg_sub_cycles <= 12'd64;
      cfg_frame_subs <= 12'd8;
      cfg_mix_b <= 12'd4;
      cfg_pilot_spacing <= 10'd16;
      cfg_pilot_amp <= 2'd3;
      cfg_header_amp <= 2'd3;
      cfg_k_a <= 6'd28;
      cfg_u_a <= 7'd32;
      cfg_l1_a <= 3'd2;
      cfg_k_b <= 6'd24;
      cfg_u_b <= 7'd64;
      cfg_l1_b <= 3'd2;
      cfg_prbs_seed <= 31'h7FFF_FFFF;
      cfg_idle_code <= 8'h80;
      cfg_level_pos <= 32'hF0D0_B090;
      cfg_level_neg <= 32'h1030_5070;
    end else if (write_ok) begin
      if (write_subframe)
        cfg_sub_cycles <= (cfg_sub_cycles & ~strobe_mask[11:0]) | (wr_data[11:0] & strobe_mask[11:0]);
      if (write_frame) begin
        cfg_frame_subs <= (cfg_frame_subs & ~strobe_mask[11:0]) | (wr_data[11:0] & strobe_mask[11:0]);
        cfg_mix_b <= (cfg_mix_b & ~strobe_mask[27:16]) | (wr_data[27:16] & strobe_mask[27:16]);
      end
      if (write_pilot) begin
        cfg_pilot_spacing <= (cfg_pilot_spacing & ~strobe_mask[9:0]) | (wr_data[9:0] & strobe_mask[9:0]);
        cfg_pilot_amp <= (cfg_pilot_amp & ~strobe_mask[17:16]) | (wr_data[17:16] & strobe_mask[17:16]);
        cfg_header_amp <= (cfg_header_amp & ~strobe_mask[21:20]) | (wr_data[21:20] & strobe_mask[21:20]);
      end
      if (write_dist_a) begin
        cfg_k_a <= (cfg_k_a & ~strobe_mask[5:0]) | (wr_data[5:0] & strobe_mask[5:0]);
        cfg_u_a <= (cfg_u_a & ~strobe_mask[22:16]) | (wr_data[22:16] & strobe_mask[22:16]);
        cfg_l1_a <= (cfg_l1_a & ~strobe_mask[26:24]) | (wr_data[26:24] & strobe_mask[26:24]);
      end
      if (write_dist_b) begin
        cfg_k_b <= (cfg_k_b & ~strobe_mask[5:0]) | (wr_data[5:0] & strobe_mask[5:0]);
        cfg_u_b <= (cfg_u_b & ~strobe_mask[22:16]) | (wr_data[22:16] & strobe_mask[22:16]);
        cfg_l1_b <= (cfg_l1_b & ~strobe_mask[26:24]) | (wr_data[26:24] & strobe_mask[26:24]);
      end
      if (write_seed)
        cfg_prbs_seed <= (cfg_prbs_seed & ~strobe_mask[30:0]) | (wr_data[30:0] & strobe_mask[30:0]);
      if (write_idle_code)
        cfg_idle_code <= (cfg_idle_code & ~strobe_mask[7:0]) | (wr_data[7:0] & strobe_mask[7:0]);
      if (write_level_pos)
        cfg_level_pos <= (cfg_level_pos & ~strobe_mask) | (wr_data & strobe_mask);
      if (write_level_neg)
        cfg_level_neg <= (cfg_level_neg & ~strobe_mask) | (wr_data & strobe_mask);
    end
  end

  // configuration check
  // The result is registered, which is safe because two writes always lie
  // several cycles apart.
  logic [9:0] bits_a;
  logic [9:0] bits_b;
  logic frame_ok;
  logic dist_a_ok;
  logic dist_b_ok;
  logic config_ok;

  assign bits_a = 10'(HALF) * {4'b0, cfg_k_a} + {3'b0, cfg_u_a};
  assign bits_b = 10'(HALF) * {4'b0, cfg_k_b} + {3'b0, cfg_u_b};
  assign frame_ok = ~cfg_sub_cycles[0] & (cfg_sub_cycles >= 12'd32) & (cfg_sub_cycles <= 12'd2048)
                  & (cfg_frame_subs != 12'd0) & (cfg_mix_b <= cfg_frame_subs)
                  & ((cfg_pilot_spacing == 10'd0) | (cfg_pilot_spacing >= 10'd8))
                  & (cfg_prbs_seed != 31'd0);
  assign dist_a_ok = (cfg_k_a >= 6'd8) & (cfg_k_a <= 6'd32) & (cfg_u_a <= 7'd64) & (cfg_l1_a != 3'd0)
                   & (bits_a <= 10'd256);
  assign dist_b_ok = (cfg_k_b >= 6'd8) & (cfg_k_b <= 6'd32) & (cfg_u_b <= 7'd64) & (cfg_l1_b != 3'd0)
                   & (bits_b <= 10'd256);

  always_ff @(posedge clk) begin
    if (regs_rst)
      config_ok <= 1'b1;
    else
      config_ok <= frame_ok & dist_a_ok & dist_b_ok;
  end

  // control and sticky status
  logic enable_write;
  logic status_clear;

  assign enable_write = write_ok & write_ctrl & wr_strb[0];
  assign status_clear = write_ok & write_status & wr_strb[0];

  always_ff @(posedge clk) begin
    if (regs_rst) begin
      cfg_enable <= 1'b0;
      cfg_err <= 1'b0;
      align_err <= 1'b0;
      sign_err <= 1'b0;
      underflow_err <= 1'b0;
    end else begin
      if (enable_write) begin
        cfg_enable <= wr_data[0] & config_ok;
        if (wr_data[0])
          cfg_err <= ~config_ok;
      end
      align_err <= align_event | (align_err & ~(status_clear & wr_data[3]));
      sign_err <= sign_event | (sign_err & ~(status_clear & wr_data[4]));
      underflow_err <= underflow_event | (underflow_err & ~(status_clear & wr_data[5]));
    end
  end

  // event counters
  logic [15:0] underflow_count;
  logic [15:0] align_count;
  logic [15:0] sign_count;

  always_ff @(posedge clk) begin
    if (regs_rst | (write_go & write_underflow))
      underflow_count <= '0;
    else if (underflow_event & ~&underflow_count)
      underflow_count <= underflow_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (regs_rst | (write_go & write_align))
      align_count <= '0;
    else if (align_event & ~&align_count)
      align_count <= align_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (regs_rst | (write_go & write_sign))
      sign_count <= '0;
    else if (sign_event & ~&sign_count)
      sign_count <= sign_count + 16'd1;
  end

  // read decode
  logic [31:0] read_value;
  logic read_unmapped;
  logic read_table;
  logic read_refused;
  logic table_read_go;

  always_comb begin
    read_value = '0;
    read_unmapped = 1'b0;
    read_table = 1'b0;
    case (rd_addr[11:2])
      ADDR_CTRL:      read_value = ctrl_word;
      ADDR_STATUS:    read_value = status_word;
      ADDR_SUBFRAME:  read_value = subframe_word;
      ADDR_FRAME:     read_value = frame_word;
      ADDR_PILOT:     read_value = pilot_word;
      ADDR_DIST_A:    read_value = dist_a_word;
      ADDR_DIST_B:    read_value = dist_b_word;
      ADDR_SEED:      read_value = seed_word;
      ADDR_IDLE_CODE: read_value = idle_code_word;
      ADDR_LEVEL_POS: read_value = cfg_level_pos;
      ADDR_LEVEL_NEG: read_value = cfg_level_neg;
      ADDR_UNDERFLOW: read_value = {16'b0, underflow_count};
      ADDR_ALIGN:     read_value = {16'b0, align_count};
      ADDR_SIGN:      read_value = {16'b0, sign_count};
      ADDR_TBL_ADDR:  read_value = tbl_addr_word;
      ADDR_TBL_DATA:  read_table = 1'b1;
      ADDR_PARAMS:    read_value = params_word;
      default:        read_unmapped = 1'b1;
    endcase
  end

  assign read_refused = read_unmapped | (read_table & (~idle | matcher_absent));
  assign table_read_go = read_go & read_table & ~read_refused;

  // table access
  logic table_write_go;
  logic table_wait;
  logic table_capture;

  assign table_write_go = write_ok & write_tbl_data;
  assign table_busy = table_wait | table_capture;

  always_ff @(posedge clk) begin
    if (regs_rst) begin
      table_matcher <= '0;
      table_entry <= '0;
    end else if (write_ok & write_tbl_addr) begin
      table_matcher <= (table_matcher & ~strobe_mask[11:8]) | (wr_data[11:8] & strobe_mask[11:8]);
      table_entry <= (table_entry & ~strobe_mask[7:0]) | (wr_data[7:0] & strobe_mask[7:0]);
    end else if (table_write_go | table_read_go) begin
      table_entry <= table_entry + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (regs_rst) begin
      tbl_req <= 1'b0;
      tbl_we <= 1'b0;
      tbl_matcher <= '0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
      table_wait <= 1'b0;
      table_capture <= 1'b0;
    end else begin
      tbl_req <= table_write_go | table_read_go;
      if (table_write_go | table_read_go) begin
        tbl_we <= table_write_go;
        tbl_matcher <= table_matcher;
        tbl_addr <= table_entry;
        tbl_wdata <= wr_data;
      end
      table_wait <= table_read_go;
      table_capture <= table_wait;
    end
  end

  // answers
  always_ff @(posedge clk) begin
    if (regs_rst) begin
      wr_done <= 1'b0;
      wr_err <= 1'b0;
      rd_done <= 1'b0;
      rd_err <= 1'b0;
      rd_data <= '0;
    end else begin
      wr_done <= wr_pend;
      if (write_go)
        wr_err <= write_refused;
      rd_done <= rd_pend & (rd_done | table_capture | (read_go & ~table_read_go));
      if (table_capture) begin
        rd_data <= tbl_rdata;
        rd_err <= 1'b0;
      end else if (read_go & ~table_read_go) begin
        rd_data <= read_value;
        rd_err <= read_refused;
      end
    end
  end

endmodule
