// Unit testbench of the second texel cache
`timescale 1ns / 1ps

module tb_fetch2;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = !clk;

  // Design under test
  logic         scan_en = 1'b0;
  logic [31:0]  env_base = 32'h0010_0000;
  logic [3:0]   env_log2w = 4'd11;
  logic         invalidate2 = 1'b0;
  logic         fp2_valid;
  logic         fp2_ready;
  logic [4:0]   fp2_quad;
  logic [1:0]   fp2_pixel;
  logic         fp2_covered;
  logic [10:0]  fp2_x0;
  logic [10:0]  fp2_x1;
  logic [10:0]  fp2_y0;
  logic [10:0]  fp2_y1;
  logic [7:0]   fp2_frac_s;
  logic [7:0]   fp2_frac_t;
  logic [12:0]  fp2_lum;
  logic         tx2_valid;
  logic         tx2_ready;
  logic [4:0]   tx2_quad;
  logic [1:0]   tx2_pixel;
  logic         tx2_covered;
  logic [7:0]   tx2_frac_s;
  logic [7:0]   tx2_frac_t;
  logic [31:0]  tx2_texel00;
  logic [31:0]  tx2_texel10;
  logic [31:0]  tx2_texel01;
  logic [31:0]  tx2_texel11;
  logic [12:0]  tx2_lum;
  logic         c2_req_valid;
  logic         c2_req_ready;
  logic [39:0]  c2_req_line;
  logic [5:0]   c2_req_slot;
  logic         fill_valid;
  logic         fill_cache;
  logic [5:0]   fill_slot;
  logic         fill_beat;
  logic         fill_phase;
  logic [255:0] fill_data;

  tmu_fetch2 dut (.*);

  // Texture memory: every texel is a function of its line address and word
  function automatic logic [31:0] texel_word(logic [39:0] line, int word);
    logic [31:0] mixed;
    mixed = line[31:0] * 32'h9E37_79B1;
    mixed = mixed ^ (32'(word) * 32'h85EB_CA77) ^ {24'd0, line[39:32]};
    return mixed ^ (mixed >> 15);
  endfunction

  function automatic logic [39:0] line_of(int block_x, int block_y);
    return {8'd0, env_base} + 40'(block_y * ((1 << env_log2w) / 4)) + 40'(block_x);
  endfunction

  function automatic logic [31:0] texel_at(int x, int y);
    return texel_word(line_of(x >> 2, y >> 2), (y % 4) * 4 + (x % 4));
  endfunction

  // Test settings
  string test_name;
  int    send_rate = 100;
  int    output_rate = 100;
  int    request_rate = 100;
  int    latency_min = 6;
  int    latency_max = 12;
  int    first_cache_noise = 0;
  int    errors = 0;

  typedef struct {
    logic [4:0]  quad;
    logic [1:0]  pixel;
    logic        covered;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    logic [7:0]  frac_s;
    logic [7:0]  frac_t;
    logic [12:0] lum;
    logic [31:0] texel00;
    logic [31:0] texel10;
    logic [31:0] texel01;
    logic [31:0] texel11;
    longint      sent;
  } pixel_t;

  pixel_t send_queue[$];
  pixel_t in_flight[int];
  int     next_token = 0;
  int     sent_count = 0;
  int     received_count = 0;
  int     request_count = 0;
  longint cycle = 0;
  int     max_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Pixel builders
  function automatic pixel_t make_pixel(int x0, int x1, int y0, int y1, logic covered);
    pixel_t p;
    p.quad = 5'(next_token / 4);
    p.pixel = 2'(next_token % 4);
    next_token = next_token + 1;
    p.covered = covered;
    p.x0 = x0;
    p.x1 = x1;
    p.y0 = y0;
    p.y1 = y1;
    p.frac_s = 8'($urandom);
    p.frac_t = 8'($urandom);
    p.lum = 13'($urandom_range(4096));
    if (covered) begin
      p.texel00 = texel_at(x0, y0);
      p.texel10 = texel_at(x1, y0);
      p.texel01 = texel_at(x0, y1);
      p.texel11 = texel_at(x1, y1);
    end else begin
      p.texel00 = 32'd0;
      p.texel10 = 32'd0;
      p.texel01 = 32'd0;
      p.texel11 = 32'd0;
    end
    return p;
  endfunction

  // Footprint at integer texel (i, j) of a 2^log2w x 2^log2h texture
  function automatic pixel_t make_footprint(int i, int j, int log2h, logic clamp, logic covered);
    int width;
    int height;
    int x0;
    int x1;
    int y0;
    int y1;
    width = 1 << env_log2w;
    height = 1 << log2h;
    if (clamp) begin
      x0 = (i < 0) ? 0 : ((i > width - 1) ? width - 1 : i);
      x1 = (i + 1 > width - 1) ? width - 1 : ((i + 1 < 0) ? 0 : i + 1);
      y0 = (j < 0) ? 0 : ((j > height - 1) ? height - 1 : j);
      y1 = (j + 1 > height - 1) ? height - 1 : ((j + 1 < 0) ? 0 : j + 1);
    end else begin
      x0 = ((i % width) + width) % width;
      x1 = (((i + 1) % width) + width) % width;
      y0 = ((j % height) + height) % height;
      y1 = (((j + 1) % height) + height) % height;
    end
    return make_pixel(x0, x1, y0, y1, covered);
  endfunction

  // One block only: texels (4bx+1, 4by+1) to (4bx+2, 4by+2)
  function automatic pixel_t make_block(int block_x, int block_y);
    return make_pixel(4 * block_x + 1, 4 * block_x + 2, 4 * block_y + 1, 4 * block_y + 2, 1'b1);
  endfunction

  // Four blocks: the footprint crosses the corner of block (bx, by)
  function automatic pixel_t make_corner(int block_x, int block_y);
    return make_pixel(4 * block_x + 3, 4 * block_x + 4, 4 * block_y + 3, 4 * block_y + 4, 1'b1);
  endfunction

  // Pixel source
  always @(posedge clk) begin
    if (rst) begin
      fp2_valid <= 1'b0;
    end else if (!fp2_valid || fp2_ready) begin
      if (send_queue.size() > 0 && $urandom_range(99) < send_rate) begin
        pixel_t p;
        p = send_queue.pop_front();
        p.sent = cycle;
        if (in_flight.exists({p.quad, p.pixel})) begin
          $error("token %0d.%0d sent twice while in flight", p.quad, p.pixel);
        end
        in_flight[{p.quad, p.pixel}] = p;
        sent_count <= sent_count + 1;
        fp2_valid <= 1'b1;
        fp2_quad <= p.quad;
        fp2_pixel <= p.pixel;
        fp2_covered <= p.covered;
        fp2_x0 <= 11'(p.x0);
        fp2_x1 <= 11'(p.x1);
        fp2_y0 <= 11'(p.y0);
        fp2_y1 <= 11'(p.y1);
        fp2_frac_s <= p.frac_s;
        fp2_frac_t <= p.frac_t;
        fp2_lum <= p.lum;
      end else begin
        fp2_valid <= 1'b0;
      end
    end
  end

  // Pixel sink and checker
  always @(posedge clk) begin
    if (rst) begin
      tx2_ready <= 1'b0;
    end else begin
      tx2_ready <= $urandom_range(99) < output_rate;
    end
  end

  always @(posedge clk) begin
    if (!rst && tx2_valid && tx2_ready) begin
      int key;
      pixel_t p;
      key = {tx2_quad, tx2_pixel};
      if (!in_flight.exists(key)) begin
        $error("unexpected pixel %0d.%0d", tx2_quad, tx2_pixel);
        errors++;
      end else begin
        p = in_flight[key];
        in_flight.delete(key);
        received_count <= received_count + 1;
        if (int'(cycle - p.sent) > max_latency) begin
          max_latency = int'(cycle - p.sent);
        end
        if ($isunknown({tx2_texel00, tx2_texel10, tx2_texel01, tx2_texel11, tx2_frac_s, tx2_frac_t, tx2_lum, tx2_covered})) begin
          $error("pixel %0d.%0d has unknown bits", tx2_quad, tx2_pixel);
          errors++;
        end
        if (tx2_covered !== p.covered || tx2_frac_s !== p.frac_s || tx2_frac_t !== p.frac_t || tx2_lum !== p.lum) begin
          $error("pixel %0d.%0d side fields differ", tx2_quad, tx2_pixel);
          errors++;
        end
        if (tx2_texel00 !== p.texel00 || tx2_texel10 !== p.texel10 || tx2_texel01 !== p.texel01 || tx2_texel11 !== p.texel11) begin
          $error("pixel %0d.%0d x %0d,%0d y %0d,%0d: got %h %h %h %h expected %h %h %h %h", tx2_quad, tx2_pixel, p.x0, p.x1, p.y0, p.y1,
                 tx2_texel00, tx2_texel10, tx2_texel01, tx2_texel11, p.texel00, p.texel10, p.texel01, p.texel11);
          errors++;
        end
      end
    end
  end

  // L2: requests in order, each line returned as two beats held for two cycles
  typedef struct {
    logic [39:0] line;
    logic [5:0]  slot;
    longint      due;
  } request_t;

  request_t l2_queue[$];
  logic [63:0] slot_outstanding;

  always @(posedge clk) begin
    if (rst) begin
      c2_req_ready <= 1'b0;
    end else begin
      c2_req_ready <= $urandom_range(99) < request_rate;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_outstanding = 64'd0;
    end else if (c2_req_valid && c2_req_ready) begin
      request_t r;
      r.line = c2_req_line;
      r.slot = c2_req_slot;
      r.due = cycle + longint'($urandom_range(latency_max, latency_min));
      if (slot_outstanding[c2_req_slot]) begin
        $error("slot %0d requested again while its fill is outstanding", c2_req_slot);
        errors++;
      end
      slot_outstanding[c2_req_slot] = 1'b1;
      l2_queue.push_back(r);
      request_count <= request_count + 1;
    end
  end

  int          fill_step = 0;
  request_t    fill_request;
  logic [511:0] fill_line;

  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_step = 0;
    end else if (fill_step != 0) begin
      fill_valid <= 1'b1;
      fill_cache <= 1'b1;
      fill_slot <= fill_request.slot;
      fill_beat <= fill_step[1];
      fill_phase <= fill_step[0];
      fill_data <= fill_step[1] ? fill_line[511:256] : fill_line[255:0];
      fill_step = (fill_step + 1) % 4;
      if (fill_step == 0) begin
        slot_outstanding[fill_request.slot] = 1'b0;
      end
    end else if (l2_queue.size() > 0 && l2_queue[0].due <= cycle && $urandom_range(3) != 0) begin
      fill_request = l2_queue.pop_front();
      for (int word = 0; word < 16; word++) begin
        fill_line[32 * word +: 32] = texel_word(fill_request.line, word);
      end
      fill_valid <= 1'b1;
      fill_cache <= 1'b1;
      fill_slot <= fill_request.slot;
      fill_beat <= 1'b0;
      fill_phase <= 1'b0;
      fill_data <= fill_line[255:0];
      fill_step = 1;
    end else if (first_cache_noise != 0 && $urandom_range(3) == 0) begin
      fill_valid <= 1'b1;
      fill_cache <= 1'b0;
      fill_slot <= 6'($urandom);
      fill_beat <= 1'($urandom);
      fill_phase <= 1'($urandom);
      fill_data <= {8{$urandom}};
    end else begin
      fill_valid <= 1'b0;
      fill_cache <= 1'($urandom);
      fill_slot <= 6'($urandom);
      fill_data <= {8{$urandom}};
    end
  end

  // Helpers
  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (send_queue.size() == 0 && in_flight.num() == 0 && l2_queue.size() == 0 && fill_step == 0 && !fp2_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      limit--;
      if (limit == 0) begin
        $error("not idle: %0d to send, %0d in flight, %0d at L2", send_queue.size(), in_flight.num(), l2_queue.size());
        errors++;
        finish_test();
      end
    end
  endtask

  task automatic do_reset();
    rst = 1'b1;
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  task automatic finish_test();
    counts_must_be_zero = 1'b1;
    @(posedge clk);
    @(posedge clk);
    $display("events: queue peak %0d, held for a way %0d, held for a request %0d, fill over read %0d, same-way take and release %0d",
             queue_peak, held_no_way, held_no_request, fill_over_read, same_way_release);
    $display("sent %0d, received %0d, requests %0d, max latency %0d cycles", sent_count, received_count, request_count, max_latency);
    if (errors == 0 && in_flight.num() == 0 && send_queue.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic expect_requests(int count, string what);
    if (request_count != count) begin
      $error("%s: %0d requests, expected %0d", what, request_count, count);
      errors++;
    end
  endtask

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog");
    errors++;
    finish_test();
  end

  // Tests
  task automatic send(pixel_t p);
    send_queue.push_back(p);
  endtask

  // Register inputs change away from the clock edge
  task automatic invalidate_with_base(logic [31:0] base);
    @(negedge clk);
    env_base = base;
    invalidate2 = 1'b1;
    @(negedge clk);
    invalidate2 = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic check_gate_closed();
    if (dut.gate_enable !== 1'b0) begin
      $error("root clock gate still enabled while idle");
      errors++;
    end
  endtask

  task automatic test_hits();
    int start;
    env_log2w = 4'd3;
    for (int n = 0; n < 40; n++) begin
      send(make_footprint($urandom_range(7), $urandom_range(7), 3, 1'b0, 1'b1));
    end
    wait_idle(2000);
    expect_requests(4, "8x8 texture");
    check_gate_closed();
    max_latency = 0;
    for (int n = 0; n < 400; n++) begin
      send(make_footprint($urandom_range(7), $urandom_range(7), 3, n[0], 1'b1));
    end
    wait_idle(2000);
    expect_requests(4, "8x8 texture, hits only");
    if (max_latency != 5) begin
      $error("hit latency %0d, expected 5", max_latency);
      errors++;
    end
  endtask

  task automatic test_misses();
    latency_max = 30;
    for (int n = 0; n < 400; n++) begin
      send(make_footprint($urandom_range(2047), $urandom_range(2047), 11, 1'b0, 1'b1));
    end
    wait_idle(40000);
  endtask

  // Each of 16 blocks sits alone in its set, so it is requested once however its pixels meet
  task automatic test_same_block();
    latency_min = 20;
    latency_max = 40;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 16; k++) begin
        int count;
        count = $urandom_range(4, 1);
        for (int n = 0; n < count; n++) begin
          send(make_block(k % 4, k / 4));
        end
        if (k % 4 < 3 && k / 4 < 3) begin
          send(make_corner(k % 4, k / 4));
        end
      end
      wait_idle(5000);
    end
    expect_requests(16, "16 blocks, one a set");
  endtask

  // Pixel N replaces a block of a full set with X; pixel N+1 needs one of the five
  task automatic test_victim();
    int blocks[5];
    latency_min = 6;
    latency_max = 10;
    blocks = '{0, 4, 8, 12, 16};
    for (int round = 0; round < 40; round++) begin
      int target;
      target = round % 5;
      invalidate_with_base(32'h0020_0000 + 32'(round * 4096));
      for (int k = 0; k < 4; k++) begin
        send(make_block(blocks[k], 0));
      end
      wait_idle(2000);
      for (int n = 0; n < (round / 5) % 4 * 3; n++) begin
        send(make_block(blocks[$urandom_range(3)], 0));
      end
      wait_idle(2000);
      send(make_block(blocks[4], 0));
      send(make_block(blocks[target], 0));
      if (round >= 20) begin
        send(make_block(blocks[$urandom_range(4)], 0));
      end
      wait_idle(2000);
    end
  endtask

  // Every way of the set is referenced while pixel P is held, its other classes hitting and missing
  task automatic test_hold();
    pixel_t p;
    latency_min = 60;
    latency_max = 70;
    send(make_block(17, 16));
    wait_idle(2000);
    for (int k = 0; k < 4; k++) begin
      send(make_block(4 * k, 0));
    end
    p = make_corner(16, 16);
    send(p);
    send(make_block(1, 1));
    send(make_corner(5, 9));
    send(make_block(17, 16));
    wait_idle(5000);
    if (held_no_way < 20) begin
      $error("pixel held %0d cycles for a way", held_no_way);
      errors++;
    end
    if (max_latency < 60) begin
      $error("held pixel left after %0d cycles", max_latency);
      errors++;
    end
  endtask

  // A held pixel whose hit way was replaced in its first allocate cycle must keep the cleared bit
  task automatic test_victim_held();
    for (int round = 0; round < 4; round++) begin
      latency_min = 6;
      latency_max = 10;
      invalidate_with_base(32'h0040_0000 + 32'(round * 4096));
      for (int k = 0; k < 4; k++) begin
        send(make_block(4 * k, 0));
      end
      wait_idle(2000);
      latency_min = 80;
      latency_max = 80;
      send(make_block(1, 0));
      for (int k = 0; k < 4; k++) begin
        if (k != round) begin
          send(make_block(4 * k, 0));
        end
      end
      send(make_block(16, 0));
      send(make_block(4 * round, 0));
      wait_idle(5000);
      if (held_no_way < 20 * (round + 1)) begin
        $error("round %0d: the last pixel was not held for a way", round);
        errors++;
      end
    end
  endtask

  // The L2 stops taking requests while a pixel misses in several classes
  task automatic test_l2_backpressure();
    latency_min = 6;
    latency_max = 10;
    send(make_block(17, 16));
    wait_idle(2000);
    request_rate = 0;
    send(make_block(0, 0));
    send(make_block(0, 2));
    send(make_block(2, 0));
    send(make_block(2, 2));
    send(make_block(4, 0));
    send(make_corner(18, 18));
    send(make_corner(16, 16));
    send(make_block(17, 16));
    repeat (60) @(posedge clk);
    request_rate = 100;
    wait_idle(5000);
    if (held_no_request < 20) begin
      $error("no pixel was held for a request slot");
      errors++;
    end
  endtask

  // A beat waits behind a held pixel while that pixel's other class allocates the beat's block.
  // The pixel waits for a way in class 0 and for a request slot in class 1, which clears first.
  task automatic test_skid_patch();
    latency_min = 60;
    latency_max = 60;
    request_rate = 0;
    for (int k = 0; k < 4; k++) begin
      send(make_block(4 * k, 0));
    end
    send(make_block(1, 0));
    send(make_block(1, 2));
    send(make_corner(16, 16));
    send(make_block(17, 16));
    repeat (40) @(posedge clk);
    request_rate = 100;
    wait_idle(5000);
    expect_requests(10, "block of the held pixel taken once");
    if (held_no_request < 20 || held_no_way < 40) begin
      $error("the pixel was held %0d cycles for a request slot and %0d for a way", held_no_request, held_no_way);
      errors++;
    end
  endtask

  task automatic test_queue_full();
    latency_min = 50;
    latency_max = 60;
    for (int k = 0; k < 24; k++) begin
      send(make_block(k % 8, k / 8));
    end
    wait_idle(5000);
    if (queue_peak != 8) begin
      $error("wait queue peaked at %0d entries", queue_peak);
      errors++;
    end
    expect_requests(24, "24 blocks");
  endtask

  task automatic test_backpressure();
    env_log2w = 4'd6;
    send_rate = 90;
    output_rate = 30;
    request_rate = 50;
    latency_max = 25;
    for (int n = 0; n < 600; n++) begin
      send(make_footprint($urandom_range(63), $urandom_range(63), 6, 1'b0, $urandom_range(9) != 0));
    end
    wait_idle(40000);
  endtask

  task automatic test_invalidate();
    int xs[60];
    int ys[60];
    env_log2w = 4'd4;
    for (int n = 0; n < 60; n++) begin
      xs[n] = $urandom_range(15);
      ys[n] = $urandom_range(15);
    end
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 60; n++) begin
        send(make_footprint(xs[n], ys[n], 4, 1'b0, 1'b1));
      end
      wait_idle(5000);
      repeat (60) @(posedge clk);
      invalidate_with_base(32'h0030_0000 + 32'(round * 256));
    end
    expect_requests(48, "16 blocks in three rounds");
  endtask

  task automatic test_random();
    first_cache_noise = 1;
    for (int round = 0; round < 12; round++) begin
      int log2h;
      logic clamp;
      invalidate_with_base($urandom);
      env_log2w = 4'($urandom_range(11, 2));
      log2h = $urandom_range(11, 2);
      clamp = 1'($urandom);
      send_rate = $urandom_range(100, 40);
      output_rate = $urandom_range(100, 40);
      request_rate = $urandom_range(100, 30);
      latency_min = $urandom_range(20, 4);
      latency_max = latency_min + $urandom_range(30);
      for (int n = 0; n < 250; n++) begin
        int span;
        span = (round % 3 == 0) ? 8 : (1 << env_log2w) + 2;
        send(make_footprint($urandom_range(span) - 1, $urandom_range((round % 3 == 0) ? 8 : (1 << log2h) + 2) - 1, log2h, clamp, $urandom_range(9) != 0));
      end
      wait_idle(40000);
    end
    if (same_way_release == 0 || fill_over_read == 0) begin
      $error("no take and release of one way in a cycle, or no fill over a read");
      errors++;
    end
  endtask

  // Reset in mid-traffic drops every pixel and line; the L2 drops its returns with it
  task automatic test_reset();
    env_log2w = 4'd5;
    latency_max = 30;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 100; n++) begin
        send(make_footprint($urandom_range(31), $urandom_range(31), 5, 1'b0, 1'b1));
      end
      repeat (40 + 17 * round) @(posedge clk);
      rst <= 1'b1;
      send_queue.delete();
      in_flight.delete();
      l2_queue.delete();
      repeat (16) @(posedge clk);
      rst <= 1'b0;
      for (int n = 0; n < 100; n++) begin
        send(make_footprint($urandom_range(31), $urandom_range(31), 5, 1'b0, 1'b1));
      end
      wait_idle(20000);
    end
  endtask

  // Internal events the directed cases aim at
  int queue_peak = 0;
  int held_no_way = 0;
  int held_no_request = 0;
  int fill_over_read = 0;
  int same_way_release = 0;
  logic counts_must_be_zero = 1'b0;

  always @(posedge clk) begin
    if (!rst && dut.fill_write && dut.head_ready) begin
      fill_over_read++;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_class_peek
    always @(posedge clk) begin
      if (!rst && dut.s1_select[c] != 4'b0000 && !dut.class_take[c] && dut.patched[c] == 4'b0000) begin
        if (dut.request_space[c]) begin
          held_no_way++;
        end else begin
          held_no_request++;
        end
      end
    end

    for (genvar set = 0; set < 4; set++) begin : g_set_peek
      always @(posedge clk) begin
        if (!rst && (dut.g_class[c].u_class.g_set[set].u_set.take_way & dut.release_way[c][set]) != 4'b0000) begin
          same_way_release++;
        end
        if (counts_must_be_zero && dut.g_class[c].u_class.g_set[set].u_set.count != '0) begin
          $error("class %0d set %0d keeps references while idle", c, set);
          errors++;
        end
      end
    end
  end


  always @(posedge clk) begin
    if (!rst && dut.queue_count > queue_peak) begin
      queue_peak = dut.queue_count;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    do_reset();
    case (test_name)
      "hits": test_hits();
      "misses": test_misses();
      "dr1_two_misses_one_block": test_same_block();
      "dr1_victim_then_hit": test_victim();
      "dr2_held_class_retakes": test_hold();
      "queue_full": test_queue_full();
      "skid_patch": test_skid_patch();
      "dr1_victim_then_hit_held": test_victim_held();
      "dr2_held_by_l2_backpressure": test_l2_backpressure();
      "backpressure": test_backpressure();
      "invalidate_after_drain": test_invalidate();
      "random": test_random();
      "reset": test_reset();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    wait_idle(40000);
    check_gate_closed();
    finish_test();
  end

endmodule
