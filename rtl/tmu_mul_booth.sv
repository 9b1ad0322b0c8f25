// Radix-4 Booth partial products of one multiplication, placed in a sum
module tmu_mul_booth #(
  parameter int MULTIPLICAND_WIDTH  = 8,
  parameter bit MULTIPLICAND_SIGNED = 1'b1,
  parameter int MULTIPLIER_WIDTH    = 8,
  parameter bit MULTIPLIER_SIGNED   = 1'b0,
  parameter int WIDTH               = 16,
  parameter int SHIFT               = 0,
  localparam int MULTIPLIER_EXTENDED = MULTIPLIER_WIDTH + (MULTIPLIER_SIGNED ? 0 : 1),
  localparam int DIGITS              = (MULTIPLIER_EXTENDED + 1) / 2
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [DIGITS:0][WIDTH-1:0]    rows
);

  // Each row is the signed multiple in ROW_WIDTH bits. Its sign bit is
  // inverted and the weight it stands for is taken back out in the last row,
  // which also carries the +1 of every negated multiple. The sum of the rows
  // is the product times 2^SHIFT, modulo 2^WIDTH.
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + (MULTIPLICAND_SIGNED ? 1 : 2);
  localparam int SPAN      = WIDTH + ROW_WIDTH + 2 * DIGITS + SHIFT;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [SPAN-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (SPAN'(1) << (ROW_WIDTH - 1 + 2 * j + SHIFT));
    end
    return total[WIDTH-1:0];
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  logic signed [ROW_WIDTH-1:0]      single;
  logic [2*DIGITS:0]                bits;
  logic [DIGITS-1:0]                negative;
  logic [SPAN-1:0]                  negative_sum;

  always_comb begin
    if (MULTIPLICAND_SIGNED) begin
      single = ROW_WIDTH'($signed(multiplicand));
    end else begin
      single = ROW_WIDTH'({1'b0, multiplicand});
    end
    if (MULTIPLIER_SIGNED) begin
      bits = {(2 * DIGITS)'($signed(multiplier)), 1'b0};
    end else begin
      bits = {(2 * DIGITS)'({1'b0, multiplier}), 1'b0};
    end
  end

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic                        one;
    logic                        two;
    logic [ROW_WIDTH-1:0]        magnitude;
    logic [ROW_WIDTH-1:0]        multiple;
    logic [SPAN-1:0]             placed;

    always_comb begin
      one         = bits[2*j+1] ^ bits[2*j];
      two         = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      negative[j] = bits[2*j+2];
      if (one) begin
        magnitude = single;
      end else if (two) begin
        magnitude = single << 1;
      end else begin
        magnitude = '0;
      end
      multiple = magnitude ^ {ROW_WIDTH{negative[j]}};
      placed   = SPAN'({~multiple[ROW_WIDTH-1], multiple[ROW_WIDTH-2:0]}) << (2 * j + SHIFT);
      rows[j]  = placed[WIDTH-1:0];
    end
  end

  always_comb begin
    negative_sum = '0;
    for (int j = 0; j < DIGITS; j++) begin
      negative_sum[2*j+SHIFT] = negative[j];
    end
    rows[DIGITS] = CONSTANT + negative_sum[WIDTH-1:0];
  end

endmodule
