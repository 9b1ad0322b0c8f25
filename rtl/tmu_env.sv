// Environment filter and luminance apply. The bilinear filter blends the four
// RGBA8 texels, RGB is multiplied by the luminance, rounded half up and
// saturated, and alpha is rounded to eight bits. The luminance is folded into
// the blend along t: with the filter's base and slope per channel, the
// product is base * lum * 256 + slope * (frac_t * lum), one carry-save tree
// per channel, and the output stage resolves, rounds and saturates it. An
// uncovered pixel returns zero.
module tmu_env #(
  parameter int TEXELS_PER_CLOCK = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // tx2 stream
  input  logic        tx2_valid,
  output logic        tx2_ready,
  input  logic [4:0]  tx2_quad,
  input  logic [1:0]  tx2_pixel,
  input  logic        tx2_covered,
  input  logic [7:0]  tx2_frac_s,
  input  logic [7:0]  tx2_frac_t,
  input  logic [31:0] tx2_texel00,
  input  logic [31:0] tx2_texel10,
  input  logic [31:0] tx2_texel01,
  input  logic [31:0] tx2_texel11,
  input  logic [12:0] tx2_lum,

  // res stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [4:0]  res_quad,
  output logic [1:0]  res_pixel,
  output logic [31:0] res_data
);

  localparam int TOKEN_WIDTH = 8;
  localparam int SIDE_WIDTH  = TOKEN_WIDTH + 13;
  localparam int BEAT_WIDTH  = SIDE_WIDTH + 16 + 4 * 32;

  // root clock gate
  logic gate_enable;
  logic gated_clk;
  logic head_valid;
  logic filter_busy;
  logic apply_valid;

  always_ff @(posedge clk) begin
    gate_enable <= rst | head_valid | filter_busy | apply_valid | res_valid;
  end

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // input skid
  logic                   head_take;
  logic                   head_take_ready;
  logic [BEAT_WIDTH-1:0]  head_data;
  logic [TOKEN_WIDTH-1:0] head_token;
  logic [7:0]             head_frac_s;
  logic [7:0]             head_frac_t;
  logic [31:0]            head_texel00;
  logic [31:0]            head_texel10;
  logic [31:0]            head_texel01;
  logic [31:0]            head_texel11;
  logic [12:0]            head_lum;

  tmu_input_skid #(.WIDTH(BEAT_WIDTH)) u_skid (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .in_valid   (tx2_valid),
    .in_ready   (tx2_ready),
    .in_data    ({tx2_quad, tx2_pixel, tx2_covered, tx2_frac_s, tx2_frac_t,
                  tx2_texel00, tx2_texel10, tx2_texel01, tx2_texel11, tx2_lum}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  assign {head_token, head_frac_s, head_frac_t,
          head_texel00, head_texel10, head_texel01, head_texel11, head_lum} = head_data;
  assign head_take = head_valid & head_take_ready;

  // bilinear filter rows, cycles 16-17
  logic                   filter_valid;
  logic                   filter_ready;
  logic [3:0][15:0]       filter_base;
  logic [3:0][16:0]       filter_slope;
  logic [7:0]             filter_frac_t;
  logic [20:0]            filter_scaled;
  logic [SIDE_WIDTH-1:0]  filter_side;
  logic [TOKEN_WIDTH-1:0] filter_token;
  logic [12:0]            filter_lum;

  tmu_bilinear #(
    .TEXELS_PER_CLOCK (TEXELS_PER_CLOCK),
    .CHANNELS         (4),
    .WIDTH            (8),
    .SCALE_WIDTH      (13),
    .SIDE_WIDTH       (SIDE_WIDTH)
  ) u_filter (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .in_valid   (head_valid),
    .in_ready   (head_take_ready),
    .in_texel00 (head_texel00),
    .in_texel10 (head_texel10),
    .in_texel01 (head_texel01),
    .in_texel11 (head_texel11),
    .in_increment ('0),
    .in_frac_s  (head_frac_s),
    .in_frac_t  (head_frac_t),
    .in_scale   (head_lum),
    .in_side    ({head_token, head_lum}),
    .out_valid  (filter_valid),
    .out_ready  (filter_ready),
    .out_base   (filter_base),
    .out_slope  (filter_slope),
    .out_frac_t (filter_frac_t),
    .out_scaled (filter_scaled),
    .out_side   (filter_side),
    .busy       (filter_busy)
  );

  assign {filter_token, filter_lum} = filter_side;

  // color products with the luminance, cycle 18
  localparam int COLOR_WIDTH = 38;
  localparam int ALPHA_WIDTH = 24;

  logic [2:0][COLOR_WIDTH-1:0] color_sum;
  logic [2:0][COLOR_WIDTH-1:0] color_carry;
  logic [ALPHA_WIDTH-1:0]      alpha_sum;
  logic [ALPHA_WIDTH-1:0]      alpha_carry;

  for (genvar c = 0; c < 3; c++) begin : g_color
    logic [7:0][COLOR_WIDTH-1:0]  base_products;
    logic [11:0][COLOR_WIDTH-1:0] slope_products;

    tmu_mul_booth #(
      .MULTIPLICAND_WIDTH (16), .MULTIPLICAND_SIGNED (1'b0),
      .MULTIPLIER_WIDTH   (13), .MULTIPLIER_SIGNED   (1'b0),
      .WIDTH              (COLOR_WIDTH),
      .SHIFT              (8)
    ) u_base (
      .multiplicand (filter_base[c]),
      .multiplier   (filter_lum),
      .rows         (base_products)
    );

    tmu_mul_booth #(
      .MULTIPLICAND_WIDTH (17), .MULTIPLICAND_SIGNED (1'b1),
      .MULTIPLIER_WIDTH   (21), .MULTIPLIER_SIGNED   (1'b0),
      .WIDTH              (COLOR_WIDTH)
    ) u_slope (
      .multiplicand (filter_slope[c]),
      .multiplier   (filter_scaled),
      .rows         (slope_products)
    );

    // the half for rounding up
    tmu_mul_csa #(.ROWS(21), .WIDTH(COLOR_WIDTH)) u_tree (
      .rows  ({base_products, slope_products, COLOR_WIDTH'(1 << 27)}),
      .sum   (color_sum[c]),
      .carry (color_carry[c])
    );
  end

  logic [5:0][ALPHA_WIDTH-1:0] alpha_products;

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH (17), .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH   (8),  .MULTIPLIER_SIGNED   (1'b0),
    .WIDTH              (ALPHA_WIDTH)
  ) u_alpha (
    .multiplicand (filter_slope[3]),
    .multiplier   (filter_frac_t),
    .rows         (alpha_products)
  );

  tmu_mul_csa #(.ROWS(8), .WIDTH(ALPHA_WIDTH)) u_alpha_tree (
    .rows  ({alpha_products, {filter_base[3], 8'd0}, ALPHA_WIDTH'(1 << 15)}),
    .sum   (alpha_sum),
    .carry (alpha_carry)
  );

  logic                        output_free;
  logic [TOKEN_WIDTH-1:0]      apply_token;
  logic [2:0][COLOR_WIDTH-1:0] apply_sum;
  logic [2:0][COLOR_WIDTH-1:0] apply_carry;
  logic [ALPHA_WIDTH-1:0]      apply_alpha_sum;
  logic [ALPHA_WIDTH-1:0]      apply_alpha_carry;

  assign output_free  = ~res_valid | res_ready;
  assign filter_ready = ~apply_valid | output_free;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
    end else if (filter_ready) begin
      apply_valid <= filter_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (filter_valid & filter_ready) begin
      apply_token       <= filter_token;
      apply_sum         <= color_sum;
      apply_carry       <= color_carry;
      apply_alpha_sum   <= alpha_sum;
      apply_alpha_carry <= alpha_carry;
    end
  end

  // resolve, round and saturate, cycle 19
  // The upper ten bits are added both with and without the carry out of the
  // lower 28, and saturated each way, so that carry only picks the result.
  function automatic logic [7:0] saturated_channel(
    input logic [COLOR_WIDTH-1:0] sum,
    input logic [COLOR_WIDTH-1:0] carry
  );
    logic [28:0] low;
    logic [9:0]  high;
    logic [9:0]  high_next;
    logic [7:0]  level;
    logic [7:0]  level_next;
    low        = {1'b0, sum[27:0]} + {1'b0, carry[27:0]};
    high       = sum[37:28] + carry[37:28];
    high_next  = sum[37:28] + carry[37:28] + 10'd1;
    level      = (|high[9:8]) ? 8'd255 : high[7:0];
    level_next = (|high_next[9:8]) ? 8'd255 : high_next[7:0];
    return low[28] ? level_next : level;
  endfunction

  logic                   apply_covered;
  logic [ALPHA_WIDTH-1:0] alpha_total;
  logic [31:0]            color;

  assign apply_covered = apply_token[0];
  assign alpha_total   = apply_alpha_sum + apply_alpha_carry;

  always_comb begin
    color = 32'd0;
    if (apply_covered) begin
      for (int c = 0; c < 3; c++) begin
        color[8*c +: 8] = saturated_channel(apply_sum[c], apply_carry[c]);
      end
      color[31:24] = alpha_total[23:16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= apply_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (apply_valid & output_free) begin
      {res_quad, res_pixel} <= apply_token[7:1];
      res_data <= color;
    end
  end

endmodule
