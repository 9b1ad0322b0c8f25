// Unit testbench for the address, bump and environment units against model vectors
module tb_datapath_unit #(
  parameter int UNIT             = 1,  // 1 tmu_addr1, 2 tmu_bump, 3 tmu_addr2, 4 tmu_env
  parameter int TEXELS_PER_CLOCK = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STATE_WIDTH  = 96;
  localparam int INPUT_WIDTH  = 168;
  localparam int OUTPUT_WIDTH = 116;
  localparam int VECTOR_WIDTH = STATE_WIDTH + INPUT_WIDTH + OUTPUT_WIDTH;
  localparam int EXTRA        = (TEXELS_PER_CLOCK >= 4) ? 0 : 1;
  localparam int LATENCY      = (UNIT == 1) ? 1 : (UNIT == 3) ? 2 : (UNIT == 2) ? 5 + EXTRA : 4 + EXTRA;
  localparam int INTERVAL     = (UNIT == 1 || UNIT == 3) ? 1 : 1 + EXTRA;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic                    in_valid = 1'b0;
  logic                    in_ready;
  logic [INPUT_WIDTH-1:0]  in_data = '0;
  logic                    out_valid;
  logic                    out_ready = 1'b0;
  logic [OUTPUT_WIDTH-1:0] out_data;
  logic [STATE_WIDTH-1:0]  state = '0;
  logic                    gate_enable;

  // device under test
  if (UNIT == 1) begin : g_addr1
    tmu_addr1 u_dut (
      .clk (clk), .rst (rst), .scan_en (scan_en),
      .bump_log2w (state[9:6]), .bump_log2h (state[5:2]),
      .bump_clamp_s (state[1]), .bump_clamp_t (state[0]),
      .px_valid (in_valid), .px_ready (in_ready),
      .px_quad (in_data[103:99]), .px_pixel (in_data[98:97]), .px_covered (in_data[96]),
      .px_bump_s (in_data[95:72]), .px_bump_t (in_data[71:48]),
      .px_env_s (in_data[47:24]), .px_env_t (in_data[23:0]),
      .fp1_valid (out_valid), .fp1_ready (out_ready),
      .fp1_quad (out_data[115:111]), .fp1_pixel (out_data[110:109]), .fp1_covered (out_data[108]),
      .fp1_x0 (out_data[107:97]), .fp1_x1 (out_data[96:86]),
      .fp1_y0 (out_data[85:75]), .fp1_y1 (out_data[74:64]),
      .fp1_frac_s (out_data[63:56]), .fp1_frac_t (out_data[55:48]),
      .fp1_env_s (out_data[47:24]), .fp1_env_t (out_data[23:0])
    );
    assign gate_enable = u_dut.gate_enable;
  end else if (UNIT == 2) begin : g_bump
    assign out_data[OUTPUT_WIDTH-1:73] = '0;
    tmu_bump #(.TEXELS_PER_CLOCK(TEXELS_PER_CLOCK)) u_dut (
      .clk (clk), .rst (rst), .scan_en (scan_en),
      .m00 (state[95:80]), .m01 (state[79:64]), .m10 (state[63:48]), .m11 (state[47:32]),
      .lum_scale (state[31:16]), .lum_offset (state[15:0]),
      .tx1_valid (in_valid), .tx1_ready (in_ready),
      .tx1_quad (in_data[167:163]), .tx1_pixel (in_data[162:161]), .tx1_covered (in_data[160]),
      .tx1_frac_s (in_data[159:152]), .tx1_frac_t (in_data[151:144]),
      .tx1_texel00 (in_data[143:120]), .tx1_texel10 (in_data[119:96]),
      .tx1_texel01 (in_data[95:72]), .tx1_texel11 (in_data[71:48]),
      .tx1_env_s (in_data[47:24]), .tx1_env_t (in_data[23:0]),
      .ec_valid (out_valid), .ec_ready (out_ready),
      .ec_quad (out_data[72:68]), .ec_pixel (out_data[67:66]), .ec_covered (out_data[65]),
      .ec_env_s (out_data[64:39]), .ec_env_t (out_data[38:13]), .ec_lum (out_data[12:0])
    );
    assign gate_enable = u_dut.gate_enable;
  end else if (UNIT == 3) begin : g_addr2
    assign out_data[OUTPUT_WIDTH-1:81] = '0;
    tmu_addr2 u_dut (
      .clk (clk), .rst (rst), .scan_en (scan_en),
      .env_log2w (state[9:6]), .env_log2h (state[5:2]),
      .env_clamp_s (state[1]), .env_clamp_t (state[0]),
      .ec_valid (in_valid), .ec_ready (in_ready),
      .ec_quad (in_data[72:68]), .ec_pixel (in_data[67:66]), .ec_covered (in_data[65]),
      .ec_env_s (in_data[64:39]), .ec_env_t (in_data[38:13]), .ec_lum (in_data[12:0]),
      .fp2_valid (out_valid), .fp2_ready (out_ready),
      .fp2_quad (out_data[80:76]), .fp2_pixel (out_data[75:74]), .fp2_covered (out_data[73]),
      .fp2_x0 (out_data[72:62]), .fp2_x1 (out_data[61:51]),
      .fp2_y0 (out_data[50:40]), .fp2_y1 (out_data[39:29]),
      .fp2_frac_s (out_data[28:21]), .fp2_frac_t (out_data[20:13]), .fp2_lum (out_data[12:0])
    );
    assign gate_enable = u_dut.gate_enable;
  end else begin : g_env
    assign out_data[OUTPUT_WIDTH-1:39] = '0;
    tmu_env #(.TEXELS_PER_CLOCK(TEXELS_PER_CLOCK)) u_dut (
      .clk (clk), .rst (rst), .scan_en (scan_en),
      .tx2_valid (in_valid), .tx2_ready (in_ready),
      .tx2_quad (in_data[164:160]), .tx2_pixel (in_data[159:158]), .tx2_covered (in_data[157]),
      .tx2_frac_s (in_data[156:149]), .tx2_frac_t (in_data[148:141]),
      .tx2_texel00 (in_data[140:109]), .tx2_texel10 (in_data[108:77]),
      .tx2_texel01 (in_data[76:45]), .tx2_texel11 (in_data[44:13]),
      .tx2_lum (in_data[12:0]),
      .res_valid (out_valid), .res_ready (out_ready),
      .res_quad (out_data[38:34]), .res_pixel (out_data[33:32]), .res_data (out_data[31:0])
    );
    assign gate_enable = u_dut.gate_enable;
  end

  // vectors
  logic [VECTOR_WIDTH-1:0] vectors [$];
  logic [OUTPUT_WIDTH-1:0] expected [$];
  int                      sent_cycle [$];
  int                      next_vector = 0;

  initial begin
    string path;
    int    file;
    logic [VECTOR_WIDTH-1:0] word;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", word) == 1) begin
      vectors.push_back(word);
    end
    $fclose(file);
    if (vectors.size() < 100) begin
      $fatal(1, "only %0d vectors in %s", vectors.size(), path);
    end
  end

  function automatic logic [STATE_WIDTH-1:0] vector_state(int index);
    logic [VECTOR_WIDTH-1:0] word;
    word = vectors[index];
    return word[VECTOR_WIDTH-1 -: STATE_WIDTH];
  endfunction

  function automatic logic [INPUT_WIDTH-1:0] vector_input(int index);
    logic [VECTOR_WIDTH-1:0] word;
    word = vectors[index];
    return word[OUTPUT_WIDTH +: INPUT_WIDTH];
  endfunction

  function automatic logic [OUTPUT_WIDTH-1:0] vector_output(int index);
    logic [VECTOR_WIDTH-1:0] word;
    word = vectors[index];
    return word[OUTPUT_WIDTH-1:0];
  endfunction

  // test phases: input and output handshake rates in percent
  typedef enum {FULL, RANDOM, SLOW_OUTPUT, STALLED_OUTPUT, SPARSE, IDLE, RESET} phase_t;

  int     cycle = 0;
  phase_t phase = FULL;
  int     in_rate = 100;
  int     out_rate = 100;
  int     errors = 0;
  int     checked = 0;
  int     dropped = 0;
  int     resets = 0;
  int     gate_closed = 0;
  int     latency_checked = 0;
  int     idle_cycles = 0;
  logic   wait_state = 1'b0;

  // full-rate gaps between input transfers
  int     last_full_cycle = -1;
  int     full_gaps = 0;
  logic   wait_seen = 1'b0;
  int     reset_cycles = 0;
  logic   in_taken = 1'b0;
  int     send_credit = 0;

  // held output for the stability check
  logic                    held = 1'b0;
  logic [OUTPUT_WIDTH-1:0] held_data;

  // sample transfers at the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_taken <= !rst && in_valid && in_ready;

    if (!rst && in_valid && in_ready) begin
      expected.push_back(vector_output(next_vector));
      sent_cycle.push_back(cycle);
      next_vector <= next_vector + 1;
      if (phase == FULL && last_full_cycle >= 0 && !wait_seen) begin
        if (cycle - last_full_cycle > INTERVAL) begin
          $display("error: cycle %0d: %0d cycles since the last beat at full rate", cycle, cycle - last_full_cycle);
          errors++;
        end
        full_gaps++;
      end
      last_full_cycle = cycle;
      wait_seen = 1'b0;
    end
    if (wait_state) begin
      wait_seen = 1'b1;
    end

    if (held && (!out_valid || out_data != held_data)) begin
      $display("error: cycle %0d: output changed while stalled", cycle);
      errors++;
    end
    held      <= out_valid && !out_ready && !rst;
    held_data <= out_data;

    if (rst) begin
      reset_cycles++;
      if (reset_cycles > 1 && in_ready) begin
        $display("error: cycle %0d: input ready during reset", cycle);
        errors++;
      end
    end else begin
      reset_cycles = 0;
    end

    if (!rst && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $display("error: cycle %0d: output with nothing expected", cycle);
        errors++;
      end else begin
        if (out_data !== expected[0]) begin
          $display("error: cycle %0d: got %h expected %h", cycle, out_data, expected[0]);
          errors++;
        end
        if (phase == SPARSE) begin
          if (cycle - sent_cycle[0] != LATENCY) begin
            $display("error: cycle %0d: latency %0d, expected %0d", cycle, cycle - sent_cycle[0], LATENCY);
            errors++;
          end
          latency_checked++;
        end
        checked++;
        void'(expected.pop_front());
        void'(sent_cycle.pop_front());
      end
    end

    if (!rst && !gate_enable) begin
      gate_closed++;
    end
  end

  // drive on the falling edge

  always @(negedge clk) begin
    out_ready <= ($urandom_range(99) < out_rate);

    if (!in_valid || in_taken) begin
      in_valid <= 1'b0;
      in_data  <= INPUT_WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      if (next_vector < vectors.size() && !wait_state && $urandom_range(99) < in_rate
          && (phase != SPARSE || send_credit > 0)) begin
        if (phase == SPARSE) begin
          send_credit--;
        end
        // state changes only once the unit has drained
        if (vector_state(next_vector) != state) begin
          wait_state <= 1'b1;
        end else begin
          in_valid <= 1'b1;
          in_data  <= vector_input(next_vector);
        end
      end
    end

    if (wait_state && expected.size() == 0 && !in_valid) begin
      state      <= vector_state(next_vector);
      wait_state <= 1'b0;
    end
  end

  task automatic run_phase(phase_t which, int length, int input_percent, int output_percent);
    phase    = which;
    in_rate  = input_percent;
    out_rate = output_percent;
    repeat (length) @(posedge clk);
  endtask

  // In SPARSE, beats are sent one at a time after the unit has gone idle,
  // so each one wakes the root clock gate and must still see the full-rate latency.
  task automatic sparse_beats(int beats);
    phase    = SPARSE;
    out_rate = 100;
    in_rate  = 100;
    for (int i = 0; i < beats && next_vector < vectors.size(); i++) begin
      repeat (12) @(posedge clk);
      send_credit = 1;
    end
    repeat (12) @(posedge clk);
    send_credit = 0;
  endtask

  task automatic reset_unit(int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    dropped += expected.size();
    expected.delete();
    sent_cycle.delete();
    if (out_valid) begin
      $display("error: cycle %0d: output valid at the end of reset", cycle);
      errors++;
    end
    rst = 1'b0;
    resets++;
  endtask

  initial begin
    int round;
    repeat (16) @(negedge clk);
    state = vector_state(0);
    rst   = 1'b0;

      run_phase(FULL, 300, 100, 100);

    round = 0;
    while (next_vector < vectors.size()) begin
      run_phase(RANDOM, 400, 70, 70);
      run_phase(SLOW_OUTPUT, 200, 100, 30);
      run_phase(STALLED_OUTPUT, 100, 100, 3);
      run_phase(IDLE, 60, 0, 100);
      sparse_beats(4);
      run_phase(RANDOM, 200, 40, 90);
      if (round % 3 == 1) begin
        // reset in mid-traffic with the input kept valid through it
        phase    = RESET;
        in_rate  = 100;
        out_rate = 50;
        repeat (7) @(posedge clk);
        reset_unit(16);
      end
      round++;
    end
    run_phase(IDLE, 100, 0, 100);

    if (expected.size() != 0 || checked + dropped != vectors.size() || dropped > vectors.size() / 20) begin
      $display("error: %0d results checked and %0d dropped of %0d vectors", checked, dropped, vectors.size());
      errors++;
    end
    if (gate_closed == 0) begin
      $display("error: root clock gate never closed");
      errors++;
    end
    if (latency_checked == 0 || resets == 0 || full_gaps < 100) begin
      $display("error: latency or reset checks did not run");
      errors++;
    end
    $display("unit %0d T=%0d: %0d vectors, %0d checked, %0d dropped by %0d resets, %0d latency checks, %0d full-rate gaps, gate closed %0d cycles",
             UNIT, TEXELS_PER_CLOCK, vectors.size(), checked, dropped, resets, latency_checked, full_gaps, gate_closed);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout at cycle %0d", cycle);
  end

endmodule
