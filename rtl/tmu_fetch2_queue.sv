// Second-cache wait queue: eight pixels whose lines are not all filled yet, read in order.
// The oldest pixel sits in a head register that holds its bank addresses ready, behind which
// up to seven wait in a small buffer. Every entry keeps a pending bit per class and clears it
// when the last beat of that line's fill is written, so the head is ready once its bits are clear.
module tmu_fetch2_queue #(
  parameter int WIDTH = 53
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [3:0]       push_lookup,
  input  logic [3:0][1:0]  push_set,
  input  logic [3:0][1:0]  push_way,
  input  logic [3:0]       push_pending,
  input  logic             pop,
  input  logic             fill_last,
  input  logic [5:0]       fill_slot,
  output logic [3:0]       count,
  output logic             empty,
  output logic             head_ready,
  output logic [WIDTH-1:0] head_data,
  output logic [3:0]       head_lookup,
  output logic [3:0][1:0]  head_set,
  output logic [3:0][1:0]  head_way,
  output logic [3:0][7:0]  head_address,
  output logic [3:0]       head_used
);

  // The low 16 bits of an entry's data are x0, x1, y0, y1 (four bits each)
  logic [7:0][WIDTH-1:0] data;
  logic [7:0][3:0]       lookup;
  logic [7:0][3:0][1:0]  set;
  logic [7:0][3:0][1:0]  way;
  logic [7:0][3:0]       pending;
  logic [2:0]            write_pointer;
  logic [7:0]            read_select;
  logic [3:0]            stored;
  logic                  head_valid;
  logic [3:0]            head_pending;
  logic                  head_load;
  logic                  from_store;
  logic                  store_push;
  logic                  store_pop;
  logic [WIDTH-1:0]      next_data;
  logic [3:0]            next_lookup;
  logic [3:0][1:0]       next_set;
  logic [3:0][1:0]       next_way;
  logic [3:0]            next_pending;
  logic [3:0][7:0]       next_address;
  logic [3:0]            next_used;
  logic [3:0]            push_filled;
  logic [3:0]            next_filled;
  logic [3:0]            head_filled;

  // Lines completed by this cycle's last fill beat
  for (genvar c = 0; c < 4; c++) begin : g_filled
    assign push_filled[c] = fill_last && fill_slot == {2'(c), push_set[c], push_way[c]};
    assign next_filled[c] = fill_last && fill_slot == {2'(c), next_set[c], next_way[c]};
    assign head_filled[c] = fill_last && fill_slot == {2'(c), head_set[c], head_way[c]};
  end

  // Head register, refilled from the buffer, or straight from the push when the buffer is empty
  assign head_load = !head_valid || pop;
  assign from_store = stored != 4'd0;
  assign store_pop = head_load && from_store;
  assign store_push = push && !(head_load && !from_store);

  // The read pointer is one-hot, so the oldest entry is picked by an AND-OR of its flops
  always_comb begin
    if (from_store) begin
      next_data = '0;
      next_lookup = '0;
      next_set = '0;
      next_way = '0;
      next_pending = '0;
      for (int e = 0; e < 8; e++) begin
        next_data = next_data | (data[e] & {WIDTH{read_select[e]}});
        next_lookup = next_lookup | (lookup[e] & {4{read_select[e]}});
        next_set = next_set | (set[e] & {8{read_select[e]}});
        next_way = next_way | (way[e] & {8{read_select[e]}});
        next_pending = next_pending | (pending[e] & {4{read_select[e]}});
      end
    end else begin
      next_data = push_data;
      next_lookup = push_lookup;
      next_set = push_set;
      next_way = push_way;
      next_pending = push_pending;
    end
  end

  tmu_fetch2_address u_address (
    .x0      (next_data[3:0]),
    .x1      (next_data[7:4]),
    .y0      (next_data[11:8]),
    .y1      (next_data[15:12]),
    .way     (next_way),
    .address (next_address),
    .used    (next_used)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= from_store || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (from_store || push)) begin
      head_data <= next_data;
      head_lookup <= next_lookup;
      head_set <= next_set;
      head_way <= next_way;
      head_address <= next_address;
      head_used <= next_used;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_pending <= next_pending & ~next_filled;
    end else begin
      head_pending <= head_pending & ~head_filled;
    end
  end

  assign head_ready = head_valid && (head_pending == 4'b0000);

  // Buffer behind the head
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [3:0] filled;

    for (genvar c = 0; c < 4; c++) begin : g_filled
      assign filled[c] = fill_last && fill_slot == {2'(c), set[e][c], way[e][c]};
    end

    always_ff @(posedge clk) begin
      if (store_push && write_pointer == 3'(e)) begin
        data[e] <= push_data;
        lookup[e] <= push_lookup;
        set[e] <= push_set;
        way[e] <= push_way;
      end
    end

    // Pending bits load every cycle, which keeps the fill compare off a clock-gate enable
    always_ff @(posedge clk) begin
      if (store_push && write_pointer == 3'(e)) begin
        pending[e] <= push_pending & ~push_filled;
      end else begin
        pending[e] <= pending[e] & ~filled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_select <= 8'd1;
      stored <= 4'd0;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (store_pop) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      stored <= stored + 4'(store_push) - 4'(store_pop);
    end
  end

  assign count = stored + 4'(head_valid);
  assign empty = !head_valid;

  a_no_overflow: assert property (@(posedge clk) disable iff (rst) !(push && !pop && count == 4'd8));
  a_no_underflow: assert property (@(posedge clk) disable iff (rst) !(pop && !head_ready));

endmodule
