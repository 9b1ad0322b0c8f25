// Texel pair along one axis from the texel index: repeat or clamp
module tmu_texwrap #(
  parameter int INDEX_WIDTH = 16
) (
  input  logic [INDEX_WIDTH-1:0] index,
  input  logic [7:0]             fraction,
  input  logic [3:0]             log2_size,
  input  logic                   clamp,
  output logic [10:0]            texel0,
  output logic [10:0]            texel1,
  output logic [7:0]             weight
);

  logic signed [INDEX_WIDTH-1:0] position;
  logic signed [INDEX_WIDTH-1:0] last;
  logic [10:0]                   next;
  logic                          below;
  logic                          above;

  always_comb begin
    position = index;
    last     = (INDEX_WIDTH'(1) << log2_size) - INDEX_WIDTH'(1);
    next     = index[10:0] + 11'd1;
    below    = position < 0;
    above    = position >= last;
  end

  always_comb begin
    if (!clamp) begin
      texel0 = index[10:0] & last[10:0];
      texel1 = next & last[10:0];
      weight = fraction;
    end else if (below) begin
      texel0 = 11'd0;
      texel1 = 11'd0;
      weight = 8'd0;
    end else if (above) begin
      texel0 = last[10:0];
      texel1 = last[10:0];
      weight = 8'd0;
    end else begin
      texel0 = index[10:0];
      texel1 = next;
      weight = fraction;
    end
  end

endmodule
