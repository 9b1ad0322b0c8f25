// Shared widths and the texture line address
package tmu_pkg;

  localparam int LINE_WIDTH = 40;
  localparam int BASE_WIDTH = 32;
  localparam int LOG2_WIDTH = 4;

  // Line address of block (bx, by) is base + by * (W / 4) + bx, modulo 2^40.
  // Block coordinates are at most 9 bits (2048 texels / 4).
  function automatic logic [LINE_WIDTH-1:0] line_address(
    input logic [BASE_WIDTH-1:0] base,
    input logic [LOG2_WIDTH-1:0] log2w,
    input logic [8:0]            bx,
    input logic [8:0]            by
  );
    logic [LINE_WIDTH-1:0] row;
    row = {31'd0, by} << (log2w - 4'd2);
    return {8'd0, base} + row + {31'd0, bx};
  endfunction

endpackage
