// Row blend a * 256 + (b - a) * weight, left as a carry-save pair. Each input
// may carry a one-bit increment, added here to keep it off the input path.
module tmu_lerp #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             a_increment,
  input  logic             b_increment,
  input  logic [7:0]       weight,
  output logic [WIDTH+8:0] sum,
  output logic [WIDTH+8:0] carry
);

  // One bit wider than the blend itself so that the difference of two rows
  // can be formed from the pairs without resolving them first.
  localparam int SUM_WIDTH = WIDTH + 9;

  logic [WIDTH:0]                 difference;
  logic [5:0][SUM_WIDTH-1:0]      products;
  logic [7:0][SUM_WIDTH-1:0]      rows;

  assign difference = {1'b0, b} - {1'b0, a} + (WIDTH + 1)'(b_increment) - (WIDTH + 1)'(a_increment);

  tmu_mul_booth #(
    .MULTIPLICAND_WIDTH  (WIDTH + 1),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH    (8),
    .MULTIPLIER_SIGNED   (1'b0),
    .WIDTH               (SUM_WIDTH)
  ) u_products (
    .multiplicand (difference),
    .multiplier   (weight),
    .rows         (products)
  );

  assign rows = {products, SUM_WIDTH'({a, 8'd0}), SUM_WIDTH'({a_increment, 8'd0})};

  tmu_mul_csa #(.ROWS(8), .WIDTH(SUM_WIDTH)) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
