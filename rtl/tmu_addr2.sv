// Environment-map address generation. The first cycle scales each S5.20
// coordinate by the texture size and takes off half a texel, the second wraps
// or clamps the texel pair, and the output register feeds the second cache.
module tmu_addr2 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // environment texture format
  input  logic [3:0]  env_log2w,
  input  logic [3:0]  env_log2h,
  input  logic        env_clamp_s,
  input  logic        env_clamp_t,

  // ec stream
  input  logic        ec_valid,
  output logic        ec_ready,
  input  logic [4:0]  ec_quad,
  input  logic [1:0]  ec_pixel,
  input  logic        ec_covered,
  input  logic [25:0] ec_env_s,
  input  logic [25:0] ec_env_t,
  input  logic [12:0] ec_lum,

  // fp2 stream
  output logic        fp2_valid,
  input  logic        fp2_ready,
  output logic [4:0]  fp2_quad,
  output logic [1:0]  fp2_pixel,
  output logic        fp2_covered,
  output logic [10:0] fp2_x0,
  output logic [10:0] fp2_x1,
  output logic [10:0] fp2_y0,
  output logic [10:0] fp2_y1,
  output logic [7:0]  fp2_frac_s,
  output logic [7:0]  fp2_frac_t,
  output logic [12:0] fp2_lum
);

  localparam int TOKEN_WIDTH = 8;
  localparam int BEAT_WIDTH  = TOKEN_WIDTH + 2 * 26 + 13;

  // root clock gate
  logic gate_enable;
  logic gated_clk;
  logic head_valid;
  logic stage_valid;

  always_ff @(posedge clk) begin
    gate_enable <= rst | head_valid | stage_valid | fp2_valid;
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
  logic [25:0]            head_env_s;
  logic [25:0]            head_env_t;
  logic [12:0]            head_lum;

  tmu_input_skid #(.WIDTH(BEAT_WIDTH)) u_skid (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .in_valid   (ec_valid),
    .in_ready   (ec_ready),
    .in_data    ({ec_quad, ec_pixel, ec_covered, ec_env_s, ec_env_t, ec_lum}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  assign {head_token, head_env_s, head_env_t, head_lum} = head_data;

  // texel index and weight, cycle 10
  localparam int INDEX_WIDTH = 18;

  logic [INDEX_WIDTH-1:0] index_s;
  logic [INDEX_WIDTH-1:0] index_t;
  logic [7:0]             fraction_s;
  logic [7:0]             fraction_t;

  tmu_texcoord #(.COORD_WIDTH(26)) u_coord_s (
    .coord     (head_env_s),
    .log2_size (env_log2w),
    .index     (index_s),
    .weight    (fraction_s)
  );

  tmu_texcoord #(.COORD_WIDTH(26)) u_coord_t (
    .coord     (head_env_t),
    .log2_size (env_log2h),
    .index     (index_t),
    .weight    (fraction_t)
  );

  // first register, on the ungated clock
  logic                   output_free;
  logic                   stage_free;
  logic [TOKEN_WIDTH-1:0] stage_token;
  logic [INDEX_WIDTH-1:0] stage_index_s;
  logic [INDEX_WIDTH-1:0] stage_index_t;
  logic [7:0]             stage_fraction_s;
  logic [7:0]             stage_fraction_t;
  logic [12:0]            stage_lum;

  assign output_free = ~fp2_valid | fp2_ready;
  assign stage_free  = ~stage_valid | output_free;
  assign head_take   = head_valid & stage_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      stage_token  <= head_token;
      stage_index_s    <= index_s;
      stage_index_t    <= index_t;
      stage_fraction_s <= fraction_s;
      stage_fraction_t <= fraction_t;
      stage_lum    <= head_lum;
    end
  end

  // repeat or clamp, cycle 11
  logic [10:0] x0;
  logic [10:0] x1;
  logic [10:0] y0;
  logic [10:0] y1;
  logic [7:0]  frac_s;
  logic [7:0]  frac_t;

  tmu_texwrap #(.INDEX_WIDTH(INDEX_WIDTH)) u_wrap_s (
    .index     (stage_index_s),
    .fraction  (stage_fraction_s),
    .log2_size (env_log2w),
    .clamp     (env_clamp_s),
    .texel0    (x0),
    .texel1    (x1),
    .weight    (frac_s)
  );

  tmu_texwrap #(.INDEX_WIDTH(INDEX_WIDTH)) u_wrap_t (
    .index     (stage_index_t),
    .fraction  (stage_fraction_t),
    .log2_size (env_log2h),
    .clamp     (env_clamp_t),
    .texel0    (y0),
    .texel1    (y1),
    .weight    (frac_t)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fp2_valid <= 1'b0;
    end else if (output_free) begin
      fp2_valid <= stage_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid & output_free) begin
      {fp2_quad, fp2_pixel, fp2_covered} <= stage_token;
      fp2_x0     <= x0;
      fp2_x1     <= x1;
      fp2_y0     <= y0;
      fp2_y1     <= y1;
      fp2_frac_s <= frac_s;
      fp2_frac_t <= frac_t;
      fp2_lum    <= stage_lum;
    end
  end

endmodule
