// Bump-map address generation. In one cycle each coordinate is scaled by the
// texture size, half a texel is taken off, and the texel pair is wrapped or
// clamped. The output register feeds the first cache's tag compare.
module tmu_addr1 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // bump texture format
  input  logic [3:0]  bump_log2w,
  input  logic [3:0]  bump_log2h,
  input  logic        bump_clamp_s,
  input  logic        bump_clamp_t,

  // px stream
  input  logic        px_valid,
  output logic        px_ready,
  input  logic [4:0]  px_quad,
  input  logic [1:0]  px_pixel,
  input  logic        px_covered,
  input  logic [23:0] px_bump_s,
  input  logic [23:0] px_bump_t,
  input  logic [23:0] px_env_s,
  input  logic [23:0] px_env_t,

  // fp1 stream
  output logic        fp1_valid,
  input  logic        fp1_ready,
  output logic [4:0]  fp1_quad,
  output logic [1:0]  fp1_pixel,
  output logic        fp1_covered,
  output logic [10:0] fp1_x0,
  output logic [10:0] fp1_x1,
  output logic [10:0] fp1_y0,
  output logic [10:0] fp1_y1,
  output logic [7:0]  fp1_frac_s,
  output logic [7:0]  fp1_frac_t,
  output logic [23:0] fp1_env_s,
  output logic [23:0] fp1_env_t
);

  localparam int TOKEN_WIDTH = 8;
  localparam int BEAT_WIDTH  = TOKEN_WIDTH + 4 * 24;

  // root clock gate
  logic gate_enable;
  logic gated_clk;
  logic head_valid;

  always_ff @(posedge clk) begin
    gate_enable <= rst | head_valid | fp1_valid;
  end

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // input skid
  logic                   head_take;
  logic [BEAT_WIDTH-1:0]  head_data;
  logic [TOKEN_WIDTH-1:0] head_token;
  logic [23:0]            head_bump_s;
  logic [23:0]            head_bump_t;
  logic [23:0]            head_env_s;
  logic [23:0]            head_env_t;

  tmu_input_skid #(.WIDTH(BEAT_WIDTH)) u_skid (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .in_valid   (px_valid),
    .in_ready   (px_ready),
    .in_data    ({px_quad, px_pixel, px_covered, px_bump_s, px_bump_t, px_env_s, px_env_t}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  assign {head_token, head_bump_s, head_bump_t, head_env_s, head_env_t} = head_data;

  // Local copies of the texture format, to keep the long route from the
  // register file off the shifter select. The format changes only while no
  // quad is in flight, and a new quad needs more than one cycle after that to
  // reach this unit, so the copies are current for every pixel. The shifters
  // and the wrap logic each have their own copy, held apart by keep.
  logic [3:0] shift_log2w;
  logic [3:0] shift_log2h;
  logic [3:0] log2w;
  logic [3:0] log2h;
  logic       clamp_s;
  logic       clamp_t;

  (* keep *) always_ff @(posedge clk) begin
    shift_log2w <= bump_log2w;
    shift_log2h <= bump_log2h;
  end

  (* keep *) always_ff @(posedge clk) begin
    log2w   <= bump_log2w;
    log2h   <= bump_log2h;
    clamp_s <= bump_clamp_s;
    clamp_t <= bump_clamp_t;
  end

  // texel index, weight and repeat or clamp, cycle 1
  localparam int INDEX_WIDTH = 16;

  logic [INDEX_WIDTH-1:0] index_s;
  logic [INDEX_WIDTH-1:0] index_t;
  logic [7:0]             fraction_s;
  logic [7:0]             fraction_t;

  tmu_texcoord #(.COORD_WIDTH(24)) u_coord_s (
    .coord     (head_bump_s),
    .log2_size (shift_log2w),
    .index     (index_s),
    .weight    (fraction_s)
  );

  tmu_texcoord #(.COORD_WIDTH(24)) u_coord_t (
    .coord     (head_bump_t),
    .log2_size (shift_log2h),
    .index     (index_t),
    .weight    (fraction_t)
  );

  logic [10:0] x0;
  logic [10:0] x1;
  logic [10:0] y0;
  logic [10:0] y1;
  logic [7:0]  frac_s;
  logic [7:0]  frac_t;

  tmu_texwrap #(.INDEX_WIDTH(INDEX_WIDTH)) u_wrap_s (
    .index     (index_s),
    .fraction  (fraction_s),
    .log2_size (log2w),
    .clamp     (clamp_s),
    .texel0    (x0),
    .texel1    (x1),
    .weight    (frac_s)
  );

  tmu_texwrap #(.INDEX_WIDTH(INDEX_WIDTH)) u_wrap_t (
    .index     (index_t),
    .fraction  (fraction_t),
    .log2_size (log2h),
    .clamp     (clamp_t),
    .texel0    (y0),
    .texel1    (y1),
    .weight    (frac_t)
  );

  // The output register is on the ungated clock because the root gate opens
  // only in the cycle after a beat arrives. The root gate serves the skid
  // entry.
  logic output_free;

  assign output_free = ~fp1_valid | fp1_ready;
  assign head_take   = head_valid & output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      fp1_valid <= 1'b0;
    end else if (output_free) begin
      fp1_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      {fp1_quad, fp1_pixel, fp1_covered} <= head_token;
      fp1_x0     <= x0;
      fp1_x1     <= x1;
      fp1_y0     <= y0;
      fp1_y1     <= y1;
      fp1_frac_s <= frac_s;
      fp1_frac_t <= frac_t;
      fp1_env_s  <= head_env_s;
      fp1_env_t  <= head_env_t;
    end
  end

endmodule
