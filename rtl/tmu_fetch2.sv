// Second texel cache (environment map, RGBA8): four parity classes of four sets of four ways.
// A pixel's hit vectors are compared against the tags as it enters, the allocate stage then takes
// a hit or a victim in every class it needs (holding the pixel until all classes have committed),
// and the pixel reads the banks at once if its lines are filled and the wait queue is empty, or
// joins the queue. Reference counts keep a line resident from its allocation to the bank read.

module tmu_fetch2 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  env_base,
  input  logic [3:0]   env_log2w,
  input  logic         invalidate2,

  input  logic         fp2_valid,
  output logic         fp2_ready,
  input  logic [4:0]   fp2_quad,
  input  logic [1:0]   fp2_pixel,
  input  logic         fp2_covered,
  input  logic [10:0]  fp2_x0,
  input  logic [10:0]  fp2_x1,
  input  logic [10:0]  fp2_y0,
  input  logic [10:0]  fp2_y1,
  input  logic [7:0]   fp2_frac_s,
  input  logic [7:0]   fp2_frac_t,
  input  logic [12:0]  fp2_lum,

  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic [4:0]   tx2_quad,
  output logic [1:0]   tx2_pixel,
  output logic         tx2_covered,
  output logic [7:0]   tx2_frac_s,
  output logic [7:0]   tx2_frac_t,
  output logic [31:0]  tx2_texel00,
  output logic [31:0]  tx2_texel10,
  output logic [31:0]  tx2_texel01,
  output logic [31:0]  tx2_texel11,
  output logic [12:0]  tx2_lum,

  output logic         c2_req_valid,
  input  logic         c2_req_ready,
  output logic [39:0]  c2_req_line,
  output logic [5:0]   c2_req_slot,

  input  logic         fill_valid,
  input  logic         fill_cache,
  input  logic [5:0]   fill_slot,
  input  logic         fill_beat,
  input  logic         fill_phase,
  input  logic [255:0] fill_data
);

  // Fields that ride along unchanged: quad, pixel, covered, frac_s, frac_t, lum
  localparam int SIDE = 37;
  localparam int COVERED = 29;

  // Low four bits of x0, x1, y0, y1: bank, word and class of each texel
  localparam int COORDS = 16;

  logic                  gated_clk;
  logic                  gate_enable;
  logic                  invalidate_hold;
  logic                  clear;
  logic                  busy;

  // Footprint blocks of the beat on the port
  logic                  take;
  logic [SIDE-1:0]       fp_side;
  logic [COORDS-1:0]     fp_coords;
  logic [3:0]            fp_lookup;
  logic [3:0][1:0]       fp_set;
  logic [3:0][13:0]      fp_tag;
  logic [3:0][3:0]       fp_hit;
  logic [3:0]            fp_same_set;
  logic [3:0]            fp_same_block;

  // Input buffer: two entries, the allocate stage's pixel and the one behind it (the skid)
  logic [1:0][SIDE-1:0]  entry_side;
  logic [1:0][COORDS-1:0] entry_coords;
  logic [1:0][3:0]       entry_lookup;
  logic [1:0][3:0][1:0]  entry_set;
  logic [1:0][3:0][13:0] entry_tag;
  logic                  write_entry;
  logic                  read_entry;
  logic                  skid_valid;
  logic                  skid_next;
  logic [3:0][3:0]       skid_hit;
  logic [3:0]            skid_same_set;
  logic [3:0]            skid_same_block;
  logic [3:0][3:0]       skid_patched;
  logic [3:0]            skid_lookup;
  logic [3:0][1:0]       skid_set;

  // Allocate stage
  logic                  s1_valid;
  logic                  s1_free;
  logic                  s1_load;
  logic                  advance;
  logic                  room;
  logic [SIDE-1:0]       s1_side;
  logic [COORDS-1:0]     s1_coords;
  logic [3:0]            s1_lookup;
  logic [3:0][1:0]       s1_set;
  logic [3:0][13:0]      s1_tag;
  logic [3:0][3:0]       s1_select;
  logic [3:0][3:0]       s1_hit;
  logic [3:0]            s1_same_set;
  logic [3:0]            s1_same_block;
  logic [3:0][1:0]       s1_way;
  logic [3:0]            s1_pending;
  logic [3:0][3:0]       last_allocation;
  logic [3:0][3:0]       patched;
  logic [3:0]            class_take;
  logic [3:0]            class_miss;
  logic [3:0][3:0]       class_way;
  logic [3:0]            class_hit_unfilled;
  logic [3:0]            class_waiting;
  logic [3:0]            committed;
  logic [3:0][1:0]       way_next;
  logic [3:0]            pending_next;
  logic [3:0]            request_space;
  logic                  request_pending;

  // Bypass stage and wait queue
  logic                  s2_valid;
  logic [SIDE-1:0]       s2_side;
  logic [COORDS-1:0]     s2_coords;
  logic [3:0]            s2_lookup;
  logic [3:0][1:0]       s2_set;
  logic [3:0][1:0]       s2_way;
  logic [3:0]            s2_pending;
  logic [3:0][7:0]       s2_address;
  logic [3:0]            s2_used;
  logic                  s2_go;
  logic [3:0]            queue_count;
  logic                  queue_empty;
  logic                  head_ready;
  logic                  head_go;
  logic [SIDE+COORDS-1:0] head_data;
  logic [3:0]            head_lookup;
  logic [3:0][1:0]       head_set;
  logic [3:0][1:0]       head_way;
  logic [3:0][7:0]       head_address;
  logic [3:0]            head_used;
  logic [3:0][3:0][3:0]  release_way;

  // Read issue, bank read and output
  logic                  fill_write;
  logic                  fill_last;
  logic [1:0]            out_count;
  logic                  out_drain;
  logic                  s3_valid;
  logic [SIDE-1:0]       s3_side;
  logic                  credit;
  logic                  issue;
  logic                  issue_read;
  logic [SIDE-1:0]       issue_side;
  logic [3:0]            issue_parity;
  logic [3:0]            issue_lookup;
  logic [3:0][1:0]       issue_set;
  logic [3:0][1:0]       issue_way;
  logic [3:0][7:0]       issue_address;
  logic [3:0]            issue_used;
  logic [31:0]           texel00;
  logic [31:0]           texel10;
  logic [31:0]           texel01;
  logic [31:0]           texel11;

  // Root clock gate: the enable flop opens the gate in the cycle after a beat is offered, so the
  // input buffer and the allocate-stage registers, which can take that beat, stay on the ungated
  // clock. Every register that holds a pulse for the next cycle counts as busy.
  always_ff @(posedge clk) begin
    gate_enable <= rst || fp2_valid || invalidate2 || busy;
  end

  always_ff @(posedge clk) begin
    invalidate_hold <= invalidate2;
  end

  assign clear = rst || invalidate_hold;

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign busy = skid_valid || s1_valid || s2_valid || !queue_empty || s3_valid || (out_count != 2'd0)
             || request_pending || (|class_waiting) || (|release_way) || (|last_allocation) || invalidate_hold;

  // Blocks of the beat on the port: class {py, px} takes the column of x parity px and the row
  // of y parity py. Distinct block columns always differ in parity, so a class sees one block.
  assign take = fp2_valid && fp2_ready;
  assign fp_side = {fp2_quad, fp2_pixel, fp2_covered, fp2_frac_s, fp2_frac_t, fp2_lum};
  assign fp_coords = {fp2_y1[3:0], fp2_y0[3:0], fp2_x1[3:0], fp2_x0[3:0]};

  for (genvar c = 0; c < 4; c++) begin : g_input
    localparam logic PARITY_X = c[0];
    localparam logic PARITY_Y = c[1];

    logic        column_first;
    logic        row_first;
    logic [10:3] block_x;
    logic [10:3] block_y;

    assign column_first = fp2_x0[2] == PARITY_X;
    assign row_first = fp2_y0[2] == PARITY_Y;
    assign block_x = column_first ? fp2_x0[10:3] : fp2_x1[10:3];
    assign block_y = row_first ? fp2_y0[10:3] : fp2_y1[10:3];
    assign fp_lookup[c] = fp2_covered && (column_first || fp2_x1[2] == PARITY_X) && (row_first || fp2_y1[2] == PARITY_Y);
    assign fp_set[c] = {block_y[3], block_x[3]};
    assign fp_tag[c] = {block_y[10:4], block_x[10:4]};

    // Against the block the allocate stage holds now, for next cycle's patch
    assign fp_same_set[c] = fp_set[c] == s1_set[c];
    assign fp_same_block[c] = fp_same_set[c] && (fp_tag[c] == s1_tag[c]);

    // A beat waiting in the skid keeps its vector current while the allocate stage works
    assign skid_patched[c] = (skid_hit[c] & ~(last_allocation[c] & {4{skid_same_set[c]}})) | (last_allocation[c] & {4{skid_same_block[c]}});
  end

  // Input buffer. Every beat taken is written at once, so its data registers load on the
  // handshake alone; only the read pointer follows the allocate stage's late advance.
  assign s1_free = !s1_valid || advance;
  assign s1_load = s1_free && (skid_valid || take);
  assign skid_next = (skid_valid || take) && !s1_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      fp2_ready <= 1'b0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      fp2_ready <= !skid_next;
      write_entry <= write_entry ^ take;
      read_entry <= read_entry ^ advance;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (take && write_entry == 1'(e)) begin
        entry_side[e] <= fp_side;
        entry_coords[e] <= fp_coords;
        entry_lookup[e] <= fp_lookup;
        entry_set[e] <= fp_set;
        entry_tag[e] <= fp_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_hit <= fp_hit;
      skid_same_set <= fp_same_set;
      skid_same_block <= fp_same_block;
    end else if (skid_valid) begin
      skid_hit <= skid_patched;
    end
  end

  assign skid_lookup = entry_lookup[!read_entry];
  assign skid_set = entry_set[!read_entry];
  assign s1_side = entry_side[read_entry];
  assign s1_coords = entry_coords[read_entry];
  assign s1_lookup = entry_lookup[read_entry];
  assign s1_set = entry_set[read_entry];
  assign s1_tag = entry_tag[read_entry];

  // Allocate stage
  assign room = (queue_count + 4'(s2_valid)) <= 4'd7;

  for (genvar c = 0; c < 4; c++) begin : g_class
    // Patch against last cycle's miss allocation: set on the same block, clear the replaced way
    assign patched[c] = (s1_hit[c] & ~(last_allocation[c] & {4{s1_same_set[c]}})) | (last_allocation[c] & {4{s1_same_block[c]}});

    tmu_fetch2_class #(
      .CLASS (2'(c))
    ) u_class (
      .clk          (gated_clk),
      .clear        (clear),
      .lookup_set   (fp_set[c]),
      .lookup_tag   (fp_tag[c]),
      .lookup_hit   (fp_hit[c]),
      .select       (s1_select[c]),
      .hit          (patched[c]),
      .alloc_set    (s1_set[c]),
      .alloc_tag    (s1_tag[c]),
      .space        (request_space[c]),
      .release_way  (release_way[c]),
      .fill_write   (fill_write),
      .fill_last    (fill_last),
      .fill_slot    (fill_slot),
      .take         (class_take[c]),
      .miss         (class_miss[c]),
      .take_way     (class_way[c]),
      .hit_unfilled (class_hit_unfilled[c]),
      .waiting      (class_waiting[c])
    );

    assign committed[c] = (s1_select[c] == 4'b0000) || class_take[c];
    assign way_next[c] = class_take[c] ? {class_way[c][3] || class_way[c][2], class_way[c][3] || class_way[c][1]} : s1_way[c];
    assign pending_next[c] = class_take[c] ? (class_miss[c] || class_hit_unfilled[c]) : (s1_pending[c] && !(fill_last && fill_slot == {2'(c), s1_set[c], s1_way[c]}));

    always_ff @(posedge gated_clk) begin
      if (clear) begin
        last_allocation[c] <= 4'b0000;
      end else begin
        last_allocation[c] <= class_miss[c] ? class_way[c] : 4'b0000;
      end
    end
  end

  assign advance = s1_valid && (&committed) && room;

  // Allocate-stage state of the pixel. A held pixel writes back its patched vectors, and its
  // patch flags then compare it with itself, since only the held pixel can have allocated.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s1_valid) begin
      s1_valid <= !advance;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_select
    always_ff @(posedge clk) begin
      if (rst) begin
        s1_select[c] <= 4'b0000;
      end else if (s1_load && skid_valid) begin
        s1_select[c] <= skid_lookup[c] ? 4'(1 << skid_set[c]) : 4'b0000;
      end else if (s1_load) begin
        s1_select[c] <= fp_lookup[c] ? 4'(1 << fp_set[c]) : 4'b0000;
      end else if (class_take[c]) begin
        s1_select[c] <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load && skid_valid) begin
      s1_hit <= skid_patched;
      s1_same_set <= skid_same_set;
      s1_same_block <= skid_same_block;
      s1_way <= '0;
      s1_pending <= '0;
    end else if (s1_load) begin
      s1_hit <= fp_hit;
      s1_same_set <= fp_same_set;
      s1_same_block <= fp_same_block;
      s1_way <= '0;
      s1_pending <= '0;
    end else if (s1_valid) begin
      s1_hit <= patched;
      s1_same_set <= 4'b1111;
      s1_same_block <= 4'b1111;
      s1_way <= way_next;
      s1_pending <= pending_next;
    end
  end

  tmu_fetch2_request u_request (
    .clk          (gated_clk),
    .rst          (clear),
    .env_base     (env_base),
    .env_log2w    (env_log2w),
    .push         (class_miss),
    .push_tag     (s1_tag),
    .push_set     (s1_set),
    .push_way     (way_next),
    .space        (request_space),
    .pending      (request_pending),
    .c2_req_valid (c2_req_valid),
    .c2_req_ready (c2_req_ready),
    .c2_req_line  (c2_req_line),
    .c2_req_slot  (c2_req_slot)
  );

  // Bypass stage. It copies the allocate stage whenever that holds a pixel, and its valid bit
  // says whether the pixel left; every pixel leaves it in one cycle, to the banks or the queue.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      s2_side <= s1_side;
      s2_coords <= s1_coords;
      s2_lookup <= s1_lookup;
      s2_set <= s1_set;
      s2_way <= way_next;
      s2_pending <= pending_next;
    end
  end

  tmu_fetch2_address u_address (
    .x0      (s2_coords[3:0]),
    .x1      (s2_coords[7:4]),
    .y0      (s2_coords[11:8]),
    .y1      (s2_coords[15:12]),
    .way     (s2_way),
    .address (s2_address),
    .used    (s2_used)
  );

  // Wait queue
  tmu_fetch2_queue #(
    .WIDTH (SIDE + COORDS)
  ) u_queue (
    .clk          (gated_clk),
    .rst          (rst),
    .push         (s2_valid && !s2_go),
    .push_data    ({s2_side, s2_coords}),
    .push_lookup  (s2_lookup),
    .push_set     (s2_set),
    .push_way     (s2_way),
    .push_pending (s2_pending),
    .pop          (head_go),
    .fill_last    (fill_last),
    .fill_slot    (fill_slot),
    .count        (queue_count),
    .empty        (queue_empty),
    .head_ready   (head_ready),
    .head_data    (head_data),
    .head_lookup  (head_lookup),
    .head_set     (head_set),
    .head_way     (head_way),
    .head_address (head_address),
    .head_used    (head_used)
  );

  // Fill broadcast
  assign fill_write = fill_valid && fill_cache;
  assign fill_last = fill_write && fill_beat && fill_phase;

  // Read issue: fills take the banks; the head reads once its lines are filled, and the
  // bypass pixel only when the queue is empty. A read needs room for its data at the output.
  assign credit = (3'(out_count) + 3'(s3_valid) - 3'(out_drain)) <= 3'd1;
  assign head_go = head_ready && credit && !(fill_write && head_data[COORDS+COVERED]);
  assign s2_go = s2_valid && queue_empty && (s2_pending == 4'b0000) && credit && !(fill_write && s2_side[COVERED]);
  assign issue = head_go || s2_go;

  always_comb begin
    if (head_go) begin
      issue_side = head_data[COORDS+:SIDE];
      issue_parity = {head_data[12], head_data[8], head_data[4], head_data[0]};
      issue_lookup = head_lookup;
      issue_set = head_set;
      issue_way = head_way;
      issue_address = head_address;
      issue_used = head_used;
    end else begin
      issue_side = s2_side;
      issue_parity = {s2_coords[12], s2_coords[8], s2_coords[4], s2_coords[0]};
      issue_lookup = s2_lookup;
      issue_set = s2_set;
      issue_way = s2_way;
      issue_address = s2_address;
      issue_used = s2_used;
    end
  end

  assign issue_read = issue && issue_side[COVERED];

  // References are released in the cycle after the read, from a register, to keep the issue
  // decision out of the allocate loop.
  for (genvar c = 0; c < 4; c++) begin : g_release
    for (genvar set = 0; set < 4; set++) begin : g_release_set
      for (genvar w = 0; w < 4; w++) begin : g_release_way
        always_ff @(posedge gated_clk) begin
          release_way[c][set][w] <= !clear && issue && issue_lookup[c] && issue_set[c] == 2'(set) && issue_way[c] == 2'(w);
        end
      end
    end
  end

  // Bank read and output
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      s3_side <= issue_side;
    end
  end

  tmu_fetch2_banks u_banks (
    .clk          (gated_clk),
    .fill_write   (fill_write),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .fill_phase   (fill_phase),
    .fill_data    (fill_data),
    .issue        (issue),
    .read         (issue_read),
    .read_address (issue_address),
    .read_used    (issue_used),
    .read_parity  (issue_parity),
    .texel00      (texel00),
    .texel10      (texel10),
    .texel01      (texel01),
    .texel11      (texel11)
  );

  tmu_fetch2_output #(
    .WIDTH (SIDE + 128)
  ) u_output (
    .clk       (gated_clk),
    .rst       (rst),
    .load      (s3_valid),
    .load_data ({s3_side, texel00, texel10, texel01, texel11}),
    .count     (out_count),
    .drain     (out_drain),
    .tx2_valid (tx2_valid),
    .tx2_ready (tx2_ready),
    .tx2_data  ({tx2_quad, tx2_pixel, tx2_covered, tx2_frac_s, tx2_frac_t, tx2_lum, tx2_texel00, tx2_texel10, tx2_texel01, tx2_texel11})
  );

  // Checks
  a_ready_only_with_room: assert property (@(posedge clk) disable iff (rst) !(take && skid_valid));
  a_allocate_next_cycle: assert property (@(posedge clk) disable iff (rst)
    !$past(take && !skid_valid && s1_free) || (s1_valid && s1_side[SIDE-1:SIDE-7] == $past({fp2_quad, fp2_pixel})));
  a_invalidate_idle: assert property (@(posedge clk) disable iff (rst) !(invalidate2 && busy));

endmodule
