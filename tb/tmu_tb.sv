// Lapua-TMU top-level testbench
`timescale 1ns/1ps

module tmu_tb;

  localparam int CORE_GRACE = 3;
  localparam int CSR_GRACE = 3;
  localparam int MAX_ERRORS = 5;
  localparam int MAX_QUADS = 32;
  localparam real CSR_PERIOD = 4.0;
  localparam real DRIVE = 0.1;
  localparam real CSR_DRIVE = 0.5;
  localparam logic [31:0] ID_VALUE = 32'h544D_5501;

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h004;
  localparam logic [15:0] REGISTER_ADDRESS [7] = '{16'h010, 16'h014, 16'h020, 16'h024, 16'h030, 16'h034, 16'h038};
  localparam logic [31:0] REGISTER_RESET [7] = '{32'h0, 32'h22, 32'h0, 32'h22, 32'h0000_1000, 32'h1000_0000,
                                                 32'h0000_1000};
  localparam int BUMP_BASE = 0;
  localparam int BUMP_FORMAT = 1;
  localparam int ENV_BASE = 2;
  localparam int ENV_FORMAT = 3;
  localparam int MATRIX0 = 4;
  localparam int MATRIX1 = 5;
  localparam int LUMINANCE = 6;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_csr_n = 1'b0;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [111:0] pix_in_data = '0;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b0;
  logic [31:0]  pix_out_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [39:0]  l2_req_data;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tmu_tb_l2 l2 (
    .clk(clk),
    .rst_n(rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data)
  );

  // run settings and bookkeeping

  string test_name = "";
  string case_folder = "tests/cases";
  real period = 0.889;
  real csr_phase = 1.3;
  int unsigned random_state = 32'h2545_F491;
  int cycle = 0;
  int csr_cycle = 0;
  int errors = 0;
  int watchdog_limit = 3000;
  int cycle_limit = 200000;
  int last_progress = 0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  task automatic summary();
    $display("SUMMARY test=%s cycles=%0d quads_in=%0d pixels_in=%0d pixels_out=%0d max_quads_in_flight=%0d",
             test_name, cycle, quads_in, pixels_in, pixels_out, max_in_flight);
    $display("SUMMARY l2_requests=%0d l2_beats=%0d max_outstanding=%0d csr_transfers=%0d core_resets=%0d csr_resets=%0d errors=%0d",
             l2.requests, l2.beats, l2.max_outstanding, csr_transfers, core_resets, csr_resets, errors + l2.errors);
  endtask

  task automatic fail(string text);
    summary();
    $display("BENCH FAIL %0.3f ns test=%s: %s", $realtime, test_name, text);
    $finish;

    // $finish takes effect at the end of the time step, so stop this process here
    forever
      #1.0;
  endtask

  function automatic void report(string text);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(posedge clk)
    if (errors + l2.errors >= MAX_ERRORS)
      fail("too many errors");

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      real high;
      high = $floor(period * 500.0) / 1000.0;
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("csr_phase_ns=%f", csr_phase));
    #(csr_phase);
    forever begin
      #(CSR_PERIOD / 2.0) clk_csr = 1'b1;
      #(CSR_PERIOD / 2.0) clk_csr = 1'b0;
    end
  end

  bit csr_edge_rst_n = 0;
  int csr_edge_core_resets = 0;

  always @(posedge clk_csr) begin
    csr_cycle++;
    csr_edge_rst_n = rst_n;
    csr_edge_core_resets = core_resets;
  end

  // case file: memory image, segments of (state, quads with results)

  typedef struct {
    string        label;
    logic [223:0] registers;
    int           first;
    int           count;
    int           request_first;
    int           request_count;
  } segment_t;

  segment_t segments[$];
  logic [447:0] case_beats[$];
  logic [127:0] case_results[$];
  bit           case_drain[$];
  logic [39:0]  request_lines[$];
  int           request_expected[$];

  function automatic logic [31:0] segment_register(int segment, int index);
    return segments[segment].registers[32 * index +: 32];
  endfunction

  function automatic int find_segment(string label);
    foreach (segments[index])
      if (segments[index].label == label)
        return index;
    $display("BENCH FAIL no segment '%s' in the case file", label);
    $finish;
    return 0;
  endfunction

  task automatic load_cases();
    string path;
    string word;
    string header;
    int file;
    int code;
    path = {case_folder, "/", test_name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});
    code = $fgets(header, file);
    if (code == 0 || header.substr(0, 0) != "#")
      fail({"no header line in ", path});
    forever begin
      code = $fscanf(file, "%s", word);
      if (code != 1)
        fail({"case file ends without 'end': ", path});
      if (word == "end")
        break;
      if (word == "mem") begin
        logic [39:0] line;
        logic [511:0] words;
        code = $fscanf(file, "%h", line);
        for (int index = 0; index < 16; index++) begin
          logic [31:0] value;
          code = $fscanf(file, "%h", value);
          words[32 * index +: 32] = value;
        end
        l2.image[line] = words;
      end else if (word == "seg") begin
        segment_t segment;
        code = $fscanf(file, "%s", segment.label);
        segment.registers = '0;
        segment.first = case_beats.size();
        segment.count = 0;
        segment.request_first = request_lines.size();
        segment.request_count = 0;
        segments.push_back(segment);
      end else if (word == "state") begin
        for (int index = 0; index < 7; index++) begin
          logic [31:0] value;
          code = $fscanf(file, "%h", value);
          segments[segments.size() - 1].registers[32 * index +: 32] = value;
        end
      end else if (word == "quad") begin
        logic [447:0] beats;
        logic [127:0] results;
        for (int index = 0; index < 4; index++) begin
          logic [111:0] value;
          code = $fscanf(file, "%h", value);
          beats[112 * index +: 112] = value;
        end
        for (int index = 0; index < 4; index++) begin
          logic [31:0] value;
          code = $fscanf(file, "%h", value);
          results[32 * index +: 32] = value;
        end
        if (code != 1)
          fail({"short quad line in ", path});
        case_beats.push_back(beats);
        case_results.push_back(results);
        case_drain.push_back(0);
        segments[segments.size() - 1].count++;
      end else if (word == "drain") begin
        if (case_drain.size() == 0)
          fail({"drain before any quad in ", path});
        case_drain[case_drain.size() - 1] = 1;
      end else if (word == "req") begin
        logic [39:0] line;
        int expected;
        code = $fscanf(file, "%h", line);
        code = $fscanf(file, "%d", expected);
        if (code != 1 || segments.size() == 0)
          fail({"bad request record in ", path});
        request_lines.push_back(line);
        request_expected.push_back(expected);
        segments[segments.size() - 1].request_count++;
      end else begin
        fail({"unknown record '", word, "' in ", path});
      end
    end
    $fclose(file);
    $display("INFO %s: %0d lines, %0d segments, %0d quads", path, l2.image.num(), segments.size(),
             case_beats.size());
  endtask

  // pixel driver and output monitor

  typedef struct {
    logic [111:0] data;
    logic [31:0]  expected;
    logic [31:0]  alternative;
    int           quad;
    int           pixel;
    bit           dual;
    bit           measure;
    int           id_offset;
    bit           scramble_id;
  } beat_t;

  // rule: 0 exact; for a quad whose state depends on a state write, 1 old state, 2 new state, 3 either
  typedef struct {
    logic [31:0] expected;
    logic [31:0] alternative;
    int          rule;
    int          quad;
    int          pixel;
    int          accepted;
    bit          measure;
  } result_t;

  beat_t   drive_queue[$];
  result_t result_queue[$];

  int  input_gap_percent = 0;
  int  output_mode = 0;
  int  output_ready_percent = 100;
  bit  output_forced_low = 0;
  int  output_burst_left = 0;
  bit  output_burst_low = 0;
  bit  input_taken = 0;
  bit  core_was_in_reset = 1;
  int  core_reset_cycles = 0;
  int  core_fall_edges = 0;
  int  next_id = 0;
  int  current_id = 0;
  int  quad_serial = 0;
  int  quads_in = 0;
  int  pixels_in = 0;
  int  pixels_out = 0;
  int  quads_admitted = 0;
  int  quads_retired = 0;
  int  max_in_flight = 0;
  int  last_accept = 0;
  int  quad_rule = 0;
  real wrong_id_time = 0.0;
  int  beats_left_at_write_ack = 0;
  int  write_ack_cycle = 0;
  int  dual_quad = -1;
  int  dual_choice = 0;
  int  first_new_quad = -1;
  real write_request_time = 1.0e30;
  real write_ack_time = 1.0e30;
  bit  output_held = 0;
  logic [31:0] output_held_data = '0;
  int  cycles_since_reset = 100;
  bit  ready_seen = 1;

  // workload figures
  int  measured_pixels = 0;
  int  measured_first = -1;
  int  measured_last = -1;
  int  max_latency = 0;
  real measured_first_ns = 0.0;
  real measured_last_ns = 0.0;

  // register-port state seen by the core monitors
  bit  csr_active = 0;
  bit  csr_active_write = 0;
  int  core_resets = 0;
  int  csr_resets = 0;
  real core_reset_fall = 0.0;

  function automatic void accept_beat();
    beat_t beat;
    result_t result;
    beat = drive_queue[0];

    if (beat.pixel == 0 && beat.id_offset != 0)
      wrong_id_time = $realtime + period / 2.0;

    // A quad taken before the write's request uses the old state, after its acknowledge the new one.
    if (beat.pixel == 0) begin
      real taken;
      taken = $realtime + period / 2.0;
      quad_rule = taken < write_request_time ? 1 : taken > write_ack_time ? 2 : 3;
    end
    result.expected = beat.expected;
    result.alternative = beat.alternative;
    result.rule = beat.dual ? quad_rule : 0;
    result.quad = beat.quad;
    result.pixel = beat.pixel;
    result.accepted = cycle + 1;
    result.measure = beat.measure;
    result_queue.push_back(result);
    pixels_in++;
    if (beat.pixel == 0) begin
      quads_in++;
      quads_admitted++;
      if (quads_admitted - quads_retired > max_in_flight)
        max_in_flight = quads_admitted - quads_retired;
      if (quads_admitted - quads_retired > MAX_QUADS)
        report($sformatf("quad %0d admitted with %0d quads in flight", beat.quad,
                         quads_admitted - quads_retired - 1));
    end
    last_accept = cycle + 1;
    progress();
  endfunction

  // Every quad wholly old or wholly new, and no old quad after a new one.
  function automatic void check_state_choice(result_t result, logic [31:0] data);
    bit old_match;
    bit new_match;
    int choice;
    old_match = data === result.expected;
    new_match = data === result.alternative;
    if (result.rule == 1 && !old_match)
      report($sformatf("quad %0d pixel %0d (taken before the state write): expected %h, got %h", result.quad,
                       result.pixel, result.expected, data));
    else if (result.rule == 2 && !new_match)
      report($sformatf("quad %0d pixel %0d (taken after the state write): expected %h, got %h", result.quad,
                       result.pixel, result.alternative, data));
    else if (!old_match && !new_match)
      report($sformatf("quad %0d pixel %0d: expected %h (old state) or %h (new state), got %h", result.quad,
                       result.pixel, result.expected, result.alternative, data));
    if (old_match == new_match)
      return;
    choice = new_match ? 2 : 1;
    if (result.quad != dual_quad) begin
      dual_quad = result.quad;
      dual_choice = 0;
    end
    if (dual_choice != 0 && dual_choice != choice)
      report($sformatf("quad %0d mixes the old and the new state", result.quad));
    dual_choice = choice;
    if (choice == 2 && first_new_quad < 0)
      first_new_quad = result.quad;
    if (choice == 1 && first_new_quad >= 0)
      report($sformatf("quad %0d uses the old state after quad %0d used the new one", result.quad, first_new_quad));
  endfunction

  function automatic void start_state_tracking();
    dual_quad = -1;
    dual_choice = 0;
    first_new_quad = -1;
    write_request_time = 1.0e30;
    write_ack_time = 1.0e30;
  endfunction

  function automatic void check_result(logic [31:0] data);
    result_t result;
    if (result_queue.size() == 0) begin
      report($sformatf("pixel %h on pix_out with no pixel outstanding", data));
      return;
    end
    result = result_queue.pop_front();
    pixels_out++;
    if (result.rule == 0 && data !== result.expected)
      report($sformatf("quad %0d pixel %0d: expected %h, got %h (accepted in cycle %0d)", result.quad,
                       result.pixel, result.expected, data, result.accepted));
    if (result.rule != 0)
      check_state_choice(result, data);
    if (result.pixel == 3)
      quads_retired++;
    if (result.measure) begin
      measured_pixels++;
      if (measured_first < 0) begin
        measured_first = cycle + 1;
        measured_first_ns = $realtime;
      end
      measured_last = cycle + 1;
      measured_last_ns = $realtime;
      if (cycle + 1 - result.accepted > max_latency)
        max_latency = cycle + 1 - result.accepted;
    end
    progress();
  endfunction

  // Sample at the falling edge what the coming rising edge transfers, and change inputs just after the
  // rising edge, so that no bench process races the design's flops or gated clocks.
  // Transfers still complete at the first CORE_GRACE rising edges after rst_n falls (interface, Resets),
  // so the handshake outputs are checked from the sample before the next one.
  always @(posedge clk)
    core_fall_edges = rst_n ? 0 : core_fall_edges + 1;

  always @(negedge clk) begin
    input_taken = 0;
    if (!rst_n) begin
      output_held = 0;
      cycles_since_reset = 0;
      ready_seen = 0;
      core_reset_cycles++;
      if (core_fall_edges >= CORE_GRACE) begin
        if (pix_in_ready !== 1'b0)
          report($sformatf("pix_in_ready is %b while rst_n is low", pix_in_ready));
        if (pix_out_valid !== 1'b0)
          report($sformatf("pix_out_valid is %b while rst_n is low", pix_out_valid));
      end
    end else begin
      core_reset_cycles = 0;
      cycles_since_reset++;
      ready_seen = ready_seen || pix_in_ready === 1'b1;
      if (cycles_since_reset == 9 && !ready_seen && !csr_active_write)
        report("pix_in_ready not high within eight cycles after rst_n rose");
      if (pix_in_valid && pix_in_ready === 1'b1) begin
        input_taken = 1;
        accept_beat();
      end

      // a result offered is held until taken
      if (output_held && (pix_out_valid !== 1'b1 || pix_out_data !== output_held_data))
        report($sformatf("pix_out result %h withdrawn or changed before it was taken (now valid %b data %h)",
                         output_held_data, pix_out_valid, pix_out_data));
      output_held = pix_out_valid === 1'b1 && !pix_out_ready;
      output_held_data = pix_out_data;
      if (pix_out_valid === 1'b1 && pix_out_ready)
        check_result(pix_out_data);
    end
    if (cycle - last_progress > watchdog_limit)
      fail($sformatf("watchdog: no progress for %0d cycles (%0d beats to send, %0d results outstanding, %0d L2 lines outstanding, register access %0s)",
                     watchdog_limit, drive_queue.size(), result_queue.size(), l2.pending.size(),
                     csr_active ? "pending" : "idle"));
    if (cycle > cycle_limit)
      fail("cycle limit reached");
  end

  function automatic void flush_core();
    drive_queue.delete();
    result_queue.delete();
    quads_retired = quads_admitted;
    next_id = 0;
  endfunction

  function automatic logic output_ready_next();
    if (output_forced_low)
      return 1'b0;
    case (output_mode)
      0: return 1'b1;
      1: return chance(output_ready_percent);
      default: begin
        if (output_burst_left == 0) begin
          output_burst_low = !output_burst_low;
          output_burst_left = output_burst_low ? random_range(20, 300) : random_range(20, 200);
        end
        output_burst_left--;
        return output_burst_low ? 1'b0 : chance(output_ready_percent);
      end
    endcase
  endfunction

  // drive, just after the rising edge
  always @(posedge clk) begin
    cycle++;
    #(DRIVE);
    if (!rst_n) begin
      if (!core_was_in_reset)
        flush_core();
      core_was_in_reset = 1;
      pix_in_valid = 1'b0;
      pix_out_ready = 1'b0;
    end else begin
      core_was_in_reset = 0;
      if (input_taken) begin
        void'(drive_queue.pop_front());
        pix_in_valid = 1'b0;
      end
      if (!pix_in_valid && drive_queue.size() > 0 && !chance(input_gap_percent)) begin
        beat_t beat;
        logic [111:0] data;
        beat = drive_queue[0];
        data = beat.data;
        if (beat.pixel == 0) begin
          current_id = (next_id + beat.id_offset) % 32;
          next_id = (next_id + 1) % 32;
        end
        data[100:96] = beat.scramble_id && beat.pixel != 0 ? 5'(random_next()) : 5'(current_id);
        pix_in_data = data;
        pix_in_valid = 1'b1;
      end
      pix_out_ready = output_ready_next();
    end
  end

  task automatic push_quad(int segment, int index, bit measure = 0, int alternative = -1,
                           int id_offset = 0, bit scramble_id = 0, int first_pixel = 0,
                           int last_pixel = 3);
    int quad;
    quad = segments[segment].first + index;
    for (int pixel = first_pixel; pixel <= last_pixel; pixel++) begin
      beat_t beat;
      beat.data = case_beats[quad][112 * pixel +: 112];
      beat.expected = case_results[quad][32 * pixel +: 32];
      beat.alternative = beat.expected;
      beat.dual = alternative >= 0;
      if (beat.dual)
        beat.alternative = case_results[segments[alternative].first + index][32 * pixel +: 32];
      beat.quad = quad_serial;
      beat.pixel = pixel;
      beat.measure = measure;
      beat.id_offset = id_offset;
      beat.scramble_id = scramble_id;
      drive_queue.push_back(beat);
    end
    if (last_pixel == 3)
      quad_serial++;
  endtask

  task automatic push_segment(int segment, bit measure = 0);
    for (int index = 0; index < segments[segment].count; index++)
      push_quad(segment, index, measure);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_input_idle();
    while (drive_queue.size() > 0 || pix_in_valid)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    while (drive_queue.size() > 0 || pix_in_valid || result_queue.size() > 0)
      @(posedge clk);
    wait_cycles(2);
    if (rst_n && l2.pending.size() != 0)
      report($sformatf("%0d L2 requests outstanding with no quad in flight", l2.pending.size()));
  endtask

  // register-port monitor

  bit          csr_previous_ack = 0;
  bit          csr_previous_req = 0;
  logic [31:0] csr_previous_rdata = '0;
  int          csr_reset_cycles = 0;
  int          csr_fall_edges = 0;
  int          csr_transfers = 0;
  bit          read_data_known = 0;
  bit          read_data_may_change = 1;
  logic [31:0] read_data_value = '0;
  bit          csr_request_in_core_reset = 0;

  always @(posedge clk_csr)
    csr_fall_edges = rst_csr_n ? 0 : csr_fall_edges + 1;

  always @(negedge clk_csr) begin
    if (!rst_csr_n) begin
      csr_reset_cycles++;
      if (csr_fall_edges >= CSR_GRACE && csr_ack !== 1'b0)
        report($sformatf("csr_ack is %b while rst_csr_n is low", csr_ack));
      csr_request_in_core_reset = 0;
    end else begin
      if (csr_ack === 1'b1 && !csr_previous_ack && !csr_req)
        report("csr_ack rose with no request");
      if (csr_ack !== 1'b1 && csr_previous_ack && csr_req && csr_previous_req && csr_reset_cycles == 0)
        report("csr_ack fell while csr_req is high");
      if (csr_ack === 1'b1 && csr_previous_ack && csr_rdata !== csr_previous_rdata)
        report($sformatf("csr_rdata changed from %h to %h while csr_ack is high", csr_previous_rdata, csr_rdata));

      // the read-data register loads only on a performed read
      if (read_data_known && !read_data_may_change && csr_rdata !== read_data_value)
        report($sformatf("csr_rdata changed from %h to %h with no read in progress", read_data_value, csr_rdata));
      if (csr_req && !csr_previous_req)
        csr_request_in_core_reset = !rst_n && $realtime - core_reset_fall > (CORE_GRACE + 2) * period;
      if (csr_ack === 1'b1 && !csr_previous_ack && csr_request_in_core_reset && !rst_n)
        report("csr_ack rose for a request made while the core is in reset");
      if (!csr_req || rst_n)
        csr_request_in_core_reset = 0;
      if (csr_ack !== csr_previous_ack)
        progress();
      csr_reset_cycles = 0;
    end
    csr_previous_ack = csr_ack === 1'b1;
    csr_previous_req = csr_req;
    csr_previous_rdata = csr_rdata;
  end

  // register shadow

  logic [31:0] shadow [7];
  logic [31:0] shadow_other [7];
  logic [31:0] shadow_before_reset [7];
  bit          shadow_uncertain [7];
  bit          expect_sequence_error = 0;
  bit          sequence_error_before_reset = 0;
  int          status_in_flight = 0;

  initial
    for (int index = 0; index < 7; index++) begin
      shadow[index] = REGISTER_RESET[index];
      shadow_other[index] = REGISTER_RESET[index];
      shadow_before_reset[index] = REGISTER_RESET[index];
      shadow_uncertain[index] = 0;
    end

  function automatic logic [31:0] readback(int index, logic [31:0] value);
    logic [3:0] width;
    logic [3:0] height;
    if (index != BUMP_FORMAT && index != ENV_FORMAT)
      return value;
    width = value[3:0] < 2 ? 4'd2 : value[3:0] > 11 ? 4'd11 : value[3:0];
    height = value[7:4] < 2 ? 4'd2 : value[7:4] > 11 ? 4'd11 : value[7:4];
    return {22'b0, value[9:8], height, width};
  endfunction

  function automatic int register_index(logic [15:0] address);
    for (int index = 0; index < 7; index++)
      if ((address & 16'hFFFC) == REGISTER_ADDRESS[index])
        return index;
    return -1;
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] address, bit before_reset, output logic [31:0] mask);
    int index;
    mask = '1;
    if ((address & 16'hFFFC) == ADDRESS_ID)
      return ID_VALUE;
    if ((address & 16'hFFFC) == ADDRESS_STATUS) begin
      if (status_in_flight < 0 || before_reset)
        mask = 32'h1;
      return {18'b0, 6'(status_in_flight), 7'b0, before_reset ? sequence_error_before_reset : expect_sequence_error};
    end
    index = register_index(address);
    if (index < 0)
      return '0;
    if (shadow_uncertain[index])
      mask = '0;
    return readback(index, before_reset ? shadow_before_reset[index] : shadow[index]);
  endfunction

  // An acknowledge that rises while rst_n is low belongs to an access performed before that reset, one
  // that rises with rst_n high to an access performed after any earlier reset.
  function automatic void acknowledged(bit write, logic [15:0] address, logic [31:0] value, logic [31:0] data,
                                       bit check, string what);
    bit before_reset;
    int index;
    logic [31:0] expected;
    logic [31:0] mask;
    before_reset = !csr_edge_rst_n || core_resets != csr_edge_core_resets;
    index = register_index(address);
    if (write) begin
      if (before_reset)
        return;
      if ((address & 16'hFFFC) == ADDRESS_STATUS && value[0])
        expect_sequence_error = 0;
      if (index >= 0) begin
        shadow[index] = value;
        shadow_uncertain[index] = 0;
      end
    end else if (check) begin
      expected = expected_read(address, before_reset, mask);
      if ((data & mask) !== (expected & mask))
        report($sformatf("read %h %s: expected %h, got %h%s", address, what, expected, data,
                         before_reset ? " (acknowledged during a core reset)" : ""));
    end
  endfunction

  // register-port master, four-phase on clk_csr

  task automatic csr_transfer(input bit write, input logic [15:0] address, input logic [31:0] value,
                              output logic [31:0] data, output bit done, input int hold_cycles = 0,
                              input bit immediate = 0, input bit check = 0, input string what = "");
    int epoch;
    int waited;
    done = 0;
    data = '0;
    epoch = csr_resets;

    // previous acknowledge low, port out of reset; a register-port reset meanwhile resets the master
    if (immediate) begin
      #(CSR_DRIVE);
    end else begin
      do
        @(negedge clk_csr);
      while ((csr_ack === 1'b1 || !rst_csr_n) && csr_resets == epoch);
      @(posedge clk_csr);
      #(CSR_DRIVE);
    end
    if (csr_resets != epoch || !rst_csr_n)
      return;
    csr_we = write;
    csr_addr = address;
    csr_wdata = value;
    csr_req = 1'b1;
    csr_active = 1;
    csr_active_write = write;
    if (!write)
      read_data_may_change = 1;
    if (write) begin
      write_request_time = $realtime;
      write_ack_time = 1.0e30;
    end

    waited = 0;
    forever begin
      @(negedge clk_csr);
      if (csr_resets != epoch) begin
        csr_active = 0;
        csr_active_write = 0;
        return;
      end
      if (csr_ack === 1'b1) begin
        data = csr_rdata;
        done = 1;
        if (!write) begin
          read_data_known = 1;
          read_data_may_change = 0;
          read_data_value = data;
        end
        if (write) begin
          write_ack_time = $realtime - CSR_PERIOD / 2.0;
          beats_left_at_write_ack = drive_queue.size();
          write_ack_cycle = cycle;
        end
        acknowledged(write, address, value, data, check, what);
        break;
      end
      waited++;
      if (waited > 20000)
        fail($sformatf("no csr_ack for access to %h", address));
    end
    csr_active_write = 0;
    repeat (hold_cycles) begin
      @(negedge clk_csr);
      if (csr_resets != epoch)
        break;
    end

    @(posedge clk_csr);
    #(CSR_DRIVE);
    if (csr_resets != epoch) begin
      csr_active = 0;
      return;
    end
    csr_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_csr);
      if (csr_resets != epoch || csr_ack !== 1'b1)
        break;
      waited++;
      if (waited > 2000)
        fail($sformatf("csr_ack stays high after access to %h", address));
    end
    csr_active = 0;
    csr_transfers++;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data, output bit done);
    csr_transfer(0, address, '0, data, done);
  endtask

  task automatic csr_read_expect(logic [15:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    bit done;
    csr_transfer(0, address, '0, data, done);
    if (done && data !== expected)
      report($sformatf("read %h %s: expected %h, got %h", address, what, expected, data));
  endtask

  task automatic csr_read_check(logic [15:0] address, string what = "");
    logic [31:0] data;
    bit done;
    csr_transfer(0, address, '0, data, done, 0, 0, 1, what);
  endtask

  // csr_transfer takes csr_rdata at the first falling clk_csr edge with csr_ack high, so mid-way through
  // the first acknowledge cycle. The request is then held two more cycles under the stability monitor.
  task automatic first_cycle_read(logic [15:0] address);
    logic [31:0] data;
    bit done;
    csr_transfer(0, address, '0, data, done, 2, 0, 1, "(first acknowledge cycle)");
    if (!done)
      report($sformatf("read %h in the first acknowledge cycle was not acknowledged", address));
  endtask

  task automatic csr_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    bit done;
    csr_transfer(1, address, value, data, done);
  endtask

  // A write that a register-port reset withdrew before its acknowledge may or may not have been performed.
  task automatic write_register(int index, logic [31:0] value);
    logic [31:0] data;
    bit done;
    csr_transfer(1, REGISTER_ADDRESS[index], value, data, done);
    if (!done) begin
      shadow_uncertain[index] = 1;
      shadow_other[index] = value;
    end
  endtask

  // Settle the registers left open by a withdrawn write, then optionally check every register.
  task automatic resync_registers(bit check_all = 0);
    for (int index = 0; index < 7; index++) begin
      logic [31:0] data;
      bit done;
      if (!shadow_uncertain[index])
        continue;
      do
        csr_read(REGISTER_ADDRESS[index], data, done);
      while (!done);
      if (data === readback(index, shadow_other[index]))
        shadow[index] = shadow_other[index];
      else if (data !== readback(index, shadow[index]))
        report($sformatf("register %h: expected %h or %h, got %h", REGISTER_ADDRESS[index],
                         readback(index, shadow[index]), readback(index, shadow_other[index]), data));
      shadow_uncertain[index] = 0;
    end
    if (check_all) begin
      for (int index = 0; index < 7; index++)
        csr_read_check(REGISTER_ADDRESS[index], "(register check)");
      csr_read_check(ADDRESS_ID, "(ID)");
      csr_read_check(ADDRESS_STATUS, "(STATUS, idle)");
    end
  endtask

  // Write the registers that differ from a segment's state; quads sent after it see the new state.
  task automatic apply_state(int segment);
    wait_input_idle();
    for (int index = 0; index < 7; index++)
      if (readback(index, shadow[index]) !== readback(index, segment_register(segment, index)))
        write_register(index, segment_register(segment, index));
  endtask

  // resets

  task automatic core_reset_begin();
    @(posedge clk);
    #(DRIVE / 2);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_resets++;
    sequence_error_before_reset = expect_sequence_error;
    expect_sequence_error = 0;
    for (int index = 0; index < 7; index++) begin
      shadow_before_reset[index] = shadow[index];
      shadow[index] = REGISTER_RESET[index];
    end
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #(DRIVE / 2);
    rst_n = 1'b1;
    progress();
  endtask

  task automatic core_reset(int cycles = 16);
    core_reset_begin();
    wait_cycles(cycles - 1);
    core_reset_end();
  endtask

  task automatic csr_reset_begin();
    @(posedge clk_csr);
    #(CSR_DRIVE / 2);
    rst_csr_n = 1'b0;
    csr_resets++;
    csr_req = 1'b0;
  endtask

  task automatic csr_reset_end();
    @(posedge clk_csr);
    #(CSR_DRIVE / 2);
    rst_csr_n = 1'b1;
    progress();
  endtask

  task automatic csr_reset(int cycles = 8);
    csr_reset_begin();
    repeat (cycles - 1) @(posedge clk_csr);
    csr_reset_end();
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    core_reset_fall = 0.0;
    wait_cycles(48);
    @(posedge clk_csr);
    #(CSR_DRIVE / 2);
    rst_csr_n = 1'b1;
    core_reset_end();
    progress();
  endtask

  // traffic settings

  task automatic set_traffic(int input_gap, int output_kind, int output_percent, int latency_min, int latency_max,
                             int l2_ready, int l2_gap);
    input_gap_percent = input_gap;
    output_mode = output_kind;
    output_ready_percent = output_percent;
    l2.latency_min = latency_min;
    l2.latency_max = latency_max;
    l2.ready_percent = l2_ready;
    l2.gap_percent = l2_gap;
  endtask

  task automatic run_segment(string label);
    int segment;
    segment = find_segment(label);
    apply_state(segment);
    push_segment(segment);
    wait_idle();
  endtask

  // Quads sent in groups that each drain before the next, then the L2 requests of every listed line
  // counted. Any write of ENV_BASE invalidates the second cache, so a repeated pass starts empty too.
  task automatic run_counted(string label);
    int segment;
    segment = find_segment(label);
    if (segments[segment].request_count == 0)
      fail({"no request counts in segment ", label});
    apply_state(segment);
    write_register(ENV_BASE, segment_register(segment, ENV_BASE));
    l2.line_requests.delete();
    for (int index = 0; index < segments[segment].count; index++) begin
      push_quad(segment, index);
      if (case_drain[segments[segment].first + index])
        wait_idle();
    end
    wait_idle();
    for (int index = 0; index < segments[segment].request_count; index++) begin
      logic [39:0] line;
      int seen;
      line = request_lines[segments[segment].request_first + index];
      seen = l2.line_requests.exists(line) ? l2.line_requests[line] : 0;
      if (seen != request_expected[segments[segment].request_first + index])
        report($sformatf("segment %s: line %h requested %0d times, expected %0d", label, line, seen,
                         request_expected[segments[segment].request_first + index]));
    end
  endtask

  // background register access, for accesses that a reset or a stream must overlap

  bit          background_busy = 0;
  bit          background_done = 0;
  logic [31:0] background_data = '0;

  task automatic background_start(bit write, int index, logic [15:0] address, logic [31:0] value,
                                  int hold_cycles = 0, bit check = 0);
    background_busy = 1;
    background_done = 0;
    fork
      begin
        logic [31:0] data;
        bit done;
        if (write && index >= 0) begin
          write_register(index, value);
          done = 1;
        end else begin
          csr_transfer(write, address, value, data, done, hold_cycles, 0, check, "(background)");
          background_data = data;
        end
        background_done = done;
        background_busy = 0;
      end
    join_none
  endtask

  task automatic background_wait();
    while (background_busy)
      @(posedge clk);
  endtask

  task automatic wait_request();
    while (!csr_req)
      @(posedge clk);
  endtask

  // A read raised with the end of a register-port reset, so the port sees it in its first cycle.
  task automatic csr_reset_then_read(logic [15:0] address, int cycles = 8);
    logic [31:0] data;
    bit done;
    csr_reset_begin();
    repeat (cycles - 1) @(posedge clk_csr);
    @(posedge clk_csr);
    #(CSR_DRIVE / 2);
    rst_csr_n = 1'b1;
    progress();
    csr_transfer(0, address, '0, data, done, 0, 1, 1, "(first cycle after rst_csr_n)");
    if (!done)
      report($sformatf("read %h in the first cycle after rst_csr_n was not acknowledged", address));
  endtask

  // A read raised just after the current clk_csr edge.
  task automatic csr_read_now(logic [15:0] address, string what);
    logic [31:0] data;
    bit done;
    csr_transfer(0, address, '0, data, done, 0, 1, 1, what);
  endtask

  // A quad offered from the first cycle after a core reset ends.
  task automatic core_reset_with_quad(int segment, int index, int cycles = 16);
    core_reset_begin();
    wait_cycles(cycles - 2);
    push_quad(segment, index);
    core_reset_end();
  endtask

  function automatic int changed_register(int from, int to);
    int found;
    found = -1;
    for (int index = 0; index < 7; index++)
      if (readback(index, segment_register(from, index)) !== readback(index, segment_register(to, index))) begin
        if (found >= 0)
          report($sformatf("segments %s and %s differ in more than one register", segments[from].label,
                           segments[to].label));
        found = index;
      end
    if (found < 0)
      report($sformatf("segments %s and %s have the same state", segments[from].label, segments[to].label));
    return found < 0 ? 0 : found;
  endfunction

  task automatic check_status(int in_flight, string what);
    csr_read_expect(ADDRESS_STATUS, {18'b0, 6'(in_flight), 7'b0, expect_sequence_error}, what);
  endtask

  // workload: warm the caches, then a sustained all-hit stream, then idle

  task automatic test_workload();
    int warm;
    int window;
    real idle_start;
    warm = find_segment("warm");
    set_traffic(0, 0, 100, 0, 0, 100, 0);
    apply_state(warm);
    push_segment(warm);
    wait_idle();
    for (int pass = 0; pass < 4; pass++)
      push_segment(warm, 1);
    wait_idle();
    if (measured_pixels == 0)
      fail("no pixel measured");
    window = measured_last - measured_first + 1;
    $display("FIGURE hit_pixels_per_kcycle %0d", measured_pixels * 1000 / window);
    $display("FIGURE max_hit_latency_cycles %0d", max_latency);
    $display("FIGURE load_start_ns %0.3f", measured_first_ns);
    $display("FIGURE load_end_ns %0.3f", measured_last_ns);
    if (measured_pixels * 1000 / window < 1000)
      report($sformatf("%0d pixels in %0d cycles with every fetch hitting", measured_pixels, window));
    if (max_latency > 24)
      report($sformatf("hit latency %0d cycles", max_latency));

    // unit enabled, nothing in flight, clocks running
    wait_cycles(16);
    idle_start = $realtime;
    wait_cycles(300);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // victim_reuse: a new block followed by the victim's old block, repeated misses on one block, and the
  // block used last surviving the next miss

  task automatic test_victim_reuse();
    set_traffic(0, 1, 85, 5, 60, 70, 20);
    run_segment("first");
    run_segment("second");
    run_segment("both");
    set_traffic(0, 0, 100, 2, 12, 100, 0);
    run_segment("first");
    run_segment("second");
    run_segment("both");

    // Four misses in one quad must take four ways, so their fills come back slowly.
    set_traffic(0, 0, 100, 16, 24, 100, 0);
    run_counted("recent");
    set_traffic(10, 1, 85, 20, 40, 80, 10);
    run_counted("recent");
  endtask

  // set_full_hold: every way of a set referenced while the same pixel's other classes hit and miss, and
  // counts released so that a new block needs the freed way

  task automatic test_set_full_hold();
    set_traffic(0, 0, 100, 45, 60, 100, 0);
    run_segment("second");
    run_segment("first");
    set_traffic(0, 1, 90, 30, 60, 80, 10);
    run_segment("second");
    run_segment("first");

    // The slow miss at the head of the wait queue must outlast the eight pixels behind it.
    set_traffic(0, 0, 100, 30, 50, 100, 0);
    run_counted("release");
    set_traffic(10, 1, 85, 30, 60, 80, 10);
    run_counted("release");

    // A pixel held for a way in two classes takes them in successive cycles while the next pixel, on the
    // same two blocks, waits in the skid and must hit both new ways.
    set_traffic(0, 0, 100, 40, 50, 100, 0);
    run_counted("held_pair");
    set_traffic(0, 1, 90, 40, 60, 90, 10);
    run_counted("held_pair");
  endtask

  // park_records: parked pixels with equal offsets in different classes, clamped edges

  task automatic test_park_records();
    set_traffic(0, 1, 90, 20, 60, 80, 10);
    run_segment("offsets");
    run_segment("clamp_bump");
    run_segment("clamp_env_s");
    run_segment("clamp_env_t");
    set_traffic(10, 2, 85, 5, 40, 90, 10);
    run_segment("offsets");
    run_segment("clamp_bump");
  endtask

  // csr_during_traffic: state writes landing at each beat position, and in a running stream

  task automatic test_csr_during_traffic();
    set_traffic(0, 1, 90, 20, 60, 90, 10);
    apply_state(find_segment("step0"));
    for (int step = 1; step <= 5; step++) begin
      int previous;
      int following;
      int earlier;
      int position;
      int last;
      int index;
      int pushed;
      previous = find_segment($sformatf("step%0d", step - 1));
      following = find_segment($sformatf("step%0d", step));
      earlier = find_segment($sformatf("step%0d_old", step));
      position = (step - 1) % 4;
      last = segments[previous].count - 1;
      index = changed_register(previous, following);
      start_state_tracking();

      // the write reaches the core with `position` beats of the last quad taken
      for (int quad = 0; quad < last; quad++)
        push_quad(previous, quad);
      if (position > 0)
        push_quad(previous, last, 0, -1, 0, 0, 0, position - 1);
      else
        push_quad(previous, last);
      wait_input_idle();
      background_start(1, index, REGISTER_ADDRESS[index], segment_register(following, index));
      wait_cycles(40);
      if (position > 0)
        push_quad(previous, last, 0, -1, 0, 0, position, 3);
      pushed = cycle;
      for (int quad = 0; quad < segments[following].count; quad++)
        push_quad(earlier, quad, 0, following);
      background_wait();
      if (write_ack_cycle > pushed && beats_left_at_write_ack == 0)
        report("state write acknowledged only after every following quad was taken");
      wait_idle();
      csr_read_check(REGISTER_ADDRESS[index], $sformatf("(written at beat %0d)", position));
    end

    // running stream with every fetch hitting, the write issued anywhere in it
    set_traffic(0, 0, 100, 0, 0, 100, 0);
    for (int stream = 0; stream < 4; stream++) begin
      int previous;
      int following;
      int index;
      previous = find_segment($sformatf("stream%0d_old", stream));
      following = find_segment($sformatf("stream%0d_new", stream));
      index = changed_register(previous, following);
      apply_state(previous);
      push_segment(previous);
      wait_idle();
      start_state_tracking();
      for (int pass = 0; pass < 2; pass++)
        for (int quad = 0; quad < segments[previous].count; quad++)
          push_quad(previous, quad, 0, following);
      wait_cycles(random_range(10, 90));
      write_register(index, segment_register(following, index));

      // Admission stops while the write waits, so the rest of the stream must still be there.
      if (beats_left_at_write_ack == 0)
        report($sformatf("stream %0d: state write acknowledged only after the whole stream was taken", stream));
      wait_idle();
      csr_read_check(REGISTER_ADDRESS[index], "(written in a running stream)");
    end
  endtask

  // idle_wake: a quad after a long idle time and right after each reset

  task automatic test_idle_wake();
    int traffic;
    int after_reset;
    int quad;
    int gaps [10] = '{50, 51, 64, 97, 150, 300, 53, 75, 128, 61};
    traffic = find_segment("traffic");
    after_reset = find_segment("reset");
    quad = 0;
    l2.check_duplicates = 0;
    set_traffic(0, 1, 90, 5, 40, 90, 10);
    apply_state(traffic);
    foreach (gaps[gap]) begin
      wait_idle();
      wait_cycles(gaps[gap]);
      push_quad(traffic, quad++ % segments[traffic].count);
      if (gap % 2 == 1)
        push_quad(traffic, quad++ % segments[traffic].count);
      wait_idle();
    end

    // core reset
    for (int round = 0; round < 3; round++) begin
      wait_cycles(50);
      core_reset_with_quad(after_reset, round);
      wait_idle();
      wait_cycles(60);
      push_quad(after_reset, round + 3);
      wait_idle();
    end
    resync_registers(1);

    // register-port reset, then a read in its first cycle and a quad
    apply_state(traffic);
    for (int round = 0; round < 2; round++) begin
      wait_cycles(60);
      csr_reset_then_read(ADDRESS_ID);
      push_quad(traffic, quad++ % segments[traffic].count);
      wait_idle();
    end

    // both
    for (int round = 0; round < 2; round++) begin
      wait_cycles(60);
      fork
        core_reset_with_quad(after_reset, 6 + round);
        csr_reset_then_read(REGISTER_ADDRESS[BUMP_FORMAT]);
      join
      wait_idle();
    end
    resync_registers(1);
  endtask

  // csr_resets: register-port reset under a waiting write, withdrawn requests, core reset under a read

  task automatic test_csr_resets();
    int traffic;
    int after_reset;
    int quad;
    traffic = find_segment("traffic");
    after_reset = find_segment("reset");
    quad = 0;
    l2.check_duplicates = 0;
    set_traffic(0, 1, 90, 5, 40, 90, 10);
    apply_state(traffic);

    // a state write waits for the drain; rst_csr_n at its minimum length, then read B
    for (int round = 0; round < 3; round++) begin
      logic [31:0] old;
      output_forced_low = 1;
      for (int count = 0; count < 3; count++)
        push_quad(traffic, quad++ % segments[traffic].count);
      wait_input_idle();
      old = shadow[MATRIX0];
      background_start(1, MATRIX0, REGISTER_ADDRESS[MATRIX0], old ^ 32'h0123_0456);
      repeat (12 + 5 * round) @(posedge clk_csr);
      progress();
      csr_reset_then_read(REGISTER_ADDRESS[BUMP_FORMAT + round]);
      background_wait();
      csr_read_expect(REGISTER_ADDRESS[MATRIX0], old, "(write cancelled by rst_csr_n)");
      shadow_uncertain[MATRIX0] = 0;
      output_forced_low = 0;
      wait_idle();
    end

    // a request withdrawn by rst_csr_n before its acknowledge
    for (int offset = 0; offset < 4; offset++) begin
      background_start(0, -1, offset % 2 == 1 ? ADDRESS_ID : REGISTER_ADDRESS[ENV_FORMAT], '0, 0, 1);
      wait_request();
      repeat (offset) @(posedge clk_csr);
      csr_reset_then_read(REGISTER_ADDRESS[ENV_BASE]);
      background_wait();
      push_quad(traffic, quad++ % segments[traffic].count);
      wait_idle();
    end

    // core reset in each clk cycle of a read's acknowledge window
    for (int offset = 0; offset < 28; offset++) begin
      if (offset % 2 == 0)
        write_register(BUMP_FORMAT, 32'h0000_0135 + 32'(offset % 3));
      background_start(0, -1, offset % 2 == 1 ? ADDRESS_ID : REGISTER_ADDRESS[BUMP_FORMAT], '0, 0, 1);
      wait_request();
      wait_cycles(offset);
      core_reset(16);
      background_wait();
      if (!background_done)
        report("read under a core reset was not acknowledged");
      push_quad(after_reset, offset % segments[after_reset].count);
      wait_idle();
    end

    // read A acknowledged while csr_req stays high across a core reset, then read B
    for (int round = 0; round < 3; round++) begin
      apply_state(traffic);
      push_quad(traffic, quad++ % segments[traffic].count);
      wait_idle();
      background_start(0, -1, ADDRESS_ID, '0, 14, 1);
      while (csr_ack !== 1'b1)
        @(posedge clk_csr);
      repeat (round + 1) @(posedge clk_csr);
      core_reset(16 + 7 * round);
      background_wait();
      csr_read_check(REGISTER_ADDRESS[BUMP_FORMAT], "(read B after read A held across a core reset)");
      csr_read_check(ADDRESS_STATUS, "(read C after read A held across a core reset)");
      push_quad(after_reset, round);
      wait_idle();
    end
  endtask

  // resets: each reset alone and together, mid-traffic and in each cycle of a register transfer

  task automatic test_resets();
    int traffic;
    int after_reset;
    int quad;
    int spare;
    traffic = find_segment("traffic");
    after_reset = find_segment("reset");
    quad = 0;
    spare = 0;
    l2.check_duplicates = 0;
    set_traffic(10, 1, 85, 5, 50, 85, 10);
    apply_state(traffic);

    // core reset alone, minimum length, mid-traffic; a beat and a read in the first cycle after
    for (int round = 0; round < 4; round++) begin
      for (int count = 0; count < 6; count++)
        push_quad(traffic, quad++ % segments[traffic].count);
      wait_cycles(random_range(5, 90));
      fork
        core_reset_with_quad(after_reset, spare++ % segments[after_reset].count);
        begin
          while (rst_n)
            @(posedge clk);
          while (!rst_n)
            @(posedge clk_csr);
          csr_read_now(REGISTER_ADDRESS[BUMP_BASE], "(first clk_csr cycle after rst_n)");
        end
      join
      wait_idle();
      resync_registers(1);
      apply_state(traffic);
    end

    // accesses raised while the core is in reset are performed after it
    for (int round = 0; round < 4; round++) begin
      core_reset_begin();
      wait_cycles(8 + 3 * round);
      if (round % 2 == 1)
        background_start(1, ENV_FORMAT, REGISTER_ADDRESS[ENV_FORMAT], 32'h0000_0176 + 32'(round));
      else
        background_start(0, -1, REGISTER_ADDRESS[BUMP_FORMAT + round], '0, 0, 1);
      wait_cycles(40);
      core_reset_end();
      background_wait();
      csr_read_check(REGISTER_ADDRESS[ENV_FORMAT], "(after a write raised during a core reset)");
      apply_state(traffic);
    end

    // register-port reset alone, mid-traffic, with reads running
    for (int round = 0; round < 4; round++) begin
      for (int count = 0; count < 8; count++)
        push_quad(traffic, quad++ % segments[traffic].count);
      background_start(0, -1, REGISTER_ADDRESS[round % 7], '0, 0, 1);
      wait_cycles(random_range(2, 30));
      csr_reset_then_read(REGISTER_ADDRESS[(round + 3) % 7]);
      background_wait();
      wait_idle();
    end

    // both together
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 6; count++)
        push_quad(traffic, quad++ % segments[traffic].count);
      wait_cycles(random_range(5, 60));
      fork
        core_reset_with_quad(after_reset, spare++ % segments[after_reset].count);
        csr_reset_then_read(ADDRESS_ID);
      join
      wait_idle();
      resync_registers(1);
      apply_state(traffic);
    end

    // core reset in each clk cycle of a register transfer
    for (int offset = 0; offset < 40; offset++) begin
      bit write;
      write = offset % 3 == 2;
      for (int count = 0; count < 2; count++)
        push_quad(traffic, quad++ % segments[traffic].count);
      wait_input_idle();
      if (write)
        background_start(1, LUMINANCE, REGISTER_ADDRESS[LUMINANCE], 32'h0040_0E00 + 32'(offset));
      else
        background_start(0, -1, offset % 2 == 1 ? ADDRESS_ID : REGISTER_ADDRESS[ENV_BASE], '0, 0, 1);
      wait_request();
      wait_cycles(offset);
      if (write)
        core_reset(16);
      else
        core_reset_with_quad(after_reset, spare++ % segments[after_reset].count);
      background_wait();
      wait_idle();
      resync_registers(offset % 8 == 0);
      apply_state(traffic);
    end

    // register-port reset, and both resets, in each clk_csr cycle of a register transfer
    for (int offset = 0; offset < 24; offset++) begin
      bit write;
      bit both;
      write = offset % 2 == 1;
      both = offset >= 12;
      for (int count = 0; count < 2; count++)
        push_quad(traffic, quad++ % segments[traffic].count);
      wait_input_idle();
      if (write)
        background_start(1, MATRIX1, REGISTER_ADDRESS[MATRIX1], shadow[MATRIX1] ^ 32'h0010_0020);
      else
        background_start(0, -1, REGISTER_ADDRESS[MATRIX0], '0, 0, 1);
      wait_request();
      repeat (offset % 12) @(posedge clk_csr);
      if (both)
        fork
          core_reset(16);
          csr_reset_then_read(ADDRESS_ID);
        join
      else
        csr_reset_then_read(ADDRESS_ID);
      background_wait();
      wait_idle();
      resync_registers(both);
      apply_state(traffic);
    end
    for (int count = 0; count < 8; count++)
      push_quad(traffic, quad++ % segments[traffic].count);
    wait_idle();
    resync_registers(1);
  endtask

  // random_state: random sizes, wrap modes, matrices and luminance, slow random L2

  task automatic test_random_state();
    l2.check_duplicates = 0;
    set_traffic(20, 2, 75, 5, 120, 60, 30);
    foreach (segments[segment]) begin
      apply_state(segment);
      push_segment(segment);
      if (segment % 3 == 2)
        wait_idle();
    end
    wait_idle();
    set_traffic(0, 0, 100, 1, 8, 100, 0);
    foreach (segments[segment]) begin
      apply_state(segment);
      push_segment(segment);
    end
    wait_idle();
  endtask

  // seq_error: quad ID out of sequence, sticky status, write 1 to clear

  task automatic test_seq_error();
    int traffic;
    int quad;
    traffic = find_segment("traffic");
    quad = 0;
    set_traffic(10, 1, 85, 5, 40, 90, 10);
    apply_state(traffic);
    for (int count = 0; count < 4; count++)
      push_quad(traffic, quad++ % segments[traffic].count);
    wait_idle();
    check_status(0, "(IDs in sequence)");

    // one quad out of sequence
    push_quad(traffic, quad++ % segments[traffic].count, 0, -1, 7);
    for (int count = 0; count < 5; count++)
      push_quad(traffic, quad++ % segments[traffic].count);
    wait_idle();
    expect_sequence_error = 1;
    check_status(0, "(after an ID out of sequence)");

    // writes of 0 keep it, write 1 clears it
    csr_write(ADDRESS_STATUS, 32'h0);
    check_status(0, "(after writing 0)");
    csr_write(ADDRESS_STATUS, 32'hFFFF_FFFE);
    check_status(0, "(after writing 0xfffffffe)");
    csr_write(ADDRESS_STATUS, 32'h0000_0001);
    expect_sequence_error = 0;
    check_status(0, "(after writing 1)");

    // IDs of beats 1 to 3 are ignored; the sequence wraps at 32
    for (int count = 0; count < 40; count++)
      push_quad(traffic, quad++ % segments[traffic].count, 0, -1, 0, count < 8);
    wait_idle();
    check_status(0, "(after 40 quads in sequence)");

    // out of sequence twice in a row, then in sequence again
    push_quad(traffic, quad++ % segments[traffic].count, 0, -1, 31);
    push_quad(traffic, quad++ % segments[traffic].count, 0, -1, 1);
    for (int count = 0; count < 3; count++)
      push_quad(traffic, quad++ % segments[traffic].count);
    wait_idle();
    expect_sequence_error = 1;
    check_status(0, "(after two IDs out of sequence)");
    csr_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_sequence_error = 0;
    check_status(0, "(cleared again)");

    // a clear meeting a new error: an error taken after the clear's acknowledge stays set
    for (int round = 0; round < 6; round++) begin
      logic [31:0] data;
      bit done;
      for (int count = 0; count < 24; count++)
        push_quad(traffic, quad++ % segments[traffic].count, 0, -1, count == 10 ? 3 : 0);
      wait_cycles(20 + 9 * round);
      csr_write(ADDRESS_STATUS, 32'h1);
      wait_idle();
      csr_read(ADDRESS_STATUS, data, done);
      if (wrong_id_time > write_ack_time && data[0] !== 1'b1)
        report("sequence error taken after the clear's acknowledge is not set");
      if (wrong_id_time < write_request_time && data[0] !== 1'b0)
        report("sequence error taken before the clear's request is still set");
      csr_write(ADDRESS_STATUS, 32'h1);
      expect_sequence_error = 0;
    end
    check_status(0, "(after the clear races)");

    // quads in flight while the output is stopped
    output_forced_low = 1;
    for (int count = 0; count < 5; count++)
      push_quad(traffic, quad++ % segments[traffic].count);
    wait_input_idle();
    wait_cycles(60);
    check_status(5, "(five quads held at the output)");
    output_forced_low = 0;
    wait_idle();
    check_status(0, "(drained)");
  endtask

  // misses_backpressure: admission stops at 32 quads, 128 parked pixels, long runs of misses

  task automatic test_misses_backpressure();
    int hits;
    int parked;
    int accepted;
    hits = find_segment("hits");
    parked = find_segment("parked");

    // admission stops at 32 quads
    set_traffic(0, 0, 100, 5, 30, 100, 0);
    apply_state(hits);
    output_forced_low = 1;
    accepted = pixels_in;
    push_segment(hits);
    last_accept = cycle;
    while (cycle - last_accept < 300)
      wait_cycles(20);
    if (pixels_in - accepted != 4 * MAX_QUADS)
      report($sformatf("%0d pixels admitted with the output stopped, expected %0d", pixels_in - accepted,
                       4 * MAX_QUADS));
    check_status(MAX_QUADS, "(output stopped)");
    progress();
    output_forced_low = 0;
    wait_idle();

    // 32 quads parked behind first-cache misses while the L2 returns nothing
    apply_state(parked);
    l2.hold = 1;
    output_forced_low = 1;
    accepted = pixels_in;
    push_segment(parked);
    last_accept = cycle;
    while (cycle - last_accept < 300 && drive_queue.size() > 0)
      wait_cycles(20);
    wait_cycles(40);
    if (pixels_in - accepted != 4 * segments[parked].count)
      report($sformatf("%0d of %0d pixels accepted with the L2 held", pixels_in - accepted,
                       4 * segments[parked].count));
    check_status(segments[parked].count, "(pixels parked)");
    progress();
    l2.hold = 0;
    wait_cycles(200);
    output_forced_low = 0;
    wait_idle();

    // every pixel misses in both caches, output stopped for long stretches
    set_traffic(0, 2, 90, 60, 120, 40, 10);
    run_segment("misses");
    $display("INFO most L2 lines outstanding: %0d", l2.max_outstanding);
  endtask

  // registers: reset values, read-only and unmapped addresses, field widths, then traffic

  task automatic test_registers();
    logic [15:0] unmapped [14] = '{16'h008, 16'h00C, 16'h018, 16'h01C, 16'h028, 16'h02C, 16'h03C, 16'h040,
                                   16'h0FC, 16'h100, 16'h410, 16'h1010, 16'h8030, 16'hFFFC};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
    logic [31:0] formats [6] = '{32'h0000_0000, 32'h0000_00F1, 32'h0000_03CC, 32'h0000_01A0, 32'hFFFF_FCBB,
                                 32'h0000_0277};
    l2.check_duplicates = 0;
    set_traffic(0, 0, 100, 5, 20, 100, 0);
    resync_registers(1);

    // read-only and unmapped
    csr_write(ADDRESS_ID, 32'h0);
    csr_read_expect(ADDRESS_ID, ID_VALUE, "(ID after a write)");
    csr_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_status(0, "(after writing all ones)");
    foreach (unmapped[index]) begin
      csr_write(unmapped[index], 32'hFFFF_FFFF);
      csr_read_expect(unmapped[index], 32'h0, "(unmapped)");
    end
    resync_registers(1);

    // address bits 1:0 are ignored
    for (int index = 0; index < 7; index++) begin
      logic [31:0] value;
      logic [31:0] data;
      bit done;
      value = 32'h0000_0123 * 32'(index + 1) ^ 32'h0C00_0040;
      csr_write(REGISTER_ADDRESS[index] | 16'(index % 3 + 1), value);
      shadow[index] = value;
      csr_read_expect(REGISTER_ADDRESS[index] | 16'((index + 1) % 4), readback(index, value), "(low address bits)");
    end
    csr_read_expect(ADDRESS_ID | 16'h3, ID_VALUE, "(ID, low address bits)");

    // every bit of every state register
    foreach (patterns[pattern]) begin
      for (int index = 0; index < 7; index++)
        write_register(index, patterns[pattern] ^ 32'(index * 32'h0101_0101));
      resync_registers(1);
    end
    foreach (formats[format]) begin
      write_register(BUMP_FORMAT, formats[format]);
      write_register(ENV_FORMAT, formats[(format + 1) % 6]);
      resync_registers(1);
    end

    // Read data taken in the first clk_csr cycle of csr_ack, while the core's read data moves on
    // straight after: the next read is of another register, or the register just read is written.
    for (int index = 0; index < 7; index++)
      write_register(index, 32'h0102_0304 * 32'(index + 1) ^ 32'h00F0_0F00);
    first_cycle_read(ADDRESS_ID);
    for (int round = 0; round < 14; round++) begin
      int first;
      int second;
      first = round % 7;
      second = (first + 1 + (round / 2) % 6) % 7;
      first_cycle_read(REGISTER_ADDRESS[first]);
      if (round % 2 == 0) begin
        first_cycle_read(REGISTER_ADDRESS[second]);
        first_cycle_read(round % 4 == 0 ? ADDRESS_ID : ADDRESS_STATUS);
      end else begin
        write_register(first, ~shadow[first]);
        first_cycle_read(REGISTER_ADDRESS[first]);
      end
    end
    resync_registers(1);

    // traffic with the state written through the port
    run_segment("reset");
    run_segment("clamped_sizes");
    resync_registers(1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B9 + 1;
    else
      foreach (test_name[index])
        random_state = random_state * 31 + int'(test_name[index]);
    if (random_state == 0)
      random_state = 1;
    l2.random_state = random_state ^ 32'h5bd1_e995;
    l2.reset_grace = CORE_GRACE;
    l2.drive_delay = DRIVE;
    load_cases();
    power_on();
    case (test_name)
      "workload": test_workload();
      "victim_reuse": test_victim_reuse();
      "set_full_hold": test_set_full_hold();
      "park_records": test_park_records();
      "csr_during_traffic": test_csr_during_traffic();
      "idle_wake": test_idle_wake();
      "csr_resets": test_csr_resets();
      "resets": test_resets();
      "random_state": test_random_state();
      "seq_error": test_seq_error();
      "misses_backpressure": test_misses_backpressure();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase
    wait_idle();
    if (result_queue.size() != 0 || drive_queue.size() != 0)
      report("traffic left at the end");
    if (pixels_in != pixels_out + 0 && core_resets == 0)
      report($sformatf("%0d pixels in, %0d out", pixels_in, pixels_out));
    $display("FIGURE cycles %0d", cycle);
    summary();
    if (errors + l2.errors != 0)
      $display("BENCH FAIL %0d errors", errors + l2.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
