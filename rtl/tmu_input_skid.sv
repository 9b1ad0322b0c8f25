// Stream input with registered ready and one skid entry
module tmu_input_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  // one select copy for every byte of the beat
  localparam int GROUP  = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             arrive;
  logic             skid_next;

  assign arrive     = in_valid & in_ready;
  assign head_valid = skid_valid | arrive;
  assign skid_next  = head_valid & ~head_take;

  // Ready is low whenever the skid entry is occupied, so a beat that arrives
  // while the stage behind is stalled always finds room.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      in_ready   <= ~skid_next;
    end
  end

  // The head select feeds the first arithmetic stage of the unit behind, so
  // each byte has its own copy of skid_valid. The keep attribute stops
  // synthesis from merging the copies back into one flop.
  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    localparam int LOW  = g * GROUP;
    localparam int SIZE = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic select;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        select <= 1'b0;
      end else begin
        select <= skid_next;
      end
    end

    assign head_data[LOW +: SIZE] = select ? skid_data[LOW +: SIZE] : in_data[LOW +: SIZE];
  end

  // The entry fills only while the unit is stalled, so its root gate is open.
  always_ff @(posedge gated_clk) begin
    if (arrive & ~head_take) begin
      skid_data <= in_data;
    end
  end

endmodule
