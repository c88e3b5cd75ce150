// The frame builder turns each label beat, its returned signs and its beat
// record into 128 DAC codes. The record of every beat waits 48 edges in a
// delay line, so that it arrives with the signs at the pin register and with
// the labels from the staging SRAM. A symbol register then holds sign,
// amplitude and an idle flag for each lane (data, header or PRBS pilot), and
// the code register maps them through the level table.
module dmfb_frame #(
  parameter int MATCHERS = 16
) (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic          sgn_valid,
  input  logic [127:0]  sgn_data,
  input  logic [255:0]  rd_data,

  input  logic          lbl_valid,
  input  logic          rec_start,
  input  logic          rec_group,
  input  logic [7:0]    rec_pilot,
  input  logic          rec_sof,
  input  logic          rec_fstart,
  input  logic          rec_dist,
  input  logic          rec_uflag,

  input  logic [1:0]    cfg_pilot_amp,
  input  logic [1:0]    cfg_header_amp,
  input  logic [30:0]   cfg_prbs_seed,
  input  logic [7:0]    cfg_idle_code,
  input  logic [31:0]   cfg_level_pos,
  input  logic [31:0]   cfg_level_neg,

  output logic [1023:0] code,
  output logic          ev_sign
);

  localparam int HALF = MATCHERS / 2;
  localparam int DEPTH = 48;
  localparam int LANES = 128;

  typedef struct packed {
    logic       group;
    logic [7:0] pilot;
    logic       sof;
    logic       fstart;
    logic       use_b;
    logic       uflag;
  } record_t;

  record_t            incoming;
  logic [DEPTH-1:0]   line_valid;
  logic [DEPTH-1:0]   line_start;
  record_t            line [DEPTH];
  logic               line_clk;

  logic               beat_valid;
  logic               cur_start;
  record_t            cur;
  logic               prev_start;
  logic               prev_group;
  logic [7:0]         prev_pilot;
  logic               prev_sof;
  logic               prev_clk;

  logic               sign_valid;
  logic               sign_clk;
  logic [127:0]       sign_word;

  logic               sof_now;
  logic               index_clk;
  logic [11:0]        index;
  logic [11:0]        index_now;
  logic [7:0]         header_first;
  logic [7:0]         header_second;

  logic [30:0]        prbs_start;
  logic [158:0]       prbs_bits;
  logic               prbs_clk;
  logic [30:0]        prbs_state;

  logic [LANES-1:0]   symbol_idle;
  logic [LANES-1:0]   symbol_sign;
  logic [2*LANES-1:0] symbol_amp;
  logic [63:0]        levels;

  // Record delay line
  assign incoming = '{
    group:  rec_group,
    pilot:  rec_pilot,
    sof:    rec_sof,
    fstart: rec_fstart,
    use_b:  rec_dist,
    uflag:  rec_uflag
  };

  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_valid <= '0;
      line_start <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-2:0], lbl_valid};
      line_start <= {line_start[DEPTH-2:0], rec_start};
    end
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (lbl_valid | (|line_valid[DEPTH-2:0])),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= incoming;
    for (int n = 1; n < DEPTH; n++) begin
      line[n] <= line[n-1];
    end
  end

  assign beat_valid = line_valid[DEPTH-1];
  assign cur_start = line_start[DEPTH-1];
  assign cur = line[DEPTH-1];

  // Previous beat
  always_ff @(posedge clk) begin
    if (core_rst) begin
      prev_start <= 1'b0;
    end else begin
      prev_start <= cur_start;
    end
  end

  clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (cur_start),
    .test_enable (scan_en),
    .gclk        (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_group <= cur.group;
    prev_pilot <= cur.pilot;
    prev_sof <= cur.sof;
  end

  // Sign register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sign_valid <= 1'b0;
    end else begin
      sign_valid <= sgn_valid;
    end
  end

  clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (sgn_valid),
    .test_enable (scan_en),
    .gclk        (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    sign_word <= sgn_data;
  end

  // Sign check
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_sign <= 1'b0;
    end else begin
      ev_sign <= sign_valid ^ beat_valid;
    end
  end

  // Subframe index
  assign sof_now = cur_start & cur.sof;
  assign index_now = cur.fstart ? 12'd0 : index + 12'd1;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (sof_now),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index <= index_now;
  end

  // Header bits
  assign header_first = {index_now[5:0], cur.uflag, cur.use_b};
  assign header_second = {2'b01, index[11:6]};

  // Pilot signs
  // The 128 steps of PRBS31 per beat are unrolled into one XOR network.
  assign prbs_start = sof_now ? cfg_prbs_seed : prbs_state;

  function automatic logic [158:0] prbs_expand(input logic [30:0] start);
    logic [158:0] chain;
    chain[30:0] = start;
    for (int n = 31; n < 159; n++) begin
      chain[n] = chain[n - 31] ^ chain[n - 28];
    end
    return chain;
  endfunction

  assign prbs_bits = prbs_expand(prbs_start);

  clock_gate u_prbs_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (prbs_clk)
  );

  always_ff @(posedge prbs_clk) begin
    prbs_state <= prbs_bits[158:128];
  end

  // Symbols
  for (genvar m = 0; m < 16; m++) begin : gen_matcher_lanes
    if (m < MATCHERS) begin : gen_present
      localparam logic GROUP = 1'(m / HALF);
      localparam int SLOT = m % HALF;
      logic here_cur;
      logic present;
      logic pilot;

      assign here_cur = cur_start & (cur.group == GROUP);
      assign present = here_cur | (prev_start & (prev_group == GROUP));
      assign pilot = here_cur ? cur.pilot[SLOT] : prev_pilot[SLOT];

      if (m == 0) begin : gen_header
        logic       header;
        logic [7:0] header_bits;

        assign header = here_cur ? cur.sof : prev_sof;
        assign header_bits = here_cur ? header_first : header_second;

        for (genvar i = 0; i < 8; i++) begin : gen_lane
          always_ff @(posedge clk) begin
            if (core_rst) begin
              symbol_idle[i] <= 1'b1;
            end else if (!present) begin
              symbol_idle[i] <= 1'b1;
            end else begin
              symbol_idle[i] <= ~header & ~pilot & ~sign_valid;
            end
          end

          always_ff @(posedge clk) begin
            if (header) begin
              symbol_sign[i] <= header_bits[i];
              symbol_amp[2*i +: 2] <= cfg_header_amp;
            end else if (pilot) begin
              symbol_sign[i] <= prbs_bits[i];
              symbol_amp[2*i +: 2] <= cfg_pilot_amp;
            end else begin
              symbol_sign[i] <= sign_word[i];
              symbol_amp[2*i +: 2] <= rd_data[2*i +: 2];
            end
          end
        end
      end else begin : gen_data
        for (genvar i = 0; i < 8; i++) begin : gen_lane
          localparam int LANE = 8 * m + i;

          always_ff @(posedge clk) begin
            if (core_rst) begin
              symbol_idle[LANE] <= 1'b1;
            end else if (!present) begin
              symbol_idle[LANE] <= 1'b1;
            end else begin
              symbol_idle[LANE] <= ~pilot & ~sign_valid;
            end
          end

          always_ff @(posedge clk) begin
            if (pilot) begin
              symbol_sign[LANE] <= prbs_bits[LANE];
              symbol_amp[2*LANE +: 2] <= cfg_pilot_amp;
            end else begin
              symbol_sign[LANE] <= sign_word[LANE];
              symbol_amp[2*LANE +: 2] <= rd_data[2*LANE +: 2];
            end
          end
        end
      end
    end else begin : gen_absent
      // Absent matchers, pilots only
      for (genvar i = 0; i < 8; i++) begin : gen_lane
        localparam int LANE = 8 * m + i;

        always_ff @(posedge clk) begin
          if (core_rst) begin
            symbol_idle[LANE] <= 1'b1;
          end else begin
            symbol_idle[LANE] <= ~beat_valid;
          end
        end

        always_ff @(posedge clk) begin
          symbol_sign[LANE] <= prbs_bits[LANE];
          symbol_amp[2*LANE +: 2] <= cfg_pilot_amp;
        end
      end
    end
  end

  // Code register
  assign levels = {cfg_level_neg, cfg_level_pos};

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_code
    always_ff @(posedge clk) begin
      if (core_rst) begin
        code[8*lane +: 8] <= 8'h80;
      end else if (symbol_idle[lane]) begin
        code[8*lane +: 8] <= cfg_idle_code;
      end else begin
        code[8*lane +: 8] <= levels[{symbol_sign[lane], symbol_amp[2*lane +: 2], 3'b000} +: 8];
      end
    end
  end

endmodule
