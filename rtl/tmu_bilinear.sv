// Bilinear filter front end for a 2x2 footprint of unsigned channels. The
// first stage blends each row along s into a carry-save pair, and the second
// resolves the first row (base) and the difference of the two rows (slope),
// so that the sum of the four weighted texels is base * 256 + slope * frac_t.
// That last product is left to the unit, which merges it with its own
// arithmetic. Below four texels a clock one row blender serves both rows on
// consecutive cycles, so a pixel is taken every other cycle and the filter
// has one more stage. A texel channel may come with a one-bit increment
// (in_increment, texels 00, 10, 01, 11 from index 0). The filter also forms
// frac_t * scale for units that fold a per-pixel scale into the blend.
module tmu_bilinear #(
  parameter int TEXELS_PER_CLOCK = 4,
  parameter int CHANNELS         = 4,
  parameter int WIDTH            = 8,
  parameter int SCALE_WIDTH      = 1,
  parameter int SIDE_WIDTH       = 8,
  parameter int FRAC_T_COPIES    = 1
) (
  input  logic                               clk,
  input  logic                               gated_clk,
  input  logic                               rst,

  input  logic                               in_valid,
  output logic                               in_ready,
  input  logic [CHANNELS-1:0][WIDTH-1:0]     in_texel00,
  input  logic [CHANNELS-1:0][WIDTH-1:0]     in_texel10,
  input  logic [CHANNELS-1:0][WIDTH-1:0]     in_texel01,
  input  logic [CHANNELS-1:0][WIDTH-1:0]     in_texel11,
  input  logic [3:0][CHANNELS-1:0]           in_increment,
  input  logic [7:0]                         in_frac_s,
  input  logic [7:0]                         in_frac_t,
  input  logic [SCALE_WIDTH-1:0]             in_scale,
  input  logic [SIDE_WIDTH-1:0]              in_side,

  output logic                               out_valid,
  input  logic                               out_ready,
  output logic [CHANNELS-1:0][WIDTH+7:0]     out_base,
  output logic [CHANNELS-1:0][WIDTH+8:0]     out_slope,
  output logic [FRAC_T_COPIES-1:0][7:0]      out_frac_t,
  output logic [SCALE_WIDTH+7:0]             out_scaled,
  output logic [SIDE_WIDTH-1:0]              out_side,

  output logic                               busy
);

  localparam int PASSES    = (TEXELS_PER_CLOCK >= 4) ? 1 : 2;
  localparam int SUM_WIDTH = WIDTH + 9;

  // per-pixel scale times frac_t, left as a carry-save pair
  localparam int SCALED_WIDTH = SCALE_WIDTH + 8;
  localparam int SCALE_DIGITS = 5;

  logic [SCALE_DIGITS:0][SCALED_WIDTH-1:0] scale_rows;
  logic [SCALED_WIDTH-1:0]                 scale_sum;
  logic [SCALED_WIDTH-1:0]                 scale_carry;

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH  (SCALE_WIDTH),
    .MULTIPLICAND_SIGNED (1'b0),
    .MULTIPLIER_WIDTH    (8),
    .MULTIPLIER_SIGNED   (1'b0),
    .WIDTH               (SCALED_WIDTH)
  ) u_scale_products (
    .multiplicand (in_scale),
    .multiplier   (in_frac_t),
    .rows         (scale_rows)
  );

  tmu_mul_csa #(.ROWS(SCALE_DIGITS + 1), .WIDTH(SCALED_WIDTH)) u_scale_tree (
    .rows  (scale_rows),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  // row pairs, ready for the second stage
  logic                                  row_valid;
  logic                                  row_ready;
  logic [CHANNELS-1:0][SUM_WIDTH-1:0]    row0_sum;
  logic [CHANNELS-1:0][SUM_WIDTH-1:0]    row0_carry;
  logic [CHANNELS-1:0][SUM_WIDTH-1:0]    row1_sum;
  logic [CHANNELS-1:0][SUM_WIDTH-1:0]    row1_carry;
  logic [7:0]                            row_frac_t;
  logic [SCALED_WIDTH-1:0]               row_scaled_sum;
  logic [SCALED_WIDTH-1:0]               row_scaled_carry;
  logic [SIDE_WIDTH-1:0]                 row_side;
  logic                                  row_busy;

  assign row_ready = ~out_valid | out_ready;

  if (PASSES == 1) begin : g_one_pass

    logic [CHANNELS-1:0][SUM_WIDTH-1:0] blend0_sum;
    logic [CHANNELS-1:0][SUM_WIDTH-1:0] blend0_carry;
    logic [CHANNELS-1:0][SUM_WIDTH-1:0] blend1_sum;
    logic [CHANNELS-1:0][SUM_WIDTH-1:0] blend1_carry;
    logic                               take;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      tmu_lerp #(.WIDTH(WIDTH)) u_row0 (
        .a           (in_texel00[c]),
        .b           (in_texel10[c]),
        .a_increment (in_increment[0][c]),
        .b_increment (in_increment[1][c]),
        .weight (in_frac_s),
        .sum    (blend0_sum[c]),
        .carry  (blend0_carry[c])
      );
      tmu_lerp #(.WIDTH(WIDTH)) u_row1 (
        .a           (in_texel01[c]),
        .b           (in_texel11[c]),
        .a_increment (in_increment[2][c]),
        .b_increment (in_increment[3][c]),
        .weight (in_frac_s),
        .sum    (blend1_sum[c]),
        .carry  (blend1_carry[c])
      );
    end

    assign in_ready = ~row_valid | row_ready;
    assign take     = in_valid & in_ready;
    assign row_busy = row_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_valid <= 1'b0;
      end else if (in_ready) begin
        row_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        row0_sum   <= blend0_sum;
        row0_carry <= blend0_carry;
        row1_sum   <= blend1_sum;
        row1_carry <= blend1_carry;
        row_frac_t       <= in_frac_t;
        row_scaled_sum   <= scale_sum;
        row_scaled_carry <= scale_carry;
        row_side         <= in_side;
      end
    end

  end else begin : g_two_pass

    // the first pass holds the pixel while its second row uses the blender
    logic                               hold_valid;
    logic [CHANNELS-1:0][SUM_WIDTH-1:0] hold_row0_sum;
    logic [CHANNELS-1:0][SUM_WIDTH-1:0] hold_row0_carry;
    logic [CHANNELS-1:0][WIDTH-1:0]     hold_texel01;
    logic [CHANNELS-1:0][WIDTH-1:0]     hold_texel11;
    logic [CHANNELS-1:0]                hold_increment01;
    logic [CHANNELS-1:0]                hold_increment11;
    logic [7:0]                         hold_frac_s;
    logic [7:0]                         hold_frac_t;
    logic [SCALED_WIDTH-1:0]            hold_scaled_sum;
    logic [SCALED_WIDTH-1:0]            hold_scaled_carry;
    logic [SIDE_WIDTH-1:0]              hold_side;

    logic [CHANNELS-1:0][WIDTH-1:0]     blend_a;
    logic [CHANNELS-1:0][WIDTH-1:0]     blend_b;
    logic [CHANNELS-1:0]                blend_a_increment;
    logic [CHANNELS-1:0]                blend_b_increment;
    logic [7:0]                         blend_weight;
    logic [CHANNELS-1:0][SUM_WIDTH-1:0] blend_sum;
    logic [CHANNELS-1:0][SUM_WIDTH-1:0] blend_carry;
    logic                               take;
    logic                               move;

    assign blend_a      = hold_valid ? hold_texel01 : in_texel00;
    assign blend_b      = hold_valid ? hold_texel11 : in_texel10;
    assign blend_weight = hold_valid ? hold_frac_s : in_frac_s;
    assign blend_a_increment = hold_valid ? hold_increment01 : in_increment[0];
    assign blend_b_increment = hold_valid ? hold_increment11 : in_increment[1];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      tmu_lerp #(.WIDTH(WIDTH)) u_row (
        .a           (blend_a[c]),
        .b           (blend_b[c]),
        .a_increment (blend_a_increment[c]),
        .b_increment (blend_b_increment[c]),
        .weight (blend_weight),
        .sum    (blend_sum[c]),
        .carry  (blend_carry[c])
      );
    end

    assign in_ready = ~hold_valid;
    assign take     = in_valid & ~hold_valid;
    assign move     = hold_valid & (~row_valid | row_ready);
    assign row_busy = hold_valid | row_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid <= 1'b0;
      end else if (hold_valid) begin
        hold_valid <= ~move;
      end else begin
        hold_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        hold_row0_sum   <= blend_sum;
        hold_row0_carry <= blend_carry;
        hold_texel01    <= in_texel01;
        hold_texel11    <= in_texel11;
        hold_increment01 <= in_increment[2];
        hold_increment11 <= in_increment[3];
        hold_frac_s     <= in_frac_s;
        hold_frac_t     <= in_frac_t;
        hold_scaled_sum   <= scale_sum;
        hold_scaled_carry <= scale_carry;
        hold_side       <= in_side;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        row_valid <= 1'b0;
      end else if (~row_valid | row_ready) begin
        row_valid <= hold_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (move) begin
        row0_sum   <= hold_row0_sum;
        row0_carry <= hold_row0_carry;
        row1_sum   <= blend_sum;
        row1_carry <= blend_carry;
        row_frac_t       <= hold_frac_t;
        row_scaled_sum   <= hold_scaled_sum;
        row_scaled_carry <= hold_scaled_carry;
        row_side         <= hold_side;
      end
    end

  end

  // base and slope
  logic [CHANNELS-1:0][SUM_WIDTH-1:0] base;
  logic [CHANNELS-1:0][SUM_WIDTH-1:0] slope;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      base[c]  = row0_sum[c] + row0_carry[c];
      slope[c] = row1_sum[c] + row1_carry[c] - row0_sum[c] - row0_carry[c];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (row_ready) begin
      out_valid <= row_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_valid & row_ready) begin
      for (int c = 0; c < CHANNELS; c++) begin
        out_base[c]  <= (WIDTH + 8)'(base[c]);
        out_slope[c] <= slope[c];
      end
      out_scaled <= row_scaled_sum + row_scaled_carry;
      out_side   <= row_side;
    end
  end

  // Each copy of frac_t feeds the Booth digits of one unit product, so that
  // no single flop drives them all. The keep attribute holds the copies apart.
  for (genvar k = 0; k < FRAC_T_COPIES; k++) begin : g_frac_t
    (* keep *) always_ff @(posedge gated_clk) begin
      if (row_valid & row_ready) begin
        out_frac_t[k] <= row_frac_t;
      end
    end
  end

  assign busy = row_busy | out_valid;

endmodule
