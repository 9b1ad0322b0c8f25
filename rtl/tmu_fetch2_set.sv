// One set of the second cache: four reference counts, the pseudo-LRU bits and the allocate decision.
// This is the loop that sets the clock. Each count keeps registered zero and one flags, so a way's
// free test is one gate, and both outcomes of every count are formed before the take is known,
// so the take only steers the last mux in front of each count flop.
module tmu_fetch2_set (
  input  logic       clk,
  input  logic       clear,
  input  logic       select,
  input  logic [3:0] hit,
  input  logic       space,
  input  logic [3:0] release_way,
  output logic       take,
  output logic [3:0] take_way
);

  logic [3:0][3:0] count;
  logic [3:0]      zero;
  logic [3:0]      one;
  logic [2:0]      lru;
  logic [3:0]      free;
  logic            left_free;
  logic            right_free;
  logic            go_right;
  logic            left_odd;
  logic            right_odd;
  logic [3:0]      victim;
  logic            victim_found;
  logic            hit_any;
  logic [2:0]      lru_next;

  // A way is free at a zero count, or at one when this cycle's release is its last reference
  for (genvar w = 0; w < 4; w++) begin : g_free
    assign free[w] = zero[w] || (one[w] && release_way[w]);
  end

  // Pseudo-LRU victim among the free ways: bit 0 picks the pair, bits 1 and 2 the way
  assign left_free = free[0] || free[1];
  assign right_free = free[2] || free[3];
  assign go_right = right_free && (lru[0] || !left_free);
  assign left_odd = free[1] && (lru[1] || !free[0]);
  assign right_odd = free[3] && (lru[2] || !free[2]);
  assign victim[0] = !go_right && !left_odd;
  assign victim[1] = !go_right && left_odd;
  assign victim[2] = go_right && !right_odd;
  assign victim[3] = go_right && right_odd;
  assign victim_found = left_free || right_free;

  // Take the hit way, or allocate the victim when its L2 request can be queued. Each set ORs the
  // hit vector itself to keep that net's fanout low.
  assign hit_any = |hit;
  assign take = select && (hit_any || (victim_found && space));

  for (genvar w = 0; w < 4; w++) begin : g_take
    assign take_way[w] = select && (hit[w] || (!hit_any && space && victim[w] && free[w]));
  end

  // Counts: the take steers between the two precomputed outcomes
  for (genvar w = 0; w < 4; w++) begin : g_count
    logic [3:0] count_taken;
    logic [3:0] count_kept;

    assign count_taken = release_way[w] ? count[w] : count[w] + 4'd1;
    assign count_kept = release_way[w] ? count[w] - 4'd1 : count[w];

    always_ff @(posedge clk) begin
      if (clear) begin
        count[w] <= 4'd0;
        zero[w] <= 1'b1;
        one[w] <= 1'b0;
      end else if (take_way[w]) begin
        count[w] <= count_taken;
        zero[w] <= count_taken == 4'd0;
        one[w] <= count_taken == 4'd1;
      end else begin
        count[w] <= count_kept;
        zero[w] <= count_kept == 4'd0;
        one[w] <= count_kept == 4'd1;
      end
    end

    a_no_count_wrap_up: assert property (@(posedge clk) disable iff (clear) !(take_way[w] && !release_way[w] && count[w] == 4'd15));
    a_no_count_wrap_down: assert property (@(posedge clk) disable iff (clear) !(release_way[w] && !take_way[w] && count[w] == 4'd0));
    a_count_flags: assert property (@(posedge clk) disable iff (clear) zero[w] == (count[w] == 4'd0) && one[w] == (count[w] == 4'd1));
  end

  // Pseudo-LRU points away from the way taken
  always_comb begin
    lru_next = lru;
    lru_next[0] = take_way[0] || take_way[1];
    if (take_way[0] || take_way[1]) begin
      lru_next[1] = take_way[0];
    end else begin
      lru_next[2] = take_way[2];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lru <= 3'd0;
    end else if (take) begin
      lru <= lru_next;
    end
  end

endmodule
