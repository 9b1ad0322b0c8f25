// One parity class of the second cache: tags of its four sets of four ways and their allocate loops.
// The hit vector for the next pixel is compared here a cycle ahead; the allocate stage then
// hands in the patched vector and the one-hot set it works on.
module tmu_fetch2_class #(
  parameter logic [1:0] CLASS = 2'd0
) (
  input  logic            clk,
  input  logic            clear,
  input  logic [1:0]      lookup_set,
  input  logic [13:0]     lookup_tag,
  output logic [3:0]      lookup_hit,
  input  logic [3:0]      select,
  input  logic [3:0]      hit,
  input  logic [1:0]      alloc_set,
  input  logic [13:0]     alloc_tag,
  input  logic            space,
  input  logic [3:0][3:0] release_way,
  input  logic            fill_write,
  input  logic            fill_last,
  input  logic [5:0]      fill_slot,
  output logic            take,
  output logic            miss,
  output logic [3:0]      take_way,
  output logic            hit_unfilled,
  output logic            waiting
);

  logic [3:0][3:0][13:0] tag;
  logic [3:0][3:0]       valid;
  logic [3:0][3:0]       unfilled;
  logic                  hit_any;
  logic [3:0]            set_take;
  logic [3:0][3:0]       set_take_way;
  logic                  fill_here;
  logic                  fill_done;
  logic [3:0]            filling_now;
  logic [3:0][3:0]       lookup_match;

  // Lookup for the pixel entering the allocate stage. Every way of every set is compared and the
  // set picks among the results, so the set index does not steer the tag bits into the compare.
  for (genvar s = 0; s < 4; s++) begin : g_lookup_set
    for (genvar w = 0; w < 4; w++) begin : g_lookup_way
      assign lookup_match[s][w] = valid[s][w] && (tag[s][w] == lookup_tag);
    end
  end

  assign lookup_hit = lookup_match[lookup_set];

  // Allocate loop, one instance a set
  assign hit_any = |hit;

  for (genvar s = 0; s < 4; s++) begin : g_set
    tmu_fetch2_set u_set (
      .clk          (clk),
      .clear        (clear),
      .select       (select[s]),
      .hit          (hit),
      .space        (space),
      .release_way  (release_way[s]),
      .take         (set_take[s]),
      .take_way     (set_take_way[s])
    );
  end

  assign take = |set_take;
  assign miss = take && !hit_any;
  assign take_way = set_take_way[0] | set_take_way[1] | set_take_way[2] | set_take_way[3];

  // A hit on a line whose last fill beat is written this cycle counts as filled
  assign fill_here = fill_write && (fill_slot[5:4] == CLASS);
  assign fill_done = fill_last && (fill_slot[5:4] == CLASS);

  for (genvar w = 0; w < 4; w++) begin : g_filling
    assign filling_now[w] = fill_done && (fill_slot[3:2] == alloc_set) && (fill_slot[1:0] == 2'(w));
  end

  assign hit_unfilled = |(hit & unfilled[alloc_set] & ~filling_now);
  assign waiting = |unfilled;

  // Tags: a miss writes the victim, the last fill beat marks it filled
  for (genvar s = 0; s < 4; s++) begin : g_tag_set
    for (genvar w = 0; w < 4; w++) begin : g_tag_way
      logic allocate;

      assign allocate = set_take[s] && !hit_any && set_take_way[s][w];

      always_ff @(posedge clk) begin
        if (allocate) begin
          tag[s][w] <= alloc_tag;
        end
      end

      always_ff @(posedge clk) begin
        if (clear) begin
          valid[s][w] <= 1'b0;
          unfilled[s][w] <= 1'b0;
        end else if (allocate) begin
          valid[s][w] <= 1'b1;
          unfilled[s][w] <= 1'b1;
        end else if (fill_done && fill_slot[3:0] == {2'(s), 2'(w)}) begin
          unfilled[s][w] <= 1'b0;
        end
      end

      a_victim_filled: assert property (@(posedge clk) disable iff (clear) !(allocate && valid[s][w] && unfilled[s][w]));

      for (genvar v = w + 1; v < 4; v++) begin : g_pair
        a_one_way_a_block: assert property (@(posedge clk) disable iff (clear) !(valid[s][w] && valid[s][v] && tag[s][w] == tag[s][v]));
      end
    end
  end

  a_fill_awaited: assert property (@(posedge clk) disable iff (clear) !(fill_here && !(valid[fill_slot[3:2]][fill_slot[1:0]] && unfilled[fill_slot[3:2]][fill_slot[1:0]])));
  a_one_set_selected: assert property (@(posedge clk) disable iff (clear) (select & (select - 4'd1)) == 4'd0);
  a_hit_one_way: assert property (@(posedge clk) disable iff (clear) select == 4'd0 || (hit & (hit - 4'd1)) == 4'd0);

endmodule
