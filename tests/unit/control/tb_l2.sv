// Unit testbench of tmu_l2
`timescale 1ns/1ps
module tb_l2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   quads_in_flight = 6'd0;
  logic         c1_req_valid = 1'b0;
  logic         c1_req_ready;
  logic [39:0]  c1_req_line = '0;
  logic [3:0]   c1_req_slot = '0;
  logic         c2_req_valid = 1'b0;
  logic         c2_req_ready;
  logic [39:0]  c2_req_line = '0;
  logic [5:0]   c2_req_slot = '0;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b0;
  logic [39:0]  l2_req_data;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data = '0;
  logic         fill_valid;
  logic         fill_cache;
  logic [5:0]   fill_slot;
  logic         fill_beat;
  logic         fill_phase;
  logic         fill_last;
  logic [255:0] fill_data;

  always #0.5 clk = ~clk;

  // Reset synchronizer and unit reset flop
  logic reset_meta = 1'b1;
  logic rst_ahead = 1'b1;
  logic rst = 1'b1;

  always @(posedge clk) begin
    reset_meta <= ~rst_n;
    rst_ahead  <= reset_meta;
    rst        <= rst_ahead;
  end

  tmu_l2 dut (.*);

  int errors = 0;
  int edge_count = 0;

  task automatic fail(input string message);
    $display("ERROR at edge %0d: %s", edge_count, message);
    errors++;
  endtask

  function automatic logic [255:0] beat_data(input logic [39:0] line, input logic beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = 32'(line) * 32'd16 + 32'(beat) * 32'd8 + 32'(i);
    end
    return data;
  endfunction

  // Request sources, a unique line number per request
  int         c1_left = 0;
  int         c2_left = 0;
  int         c1_sent = 0;
  int         c2_sent = 0;
  int         line_counter = 1;
  logic [6:0] route_of [logic [39:0]];
  int         source_rate = 100;
  int         l2_ready_rate = 100;
  int         l2_return_rate = 100;
  int         l2_hold = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (!c1_req_valid && c1_left != 0 && ($urandom % 100) < source_rate) begin
        c1_req_valid <= 1'b1;
        c1_req_line  <= 40'(line_counter) | 40'h10_0000_0000;
        c1_req_slot  <= 4'($urandom);
        line_counter++;
      end
      if (!c2_req_valid && c2_left != 0 && ($urandom % 100) < source_rate) begin
        c2_req_valid <= 1'b1;
        c2_req_line  <= 40'(line_counter) | 40'h20_0000_0000;
        c2_req_slot  <= 6'($urandom);
        line_counter++;
      end
      l2_req_ready <= ($urandom % 100) < l2_ready_rate;
    end
  end

  // L2 model: returns lines in request order, two beats each
  logic [39:0] l2_lines [$];
  int          return_beat = 0;
  int          outstanding = 0;
  int          max_outstanding = 0;
  logic [39:0] held_request;
  logic        request_held = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (l2_rsp_valid && !l2_rsp_ready_seen) begin
        l2_rsp_valid <= 1'b1;
      end else if (l2_lines.size() != 0 && l2_hold == 0 && ($urandom % 100) < l2_return_rate) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_data  <= beat_data(l2_lines[0], 1'(return_beat));
      end else begin
        l2_rsp_valid <= 1'b0;
      end
    end
  end

  // Fill events expected, in return order
  logic [6:0]   fill_route [$];
  logic [255:0] fill_expect [$];
  logic [1:0]   fill_beat_expect [$];
  logic         l2_rsp_ready_seen = 1'b0;
  logic         phase_one_due = 1'b0;
  int           c1_grants = 0;
  int           c2_grants = 0;
  int           last_cache = -1;
  int           alternations = 0;
  logic         rst_seen = 1'b0;

  // Handshakes at reset
  // The unit reset register is set at edge 2 after rst_n falls. Transfers at
  // edges 0 to 2 are counted by edge, and l2_req_valid and l2_rsp_ready are low
  // from edge 3.
  int fall_edges = 0;
  int reset_requests [3] = '{0, 0, 0};
  int reset_beats [3] = '{0, 0, 0};
  int request_waiting = 0;
  int return_ready = 0;

  always @(posedge clk) begin
    if (!rst_n && fall_edges < 3) begin
      if (l2_req_valid && l2_req_ready) reset_requests[fall_edges]++;
      if (l2_rsp_valid && l2_rsp_ready) reset_beats[fall_edges]++;
      if (fall_edges == 2 && l2_req_valid && !l2_req_ready) request_waiting++;
      if (fall_edges == 2 && l2_rsp_ready && !l2_rsp_valid) return_ready++;
    end
    if (rst && (rst_n || fall_edges >= 3) && (l2_req_valid || l2_rsp_ready)) begin
      fail($sformatf("l2_req_valid %b, l2_rsp_ready %b in the unit reset, rising edge %0d after rst_n fell",
                     l2_req_valid, l2_rsp_ready, fall_edges));
    end
    fall_edges = rst_n ? 0 : fall_edges + 1;
  end

  always @(posedge clk) begin
    edge_count++;
    rst_seen <= rst;
    l2_rsp_ready_seen = 1'b0;
    if (rst) begin
      if (rst_seen && (l2_req_valid || l2_rsp_ready || c1_req_ready || c2_req_ready)) begin
        fail("valid or ready high in reset");
      end
    end else begin
      // Cache side
      if (c1_req_valid && c1_req_ready) begin
        route_of[c1_req_line] = {3'd0, c1_req_slot};
        c1_req_valid <= 1'b0;
        c1_left--;
        c1_sent++;
      end
      if (c2_req_valid && c2_req_ready) begin
        route_of[c2_req_line] = {1'b1, c2_req_slot};
        c2_req_valid <= 1'b0;
        c2_left--;
        c2_sent++;
      end

      // L2 request port
      if (request_held && l2_req_data !== held_request) begin
        fail("l2_req_data changed while held");
      end
      request_held = l2_req_valid && !l2_req_ready;
      held_request = l2_req_data;
      if (l2_req_valid && l2_req_ready) begin
        if (!route_of.exists(l2_req_data)) begin
          fail("request for a line never asked for");
        end else begin
          int cache;
          cache = route_of[l2_req_data][6];
          if (cache == 0) c1_grants++; else c2_grants++;
          if (last_cache >= 0 && cache != last_cache) alternations++;
          last_cache = cache;
        end
        l2_lines.push_back(l2_req_data);
        outstanding++;
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
        if (outstanding > 16) begin
          fail("more than 16 lines outstanding");
        end
      end

      // L2 return port
      if (l2_rsp_valid && l2_rsp_ready) begin
        l2_rsp_ready_seen = 1'b1;
        fill_route.push_back(route_of[l2_lines[0]]);
        fill_expect.push_back(beat_data(l2_lines[0], 1'(return_beat)));
        fill_beat_expect.push_back(2'(return_beat));
        if (return_beat == 1) begin
          void'(l2_lines.pop_front());
          outstanding--;
          return_beat = 0;
        end else begin
          return_beat = 1;
        end
      end

      // Fill broadcast, two cycles a beat
      if (phase_one_due) begin
        if (!fill_valid || !fill_phase) begin
          fail("phase 1 missing");
        end
      end
      if (fill_valid) begin
        if (fill_route.size() == 0) begin
          fail("fill without a return");
        end else begin
          if ({fill_cache, fill_slot} !== fill_route[0]) fail("fill to the wrong cache or slot");
          if (fill_data !== fill_expect[0]) fail("fill data");
          if (fill_beat !== fill_beat_expect[0][0]) fail("fill beat");
          if (fill_last !== (fill_beat && fill_phase)) fail("fill_last");
          if (fill_phase) begin
            if (!phase_one_due) fail("phase 1 without phase 0");
            void'(fill_route.pop_front());
            void'(fill_expect.pop_front());
            void'(fill_beat_expect.pop_front());
          end
        end
      end
      phase_one_due = fill_valid && !fill_phase;
    end
  end

  task automatic run(input int c1_count, input int c2_count);
    int guard = 0;
    c1_left += c1_count;
    c2_left += c2_count;
    while ((c1_left != 0 || c2_left != 0 || c1_req_valid || c2_req_valid || l2_lines.size() != 0 ||
            fill_route.size() != 0 || l2_rsp_valid) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
    if (guard >= 20000) begin
      fail("run did not finish");
    end
  endtask

  // Reset in traffic
  // The L2 side is reset with the unit, so the model drops what is outstanding.
  task automatic reset_in_traffic(input int delay);
    c1_left = 1000;
    c2_left = 1000;
    repeat (delay) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    while (!rst) begin
      @(posedge clk);
    end
    @(negedge clk);
    c1_left = 0;
    c2_left = 0;
    c1_req_valid <= 1'b0;
    c2_req_valid <= 1'b0;
    l2_rsp_valid <= 1'b0;
    l2_lines.delete();
    fill_route.delete();
    fill_expect.delete();
    fill_beat_expect.delete();
    outstanding = 0;
    return_beat = 0;
    request_held = 1'b0;
    phase_one_due = 1'b0;
    repeat (14) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    quads_in_flight <= 6'd3;
    repeat (3) @(posedge clk);

    // Both caches busy, L2 fast: round robin
    run(100, 100);
    $display("round robin: c1 %0d, c2 %0d grants, %0d alternations", c1_grants, c2_grants, alternations);
    if (alternations < 190) begin
      fail("grants do not alternate");
    end

    // L2 holds its returns: requests stop at 16 outstanding
    l2_hold = 1;
    c1_left = 20;
    c2_left = 20;
    repeat (400) @(posedge clk);
    $display("with returns held: %0d outstanding", outstanding);
    if (outstanding != 16) begin
      fail("expected exactly 16 outstanding");
    end
    l2_hold = 0;
    run(0, 0);

    // Random back-pressure everywhere, gate held open only by the outstanding lines
    quads_in_flight <= 6'd0;
    source_rate = 40;
    l2_ready_rate = 50;
    l2_return_rate = 30;
    run(150, 150);
    repeat (50) @(posedge clk);
    if (dut.work_ahead) begin
      fail("root gate open when idle");
    end
    $display("max outstanding %0d, %0d c1 and %0d c2 requests", max_outstanding, c1_sent, c2_sent);

    // Resets in traffic
    quads_in_flight <= 6'd3;
    source_rate = 90;
    l2_ready_rate = 60;
    for (int trial = 0; trial < 40; trial++) begin
      l2_return_rate = trial % 2 == 0 ? 70 : 20;
      reset_in_traffic(10 + int'($urandom % 30));
    end
    $display("resets in traffic: requests %0d %0d %0d and return beats %0d %0d %0d at the three edges before the unit reset",
             reset_requests[0], reset_requests[1], reset_requests[2], reset_beats[0], reset_beats[1], reset_beats[2]);
    $display("%0d requests waiting and %0d ready returns at the last of them", request_waiting, return_ready);
    for (int k = 0; k < 3; k++) begin
      if (reset_requests[k] == 0) fail($sformatf("no request transferred at edge %0d after rst_n fell", k));
      if (reset_beats[k] == 0) fail($sformatf("no return beat taken at edge %0d after rst_n fell", k));
    end
    if (request_waiting == 0 || return_ready == 0) begin
      fail("no handshake high at the last edge before the unit reset");
    end
    run(40, 40);

    if (errors == 0) begin
      $display("PASS tb_l2");
    end else begin
      $display("FAIL tb_l2: %0d errors", errors);
    end
    $finish;
  end

endmodule
