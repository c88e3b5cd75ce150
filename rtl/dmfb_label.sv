// The label unit launches one beat per cycle on the label port. Lane 8m+i of
// the beat comes from matcher m, which gives the right half of its block and
// zero when it has none, so the data is a plain register of the matcher
// outputs. The crossbar control is delayed by five edges to meet its labels,
// and the beat record for the frame builder is registered with the beat.
module dmfb_label #(
  parameter int MATCHERS = 16
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    core_rst_port,
  input  logic                    scan_en,

  input  logic [MATCHERS*16-1:0]  beat_labels,
  input  logic                    xb_valid,
  input  logic                    xb_group,
  input  logic [15:0]             xb_kind,
  input  logic                    xb_dist,
  input  logic                    xb_sof,
  input  logic                    xb_fstart,
  input  logic                    xb_uflag,
  input  logic [63:0]             xb_ubit,

  output logic                    lbl_valid,
  output logic                    lbl_sof,
  output logic                    lbl_dist,
  output logic [255:0]            lbl_data,
  output logic [63:0]             lbl_ubit,

  output logic                    rec_start,
  output logic                    rec_group,
  output logic [7:0]              rec_pilot,
  output logic                    rec_sof,
  output logic                    rec_fstart,
  output logic                    rec_dist,
  output logic                    rec_uflag
);

  localparam int HALF = MATCHERS / 2;
  localparam int STAGES = 4;

  typedef struct packed {
    logic        group;
    logic [7:0]  pilot;
    logic        sof;
    logic        fstart;
    logic        use_b;
    logic        uflag;
    logic [63:0] ubit;
  } control_t;

  control_t          incoming;
  logic [STAGES-1:0] stage_valid;
  control_t          stage [STAGES];
  control_t          last;
  logic [7:0]        pilot_in;
  logic              delay_clk;
  logic              record_clk;

  // Pilot slots
  always_comb begin
    pilot_in = 8'd0;
    for (int slot = 0; slot < HALF; slot++) begin
      pilot_in[slot] = xb_kind[2 * slot +: 2] == 2'd2;
    end
  end

  assign incoming = '{
    group:  xb_group,
    pilot:  pilot_in,
    sof:    xb_sof,
    fstart: xb_fstart,
    use_b:  xb_dist,
    uflag:  xb_uflag,
    ubit:   xb_ubit
  };

  // Control delay
  // One gate serves the whole delay, which shifts while any stage is valid.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], xb_valid};
    end
  end

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (xb_valid | (|stage_valid[STAGES-2:0])),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    stage[0] <= incoming;
    for (int n = 1; n < STAGES; n++) begin
      stage[n] <= stage[n-1];
    end
  end

  assign last = stage[STAGES-1];

  // Label port
  always_ff @(posedge clk) begin
    if (core_rst_port | core_rst) begin
      lbl_valid <= 1'b0;
      lbl_sof <= 1'b0;
      lbl_dist <= 1'b0;
      lbl_data <= 256'd0;
      lbl_ubit <= 64'd0;
    end else begin
      lbl_valid <= stage_valid[STAGES-1] | rec_start;
      lbl_sof <= stage_valid[STAGES-1] & last.sof;
      lbl_dist <= stage_valid[STAGES-1] & last.use_b;
      lbl_data <= 256'(beat_labels);
      lbl_ubit <= stage_valid[STAGES-1] ? last.ubit : 64'd0;
    end
  end

  // Beat record
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rec_start <= 1'b0;
    end else begin
      rec_start <= stage_valid[STAGES-1];
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_group <= last.group;
    rec_pilot <= last.pilot;
    rec_sof <= last.sof;
    rec_fstart <= last.fstart;
    rec_dist <= last.use_b;
    rec_uflag <= last.uflag;
  end

endmodule
