// Unit testbench of tmu_rob
`timescale 1ns/1ps
module tb_rob;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  quads_in_flight = 6'd0;
  logic        res_valid = 1'b0;
  logic        res_ready;
  logic [4:0]  res_quad = '0;
  logic [1:0]  res_pixel = '0;
  logic [31:0] res_data = '0;
  logic        pix_out_valid;
  logic        pix_out_ready = 1'b0;
  logic [31:0] pix_out_data;
  logic        rob_quad_retired;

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

  tmu_rob dut (.*);

  int errors = 0;
  int conflicts = 0;
  int edge_count = 0;
  int order_mode = 0;  // 0 random, 1 in order, 2 pixels 0, 2, 1, 3
  int ready_percent = 100;

  // Results not yet sent: {quad number, pixel}
  int          pending [$];
  int          next_quad = 0;
  int          retired = 0;
  int          window_quads = 0;
  int          total_quads = 0;
  int          out_count = 0;
  int          max_latency = 0;
  int          write_edge [int];
  int          retire_pulses = 0;
  int          lost_quads = 0;
  logic        retire_due = 1'b0;

  function automatic logic [31:0] result_of(input int quad_number, input int pixel);
    return 32'(quad_number * 7919 + pixel * 104729 + 12345);
  endfunction

  // Quads enter the window while fewer than 32 are in flight; their results may
  // come three cycles later, as the pipeline is far longer than that.
  int staged [$];
  int staged_at [$];
  int chosen;

  always @(negedge clk) begin
    res_valid <= 1'b0;
    if (!rst) begin
      if (next_quad < total_quads && window_quads < 32) begin
        for (int p = 0; p < 4; p++) begin
          staged.push_back(next_quad * 4 + p);
          staged_at.push_back(edge_count);
        end
        next_quad++;
        window_quads++;
      end
      quads_in_flight <= 6'(window_quads);
      while (staged.size() != 0 && staged_at[0] + 3 <= edge_count) begin
        pending.push_back(staged.pop_front());
        void'(staged_at.pop_front());
      end

      // Result driver: the oldest result, or any pending one when out of order
      if (pending.size() != 0 && ($urandom % 100) < 85) begin
        if (order_mode == 0) begin
          chosen = int'($urandom % pending.size());
        end else if (order_mode == 2 && pending.size() > 1 && pending[0] % 4 == 1 && pending[1] == pending[0] + 1) begin
          // pixel 2 right behind pixel 0, written as pixel 0 is read
          chosen = 1;
        end else begin
          chosen = 0;
        end
        res_valid <= 1'b1;
        res_quad  <= 5'(pending[chosen] / 4);
        res_pixel <= 2'(pending[chosen] % 4);
        res_data  <= result_of(pending[chosen] / 4, pending[chosen] % 4);
      end
    end
    pix_out_ready <= ($urandom % 100) < ready_percent;
  end

  // Handshake at reset
  // The unit reset register is set at edge 2 after rst_n falls. Results are
  // still given at edges 0 to 2, and pix_out_valid is low from edge 3.
  int fall_edges = 0;
  int reset_pixels = 0;

  always @(posedge clk) begin
    if (!rst_n && fall_edges < 3 && pix_out_valid && pix_out_ready) begin
      reset_pixels++;
    end
    if (rst && (rst_n || fall_edges >= 3) && pix_out_valid) begin
      $display("ERROR: pix_out_valid high in the unit reset, rising edge %0d after rst_n fell", fall_edges);
      errors++;
    end
    fall_edges = rst_n ? 0 : fall_edges + 1;
  end

  // Monitor
  always @(posedge clk) begin
    edge_count++;
    if (rst) begin
      retire_due = 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        write_edge[pending[chosen]] = edge_count;
        pending.delete(chosen);
      end
      if (retire_due != rob_quad_retired) begin
        $display("ERROR: rob_quad_retired %0d, expected %0d at edge %0d", rob_quad_retired, retire_due, edge_count);
        errors++;
      end
      if (rob_quad_retired) begin
        retire_pulses++;
        retired++;
        window_quads--;
      end
      retire_due = 1'b0;
      if (pix_out_valid && pix_out_ready) begin
        int quad_number;
        int pixel;
        int latency;
        quad_number = out_count / 4;
        pixel = out_count % 4;
        if (pix_out_data !== result_of(quad_number, pixel)) begin
          $display("ERROR: quad %0d pixel %0d: got %h want %h", quad_number, pixel,
                   pix_out_data, result_of(quad_number, pixel));
          errors++;
        end
        latency = edge_count - write_edge[out_count];
        if (latency > max_latency) begin
          max_latency = latency;
        end
        retire_due = pixel == 3;
        out_count++;
      end
      if (dut.write_enable && dut.written[dut.next_pixel] && dut.write_address == dut.read_address) begin
        conflicts++;
      end
      if (dut.write_enable && dut.read_enable && dut.write_address == dut.read_address) begin
        $display("ERROR: read of the word written in the same cycle");
        errors++;
      end
    end
  end

  task automatic run(input int quads, input int ordered, input int ready);
    int guard = 0;
    order_mode = ordered;
    ready_percent = ready;
    total_quads += quads;
    max_latency = 0;
    while (out_count < total_quads * 4 && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
    if (out_count != total_quads * 4) begin
      $display("ERROR: %0d of %0d pixels left at edge %0d", out_count, total_quads * 4, edge_count);
      errors++;
    end
  endtask

  // Reset while pix_out streams
  // The results left in the buffer are dropped, and quad numbers start again at 0.
  task automatic reset_streaming();
    int base;
    order_mode = 1;
    ready_percent = 0;
    total_quads += 8;
    while (next_quad < total_quads || staged.size() != 0 || pending.size() != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    ready_percent = 100;
    repeat (3) @(posedge clk);
    reset_pixels = 0;
    @(negedge clk);
    rst_n <= 1'b0;
    while (!rst) begin
      @(posedge clk);
    end
    if (reset_pixels != 3) begin
      $display("ERROR: %0d results given in the three edges before the unit reset", reset_pixels);
      errors++;
    end

    // Model restart on a multiple of 32 quads
    base = (total_quads + 31) / 32 * 32;
    lost_quads = base - retire_pulses;
    total_quads = base;
    next_quad = base;
    out_count = base * 4;
    window_quads = 0;
    staged.delete();
    staged_at.delete();
    pending.delete();
    quads_in_flight <= 6'd0;
    repeat (14) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run(40, 1, 100);
    $display("in order, ready high: max latency %0d cycles from write to pix_out", max_latency);
    if (max_latency != 3) begin
      $display("ERROR: in-order latency %0d, want 3", max_latency);
      errors++;
    end

    run(40, 2, 100);
    run(200, 0, 100);
    run(200, 0, 60);

    // Idle gap closes the root gate
    repeat (60) @(posedge clk);
    if (dut.work_ahead) begin
      $display("ERROR: root gate still open when idle");
      errors++;
    end
    run(100, 0, 30);
    run(20, 1, 100);

    for (int trial = 0; trial < 3; trial++) begin
      reset_streaming();
      run(12, 0, 70);
    end

    $display("%0d reads held back by a write to the same word", conflicts);
    if (conflicts == 0) begin
      $display("ERROR: no read met a write to its word");
      errors++;
    end
    if (retire_pulses + lost_quads != total_quads) begin
      $display("ERROR: %0d retire pulses for %0d quads, %0d lost in resets", retire_pulses, total_quads, lost_quads);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_rob");
    end else begin
      $display("FAIL tb_rob: %0d errors", errors);
    end
    $finish;
  end

endmodule
