// Test sequence of the first-cache unit bench, included in tb_fetch1

  // block coordinates of a request's line under the current texture
  function automatic int request_block_x(input logic [39:0] line);
    return int'(line - 40'(bump_base)) & ((1 << (bump_log2w - 2)) - 1);
  endfunction

  // event counters read from the unit
  int patch_sets = 0;
  int patch_clears = 0;
  int held_cycles = 0;
  int parks = 0;
  int replays = 0;
  int release_victims = 0;
  int release_hits = 0;
  int fill_wins = 0;
  int parks_on_last_write = 0;
  logic [6:0] park_order [$];

  always @(posedge clk) begin
    if (!rst && dut.gate_enable) begin
      for (int c = 0; c < 4; c++) begin
        if (dut.allocate_valid && !dut.allocate_committed[c] && dut.last_valid[c]) begin
          if (dut.allocate_same[c] && !dut.allocate_hit[c][dut.last_way[c]]) begin
            patch_sets++;
          end
          if (!dut.allocate_same[c] && dut.allocate_hit[c][dut.last_way[c]]) begin
            patch_clears++;
          end
        end
      end
      held_cycles += int'(dut.allocate_valid && !dut.all_committed);
      for (int c = 0; c < 4; c++) begin
        if (dut.allocate_valid && dut.allocate_used[c] && !dut.allocate_committed[c] &&
            !dut.class_hit[c] && !dut.class_free[c] && (dut.line_release[4 * c +: 4] != 4'b0)) begin
          release_victims++;
        end
        if (dut.take_hit[c] && dut.line_release[4 * c + int'(dut.hit_way[c])]) begin
          release_hits++;
        end
      end
      fill_wins += int'(dut.head_valid && dut.head_ready && dut.fill_write);
      parks_on_last_write += int'(dut.park && dut.fill_done && dut.new_lines[dut.fill_write_slot]);

      // parked pixels replay oldest first
      if (dut.replay_issue) begin
        if (park_order.size() == 0 || park_order[0] != dut.head_address) begin
          fail($sformatf("replay of %0d is not the oldest parked pixel", dut.head_address));
        end else begin
          void'(park_order.pop_front());
        end
      end
      if (dut.park) begin
        park_order.push_back({dut.allocate_quad, dut.allocate_pixel});
      end
      parks       += int'(dut.park);
      replays     += int'(dut.replay_issue);
    end
  end

  task automatic expect_requests(input string name, input int first, input int want);
    if (requests - first != want) begin
      fail($sformatf("%s: %0d requests, want %0d", name, requests - first, want));
    end
  endtask

  // random footprints over a square of blocks, repeat or clamp edges
  task automatic random_pixels(input int count, input int span, input int uncovered_percent,
                               input logic clamp = 1'b0);
    int x;
    int y;
    int width;
    width = 1 << bump_log2w;
    for (int i = 0; i < count; i++) begin
      x = $urandom_range(span - 1);
      y = $urandom_range(span - 1);
      if ($urandom_range(99) < uncovered_percent) begin
        send(x, (x + 1) % width, y, (y + 1) % width, 1'b0);
      end else if (clamp && $urandom_range(9) == 0) begin
        send(0, 0, y, (y + 1) % width);
      end else begin
        send_at(x, y, clamp, clamp, bump_log2w);
      end
    end
  endtask

  initial begin : test_sequence
    string only;
    int first;
    int start;
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end
    @(negedge clk);
    reset_unit();
    @(negedge clk);

    // hits, misses and fills on a small region
    if (only == "all" || only == "hits") begin
      set_texture(32'h0000_1000, 6);
      @(negedge clk);
      random_pixels(400, 16, 0);
      drain("hits");
      invalidate();
      @(negedge clk);
      for (int i = 0; i < 16; i += 4) begin
        send_at(i, 0);
      end
      drain("hits prime");
      first = requests;
      max_latency = 0;
      @(negedge clk);
      for (int i = 0; i < 64; i++) begin
        send_at(i % 15, i % 3);
      end
      drain("hits, all resident");
      expect_requests("hits, all resident", first, 0);
      // after a long idle the root gate is closed and the next pixel must
      // still see the pipeline's latency
      wait_cycles(60);
      if (dut.gate_enable !== 1'b0) begin
        fail("hits: root gate still open after 60 idle cycles");
      end
      @(negedge clk);
      send_at(5, 1);
      drain("hits after idle");
      $display("hits: latency of resident pixels at most %0d cycles", max_latency);
      if (max_latency > 3) begin
        fail("resident pixels slower than the pipeline");
      end
    end

    // two pixels missing on one block, then a four-block footprint twice
    if (only == "all" || only == "same_block") begin
      set_texture(32'h0000_2000, 6);
      @(negedge clk);
      first = requests;
      send_at(1, 1);
      send_at(1, 1);
      drain("same block");
      expect_requests("same block", first, 1);
      first = requests;
      send_at(7, 11);
      send_at(7, 11);
      send_at(7, 11);
      drain("same four blocks");
      expect_requests("same four blocks", first, 4);
    end

    // DR-1: a pixel allocating over a resident block while the next pixel
    // looks up that block, and the next pixel needing the new block
    if (only == "all" || only == "victim") begin
      set_texture(32'h0000_3000, 7);
      for (int v = 0; v < 4; v++) begin
        @(negedge clk);
        for (int b = 0; b < 4; b++) begin
          send_at(8 * b + 1, 1);
        end
        drain("victim prime");
        @(negedge clk);
        send_at(8 * (4 + v) + 1, 1);
        send_at(8 * v + 1, 1);
        send_at(8 * (4 + v) + 1, 1);
        send_at(8 * v + 1, 1);
        drain("victim reuse");
        invalidate();
      end
      $display("victim: patched hit bits set %0d, cleared %0d", patch_sets, patch_clears);
      if (patch_sets == 0 || patch_clears == 0) begin
        fail("victim: the hit-vector patch was not exercised");
      end
    end

    // DR-2: class 0 fully referenced by parked pixels while a pixel that
    // hits class 1 and allocates classes 2 and 3 waits for class 0
    if (only == "all" || only == "class_held") begin
      set_texture(32'h0000_4000, 7);
      @(negedge clk);
      send_at(37, 1);
      drain("class held prime");
      l2_hold = 1;
      @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        send_at(8 * b + 1, 9);
      end
      start = held_cycles;
      // the pixels behind the waiting one back up into the driver
      fork
        begin
          send(35, 36, 3, 4);
          send_at(37, 2);
          send_at(38, 6);
        end
      join_none
      wait_cycles(40);
      if (held_cycles - start < 20) begin
        fail($sformatf("class held: waited only %0d cycles", held_cycles - start));
      end
      for (int c = 1; c < 4; c++) begin
        for (int w = 0; w < 4; w++) begin
          if (dut.line_count[4 * c + w] > 8'd1) begin
            fail($sformatf("class held: line %0d count %0d grew while held", 4 * c + w,
                           dut.line_count[4 * c + w]));
          end
        end
      end
      $display("class held: pixel waited %0d cycles", held_cycles - start);
      l2_hold = 0;
      drain("class held");
    end

    // DR-1 with a wait: the next pixel's hit line is taken as a victim, the
    // patch clears its hit and no line is free, so it waits on the patched vector
    if (only == "all" || only == "victim_held") begin
      set_texture(32'h0000_4800, 7);
      @(negedge clk);
      send_at(1, 17);
      drain("victim held prime");
      l2_hold = 1;
      @(negedge clk);
      for (int b = 1; b < 4; b++) begin
        send_at(8 * b + 1, 17);
      end
      start = held_cycles;
      first = patch_clears;
      fork
        begin
          send_at(33, 17);
          send_at(1, 17);
        end
      join_none
      wait_cycles(30);
      if (patch_clears == first || held_cycles - start < 20) begin
        fail("victim held: the cleared hit and the wait were not both exercised");
      end
      l2_hold = 0;
      drain("victim held");
    end

    // the request port stalled while pixels miss in all four classes
    if (only == "all" || only == "request_stall") begin
      set_texture(32'h0000_4c00, 7);
      l2_ready_percent = 0;
      @(negedge clk);
      fork
        begin
          send_at(3, 3);
          send_at(11, 3);
          send_at(3, 11);
          send_at(4, 4);
        end
      join_none
      wait_cycles(50);
      l2_ready_percent = 80;
      drain("request stall");
    end

    // DR-3: equal in-block offsets, first blocks in different classes
    if (only == "all" || only == "first_class") begin
      set_texture(32'h0000_5000, 6);
      l2_hold = 1;
      @(negedge clk);
      first = requests;
      send_at(5, 1);
      send_at(1, 1);
      send_at(5, 1);
      wait_cycles(20);
      l2_hold = 0;
      drain("first class");
      expect_requests("first class", first, 2);
    end

    // clamp on a 16-wide texture: first column 7 enters block column 2,
    // first column 15 stays in block column 3 and references nothing beyond
    if (only == "all" || only == "clamp") begin
      set_texture(32'h0000_6000, 4);
      l2_hold = 1;
      @(negedge clk);
      first = requests;
      send(7, 8, 5, 6);
      send(15, 15, 5, 6);
      send(15, 15, 7, 8);
      send(7, 8, 5, 6);
      wait_cycles(20);
      l2_hold = 0;
      drain("clamp");
      expect_requests("clamp", first, 4);
    end

    // parking and replay: replays overtaken by hits and by each other
    if (only == "all" || only == "replay") begin
      set_texture(32'h0000_7000, 7);
      l2_latency_min = 30;
      l2_latency_max = 30;
      @(negedge clk);
      send_at(1, 1);
      drain("replay prime");
      first = order_changes;
      @(negedge clk);
      send_at(9, 1);
      send_at(17, 1);
      send_at(9, 1);
      send_at(1, 1);
      send_at(2, 1);
      send_at(17, 1);
      drain("replay");
      $display("replay: %0d order changes at the output", order_changes - first);
      if (order_changes == first) begin
        fail("replay: results left in arrival order");
      end
      l2_latency_min = 4;
      l2_latency_max = 20;
    end

    // oldest first: two pixels of neighbouring quads park a cycle apart while
    // the replay search runs free, many times over
    if (only == "all" || only == "replay_order") begin
      set_texture(32'h0000_7800, 8);
      @(negedge clk);
      for (int i = 0; i < 200; i++) begin
        send(0, 1, 0, 1, 1'b0);
        send(0, 1, 0, 1, 1'b0);
        send(0, 1, 0, 1, 1'b0);
        send_at((8 * i) % 256 + 1, 4 * ((8 * i) / 256) + 1, 1'b0, 1'b0, 8);
        send_at((8 * i + 4) % 256 + 1, 4 * ((8 * i + 4) / 256) + 1, 1'b0, 1'b0, 8);
        send(0, 1, 0, 1, 1'b0);
        send(0, 1, 0, 1, 1'b0);
        send(0, 1, 0, 1, 1'b0);
        wait_cycles($urandom_range(40, 1));
      end
      drain("replay order");
    end

    // uncovered pixels pass without lookups
    if (only == "all" || only == "uncovered") begin
      set_texture(32'h0000_8000, 6);
      @(negedge clk);
      first = requests;
      for (int i = 0; i < 32; i++) begin
        send(4 * i, 4 * i + 1, 8, 9, 1'b0);
      end
      drain("uncovered");
      expect_requests("uncovered", first, 0);
    end

    // back-pressure on tx1 with misses, gaps and second-cache fills
    if (only == "all" || only == "backpressure") begin
      set_texture(32'h0001_0000, 7);
      output_stall_percent = 60;
      input_gap_percent = 20;
      @(negedge clk);
      random_pixels(1500, 40, 10);
      drain("backpressure");
      output_stall_percent = 0;
      input_gap_percent = 0;
    end

    // full throughput on resident lines
    if (only == "all" || only == "throughput") begin
      set_texture(32'h0002_0000, 6);
      @(negedge clk);
      for (int i = 0; i < 16; i++) begin
        send_at(i, 0);
      end
      drain("throughput prime");
      @(negedge clk);
      start = cycle;
      for (int i = 0; i < 256; i++) begin
        send_at(i % 16, 0);
      end
      drain("throughput");
      $display("throughput: 256 resident pixels in %0d cycles", cycle - start);
      if (cycle - start > 256 + 16) begin
        fail("throughput below one pixel a clock");
      end
    end

    // invalidation: a new base must be fetched again
    if (only == "all" || only == "invalidate") begin
      set_texture(32'h0003_0000, 6);
      @(negedge clk);
      send_at(7, 7);
      drain("invalidate prime");
      first = requests;
      send_at(7, 7);
      drain("invalidate resident");
      expect_requests("invalidate resident", first, 0);
      set_texture(32'h0003_4000, 6);
      @(negedge clk);
      first = requests;
      send_at(7, 7);
      drain("invalidate new base");
      expect_requests("invalidate new base", first, 4);
      invalidate();
      @(negedge clk);
      first = requests;
      send_at(7, 7);
      drain("invalidate same base");
      expect_requests("invalidate same base", first, 4);
    end

    // long random run over a large texture, clamp and repeat mixed
    if (only == "all" || only == "random") begin
      set_texture(32'h0010_0000, 8);
      l2_latency_max = 60;
      output_stall_percent = 20;
      input_gap_percent = 10;
      @(negedge clk);
      random_pixels(3000, 96, 5);
      random_pixels(1000, 256, 5, 1'b1);
      drain("random");
      $display("random: releases in a waiting class %0d, hits on released lines %0d, fills over ready replays %0d, parks in a line's last fill write %0d",
               release_victims, release_hits, fill_wins, parks_on_last_write);
      if (release_victims == 0 || release_hits == 0 || fill_wins == 0 || parks_on_last_write == 0) begin
        fail("random: a release or fill collision was never seen");
      end
      output_stall_percent = 0;
      input_gap_percent = 0;
    end

    // a base near the top of the 32-bit range carries into line bit 32
    if (only == "all" || only == "high_base") begin
      set_texture(32'hFFFF_FFF0, 8);
      @(negedge clk);
      random_pixels(300, 256, 0);
      drain("high base");
    end

    // reset in mid-traffic, then traffic again
    if (only == "all" || only == "reset") begin
      set_texture(32'h0020_0000, 7);
      @(negedge clk);
      random_pixels(100, 64, 5);
      wait_cycles(7);
      reset_unit();
      @(negedge clk);
      random_pixels(300, 32, 5);
      drain("after reset");
    end

    $display("fetch1 bench: %0d pixels, %0d requests, %0d parks, %0d replays, %0d errors",
             total_received, requests, parks, replays, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #2000000;
    $fatal(1, "watchdog: bench did not finish");
  end
