// Unit testbench of the first texel cache
`timescale 1ns / 1ps

module tb_fetch1;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // texture state
  logic [31:0] bump_base = 32'h0000_1000;
  logic [3:0]  bump_log2w = 4'd6;
  logic        invalidate1 = 1'b0;

  // pixel input
  logic        fp1_valid = 1'b0;
  logic        fp1_ready;
  logic [4:0]  fp1_quad;
  logic [1:0]  fp1_pixel;
  logic        fp1_covered;
  logic [10:0] fp1_x0;
  logic [10:0] fp1_x1;
  logic [10:0] fp1_y0;
  logic [10:0] fp1_y1;
  logic [7:0]  fp1_frac_s;
  logic [7:0]  fp1_frac_t;
  logic [23:0] fp1_env_s;
  logic [23:0] fp1_env_t;

  // texel output
  logic        tx1_valid;
  logic        tx1_ready = 1'b1;
  logic [4:0]  tx1_quad;
  logic [1:0]  tx1_pixel;
  logic        tx1_covered;
  logic [7:0]  tx1_frac_s;
  logic [7:0]  tx1_frac_t;
  logic [23:0] tx1_texel00;
  logic [23:0] tx1_texel10;
  logic [23:0] tx1_texel01;
  logic [23:0] tx1_texel11;
  logic [23:0] tx1_env_s;
  logic [23:0] tx1_env_t;

  // L2
  logic         c1_req_valid;
  logic         c1_req_ready = 1'b0;
  logic [39:0]  c1_req_line;
  logic [3:0]   c1_req_slot;
  logic         fill_valid = 1'b0;
  logic         fill_cache = 1'b0;
  logic [5:0]   fill_slot = 6'd0;
  logic         fill_beat = 1'b0;
  logic         fill_phase = 1'b0;
  logic [255:0] fill_data = '0;

  tmu_fetch1 dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .bump_base    (bump_base),
    .bump_log2w   (bump_log2w),
    .invalidate1  (invalidate1),
    .fp1_valid    (fp1_valid),
    .fp1_ready    (fp1_ready),
    .fp1_quad     (fp1_quad),
    .fp1_pixel    (fp1_pixel),
    .fp1_covered  (fp1_covered),
    .fp1_x0       (fp1_x0),
    .fp1_x1       (fp1_x1),
    .fp1_y0       (fp1_y0),
    .fp1_y1       (fp1_y1),
    .fp1_frac_s   (fp1_frac_s),
    .fp1_frac_t   (fp1_frac_t),
    .fp1_env_s    (fp1_env_s),
    .fp1_env_t    (fp1_env_t),
    .tx1_valid    (tx1_valid),
    .tx1_ready    (tx1_ready),
    .tx1_quad     (tx1_quad),
    .tx1_pixel    (tx1_pixel),
    .tx1_covered  (tx1_covered),
    .tx1_frac_s   (tx1_frac_s),
    .tx1_frac_t   (tx1_frac_t),
    .tx1_texel00  (tx1_texel00),
    .tx1_texel10  (tx1_texel10),
    .tx1_texel01  (tx1_texel01),
    .tx1_texel11  (tx1_texel11),
    .tx1_env_s    (tx1_env_s),
    .tx1_env_t    (tx1_env_t),
    .c1_req_valid (c1_req_valid),
    .c1_req_ready (c1_req_ready),
    .c1_req_line  (c1_req_line),
    .c1_req_slot  (c1_req_slot),
    .fill_valid   (fill_valid),
    .fill_cache   (fill_cache),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .fill_phase   (fill_phase),
    .fill_data    (fill_data)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Texture memory: every word of every line is a hash of its line address
  // and index, so a wrong line or word shows up as wrong data.
  function automatic logic [31:0] memory_word(input logic [39:0] line, input int word);
    logic [31:0] h;
    h = line[31:0] * 32'h9E37_79B1 + 32'(word) * 32'h85EB_CA77 + {24'b0, line[39:32]};
    h = h ^ (h >> 15);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic logic [39:0] line_of(input int x, input int y);
    int blocks_per_row;
    blocks_per_row = 1 << (bump_log2w - 2);
    return 40'(bump_base) + 40'((y >> 2) * blocks_per_row + (x >> 2));
  endfunction

  function automatic logic [23:0] texel_at(input int x, input int y);
    logic [31:0] word;
    word = memory_word(line_of(x, y), (y & 3) * 4 + (x & 3));
    return word[23:0];
  endfunction

  // ---------------------------------------------------------------------
  // L2 model: accepts requests with random ready, returns lines in request
  // order after a latency, each beat held for phases 0 and 1. Fills for the
  // second cache are mixed in and must be ignored.
  int           l2_latency_min = 4;
  int           l2_latency_max = 20;
  int           l2_ready_percent = 80;
  int           l2_hold = 0;
  int           l2_noise_percent = 10;
  int           requests = 0;
  logic [39:0]  request_line [$];
  logic [3:0]   request_slot [$];
  int           request_due [$];

  always @(posedge clk) begin
    if (c1_req_valid && c1_req_ready) begin
      request_line.push_back(c1_req_line);
      request_slot.push_back(c1_req_slot);
      request_due.push_back(cycle + $urandom_range(l2_latency_max, l2_latency_min));
      requests++;
    end
    c1_req_ready <= !rst && ($urandom_range(99) < l2_ready_percent);
  end

  task automatic fill_beat_cycles(input logic cache, input logic [5:0] slot, input logic beat,
                                  input logic [255:0] data);
    for (int phase = 0; phase < 2; phase++) begin
      fill_valid <= 1'b1;
      fill_cache <= cache;
      fill_slot  <= slot;
      fill_beat  <= beat;
      fill_phase <= 1'(phase);
      fill_data  <= data;
      @(posedge clk);
    end
    fill_valid <= 1'b0;
    fill_data  <= {8{$urandom()}};
  endtask

  initial begin : l2_returns
    logic [255:0] data;
    logic [39:0]  line;
    logic [3:0]   slot;
    forever begin
      @(posedge clk);
      if ($urandom_range(99) < l2_noise_percent) begin
        fill_beat_cycles(1'b1, 6'($urandom()), 1'($urandom()), {8{$urandom()}});
      end else if (request_line.size() != 0 && request_due[0] <= cycle && l2_hold == 0 && !rst) begin
        line = request_line.pop_front();
        slot = request_slot.pop_front();
        void'(request_due.pop_front());
        for (int beat = 0; beat < 2; beat++) begin
          for (int i = 0; i < 8; i++) begin
            data[32*i +: 32] = memory_word(line, 8 * beat + i);
          end
          fill_beat_cycles(1'b0, {2'b0, slot}, 1'(beat), data);
          while ($urandom_range(99) < 30) begin
            @(posedge clk);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Expected results by {quad, pixel}
  typedef struct {
    logic        covered;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    logic [7:0]  frac_s;
    logic [7:0]  frac_t;
    logic [23:0] env_s;
    logic [23:0] env_t;
    int          sent;
  } pixel_t;

  pixel_t     expected [128];
  logic       pending [128];
  int         quad_pending [32];
  int         sent = 0;
  int         received = 0;
  int         total_received = 0;
  int         next_quad = 0;
  int         next_pixel = 0;
  int         input_gap_percent = 0;
  int         output_stall_percent = 0;
  int         max_latency = 0;
  int         order_changes = 0;
  int         last_received = -1;

  initial begin
    for (int i = 0; i < 128; i++) begin
      pending[i] = 1'b0;
    end
    for (int q = 0; q < 32; q++) begin
      quad_pending[q] = 0;
    end
  end

  // input driver, one call a pixel in quad order
  task automatic send(input int x0, input int x1, input int y0, input int y1,
                      input logic covered = 1'b1);
    int index;
    while (next_pixel == 0 && quad_pending[next_quad] != 0) begin
      @(negedge clk);
    end
    index = next_quad * 4 + next_pixel;
    expected[index].covered = covered;
    expected[index].x0 = x0;
    expected[index].x1 = x1;
    expected[index].y0 = y0;
    expected[index].y1 = y1;
    expected[index].frac_s = 8'($urandom());
    expected[index].frac_t = 8'($urandom());
    expected[index].env_s = 24'($urandom());
    expected[index].env_t = 24'($urandom());
    pending[index] = 1'b1;
    quad_pending[next_quad]++;
    // Driven at the falling edge: fp1_ready is stable there, so a high ready
    // means the transfer happens at the next rising edge.
    while ($urandom_range(99) < input_gap_percent) begin
      fp1_valid = 1'b0;
      @(negedge clk);
    end
    fp1_valid   = 1'b1;
    fp1_quad    = 5'(next_quad);
    fp1_pixel   = 2'(next_pixel);
    fp1_covered = covered;
    fp1_x0      = 11'(x0);
    fp1_x1      = 11'(x1);
    fp1_y0      = 11'(y0);
    fp1_y1      = 11'(y1);
    fp1_frac_s  = expected[index].frac_s;
    fp1_frac_t  = expected[index].frac_t;
    fp1_env_s   = expected[index].env_s;
    fp1_env_t   = expected[index].env_t;
    while (!fp1_ready) begin
      @(negedge clk);
    end
    expected[index].sent = cycle;
    sent++;
    @(negedge clk);
    fp1_valid = 1'b0;
    fp1_quad  = 5'bx;
    fp1_x0    = 11'bx;
    fp1_env_s = 24'bx;
    next_pixel = (next_pixel + 1) % 4;
    if (next_pixel == 0) begin
      next_quad = (next_quad + 1) % 32;
    end
  endtask

  // footprint of a pixel whose first texel is (x, y), repeat or clamp per axis
  task automatic send_at(input int x, input int y, input logic clamp_s = 1'b0,
                         input logic clamp_t = 1'b0, input int log2h = 6);
    int width;
    int height;
    int x1;
    int y1;
    width = 1 << bump_log2w;
    height = 1 << log2h;
    x1 = clamp_s ? ((x + 1 < width) ? x + 1 : width - 1) : (x + 1) % width;
    y1 = clamp_t ? ((y + 1 < height) ? y + 1 : height - 1) : (y + 1) % height;
    send(x, x1, y, y1);
  endtask

  // output monitor
  always @(posedge clk) begin
    int index;
    logic [23:0] want;
    tx1_ready <= $urandom_range(99) >= output_stall_percent;
    if (!rst && tx1_valid && tx1_ready) begin
      index = {tx1_quad, tx1_pixel};
      if ($isunknown({tx1_quad, tx1_pixel})) begin
        fail("tx1 quad or pixel unknown");
      end else if (!pending[index]) begin
        fail($sformatf("unexpected pixel %0d.%0d", tx1_quad, tx1_pixel));
      end else begin
        pixel_t p;
        p = expected[index];
        pending[index] = 1'b0;
        quad_pending[index / 4]--;
        received++;
        total_received++;
        if (index != (last_received + 1) % 128) begin
          order_changes++;
        end
        last_received = index;
        if (cycle - p.sent > max_latency) begin
          max_latency = cycle - p.sent;
        end
        if (tx1_covered !== p.covered || tx1_frac_s !== p.frac_s || tx1_frac_t !== p.frac_t ||
            tx1_env_s !== p.env_s || tx1_env_t !== p.env_t) begin
          fail($sformatf("pixel %0d.%0d sideband mismatch", tx1_quad, tx1_pixel));
        end
        if ($isunknown({tx1_texel00, tx1_texel10, tx1_texel01, tx1_texel11})) begin
          fail($sformatf("pixel %0d.%0d texel unknown", tx1_quad, tx1_pixel));
        end
        if (!p.covered) begin
          if ({tx1_texel00, tx1_texel10, tx1_texel01, tx1_texel11} !== '0) begin
            fail($sformatf("uncovered pixel %0d.%0d texels not zero", tx1_quad, tx1_pixel));
          end
        end else begin
          want = texel_at(p.x0, p.y0);
          if (tx1_texel00 !== want) begin
            fail($sformatf("pixel %0d.%0d texel00 (%0d,%0d) %h want %h", tx1_quad, tx1_pixel,
                           p.x0, p.y0, tx1_texel00, want));
          end
          want = texel_at(p.x1, p.y0);
          if (p.x1 != p.x0 && tx1_texel10 !== want) begin
            fail($sformatf("pixel %0d.%0d texel10 (%0d,%0d) %h want %h", tx1_quad, tx1_pixel,
                           p.x1, p.y0, tx1_texel10, want));
          end
          want = texel_at(p.x0, p.y1);
          if (p.y1 != p.y0 && tx1_texel01 !== want) begin
            fail($sformatf("pixel %0d.%0d texel01 (%0d,%0d) %h want %h", tx1_quad, tx1_pixel,
                           p.x0, p.y1, tx1_texel01, want));
          end
          want = texel_at(p.x1, p.y1);
          if (p.x1 != p.x0 && p.y1 != p.y0 && tx1_texel11 !== want) begin
            fail($sformatf("pixel %0d.%0d texel11 (%0d,%0d) %h want %h", tx1_quad, tx1_pixel,
                           p.x1, p.y1, tx1_texel11, want));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input string name, input int limit = 20000);
    int start;
    start = cycle;
    while (received != sent || fp1_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: drain timeout, %0d of %0d pixels out", name, received, sent));
        return;
      end
    end
    wait_cycles(4);
    check_idle(name);
  endtask

  // no reference left behind once every pixel is out
  task automatic check_idle(input string name);
    for (int line = 0; line < 16; line++) begin
      if (dut.line_count[line] != 8'd0) begin
        fail($sformatf("%s: line %0d count %0d after drain", name, line, dut.line_count[line]));
      end
    end
    if (dut.parked_count != 8'd0) begin
      fail($sformatf("%s: %0d pixels still parked", name, dut.parked_count));
    end
  endtask

  task automatic invalidate();
    @(posedge clk);
    invalidate1 <= 1'b1;
    @(posedge clk);
    invalidate1 <= 1'b0;
    wait_cycles(2);
  endtask

  task automatic reset_unit();
    rst <= 1'b1;
    wait_cycles(16);
    rst <= 1'b0;
    for (int i = 0; i < 128; i++) begin
      pending[i] = 1'b0;
    end
    for (int q = 0; q < 32; q++) begin
      quad_pending[q] = 0;
    end
    request_line.delete();
    request_slot.delete();
    request_due.delete();
    park_order.delete();
    sent = 0;
    received = 0;
    next_quad = 0;
    next_pixel = 0;
    wait_cycles(2);
  endtask

  task automatic set_texture(input logic [31:0] base, input int log2w);
    bump_base = base;
    bump_log2w = 4'(log2w);
    invalidate();
  endtask

  `include "fetch1_tests.svh"

endmodule
