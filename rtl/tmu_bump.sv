// Bump filter and transform. The bilinear filter turns the four bump texels
// into filtered du, dv and L, the 2x2 matrix maps du and dv to offsets that
// are rounded to nearest-even and added to the environment coordinates, and L
// is scaled, offset and clamped into the luminance. Every product is built as
// Booth partial products and a carry-save tree, and the carry-propagate add
// of each tree happens at the start of the following stage, merged with the
// rounding there.
module tmu_bump #(
  parameter int TEXELS_PER_CLOCK = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // matrix and luminance terms, S3.12
  input  logic [15:0] m00,
  input  logic [15:0] m01,
  input  logic [15:0] m10,
  input  logic [15:0] m11,
  input  logic [15:0] lum_scale,
  input  logic [15:0] lum_offset,

  // tx1 stream
  input  logic        tx1_valid,
  output logic        tx1_ready,
  input  logic [4:0]  tx1_quad,
  input  logic [1:0]  tx1_pixel,
  input  logic        tx1_covered,
  input  logic [7:0]  tx1_frac_s,
  input  logic [7:0]  tx1_frac_t,
  input  logic [23:0] tx1_texel00,
  input  logic [23:0] tx1_texel10,
  input  logic [23:0] tx1_texel01,
  input  logic [23:0] tx1_texel11,
  input  logic [23:0] tx1_env_s,
  input  logic [23:0] tx1_env_t,

  // ec stream
  output logic        ec_valid,
  input  logic        ec_ready,
  output logic [4:0]  ec_quad,
  output logic [1:0]  ec_pixel,
  output logic        ec_covered,
  output logic [25:0] ec_env_s,
  output logic [25:0] ec_env_t,
  output logic [12:0] ec_lum
);

  localparam int TOKEN_WIDTH = 8;
  localparam int SIDE_WIDTH  = TOKEN_WIDTH + 48;
  localparam int BEAT_WIDTH  = SIDE_WIDTH + 16 + 4 * 24;

  // root clock gate
  logic gate_enable;
  logic gated_clk;
  logic head_valid;
  logic filter_busy;
  logic column_valid;
  logic transform_valid;

  always_ff @(posedge clk) begin
    gate_enable <= rst | head_valid | filter_busy | column_valid | transform_valid | ec_valid;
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
  logic [7:0]             head_frac_s;
  logic [7:0]             head_frac_t;
  logic [23:0]            head_texel00;
  logic [23:0]            head_texel10;
  logic [23:0]            head_texel01;
  logic [23:0]            head_texel11;
  logic [23:0]            head_env_s;
  logic [23:0]            head_env_t;

  tmu_input_skid #(.WIDTH(BEAT_WIDTH)) u_skid (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .in_valid   (tx1_valid),
    .in_ready   (tx1_ready),
    .in_data    ({tx1_quad, tx1_pixel, tx1_covered, tx1_frac_s, tx1_frac_t,
                  tx1_texel00, tx1_texel10, tx1_texel01, tx1_texel11,
                  tx1_env_s, tx1_env_t}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  assign {head_token, head_frac_s, head_frac_t,
          head_texel00, head_texel10, head_texel01, head_texel11,
          head_env_s, head_env_t} = head_data;

  // Channels enter the filter unsigned: du and dv offset by 128 (their sign
  // bit inverted) and L expanded to 0..256 by an increment of its top bit.
  function automatic logic [2:0][8:0] bump_channels(input logic [23:0] texel);
    return {{1'b0, texel[23:16]}, {1'b0, ~texel[15], texel[14:8]}, {1'b0, ~texel[7], texel[6:0]}};
  endfunction

  function automatic logic [2:0] bump_increment(input logic [23:0] texel);
    return {texel[23], 2'b00};
  endfunction

  // bilinear filter rows, cycles 5-6
  logic                   head_take_ready;
  logic                   filter_valid;
  logic                   filter_ready;
  logic [2:0][16:0]       filter_base;
  logic [2:0][17:0]       filter_slope;
  logic [2:0][7:0]        filter_frac_t;
  logic [8:0]             filter_scaled;
  logic [SIDE_WIDTH-1:0]  filter_side;

  tmu_bilinear #(
    .TEXELS_PER_CLOCK (TEXELS_PER_CLOCK),
    .CHANNELS         (3),
    .WIDTH            (9),
    .SCALE_WIDTH      (1),
    .SIDE_WIDTH       (SIDE_WIDTH),
    .FRAC_T_COPIES    (3)
  ) u_filter (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .in_valid   (head_valid),
    .in_ready   (head_take_ready),
    .in_texel00 (bump_channels(head_texel00)),
    .in_texel10 (bump_channels(head_texel10)),
    .in_texel01 (bump_channels(head_texel01)),
    .in_texel11 (bump_channels(head_texel11)),
    .in_increment ({bump_increment(head_texel11), bump_increment(head_texel01),
                    bump_increment(head_texel10), bump_increment(head_texel00)}),
    .in_frac_s  (head_frac_s),
    .in_frac_t  (head_frac_t),
    .in_scale   (1'b0),
    .in_side    ({head_token, head_env_s, head_env_t}),
    .out_valid  (filter_valid),
    .out_ready  (filter_ready),
    .out_base   (filter_base),
    .out_slope  (filter_slope),
    .out_frac_t (filter_frac_t),
    .out_scaled (filter_scaled),
    .out_side   (filter_side),
    .busy       (filter_busy)
  );

  assign head_take = head_valid & head_take_ready;

  // blend along t, cycle 7
  logic [2:0][24:0] column_sum;
  logic [2:0][24:0] column_carry;

  for (genvar c = 0; c < 3; c++) begin : g_column
    logic [5:0][24:0] products;

    tmu_mul_booth #(
      .MULTIPLICAND_WIDTH  (18),
      .MULTIPLICAND_SIGNED (1'b1),
      .MULTIPLIER_WIDTH    (8),
      .MULTIPLIER_SIGNED   (1'b0),
      .WIDTH               (25)
    ) u_products (
      .multiplicand (filter_slope[c]),
      .multiplier   (filter_frac_t[c]),
      .rows         (products)
    );

    tmu_mul_csa #(.ROWS(7), .WIDTH(25)) u_tree (
      .rows  ({products, {filter_base[c], 8'd0}}),
      .sum   (column_sum[c]),
      .carry (column_carry[c])
    );
  end

  logic                   transform_ready;
  logic                   column_ready;
  logic [TOKEN_WIDTH-1:0] column_token;
  logic [23:0]            column_env_s;
  logic [23:0]            column_env_t;
  logic [2:0][24:0]       filtered;

  assign filter_ready = ~column_valid | column_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else if (filter_ready) begin
      column_valid <= filter_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (filter_valid & filter_ready) begin
      {column_token, column_env_s, column_env_t} <= filter_side;
    end
  end

  // The t products take their own copy of du and dv, which halves the load
  // on each filtered bit. The keep attribute on both holds the copies apart.
  logic [1:0][23:0] filtered_copy;

  (* keep *) always_ff @(posedge gated_clk) begin
    if (filter_valid & filter_ready) begin
      for (int c = 0; c < 3; c++) begin
        filtered[c] <= column_sum[c] + column_carry[c];
      end
    end
  end

  (* keep *) always_ff @(posedge gated_clk) begin
    if (filter_valid & filter_ready) begin
      for (int c = 0; c < 2; c++) begin
        filtered_copy[c] <= 24'(column_sum[c] + column_carry[c]);
      end
    end
  end

  // The weights sum to 2^16, so taking the 128 offset back out of du and dv
  // subtracts 2^23, which is an inversion of bit 23.
  logic [23:0] filtered_du;
  logic [23:0] filtered_dv;
  logic [23:0] filtered_t_du;
  logic [23:0] filtered_t_dv;

  assign filtered_du   = {~filtered[0][23], filtered[0][22:0]};
  assign filtered_dv   = {~filtered[1][23], filtered[1][22:0]};
  assign filtered_t_du = {~filtered_copy[0][23], filtered_copy[0][22:0]};
  assign filtered_t_dv = {~filtered_copy[1][23], filtered_copy[1][22:0]};

  // matrix and luminance products, cycle 8
  localparam int OFFSET_WIDTH = 41;
  localparam int LEVEL_WIDTH  = 42;

  function automatic logic [OFFSET_WIDTH-1:0] shifted_coordinate(input logic [23:0] coordinate);
    return OFFSET_WIDTH'({{(OFFSET_WIDTH - 39){coordinate[23]}}, coordinate, 15'd0});
  endfunction

  logic [8:0][OFFSET_WIDTH-1:0] offset_s_du;
  logic [8:0][OFFSET_WIDTH-1:0] offset_s_dv;
  logic [8:0][OFFSET_WIDTH-1:0] offset_t_du;
  logic [8:0][OFFSET_WIDTH-1:0] offset_t_dv;
  logic [8:0][LEVEL_WIDTH-1:0]  level_products;
  logic [OFFSET_WIDTH-1:0]      offset_s_sum;
  logic [OFFSET_WIDTH-1:0]      offset_s_carry;
  logic [OFFSET_WIDTH-1:0]      offset_t_sum;
  logic [OFFSET_WIDTH-1:0]      offset_t_carry;
  logic [LEVEL_WIDTH-1:0]       level_sum;
  logic [LEVEL_WIDTH-1:0]       level_carry;

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH (24), .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH   (16), .MULTIPLIER_SIGNED   (1'b1),
    .WIDTH              (OFFSET_WIDTH)
  ) u_s_du (
    .multiplicand (filtered_du),
    .multiplier   (m00),
    .rows         (offset_s_du)
  );

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH (24), .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH   (16), .MULTIPLIER_SIGNED   (1'b1),
    .WIDTH              (OFFSET_WIDTH)
  ) u_s_dv (
    .multiplicand (filtered_dv),
    .multiplier   (m01),
    .rows         (offset_s_dv)
  );

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH (24), .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH   (16), .MULTIPLIER_SIGNED   (1'b1),
    .WIDTH              (OFFSET_WIDTH)
  ) u_t_du (
    .multiplicand (filtered_t_du),
    .multiplier   (m10),
    .rows         (offset_t_du)
  );

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH (24), .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH   (16), .MULTIPLIER_SIGNED   (1'b1),
    .WIDTH              (OFFSET_WIDTH)
  ) u_t_dv (
    .multiplicand (filtered_t_dv),
    .multiplier   (m11),
    .rows         (offset_t_dv)
  );

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH (25), .MULTIPLICAND_SIGNED (1'b0),
    .MULTIPLIER_WIDTH   (16), .MULTIPLIER_SIGNED   (1'b1),
    .WIDTH              (LEVEL_WIDTH)
  ) u_level (
    .multiplicand (filtered[2]),
    .multiplier   (lum_scale),
    .rows         (level_products)
  );

  // The environment coordinate joins each tree as one more row, so only its
  // lowest bit has to travel on for the rounding.
  tmu_mul_csa #(.ROWS(19), .WIDTH(OFFSET_WIDTH)) u_s_tree (
    .rows  ({offset_s_du, offset_s_dv, shifted_coordinate(column_env_s)}),
    .sum   (offset_s_sum),
    .carry (offset_s_carry)
  );

  tmu_mul_csa #(.ROWS(19), .WIDTH(OFFSET_WIDTH)) u_t_tree (
    .rows  ({offset_t_du, offset_t_dv, shifted_coordinate(column_env_t)}),
    .sum   (offset_t_sum),
    .carry (offset_t_carry)
  );

  // offset * 2^24 plus the half for rounding up
  tmu_mul_csa #(.ROWS(10), .WIDTH(LEVEL_WIDTH)) u_level_tree (
    .rows  ({level_products, LEVEL_WIDTH'({{10{lum_offset[15]}}, lum_offset, 24'h80_0000})}),
    .sum   (level_sum),
    .carry (level_carry)
  );

  logic                    output_free;
  logic [TOKEN_WIDTH-1:0]  transform_token;
  logic                    transform_env_s_odd;
  logic                    transform_env_t_odd;
  logic [OFFSET_WIDTH-1:0] transform_s_sum;
  logic [OFFSET_WIDTH-1:0] transform_s_carry;
  logic [OFFSET_WIDTH-1:0] transform_t_sum;
  logic [OFFSET_WIDTH-1:0] transform_t_carry;
  logic [LEVEL_WIDTH-1:0]  transform_level_sum;
  logic [LEVEL_WIDTH-1:0]  transform_level_carry;

  assign output_free     = ~ec_valid | ec_ready;
  assign transform_ready = ~transform_valid | output_free;
  assign column_ready    = transform_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      transform_valid <= 1'b0;
    end else if (transform_ready) begin
      transform_valid <= column_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (column_valid & transform_ready) begin
      transform_token       <= column_token;
      transform_env_s_odd   <= column_env_s[0];
      transform_env_t_odd   <= column_env_t[0];
      transform_s_sum       <= offset_s_sum;
      transform_s_carry     <= offset_s_carry;
      transform_t_sum       <= offset_t_sum;
      transform_t_carry     <= offset_t_carry;
      transform_level_sum   <= level_sum;
      transform_level_carry <= level_carry;
    end
  end

  // Shifted coordinate, rounded to nearest-even at 2^-20. The pair holds
  // coordinate * 2^15 + offset, so the low 15 bits are those of the offset
  // alone and the parity of the quotient needs the coordinate's lowest bit.
  // The high part of the pair is added while the low part decides the
  // increment, which then selects among the sum plus 0, 1 or 2.
  function automatic logic [25:0] rounded_coordinate(
    input logic [OFFSET_WIDTH-1:0] sum,
    input logic [OFFSET_WIDTH-1:0] carry,
    input logic                    coordinate_odd
  );
    logic [15:0] low;
    logic        quotient_odd;
    logic        round_up;
    logic [25:0] high;
    logic [1:0]  increment;
    low          = {1'b0, sum[14:0]} + {1'b0, carry[14:0]};
    quotient_odd = sum[15] ^ carry[15] ^ low[15] ^ coordinate_odd;
    round_up     = low[14] & ((|low[13:0]) | quotient_odd);
    high         = sum[40:15] + carry[40:15];
    increment    = 2'(low[15]) + 2'(round_up);
    case (increment)
      2'd0:    return high;
      2'd1:    return high + 26'd1;
      default: return high + 26'd2;
    endcase
  endfunction

  // Luminance in units of 2^-12, clamped to [0, 1]
  function automatic logic [12:0] clamped_level(
    input logic [LEVEL_WIDTH-1:0] sum,
    input logic [LEVEL_WIDTH-1:0] carry
  );
    logic [LEVEL_WIDTH-1:0] total;
    logic signed [17:0]     level;
    total = sum + carry;
    level = total[41:24];
    if (level < 0) begin
      return 13'd0;
    end else if (level > 18'sd4096) begin
      return 13'd4096;
    end else begin
      return level[12:0];
    end
  endfunction

  // round, add and clamp, cycle 9
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ec_valid <= 1'b0;
    end else if (output_free) begin
      ec_valid <= transform_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (transform_valid & output_free) begin
      {ec_quad, ec_pixel, ec_covered} <= transform_token;
      ec_env_s <= rounded_coordinate(transform_s_sum, transform_s_carry, transform_env_s_odd);
      ec_env_t <= rounded_coordinate(transform_t_sum, transform_t_carry, transform_env_t_odd);
      ec_lum   <= clamped_level(transform_level_sum, transform_level_carry);
    end
  end

endmodule
