// Reset synchronizer, active-low asynchronous in, active-high synchronous out
module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Plain D flops: the kit scan flops have no asynchronous pins, so the reset
  // is sampled like any other asynchronous level.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst  <= meta;
  end

endmodule
