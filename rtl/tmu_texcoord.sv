// Texel index and 8-bit weight along one texture axis, before wrap or clamp
module tmu_texcoord #(
  parameter int COORD_WIDTH = 24
) (
  input  logic [COORD_WIDTH-1:0]  coord,
  input  logic [3:0]              log2_size,
  output logic [COORD_WIDTH-9:0]  index,
  output logic [7:0]              weight
);

  // Sizes are 2^2 to 2^11: 11 more bits for the scale and one for the half
  // texel taken off the most negative coordinate.
  localparam int SCALED_WIDTH = COORD_WIDTH + 12;

  logic signed [SCALED_WIDTH-1:0] scaled;
  logic [COORD_WIDTH-9:0]         upper;
  logic                           borrow;

  // Half a texel (2^19) comes off as a borrow into the integer part, added
  // as all ones when bit 19 is clear.
  always_comb begin
    scaled = SCALED_WIDTH'($signed(coord));
    scaled = scaled <<< log2_size;
    upper  = scaled[SCALED_WIDTH-1:20];
    borrow = ~scaled[19];
    index  = upper + {(COORD_WIDTH - 8){borrow}};
    weight = {borrow, scaled[18:12]};
  end

endmodule
