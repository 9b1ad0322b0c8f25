// First-cache miss requests: allocations queue in order and leave one line at a time
module tmu_fetch1_request (
  input  logic              clk,
  input  logic              rst,
  input  logic [31:0]       bump_base,
  input  logic [3:0]        bump_log2w,

  // one entry a cycle: the classes that allocated and their ways
  input  logic              push,
  input  logic [3:0]        push_class,
  input  logic [3:0][1:0]   push_way,

  // tag of every line, {by[8:1], bx[8:1]}
  input  logic [15:0][15:0] line_tag,

  output logic              c1_req_valid,
  input  logic              c1_req_ready,
  output logic [39:0]       c1_req_line,
  output logic [3:0]        c1_req_slot,
  output logic              busy
);

  // At most 16 lines wait for a request, so 16 entries never overflow.
  logic [15:0][3:0]       queue_class;
  logic [15:0][3:0][1:0]  queue_way;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;

  logic [3:0]             head_class;
  logic [3:0]             head_done;
  logic [3:0][1:0]        head_way;
  logic                   head_valid;
  logic [1:0]             class_pick;
  logic [3:0]             head_remaining;
  logic                   pop;

  // address pipeline: slot, tag, block index, low sum, request register
  logic                   slot_valid;
  logic [3:0]             slot;
  logic                   slot_load;
  logic                   tag_valid;
  logic [3:0]             tag_slot;
  logic [15:0]            tag;
  logic                   index_valid;
  logic [3:0]             index_slot;
  logic [17:0]            index;
  logic                   sum_valid;
  logic [3:0]             sum_slot;
  logic [18:0]            sum_low;
  logic                   tag_load;
  logic                   index_load;
  logic                   sum_load;
  logic                   request_load;
  logic [8:0]             block_x;
  logic [8:0]             block_y;

  // queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue_class[write_pointer] <= push_class;
      queue_way[write_pointer]   <= push_way;
    end
  end

  assign head_valid = count != 5'd0;
  assign head_class = queue_class[read_pointer] & ~head_done;
  assign head_way   = queue_way[read_pointer];

  // lowest class of the head entry first
  always_comb begin
    class_pick = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (head_class[c]) begin
        class_pick = 2'(c);
      end
    end
  end

  assign head_remaining = head_class & ~(4'b0001 << class_pick);
  assign slot_load = head_valid && (!slot_valid || tag_load);
  assign pop = slot_load && head_remaining == 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      head_done     <= 4'b0000;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
      if (pop) begin
        head_done <= 4'b0000;
      end else if (slot_load) begin
        head_done <= head_done | (4'b0001 << class_pick);
      end
    end
  end

  // Line address base + by * (W / 4) + bx, over four registers: bx < W / 4
  // needs no carry into by's bits, and the base is added in two halves.
  assign tag_load     = slot_valid && (!tag_valid || index_load);
  assign index_load   = tag_valid && (!index_valid || sum_load);
  assign sum_load     = index_valid && (!sum_valid || request_load);
  assign request_load = sum_valid && (!c1_req_valid || c1_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid   <= 1'b0;
      tag_valid    <= 1'b0;
      index_valid  <= 1'b0;
      sum_valid    <= 1'b0;
      c1_req_valid <= 1'b0;
    end else begin
      slot_valid   <= slot_load | (slot_valid & ~tag_load);
      tag_valid    <= tag_load | (tag_valid & ~index_load);
      index_valid  <= index_load | (index_valid & ~sum_load);
      sum_valid    <= sum_load | (sum_valid & ~request_load);
      c1_req_valid <= request_load | (c1_req_valid & ~c1_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot <= {class_pick, head_way[class_pick]};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_load) begin
      tag_slot <= slot;
      tag      <= line_tag[slot];
    end
  end

  // the slot's class holds the low block coordinate bits
  assign block_x = {tag[7:0], tag_slot[2]};
  assign block_y = {tag[15:8], tag_slot[3]};

  always_ff @(posedge clk) begin
    if (index_load) begin
      index_slot <= tag_slot;
      index      <= ({9'b0, block_y} << (bump_log2w - 4'd2)) | {9'b0, block_x};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_slot <= index_slot;
      sum_low  <= {1'b0, bump_base[17:0]} + {1'b0, index};
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      c1_req_line <= {7'b0, {1'b0, bump_base[31:18]} + 15'(sum_low[18]), sum_low[17:0]};
      c1_req_slot <= sum_slot;
    end
  end

  assign busy = head_valid | slot_valid | tag_valid | index_valid | sum_valid | c1_req_valid;

  no_request_overflow: assert property (@(posedge clk) disable iff (rst)
    !(push && !pop && count == 5'd16));

endmodule
