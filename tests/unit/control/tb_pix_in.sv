// Unit testbench of tmu_pix_in
`timescale 1ns/1ps
module tb_pix_in;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [111:0] pix_in_data = '0;
  logic         px_valid;
  logic         px_ready = 1'b0;
  logic [4:0]   px_quad;
  logic [1:0]   px_pixel;
  logic         px_covered;
  logic [23:0]  px_bump_s;
  logic [23:0]  px_bump_t;
  logic [23:0]  px_env_s;
  logic [23:0]  px_env_t;
  logic         admit_hold = 1'b0;
  logic         rob_quad_retired = 1'b0;
  logic [5:0]   quads_in_flight;
  logic         sequence_error_set;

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

  tmu_pix_in dut (.*);

  int errors = 0;
  int cycle = 0;
  int random_ready = 1;
  bit steady = 1'b0;
  int error_pulses = 0;

  // Beats waiting to be sent and pixels expected on px
  logic [111:0] send_queue [$];
  logic [103:0] expect_queue [$];
  int           accepted_first = 0;
  int           accepted_beats = 0;
  logic [4:0]   model_quad = 5'd0;
  logic [1:0]   model_beat = 2'd0;

  function automatic logic [111:0] make_beat(input logic [4:0] quad, input int seed);
    logic [111:0] beat;
    beat = 112'({$urandom(seed), $urandom, $urandom, $urandom});
    beat[100:96] = quad;
    return beat;
  endfunction

  task automatic push_quads(input int count, input logic [4:0] first_id);
    for (int q = 0; q < count; q++) begin
      for (int p = 0; p < 4; p++) begin
        send_queue.push_back(make_beat(first_id + 5'(q), q * 4 + p + 1));
      end
    end
  endtask

  // Driver, changes inputs away from the rising edge
  always @(negedge clk) begin
    cycle <= cycle + 1;
    pix_in_valid <= send_queue.size() != 0 && (steady || $urandom % 8 != 0);
    if (send_queue.size() != 0) begin
      pix_in_data <= send_queue[0];
    end
    if (random_ready != 0) begin
      px_ready <= ($urandom % 4) != 0;
    end
  end

  // Handshake at reset
  // The unit reset register is set at edge 2 after rst_n falls. Beats are still
  // taken at edges 0 to 2, and pix_in_ready is low from edge 3.
  int fall_edges = 0;
  int reset_beats = 0;

  always @(posedge clk) begin
    if (!rst_n && fall_edges < 3 && pix_in_valid && pix_in_ready) begin
      reset_beats++;
    end
    if (rst && (rst_n || fall_edges >= 3) && pix_in_ready) begin
      $display("ERROR: pix_in_ready high in the unit reset, rising edge %0d after rst_n fell", fall_edges);
      errors++;
    end
    fall_edges = rst_n ? 0 : fall_edges + 1;
  end

  // Monitor
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst) begin
      if (rst_seen && (pix_in_ready || px_valid)) begin
        $display("ERROR: ready or valid high in reset");
        errors++;
      end
    end else begin
      if (pix_in_valid && pix_in_ready) begin
        if (send_queue.size() != 0) begin
          void'(send_queue.pop_front());
        end
        expect_queue.push_back({model_quad, model_beat, pix_in_data[101], pix_in_data[95:0]});
        accepted_beats++;
        if (model_beat == 2'd0) begin
          accepted_first++;
        end
        if (model_beat == 2'd3) begin
          model_quad = model_quad + 5'd1;
        end
        model_beat = model_beat + 2'd1;
      end
      if (px_valid && px_ready) begin
        logic [103:0] got;
        got = {px_quad, px_pixel, px_covered, px_env_t, px_env_s, px_bump_t, px_bump_s};
        if (expect_queue.size() == 0) begin
          $display("ERROR: unexpected pixel on px");
          errors++;
        end else begin
          logic [103:0] want;
          want = expect_queue.pop_front();
          if (got !== want) begin
            $display("ERROR: px mismatch at cycle %0d: quad %0d pixel %0d, want quad %0d pixel %0d",
                     cycle, px_quad, px_pixel, want[103:99], want[98:97]);
            errors++;
          end
        end
      end
      if (sequence_error_set) begin
        error_pulses++;
      end
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drain();
    int guard = 0;
    while ((send_queue.size() != 0 || expect_queue.size() != 0) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  task automatic retire(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      rob_quad_retired <= 1'b1;
      @(negedge clk);
      rob_quad_retired <= 1'b0;
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  initial begin
    wait_cycles(20);
    @(negedge clk);
    rst_n <= 1'b1;
    wait_cycles(3);

    // Stream of 8 quads with random stalls, then retire them
    push_quads(8, 5'd0);
    wait_drain();
    check(quads_in_flight == 6'd8, "eight quads in flight");
    check(error_pulses == 0, "no sequence error in order");
    retire(8);
    wait_cycles(2);
    check(quads_in_flight == 6'd0, "all quads retired");

    // Out-of-sequence beat 0: one pulse, the quad keeps the expected ID (8)
    push_quads(1, 5'd20);
    wait_drain();
    check(error_pulses == 1, "one sequence error pulse");
    push_quads(1, 5'd9);
    wait_drain();
    check(error_pulses == 1, "no pulse once back in sequence");
    retire(2);
    wait_cycles(2);

    // Admission stops at 32 quads in flight
    push_quads(33, 5'd10);
    wait_cycles(600);
    check(quads_in_flight == 6'd32, "32 quads in flight");
    check(accepted_first == 10 + 32, "33rd quad not admitted");
    check(send_queue.size() == 4, "33rd quad waits");
    retire(1);
    wait_drain();
    check(send_queue.size() == 0, "33rd quad admitted after a retire");
    check(quads_in_flight == 6'd32, "32 quads in flight again");
    retire(32);
    wait_cycles(2);
    check(quads_in_flight == 6'd0, "drained");

    // admit_hold raised after each beat position of a running quad: the started
    // quad always completes and no further quad enters
    for (int position = 0; position < 4; position++) begin
      int first_before;
      push_quads(3, model_quad);
      while (accepted_beats % 4 != position || send_queue.size() == 12) begin
        @(posedge clk);
      end
      @(negedge clk);
      admit_hold <= 1'b1;
      first_before = accepted_first;
      wait_cycles(40);
      check(accepted_beats % 4 == 0, "started quad completes under admit_hold");
      check(accepted_first - first_before <= 1, "at most the quad in the first cycle enters");
      check(pix_in_ready == 1'b0, "no admission under admit_hold");
      @(negedge clk);
      admit_hold <= 1'b0;
      wait_drain();
      check(send_queue.size() == 0, "quads admitted after admit_hold");
      retire(int'(quads_in_flight));
      wait_cycles(2);
    end

    // Reset in a steady stream
    random_ready = 0;
    px_ready <= 1'b1;
    steady = 1'b1;
    for (int position = 0; position < 4; position++) begin
      int start;
      start = accepted_beats;
      push_quads(6, model_quad);
      while (accepted_beats - start < 8 || model_beat != 2'(position)) begin
        @(posedge clk);
      end
      reset_beats = 0;
      @(negedge clk);
      rst_n <= 1'b0;
      while (!rst) begin
        @(posedge clk);
      end
      check(reset_beats == 3, $sformatf("position %0d: %0d beats taken in the three edges before the unit reset",
                                         position, reset_beats));
      send_queue.delete();
      wait_cycles(14);
      expect_queue.delete();
      model_quad = 5'd0;
      model_beat = 2'd0;
      @(negedge clk);
      rst_n <= 1'b1;
      wait_cycles(3);
      check(quads_in_flight == 6'd0, "no quad in flight after reset");
    end
    steady = 1'b0;
    random_ready = 1;
    error_pulses = 0;

    // Reset in mid-stream clears the framing
    push_quads(2, 5'd13);
    wait_cycles(3);
    @(negedge clk);
    rst_n <= 1'b0;
    send_queue.delete();
    wait_cycles(16);
    expect_queue.delete();
    model_quad = 5'd0;
    model_beat = 2'd0;
    @(negedge clk);
    rst_n <= 1'b1;
    error_pulses = 0;
    push_quads(2, 5'd0);
    wait_drain();
    check(error_pulses == 0, "quad ID expectation back to 0 after reset");
    check(quads_in_flight == 6'd2, "count restarted after reset");

    $display("finished at cycle %0d", cycle);
    if (errors == 0) begin
      $display("PASS tb_pix_in");
    end else begin
      $display("FAIL tb_pix_in: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL tb_pix_in: timeout");
    $finish;
  end

endmodule
