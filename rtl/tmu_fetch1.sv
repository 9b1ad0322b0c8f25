// First texel cache. A pixel's footprint blocks are looked up in the tag flops in its
// first cycle, take their references, hits or allocations in the second and read the
// four banks in the third. A pixel that misses, or hits a line still being filled,
// parks its coordinates in the coordinate buffer and replays from there, oldest first,
// once all its lines are filled.
module tmu_fetch1 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // texture state
  input  logic [31:0]  bump_base,
  input  logic [3:0]   bump_log2w,
  input  logic         invalidate1,

  // footprints from the first address unit
  input  logic         fp1_valid,
  output logic         fp1_ready,
  input  logic [4:0]   fp1_quad,
  input  logic [1:0]   fp1_pixel,
  input  logic         fp1_covered,
  input  logic [10:0]  fp1_x0,
  input  logic [10:0]  fp1_x1,
  input  logic [10:0]  fp1_y0,
  input  logic [10:0]  fp1_y1,
  input  logic [7:0]   fp1_frac_s,
  input  logic [7:0]   fp1_frac_t,
  input  logic [23:0]  fp1_env_s,
  input  logic [23:0]  fp1_env_t,

  // texels to the bump filter
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic [4:0]   tx1_quad,
  output logic [1:0]   tx1_pixel,
  output logic         tx1_covered,
  output logic [7:0]   tx1_frac_s,
  output logic [7:0]   tx1_frac_t,
  output logic [23:0]  tx1_texel00,
  output logic [23:0]  tx1_texel10,
  output logic [23:0]  tx1_texel01,
  output logic [23:0]  tx1_texel11,
  output logic [23:0]  tx1_env_s,
  output logic [23:0]  tx1_env_t,

  // miss requests
  output logic         c1_req_valid,
  input  logic         c1_req_ready,
  output logic [39:0]  c1_req_line,
  output logic [3:0]   c1_req_slot,

  // fill broadcast
  input  logic         fill_valid,
  input  logic         fill_cache,
  input  logic [5:0]   fill_slot,
  input  logic         fill_beat,
  input  logic         fill_phase,
  input  logic [255:0] fill_data
);

  // A footprint in block terms: in-block offset of (x0, y0), parity class of
  // its first block, and whether it enters a second block column or row.
  // The texel right of (x0, y0) is taken at offset x + 1 within the block,
  // or at offset 0 of the next block column, so lanes 10 and 11 never add a
  // block when x0 == x1 (likewise rows).
  typedef struct packed {
    logic [3:0][1:0] way;
    logic [1:0]      offset_y;
    logic [1:0]      offset_x;
    logic [1:0]      first_class;
    logic            second_column;
    logic            second_row;
  } record_t;

  // bank word of bank b for a footprint whose class c sits in way way[c]
  function automatic logic [5:0] bank_word(input record_t footprint, input logic [1:0] bank);
    logic [1:0] lane;
    logic [1:0] x;
    logic [1:0] y;
    logic [1:0] class_index;
    logic [3:0][1:0] ways;
    lane = bank ^ {footprint.offset_y[0], footprint.offset_x[0]};
    x = footprint.offset_x + 2'(lane[0]);
    y = footprint.offset_y + 2'(lane[1]);
    class_index = footprint.first_class ^ {lane[1] & footprint.second_row,
                                           lane[0] & footprint.second_column};
    ways = footprint.way;
    return {class_index, ways[class_index], y[1], x[1]};
  endfunction

  // classes a footprint uses
  function automatic logic [3:0] classes_used(input record_t footprint);
    logic [1:0] step;
    for (int c = 0; c < 4; c++) begin
      step = 2'(c) ^ footprint.first_class;
      classes_used[c] = (!step[0] || footprint.second_column) && (!step[1] || footprint.second_row);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Ungated branch: unit reset, input skid, fill register, gate enable

  logic            reset;
  logic            gate_enable;
  logic            gated_clk;
  logic            busy;

  logic            skid_valid;
  logic            skid_covered;
  logic [4:0]      skid_quad;
  logic [1:0]      skid_pixel;
  logic [10:0]     skid_x0;
  logic [10:0]     skid_x1;
  logic [10:0]     skid_y0;
  logic [10:0]     skid_y1;
  logic [7:0]      skid_frac_s;
  logic [7:0]      skid_frac_t;
  logic [23:0]     skid_env_s;
  logic [23:0]     skid_env_t;

  logic            fp1_take;
  logic            lookup_valid;
  logic            lookup_take;

  logic            fill_write;
  logic [3:0]      fill_write_slot;
  logic            fill_write_beat;
  logic            fill_write_phase;
  logic [3:0][23:0] fill_write_texel;
  logic            fill_mine;
  logic            invalidate;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // input skid, holds a beat that arrived while the allocating stage was full
  assign fp1_take = fp1_valid & fp1_ready;
  assign lookup_valid = skid_valid | fp1_take;

  always_ff @(posedge clk) begin
    if (rst || reset) begin
      skid_valid <= 1'b0;
      fp1_ready  <= 1'b0;
    end else begin
      skid_valid <= lookup_valid & ~lookup_take;
      fp1_ready  <= ~(lookup_valid & ~lookup_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fp1_take && !lookup_take) begin
      skid_quad    <= fp1_quad;
      skid_pixel   <= fp1_pixel;
      skid_covered <= fp1_covered;
      skid_x0      <= fp1_x0;
      skid_x1      <= fp1_x1;
      skid_y0      <= fp1_y0;
      skid_y1      <= fp1_y1;
      skid_frac_s  <= fp1_frac_s;
      skid_frac_t  <= fp1_frac_t;
      skid_env_s   <= fp1_env_s;
      skid_env_t   <= fp1_env_t;
    end
  end

  // fill register, texels of the phase for each bank
  assign fill_mine = fill_valid & ~fill_cache;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_write <= 1'b0;
    end else begin
      fill_write <= fill_mine;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_mine) begin
      fill_write_slot  <= fill_slot[3:0];
      fill_write_beat  <= fill_beat;
      fill_write_phase <= fill_phase;
      for (int b = 0; b < 4; b++) begin
        fill_write_texel[b] <= fill_data[32 * (4 * (b / 2) + 2 * 32'(fill_phase) + b % 2) +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= invalidate1;
    end
  end

  // root gate, opened a cycle ahead of any work
  always_ff @(posedge clk) begin
    gate_enable <= rst | reset | fp1_valid | skid_valid | fill_mine | fill_write | invalidate1 |
                   invalidate | busy;
  end

  tmu_clock_gate root_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------
  // Line state: tags, valid, filled and reference counts, slot = {class, way}

  logic [15:0][15:0] line_tag;
  logic [15:0]       line_valid;
  logic [15:0]       line_filled;
  logic [15:0][7:0]  line_count;
  logic [15:0]       line_hit;
  logic [15:0]       line_allocate;
  logic [15:0]       line_release;
  logic [15:0]       release_pending;
  logic [15:0]       line_free;
  logic [3:0][1:0]   victim_pointer;
  logic              fill_done;

  // ---------------------------------------------------------------------
  // Tag stage (cycle 2): footprint blocks and hit vectors from the tag flops

  logic [4:0]        lookup_quad;
  logic [1:0]        lookup_pixel;
  logic              lookup_covered;
  logic [10:0]       lookup_x0;
  logic [10:0]       lookup_x1;
  logic [10:0]       lookup_y0;
  logic [10:0]       lookup_y1;
  logic [7:0]        lookup_frac_s;
  logic [7:0]        lookup_frac_t;
  logic [23:0]       lookup_env_s;
  logic [23:0]       lookup_env_t;
  record_t           lookup_footprint;
  logic [3:0]        lookup_used;
  logic [3:0][15:0]  lookup_tag;
  logic [3:0][3:0]   lookup_hit;
  logic [3:0]        lookup_same;

  logic              allocate_valid;
  logic [4:0]        allocate_quad;
  logic [1:0]        allocate_pixel;
  logic              allocate_covered;
  logic [7:0]        allocate_frac_s;
  logic [7:0]        allocate_frac_t;
  logic [23:0]       allocate_env_s;
  logic [23:0]       allocate_env_t;
  record_t           allocate_footprint;
  logic [3:0]        allocate_used;
  logic [3:0][15:0]  allocate_tag;
  logic [3:0][3:0]   allocate_hit;
  logic [3:0]        allocate_same;
  logic [3:0]        allocate_committed;

  assign lookup_quad    = skid_valid ? skid_quad    : fp1_quad;
  assign lookup_pixel   = skid_valid ? skid_pixel   : fp1_pixel;
  assign lookup_covered = skid_valid ? skid_covered : fp1_covered;
  assign lookup_x0      = skid_valid ? skid_x0      : fp1_x0;
  assign lookup_x1      = skid_valid ? skid_x1      : fp1_x1;
  assign lookup_y0      = skid_valid ? skid_y0      : fp1_y0;
  assign lookup_y1      = skid_valid ? skid_y1      : fp1_y1;
  assign lookup_frac_s  = skid_valid ? skid_frac_s  : fp1_frac_s;
  assign lookup_frac_t  = skid_valid ? skid_frac_t  : fp1_frac_t;
  assign lookup_env_s   = skid_valid ? skid_env_s   : fp1_env_s;
  assign lookup_env_t   = skid_valid ? skid_env_t   : fp1_env_t;

  always_comb begin
    lookup_footprint.way           = '0;
    lookup_footprint.offset_x      = lookup_x0[1:0];
    lookup_footprint.offset_y      = lookup_y0[1:0];
    lookup_footprint.first_class   = {lookup_y0[2], lookup_x0[2]};
    lookup_footprint.second_column = lookup_x0[10:2] != lookup_x1[10:2];
    lookup_footprint.second_row    = lookup_y0[10:2] != lookup_y1[10:2];
  end

  // Tags are {by[8:1], bx[8:1]}; a class holds the second block column or
  // row only when the footprint enters it.
  always_comb begin
    logic [1:0]  step;
    logic [15:0] tag;
    logic [3:0]  hit;
    lookup_used = lookup_covered ? classes_used(lookup_footprint) : 4'b0000;
    for (int c = 0; c < 4; c++) begin
      step = 2'(c) ^ lookup_footprint.first_class;
      tag[15:8] = step[1] ? lookup_y1[10:3] : lookup_y0[10:3];
      tag[7:0]  = step[0] ? lookup_x1[10:3] : lookup_x0[10:3];
      for (int w = 0; w < 4; w++) begin
        hit[w] = line_valid[4 * c + w] && line_tag[4 * c + w] == tag;
      end
      lookup_tag[c] = tag;
      lookup_hit[c] = hit;
      // compared now against the pixel that may allocate in this cycle
      lookup_same[c] = tag == allocate_tag[c];
    end
  end

  // ---------------------------------------------------------------------
  // Allocating stage (cycle 3)

  logic [3:0]        last_valid;
  logic [3:0][1:0]   last_way;

  logic [3:0][3:0]   hit_vector;
  logic [3:0]        class_hit;
  logic [3:0][1:0]   hit_way;
  logic [3:0]        class_free;
  logic [3:0][1:0]   victim_way;
  logic [3:0]        take_hit;
  logic [3:0]        take_allocate;
  logic [3:0]        commit;
  record_t           footprint_now;
  record_t           footprint_read;
  logic [3:0]        class_readable;
  logic              all_committed;
  logic              readable;
  logic              want_read;
  logic              park;
  logic              issue_new;
  logic              allocate_leave;

  logic              replay_issue;
  logic [15:0]       replay_lines;
  logic [15:0]       new_lines;
  logic              issue_allowed;

  assign lookup_take = lookup_valid & ~reset & (~allocate_valid | allocate_leave);

  // Free for a victim: no reference on the count flops.
  always_comb begin
    for (int line = 0; line < 16; line++) begin
      line_free[line] = line_count[line] == 8'd0;
    end
  end

  always_comb begin
    logic       found;
    logic [3:0] vector;
    for (int c = 0; c < 4; c++) begin
      // The tag stage compared against the tags before last cycle's
      // allocation, so patch that way: hit if it now holds our block, miss
      // if it was taken from under us.
      vector = allocate_hit[c];
      if (last_valid[c]) begin
        vector[last_way[c]] = allocate_same[c];
      end
      hit_vector[c] = vector;
      class_hit[c] = |vector;
      hit_way[c] = 2'd0;
      for (int w = 3; w >= 0; w--) begin
        if (vector[w]) begin
          hit_way[c] = 2'(w);
        end
      end

      // victim: the way after the last one taken if free, else the lowest free way
      class_free[c] = |line_free[4 * c +: 4];
      found = line_free[4 * c + 32'(victim_pointer[c])];
      victim_way[c] = victim_pointer[c];
      for (int w = 3; w >= 0; w--) begin
        if (!found && line_free[4 * c + w]) begin
          victim_way[c] = 2'(w);
        end
      end

      // a committed class does nothing more while the pixel waits
      take_hit[c] = allocate_valid & allocate_used[c] & ~allocate_committed[c] & class_hit[c];
      take_allocate[c] = allocate_valid & allocate_used[c] & ~allocate_committed[c] &
                         ~class_hit[c] & class_free[c];
      commit[c] = take_hit[c] | take_allocate[c];
    end
  end

  // footprint with the ways taken so far and in this cycle
  logic [3:0][1:0]   way_now;
  logic [3:0][1:0]   way_read;

  always_comb begin
    way_now = allocate_footprint.way;
    for (int c = 0; c < 4; c++) begin
      if (take_hit[c]) begin
        way_now[c] = hit_way[c];
      end else if (take_allocate[c]) begin
        way_now[c] = victim_way[c];
      end
    end
    footprint_now = allocate_footprint;
    footprint_now.way = way_now;
  end

  // The read needs every class committed on a filled line, which only hits
  // can give, so the victim choice stays off the read and release paths. A
  // hit on a line still being filled parks.
  always_comb begin
    way_read = allocate_footprint.way;
    for (int c = 0; c < 4; c++) begin
      if (!allocate_committed[c]) begin
        way_read[c] = hit_way[c];
      end
      class_readable[c] = !allocate_used[c] ||
                          ((allocate_committed[c] || class_hit[c]) &&
                           line_filled[4 * c + 32'(way_read[c])]);
    end
    footprint_read = allocate_footprint;
    footprint_read.way = way_read;
    all_committed = &(allocate_committed | commit);
    readable = &class_readable;
  end

  assign want_read = allocate_valid & readable & (~allocate_covered | ~fill_write);
  assign park = allocate_valid & allocate_covered & all_committed & ~readable;
  assign issue_new = want_read & ~replay_issue & issue_allowed;
  assign allocate_leave = park | issue_new;

  // The allocating stage's registers sit on the ungated branch, so a beat
  // arriving at a closed root gate goes straight in. The gate opens for the
  // cycle the pixel spends here.
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_valid <= 1'b0;
    end else if (lookup_take) begin
      allocate_valid <= 1'b1;
    end else if (allocate_leave) begin
      allocate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      allocate_quad      <= lookup_quad;
      allocate_pixel     <= lookup_pixel;
      allocate_covered   <= lookup_covered;
      allocate_frac_s    <= lookup_frac_s;
      allocate_frac_t    <= lookup_frac_t;
      allocate_env_s     <= lookup_env_s;
      allocate_env_t     <= lookup_env_t;
      allocate_footprint <= lookup_footprint;
      allocate_used      <= lookup_used;
      allocate_tag       <= lookup_tag;
      allocate_same      <= lookup_same;
    end else if (allocate_valid) begin
      allocate_footprint.way <= footprint_now.way;
    end
  end

  // The patched vector is written back every cycle so that it stays current
  // while the pixel waits.
  always_ff @(posedge clk) begin
    if (lookup_take) begin
      allocate_hit       <= lookup_hit;
      allocate_committed <= ~lookup_used;
    end else if (allocate_valid) begin
      allocate_hit       <= hit_vector;
      allocate_committed <= allocate_committed | commit;
    end
  end

  // last cycle's miss allocations
  always_ff @(posedge gated_clk) begin
    if (reset || invalidate) begin
      last_valid <= 4'b0000;
    end else begin
      last_valid <= take_allocate;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_way <= victim_way;
  end

  // ---------------------------------------------------------------------
  // Line state updates

  assign fill_done = fill_write & fill_write_beat & fill_write_phase;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 4; w++) begin
        line_hit[4 * c + w] = take_hit[c] && hit_way[c] == 2'(w);
        line_allocate[4 * c + w] = take_allocate[c] && victim_way[c] == 2'(w);
        new_lines[4 * c + w] = allocate_used[c] && way_read[c] == 2'(w);
      end
    end
    line_release = replay_issue ? replay_lines : (issue_new ? new_lines : 16'b0);
  end

  // A read drops its references one cycle after it issues, which keeps the
  // read decision out of the count update. Counts only run high for a cycle.
  always_ff @(posedge gated_clk) begin
    if (reset || invalidate) begin
      release_pending <= 16'b0;
    end else begin
      release_pending <= line_release;
    end
  end

  logic [15:0][7:0]  count_up;
  logic [15:0][7:0]  count_down;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      count_up[line]   = line_count[line] + 8'd1;
      count_down[line] = line_count[line] - 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int line = 0; line < 16; line++) begin
      if (reset || invalidate) begin
        line_valid[line]  <= 1'b0;
        line_filled[line] <= 1'b0;
        line_count[line]  <= 8'd0;
      end else begin
        if (line_allocate[line]) begin
          line_valid[line]  <= 1'b1;
          line_filled[line] <= 1'b0;
        end else if (fill_done && fill_write_slot == 4'(line)) begin
          line_filled[line] <= 1'b1;
        end
        // a victim has no reference and none to release
        if (line_allocate[line]) begin
          line_count[line] <= 8'd1;
        end else if (line_hit[line] && !release_pending[line]) begin
          line_count[line] <= count_up[line];
        end else if (release_pending[line] && !line_hit[line]) begin
          line_count[line] <= count_down[line];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (take_allocate[c]) begin
        line_tag[4 * c + 32'(victim_way[c])] <= allocate_tag[c];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (reset || invalidate) begin
        victim_pointer[c] <= 2'd0;
      end else if (commit[c]) begin
        victim_pointer[c] <= way_now[c] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Miss requests

  logic request_busy;

  tmu_fetch1_request request (
    .clk          (gated_clk),
    .rst          (reset),
    .bump_base    (bump_base),
    .bump_log2w   (bump_log2w),
    .push         (|take_allocate),
    .push_class   (take_allocate),
    .push_way     (victim_way),
    .line_tag     (line_tag),
    .c1_req_valid (c1_req_valid),
    .c1_req_ready (c1_req_ready),
    .c1_req_line  (c1_req_line),
    .c1_req_slot  (c1_req_slot),
    .busy         (request_busy)
  );

  // ---------------------------------------------------------------------
  // Park register (cycle 4): coordinate buffer write and queue push

  logic              departed;
  logic              parking;
  logic [6:0]        parking_address;
  record_t           parking_record;
  logic [7:0]        parking_frac_s;
  logic [7:0]        parking_frac_t;
  logic [23:0]       parking_env_s;
  logic [23:0]       parking_env_t;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      departed <= 1'b0;
      parking  <= 1'b0;
    end else begin
      departed <= allocate_leave;
      parking  <= park;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (park) begin
      parking_address <= {allocate_quad, allocate_pixel};
      parking_record  <= footprint_now;
      parking_frac_s  <= allocate_frac_s;
      parking_frac_t  <= allocate_frac_t;
      parking_env_s   <= allocate_env_s;
      parking_env_t   <= allocate_env_t;
    end
  end

  // ---------------------------------------------------------------------
  // Replay: the oldest parked pixel reads once all its lines are filled

  logic              head_valid;
  logic [6:0]        head_address;
  record_t           head_record;
  logic [7:0]        parked_count;
  logic              head_ready;

  tmu_fetch1_park park_queue (
    .clk          (gated_clk),
    .rst          (reset),
    .departed     (departed),
    .push         (parking),
    .push_address (parking_address),
    .push_record  (parking_record),
    .pop          (replay_issue),
    .head_valid   (head_valid),
    .head_address (head_address),
    .head_record  (head_record),
    .head_lines   (replay_lines),
    .parked       (parked_count)
  );

  assign head_ready = (replay_lines & ~line_filled) == 16'b0;

  // fills win the banks, replays come before new pixels
  assign replay_issue = head_valid & head_ready & ~fill_write & issue_allowed;

  // ---------------------------------------------------------------------
  // Banks (read in cycle 4) and coordinate buffer

  logic              bank_read;
  logic [3:0][5:0]   bank_words;
  logic [1:0]        bank_parity;
  logic [3:0][23:0]  lane_texel;
  logic [63:0]       parked_coordinates;

  assign bank_read = replay_issue | (issue_new & allocate_covered);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_words[b] = replay_issue ? bank_word(head_record, 2'(b)) : bank_word(footprint_read, 2'(b));
    end
    bank_parity = replay_issue ? {head_record.offset_y[0], head_record.offset_x[0]}
                               : {allocate_footprint.offset_y[0], allocate_footprint.offset_x[0]};
  end

  tmu_fetch1_banks banks (
    .clk         (gated_clk),
    .fill_write  (fill_write),
    .fill_slot   (fill_write_slot),
    .fill_beat   (fill_write_beat),
    .fill_phase  (fill_write_phase),
    .fill_texel  (fill_write_texel),
    .read        (bank_read),
    .read_word   (bank_words),
    .read_parity (bank_parity),
    .texel       (lane_texel)
  );

  // Written in the park cycle and read no earlier than the cycle after, so
  // the two ports never meet on one word.
  tmu_regfile_128x64 coordinate_buffer (
    .clk           (gated_clk),
    .write_enable  (parking),
    .write_address (parking_address),
    .write_mask    ({64{1'b1}}),
    .write_data    ({parking_env_t, parking_env_s, parking_frac_t, parking_frac_s}),
    .read_enable   (replay_issue),
    .read_address  (head_address),
    .read_data     (parked_coordinates)
  );

  // ---------------------------------------------------------------------
  // Read stage (cycle 4) and output

  logic              read_valid;
  logic              read_replay;
  logic [4:0]        read_quad;
  logic [1:0]        read_pixel;
  logic              read_covered;
  logic [7:0]        read_frac_s;
  logic [7:0]        read_frac_t;
  logic [23:0]       read_env_s;
  logic [23:0]       read_env_t;
  logic [167:0]      result;
  logic [167:0]      tx1_data;
  logic              output_busy;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= replay_issue | issue_new;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (replay_issue) begin
      read_replay  <= 1'b1;
      read_quad    <= head_address[6:2];
      read_pixel   <= head_address[1:0];
      read_covered <= 1'b1;
    end else if (issue_new) begin
      read_replay  <= 1'b0;
      read_quad    <= allocate_quad;
      read_pixel   <= allocate_pixel;
      read_covered <= allocate_covered;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_new && !replay_issue) begin
      read_frac_s <= allocate_frac_s;
      read_frac_t <= allocate_frac_t;
      read_env_s  <= allocate_env_s;
      read_env_t  <= allocate_env_t;
    end
  end

  always_comb begin
    result[167:163] = read_quad;
    result[162:161] = read_pixel;
    result[160]     = read_covered;
    if (read_replay) begin
      result[159:152] = parked_coordinates[7:0];
      result[151:144] = parked_coordinates[15:8];
      result[47:24]   = parked_coordinates[39:16];
      result[23:0]    = parked_coordinates[63:40];
    end else begin
      result[159:152] = read_frac_s;
      result[151:144] = read_frac_t;
      result[47:24]   = read_env_s;
      result[23:0]    = read_env_t;
    end
    // uncovered pixels read nothing and carry zero texels
    result[143:48] = read_covered ? lane_texel : 96'b0;
  end

  tmu_fetch1_output #(
    .WIDTH (168)
  ) output_stage (
    .clk           (gated_clk),
    .rst           (reset),
    .issue         (replay_issue | issue_new),
    .issue_allowed (issue_allowed),
    .push          (read_valid),
    .push_data     (result),
    .tx1_valid     (tx1_valid),
    .tx1_ready     (tx1_ready),
    .tx1_data      (tx1_data),
    .busy          (output_busy)
  );

  assign tx1_quad    = tx1_data[167:163];
  assign tx1_pixel   = tx1_data[162:161];
  assign tx1_covered = tx1_data[160];
  assign tx1_frac_s  = tx1_data[159:152];
  assign tx1_frac_t  = tx1_data[151:144];
  assign tx1_texel11 = tx1_data[143:120];
  assign tx1_texel01 = tx1_data[119:96];
  assign tx1_texel10 = tx1_data[95:72];
  assign tx1_texel00 = tx1_data[71:48];
  assign tx1_env_s   = tx1_data[47:24];
  assign tx1_env_t   = tx1_data[23:0];

  assign busy = allocate_valid | (|last_valid) | departed | (parked_count != 8'd0) | read_valid |
                (|release_pending) | output_busy | request_busy;

  // ---------------------------------------------------------------------
  // Assertions

  for (genvar c = 0; c < 4; c++) begin : class_checks
    for (genvar v = 0; v < 4; v++) begin : pair
      for (genvar w = v + 1; w < 4; w++) begin : other
        one_line_a_block: assert property (@(posedge gated_clk) disable iff (reset)
          !(line_valid[4 * c + v] && line_valid[4 * c + w] &&
            line_tag[4 * c + v] == line_tag[4 * c + w]));
      end
    end

    victim_not_filling: assert property (@(posedge gated_clk) disable iff (reset)
      !(take_allocate[c] && line_valid[4 * c + 32'(victim_way[c])] &&
        !line_filled[4 * c + 32'(victim_way[c])]));
  end

  for (genvar line = 0; line < 16; line++) begin : line_checks
    count_no_wrap: assert property (@(posedge gated_clk) disable iff (reset)
      !(line_hit[line] && !release_pending[line] && line_count[line] == 8'd255) &&
      !(release_pending[line] && !line_hit[line] && line_count[line] == 8'd0) &&
      !(line_allocate[line] && (line_count[line] != 8'd0 || release_pending[line])));
  end

  fill_into_waiting_line: assert property (@(posedge gated_clk) disable iff (reset)
    !fill_write || (line_valid[fill_write_slot] && !line_filled[fill_write_slot]));

  replay_reads_filled: assert property (@(posedge gated_clk) disable iff (reset)
    !replay_issue || (replay_lines & ~line_filled) == 16'b0);

endmodule
