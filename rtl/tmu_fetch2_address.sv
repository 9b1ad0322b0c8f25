// Second-cache bank addresses of a footprint: the texel of parity (px, py) sits in bank
// 2*py + px at word {class, set, way, y[1], x[1]} of its block.
module tmu_fetch2_address (
  input  logic [3:0]      x0,
  input  logic [3:0]      x1,
  input  logic [3:0]      y0,
  input  logic [3:0]      y1,
  input  logic [3:0][1:0] way,
  output logic [3:0][7:0] address,
  output logic [3:0]      used
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic PARITY_X = b[0];
    localparam logic PARITY_Y = b[1];

    logic [3:1] texel_x;
    logic [3:1] texel_y;
    logic [1:0] block_class;

    assign texel_x = (x0[0] == PARITY_X) ? x0[3:1] : x1[3:1];
    assign texel_y = (y0[0] == PARITY_Y) ? y0[3:1] : y1[3:1];
    assign used[b] = ((x0[0] == PARITY_X) || (x1[0] == PARITY_X)) && ((y0[0] == PARITY_Y) || (y1[0] == PARITY_Y));
    assign block_class = {texel_y[2], texel_x[2]};
    assign address[b] = {block_class, texel_y[3], texel_x[3], way[block_class], texel_y[1], texel_x[1]};
  end

endmodule
