// Parked pixels of the first cache: records at {quad, pixel}, handed out oldest first.
// Pixels leave the allocating stage in arrival order, so park order is index order. A search
// pointer walks the indices one quad a cycle, never past the next pixel still to leave that
// stage, and its pick passes through a next register into the head register.
module tmu_fetch1_park (
  input  logic        clk,
  input  logic        rst,

  // a pixel left the allocating stage last cycle, parked or not
  input  logic        departed,
  input  logic        push,
  input  logic [6:0]  push_address,
  input  logic [15:0] push_record,

  input  logic        pop,
  output logic        head_valid,
  output logic [6:0]  head_address,
  output logic [15:0] head_record,
  output logic [15:0] head_lines,
  output logic [7:0]  parked
);

  // lines of a record: way of class c in bits 2c+9:2c+8, first class in
  // 3:2, second block column in 1, second block row in 0
  function automatic logic [15:0] record_lines(input logic [15:0] entry);
    logic [1:0] step;
    logic [1:0] way;
    record_lines = 16'b0;
    for (int c = 0; c < 4; c++) begin
      step = 2'(c) ^ entry[3:2];
      way = entry[2 * c + 8 +: 2];
      if ((!step[0] || entry[1]) && (!step[1] || entry[0])) begin
        record_lines[4 * c + 32'(way)] = 1'b1;
      end
    end
  endfunction

  logic [127:0]           waiting;
  logic [127:0][15:0]     record;

  // Pointers carry a lap bit: the search may lag the frontier by up to 128
  // pixels, and equal quads must mean caught up.
  logic [7:0]             search;
  logic [7:0]             frontier;

  logic [3:0]             candidates;
  logic                   found;
  logic [1:0]             found_pixel;
  logic                   caught_up;
  logic                   take;

  logic                   pick_valid;
  logic [6:0]             pick_address;
  logic                   next_valid;
  logic [6:0]             next_address;
  logic [15:0]            next_record;
  logic                   next_load;
  logic                   head_move;

  // records
  always_ff @(posedge clk) begin
    if (push) begin
      record[push_address] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      if (push) begin
        waiting[push_address] <= 1'b1;
      end
      if (take) begin
        waiting[{search[6:2], found_pixel}] <= 1'b0;
      end
    end
  end

  // search in the pointer's quad
  assign candidates = waiting[4 * search[6:2] +: 4] & (4'b1111 << search[1:0]);
  assign found      = |candidates;
  assign caught_up  = search[7:2] == frontier[7:2];

  always_comb begin
    found_pixel = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (candidates[p]) begin
        found_pixel = 2'(p);
      end
    end
  end

  assign head_move = next_valid && (!head_valid || pop);
  assign next_load = pick_valid && (!next_valid || head_move);
  assign take      = found && (!pick_valid || next_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      search   <= 8'd0;
      frontier <= 8'd0;
    end else begin
      if (departed) begin
        frontier <= frontier + 8'd1;
      end
      if (take) begin
        search <= {search[7:2], found_pixel} + 8'd1;
      end else if (!found && !caught_up) begin
        search <= {search[7:2] + 6'd1, 2'd0};
      end
    end
  end

  // pick, next and head
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      next_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      pick_valid <= take | (pick_valid & ~next_load);
      next_valid <= next_load | (next_valid & ~head_move);
      head_valid <= head_move | (head_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pick_address <= {search[6:2], found_pixel};
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_address <= pick_address;
      next_record  <= record[pick_address];
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      head_address <= next_address;
      head_record  <= next_record;
      head_lines   <= record_lines(next_record);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked <= 8'd0;
    end else begin
      parked <= parked + 8'(push) - 8'(pop);
    end
  end

  no_double_park: assert property (@(posedge clk) disable iff (rst)
    !(push && waiting[push_address]));

endmodule
