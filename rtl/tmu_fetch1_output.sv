// First-cache output: tx1 register with one skid entry behind it
module tmu_fetch1_output #(
  parameter int WIDTH = 168
) (
  input  logic             clk,
  input  logic             rst,

  // a read issued this cycle delivers its pixel next cycle
  input  logic             issue,
  output logic             issue_allowed,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             tx1_valid,
  input  logic             tx1_ready,
  output logic [WIDTH-1:0] tx1_data,
  output logic             busy
);

  logic             in_flight;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             drain;
  logic [1:0]       occupancy;

  assign drain = tx1_valid & tx1_ready;

  // The issued pixel lands one cycle later with no chance to wait, so a slot
  // must be free for it at the end of the next cycle.
  assign occupancy = 2'(tx1_valid) + 2'(skid_valid) + 2'(in_flight) - 2'(drain);
  assign issue_allowed = occupancy <= 2'd1;
  assign busy = tx1_valid | skid_valid | in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      tx1_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!tx1_valid || drain) begin
        tx1_valid  <= skid_valid | push;
        skid_valid <= skid_valid & push;
      end else begin
        skid_valid <= skid_valid | push;
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (!tx1_valid || drain) begin
      if (skid_valid) begin
        tx1_data <= skid_data;
      end else if (push) begin
        tx1_data <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (skid_valid || (tx1_valid && !drain))) begin
      skid_data <= push_data;
    end
  end

  no_output_overflow: assert property (@(posedge clk) disable iff (rst)
    !(push && skid_valid && tx1_valid && !drain));

endmodule
