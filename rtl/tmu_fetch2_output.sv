// Second-cache output: the tx2 register and one spare entry behind it.
// A bank read cannot be held, so the read is only issued with room for its data; the spare
// entry takes the read that was already under way when tx2_ready fell.
module tmu_fetch2_output #(
  parameter int WIDTH = 165
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic [1:0]       count,
  output logic             drain,
  output logic             tx2_valid,
  input  logic             tx2_ready,
  output logic [WIDTH-1:0] tx2_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             spare_load;

  assign drain = tx2_valid && tx2_ready;
  assign count = 2'(tx2_valid) + 2'(spare_valid);

  // Head takes the spare first, so the order is kept
  assign head_load = drain || !tx2_valid;
  assign spare_load = load && (spare_valid || !head_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx2_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        tx2_valid <= spare_valid || load;
      end
      if (head_load || spare_load) begin
        spare_valid <= spare_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (spare_valid || load)) begin
      tx2_data <= spare_valid ? spare_data : load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= load_data;
    end
  end

endmodule
