// Rate controller. We keep the frame position of the next rate cycle in
// registers and derive that cycle's block kinds and bit count from it, so the
// count of a cycle is registered before the cycle starts. The cycle takes its
// count only when the input buffer holds that many bits, the read pointer
// moves on by what was taken, and the cycle's control then goes to the
// crossbar one register later, in step with the gearbox output.
module dmfb_rate #(
  parameter int MATCHERS = 16
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         frm_strobe,

  input  logic         cfg_enable,
  input  logic [11:0]  cfg_sub_cycles,
  input  logic [11:0]  cfg_frame_subs,
  input  logic [11:0]  cfg_mix_b,
  input  logic [9:0]   cfg_pilot_spacing,
  input  logic [5:0]   cfg_k_a,
  input  logic [6:0]   cfg_u_a,
  input  logic [5:0]   cfg_k_b,
  input  logic [6:0]   cfg_u_b,

  input  logic [10:0]  occupancy,
  output logic [8:0]   taken,
  output logic [9:0]   rptr,

  output logic         rc_valid,
  output logic         rc_group,
  output logic [15:0]  rc_kind,
  output logic [5:0]   rc_k,
  output logic [6:0]   rc_u,
  output logic         rc_dist,
  output logic         rc_sof,
  output logic         rc_fstart,
  output logic         rc_uflag,
  output logic         rc_underflow,
  output logic [63:0]  rc_word_offset,
  output logic [8:0]   rc_ubit_offset,

  output logic         st_idle,
  output logic         st_framing,
  output logic         ev_underflow,
  output logic         ev_align
);

  localparam int HALF = MATCHERS / 2;

  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_PILOT = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  // Strobe and run state
  logic  strobe_q;
  logic  enable_q;
  logic  active;
  logic  start;
  logic  advance;
  logic  active_next;
  logic  subframe_end;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      strobe_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      strobe_q <= frm_strobe;
      enable_q <= cfg_enable;
    end
  end

  // The enable must be set both before and after the strobe edge, so a strobe
  // that meets the enable write at one edge does not start framing.
  assign start = strobe_q & enable_q & cfg_enable & ~active;
  assign advance = start | active;

  assign active_next = advance & ~(subframe_end & ~cfg_enable);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  // Frame position of the next cycle
  logic [10:0]  pos_t;
  logic         pos_sof;
  logic         pos_fstart;
  logic [11:0]  pos_index;
  logic         pos_dist;
  logic [11:0]  pos_acc;
  logic [9:0]   pos_gap;
  logic [11:0]  t_next;
  logic [9:0]   gap_next;
  logic         frame_end;
  logic         next_dist;
  logic [11:0]  next_acc;

  assign t_next = {1'b0, pos_t} + 12'd1;
  assign subframe_end = t_next == cfg_sub_cycles;

  // pos_gap is the slot offset of the next pilot from the cycle's first block.
  assign gap_next = pos_gap >= 10'(HALF) ? pos_gap - 10'(HALF) : pos_gap + cfg_pilot_spacing - 10'(HALF);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pos_t <= 11'd0;
      pos_sof <= 1'b1;
      pos_fstart <= 1'b1;
      pos_index <= 12'd0;
      pos_dist <= 1'b0;
      pos_acc <= 12'd0;
      pos_gap <= 10'd0;
    end else if (!active_next) begin
      pos_t <= 11'd0;
      pos_sof <= 1'b1;
      pos_fstart <= 1'b1;
      pos_index <= 12'd0;
      pos_dist <= next_dist;
      pos_acc <= next_acc;
      pos_gap <= 10'd0;
    end else if (subframe_end) begin
      pos_t <= 11'd0;
      pos_sof <= 1'b1;
      pos_fstart <= frame_end;
      pos_index <= frame_end ? 12'd0 : pos_index + 12'd1;
      pos_dist <= next_dist;
      pos_acc <= next_acc;
      pos_gap <= 10'd0;
    end else begin
      pos_t <= t_next[10:0];
      pos_sof <= 1'b0;
      pos_fstart <= 1'b0;
      pos_gap <= gap_next;
    end
  end

  // Mix of the next subframe
  // Subframes are at least 32 cycles long, so the next subframe's distribution
  // is worked out in registers well before it is needed. Outside framing
  // frame_end is held, so these registers give the first subframe of a frame
  // to the resting position.
  logic [11:0]  mix_base;
  logic [11:0]  mix_sum;
  logic [12:0]  mix_over;

  assign mix_base = frame_end ? 12'd0 : pos_acc;
  assign mix_sum = mix_base + cfg_mix_b;
  assign mix_over = {1'b0, mix_base} + {1'b0, cfg_mix_b} - {1'b0, cfg_frame_subs};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_end <= 1'b1;
      next_dist <= 1'b0;
      next_acc <= 12'd0;
    end else begin
      frame_end <= ~active_next | (pos_index + 12'd1 == cfg_frame_subs);
      next_dist <= ~mix_over[12];
      next_acc <= mix_over[12] ? mix_sum : mix_over[11:0];
    end
  end

  // Counts by distribution
  // They depend on the configuration alone, so we register them.
  logic [8:0]  count_full_a;
  logic [8:0]  count_short_a;
  logic [8:0]  count_full_b;
  logic [8:0]  count_short_b;
  logic        pilots_on;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_full_a <= 9'd0;
      count_short_a <= 9'd0;
      count_full_b <= 9'd0;
      count_short_b <= 9'd0;
      pilots_on <= 1'b0;
    end else begin
      count_full_a <= 9'(HALF) * {3'b0, cfg_k_a} + {2'b0, cfg_u_a};
      count_short_a <= 9'(HALF - 1) * {3'b0, cfg_k_a} + {2'b0, cfg_u_a};
      count_full_b <= 9'(HALF) * {3'b0, cfg_k_b} + {2'b0, cfg_u_b};
      count_short_b <= 9'(HALF - 1) * {3'b0, cfg_k_b} + {2'b0, cfg_u_b};
      pilots_on <= |cfg_pilot_spacing;
    end
  end

  // Block kinds and count of the next cycle
  // With a pilot spacing of 8 or more, a cycle holds at most one block that
  // is not data, and the header cycle holds no pilot.
  logic         spare_next;
  logic [15:0]  kind_next;
  logic [5:0]   k_next;
  logic [6:0]   u_next;
  logic [8:0]   count_next;

  assign spare_next = pos_sof | (pilots_on & (pos_gap < 10'(HALF)));

  always_comb begin
    kind_next = 16'd0;
    for (int slot = 0; slot < HALF; slot++) begin
      if (slot == 0 && pos_sof) begin
        kind_next[2*slot +: 2] = KIND_HEADER;
      end else if (pilots_on && pos_gap == 10'(slot)) begin
        kind_next[2*slot +: 2] = KIND_PILOT;
      end else begin
        kind_next[2*slot +: 2] = KIND_DATA;
      end
    end
  end

  assign k_next = pos_dist ? cfg_k_b : cfg_k_a;
  assign u_next = pos_dist ? cfg_u_b : cfg_u_a;

  always_comb begin
    case ({pos_dist, spare_next})
      2'b00: count_next = count_full_a;
      2'b01: count_next = count_short_a;
      2'b10: count_next = count_full_b;
      default: count_next = count_short_b;
    endcase
  end

  // Control of the cycle being taken
  logic         control_clk;
  logic         take_valid;
  logic         take_group;
  logic         take_sof;
  logic         take_fstart;
  logic         take_dist;
  logic [15:0]  take_kind;
  logic [5:0]   take_k;
  logic [6:0]   take_u;
  logic [8:0]   take_count;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | take_valid | rc_valid | core_rst),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst || !advance) begin
      take_valid <= 1'b0;
      take_group <= 1'b0;
      take_sof <= 1'b0;
      take_fstart <= 1'b0;
      take_dist <= 1'b0;
      take_kind <= 16'd0;
      take_k <= 6'd0;
      take_u <= 7'd0;
      take_count <= 9'd0;
    end else begin
      take_valid <= 1'b1;
      take_group <= pos_t[0];
      take_sof <= pos_sof;
      take_fstart <= pos_fstart;
      take_dist <= pos_dist;
      take_kind <= kind_next;
      take_k <= k_next;
      take_u <= u_next;
      take_count <= count_next;
    end
  end

  // Take and read pointer
  // take_count is zero outside framing, so the compare alone decides.
  logic  enough;

  assign enough = occupancy >= {2'b0, take_count};
  assign taken = enough ? take_count : 9'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rptr <= 10'd0;
    end else begin
      rptr <= rptr + {1'b0, taken};
    end
  end

  // Word and unshaped bit offsets
  logic [8:0]   multiple [HALF+1];
  logic [63:0]  word_offset;
  logic [8:0]   ubit_offset;
  logic         spare_before;

  always_comb begin
    for (int blocks = 0; blocks <= HALF; blocks++) begin
      multiple[blocks] = 9'(blocks) * {3'b0, take_k};
    end
  end

  always_comb begin
    word_offset = 64'd0;
    spare_before = take_kind[1];
    for (int slot = 1; slot < HALF; slot++) begin
      word_offset[8*slot +: 8] = spare_before ? multiple[slot-1][7:0] : multiple[slot][7:0];
      spare_before = spare_before | take_kind[2*slot+1];
    end
    ubit_offset = spare_before ? multiple[HALF-1] : multiple[HALF];
  end

  // Control to the crossbar
  logic  sub_underflow;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      rc_valid <= 1'b0;
      rc_group <= 1'b0;
      rc_kind <= 16'd0;
      rc_k <= 6'd0;
      rc_u <= 7'd0;
      rc_dist <= 1'b0;
      rc_sof <= 1'b0;
      rc_fstart <= 1'b0;
      rc_underflow <= 1'b0;
      rc_word_offset <= 64'd0;
      rc_ubit_offset <= 9'd0;
    end else begin
      rc_valid <= take_valid;
      rc_group <= take_group;
      rc_kind <= take_kind;
      rc_k <= take_k;
      rc_u <= take_u;
      rc_dist <= take_dist;
      rc_sof <= take_sof;
      rc_fstart <= take_fstart;
      rc_underflow <= ~enough;
      rc_word_offset <= word_offset;
      rc_ubit_offset <= ubit_offset;
    end
  end

  // Underflow flag for the header
  // rc_uflag is held for a whole subframe. It is set when a cycle of the
  // previous subframe of this framing run took nothing.
  always_ff @(posedge control_clk) begin
    if (core_rst || !take_valid) begin
      rc_uflag <= 1'b0;
      sub_underflow <= 1'b0;
    end else if (take_sof) begin
      rc_uflag <= sub_underflow;
      sub_underflow <= ~enough;
    end else begin
      sub_underflow <= sub_underflow | ~enough;
    end
  end

  assign ev_underflow = rc_underflow;

  // Strobe check
  // A strobe must meet the first cycle of a frame. Outside framing the
  // position rests there, so no strobe is flagged.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_align <= 1'b0;
    end else begin
      ev_align <= strobe_q & ~pos_fstart;
    end
  end

  // Drain and idle
  // The codes of the last cycle reach the code register 57 edges after its
  // count is registered, so idle waits 64.
  logic [6:0]  drain;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain <= 7'd0;
    end else if (advance) begin
      drain <= 7'd64;
    end else if (drain != 7'd0) begin
      drain <= drain - 7'd1;
    end
  end

  assign st_framing = take_valid;
  assign st_idle = ~cfg_enable & (drain == 7'd0);

endmodule
