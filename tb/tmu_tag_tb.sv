// Hit latency to the second cache's allocate stage, root clock gates and reference counts, seen inside tmu
`timescale 1ns/1ps

module tmu_tag_tb;

  localparam real PERIOD = 0.889;
  localparam real CSR_PERIOD = 4.0;
  localparam real DRIVE = 0.1;
  localparam real CSR_DRIVE = 0.5;
  localparam logic [15:0] REGISTER_ADDRESS [7] = '{16'h010, 16'h014, 16'h020, 16'h024, 16'h030, 16'h034, 16'h038};

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_csr_n = 1'b0;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [111:0] pix_in_data = '0;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b1;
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
  logic [7:0]   scan_out;

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #1.3;
    forever #(CSR_PERIOD / 2.0) clk_csr = !clk_csr;
  end

  tmu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_csr       (clk_csr),
    .rst_csr_n     (rst_csr_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_data   (l2_rsp_data),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  tmu_tb_l2 l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data)
  );

  // settings
  string case_folder = "tests/cases";
  int    bound = 13;
  int    cycle_limit = 400000;

  int cycle = 0;
  int errors = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // case files

  typedef struct {
    string        label;
    logic [223:0] registers;
    int           first;
    int           count;
  } segment_t;

  segment_t     segments[$];
  logic [447:0] case_beats[$];
  logic [127:0] case_results[$];
  bit           case_drain[$];

  task automatic load_case(string name);
    string path;
    string header;
    string word;
    int file;
    int code;
    path = {case_folder, "/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "TAG FAIL cannot open %s", path);
    end
    code = $fgets(header, file);
    forever begin
      code = $fscanf(file, "%s", word);
      if (code != 1) begin
        $fatal(1, "TAG FAIL %s ends without 'end'", path);
      end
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
        segment.label = {name, ".", segment.label};
        segment.registers = '0;
        segment.first = case_beats.size();
        segment.count = 0;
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
        case_beats.push_back(beats);
        case_results.push_back(results);
        case_drain.push_back(0);
        segments[segments.size() - 1].count++;
      end else if (word == "drain") begin
        case_drain[case_drain.size() - 1] = 1;
      end else if (word == "req") begin
        logic [39:0] line;
        int expected;
        code = $fscanf(file, "%h %d", line, expected);
      end else begin
        $fatal(1, "TAG FAIL unknown record '%s' in %s", word, path);
      end
    end
    $fclose(file);
  endtask

  function automatic int find_segment(string label);
    foreach (segments[index])
      if (segments[index].label == label)
        return index;
    $fatal(1, "TAG FAIL no segment %s", label);
    return 0;
  endfunction

  // register port, four-phase on clk_csr

  task automatic csr_write(logic [15:0] address, logic [31:0] value);
    @(posedge clk_csr);
    #(CSR_DRIVE);
    csr_we = 1'b1;
    csr_addr = address;
    csr_wdata = value;
    csr_req = 1'b1;
    do
      @(negedge clk_csr);
    while (csr_ack !== 1'b1);
    @(posedge clk_csr);
    #(CSR_DRIVE);
    csr_req = 1'b0;
    do
      @(negedge clk_csr);
    while (csr_ack !== 1'b0);
  endtask

  task automatic apply_state(int segment);
    for (int index = 0; index < 7; index++)
      csr_write(REGISTER_ADDRESS[index], segments[segment].registers[32 * index +: 32]);
  endtask

  // pixel driver

  logic [111:0] beat_queue[$];
  logic [31:0]  expected_queue[$];
  int           next_id = 0;
  int           beat_index = 0;
  bit           input_taken = 0;

  // A quad marked with a drain in the case file is let out before the next one is sent.
  task automatic push_segment(int segment);
    for (int quad = segments[segment].first; quad < segments[segment].first + segments[segment].count; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        beat_queue.push_back(case_beats[quad][112 * pixel +: 112]);
        expected_queue.push_back(case_results[quad][32 * pixel +: 32]);
      end
      if (case_drain[quad])
        wait_drained();
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    #(DRIVE);
    if (input_taken) begin
      void'(beat_queue.pop_front());
      pix_in_valid = 1'b0;
      beat_index = (beat_index + 1) % 4;
      if (beat_index == 0)
        next_id = (next_id + 1) % 32;
    end
    if (!pix_in_valid && beat_queue.size() > 0 && rst_n) begin
      pix_in_data = beat_queue[0];
      pix_in_data[100:96] = 5'(next_id);
      pix_in_valid = 1'b1;
    end
  end

  // Latency bookkeeping, per {quad ID, pixel}. Both events are sampled at the falling edge, so
  // each count is the number of rising edges from the one that takes the beat to the one that
  // ends the pixel's first cycle in the allocate stage (the specification's cycle number).
  // Every pixel of the all-hit stream is held to the bound. In the streams with misses a pixel
  // is held to it only if it did not park and no link or holding stage on the way to the second
  // cache was stalled while it travelled, since a pixel queued behind a miss is not on the hit path.

  localparam int STREAMS = 5;

  string stream_name [STREAMS] = '{"cold", "hits", "env_cold", "random", "full_sets"};
  bit    stream_bounded [STREAMS] = '{0, 1, 0, 0, 0};
  int    stream = 0;
  int    stream_pixels [STREAMS] = '{default: 0};
  int    stream_parked [STREAMS] = '{default: 0};
  int    stream_max [STREAMS] = '{default: -1};
  int    stream_max_unparked [STREAMS] = '{default: -1};
  int    stream_max_output [STREAMS] = '{default: -1};
  int    stream_clear [STREAMS] = '{default: 0};
  int    stream_max_clear [STREAMS] = '{default: -1};

  int    entry_cycle [128];
  int    entry_stream [128];
  int    entry_stalls [128];
  bit    in_flight [128];
  bit    reached [128];
  bit    parked [128];
  int    output_order[$];

  int    measured = 0;
  int    max_tag = -1;
  int    max_lookup = -1;
  int    over_bound = 0;
  int    stalls = 0;
  bit    stalled;

  always @(negedge clk) begin
    input_taken = 0;
    if (rst_n) begin
      stalled = (dut.px_valid && !dut.px_ready) || (dut.fp1_valid && !dut.fp1_ready)
             || (dut.tx1_valid && !dut.tx1_ready) || (dut.ec_valid && !dut.ec_ready)
             || (dut.fp2_valid && !dut.fp2_ready)
             || (dut.u_fetch1.allocate_valid && !dut.u_fetch1.allocate_leave)
             || (dut.u_fetch2.s1_valid && !dut.u_fetch2.advance);

      // entry handshake
      if (pix_in_valid && pix_in_ready === 1'b1) begin
        int key;
        key = {next_id[4:0], 2'(beat_index)};
        if (in_flight[key])
          report($sformatf("quad %0d pixel %0d entered twice", key >> 2, key & 3));
        entry_cycle[key] = cycle;
        entry_stream[key] = stream;
        entry_stalls[key] = stalls;
        in_flight[key] = 1;
        reached[key] = 0;
        parked[key] = 0;
        output_order.push_back(key);
        input_taken = 1;
      end

      // first-cache park
      if (dut.u_fetch1.park === 1'b1)
        parked[{dut.u_fetch1.allocate_quad, dut.u_fetch1.allocate_pixel}] = 1;

      // second-cache tag lookup, one cycle ahead of the allocate stage
      if (dut.u_fetch2.take === 1'b1) begin
        int key;
        key = {dut.u_fetch2.fp2_quad, dut.u_fetch2.fp2_pixel};
        if (in_flight[key] && stream_bounded[entry_stream[key]] && cycle - entry_cycle[key] > max_lookup)
          max_lookup = cycle - entry_cycle[key];
      end

      // second-cache allocate stage
      if (dut.u_fetch2.s1_valid === 1'b1) begin
        int key;
        int latency;
        int from;
        bit clear;
        key = dut.u_fetch2.s1_side[36:30];
        if (!in_flight[key]) begin
          report($sformatf("quad %0d pixel %0d in the allocate stage but not in flight", key >> 2, key & 3));
        end else if (!reached[key]) begin
          reached[key] = 1;
          latency = cycle - entry_cycle[key];
          from = entry_stream[key];
          stream_pixels[from]++;
          if (latency > stream_max[from])
            stream_max[from] = latency;
          clear = !parked[key] && stalls == entry_stalls[key];
          if (parked[key])
            stream_parked[from]++;
          else if (latency > stream_max_unparked[from])
            stream_max_unparked[from] = latency;
          if (clear) begin
            stream_clear[from]++;
            if (latency > stream_max_clear[from])
              stream_max_clear[from] = latency;
          end
          if (stream_bounded[from] || clear) begin
            measured++;
            if (latency > max_tag)
              max_tag = latency;
            if (latency > bound) begin
              over_bound++;
              if (over_bound <= 5)
                $display("INFO %s: quad %0d pixel %0d reached the allocate stage %0d cycles after entry",
                         stream_name[from], key >> 2, key & 3, latency);
            end
          end
        end
      end

      // results, in quad order
      if (pix_out_valid === 1'b1 && pix_out_ready) begin
        int key;
        if (output_order.size() == 0 || expected_queue.size() == 0) begin
          report($sformatf("result %h with no pixel in flight", pix_out_data));
        end else begin
          key = output_order.pop_front();
          if (pix_out_data !== expected_queue[0])
            report($sformatf("quad %0d pixel %0d: expected %h, got %h", key >> 2, key & 3, expected_queue[0],
                             pix_out_data));
          void'(expected_queue.pop_front());
          if (!reached[key])
            report($sformatf("quad %0d pixel %0d left without passing the allocate stage", key >> 2, key & 3));
          if (cycle - entry_cycle[key] > stream_max_output[entry_stream[key]])
            stream_max_output[entry_stream[key]] = cycle - entry_cycle[key];
          in_flight[key] = 0;
        end
      end

      if (stalled)
        stalls++;
    end
    if (cycle > cycle_limit) begin
      $fatal(1, "TAG FAIL cycle limit reached in stream %s (%0d beats to send, %0d results outstanding)",
             stream_name[stream], beat_queue.size(), output_order.size());
    end
  end

  // Root clock gates. Every unit's root gate must open by the cycle after work reaches the unit, and
  // every one must be closed within IDLE_SETTLE cycles of the block draining and stay closed while it
  // is idle. A gate stuck closed or stuck open, or an enable term missing or stuck, fails here, where
  // the sign-off bench cannot see it because it changes no output.

  localparam int UNITS = 9;
  localparam int WAKE_BOUND = 1;
  localparam int IDLE_SETTLE = 4;
  localparam int IDLE_WINDOW = 64;

  string unit_name [UNITS] = '{"addr1", "fetch1", "bump", "addr2", "fetch2", "env", "rob", "l2", "csr"};
  logic [UNITS-1:0] gate_open;
  logic [UNITS-1:0] unit_work;
  int    gate_wait [UNITS] = '{default: 0};
  int    max_wake [UNITS] = '{default: 0};
  int    max_settle [UNITS] = '{default: 0};
  int    idle_windows = 0;

  assign gate_open = {dut.u_csr.u_core.u_gate.enable, dut.u_l2.u_gate.enable, dut.u_rob.u_gate.enable,
                      dut.u_env.u_gate.enable, dut.u_fetch2.u_gate.enable, dut.u_addr2.u_gate.enable,
                      dut.u_bump.u_gate.enable, dut.u_fetch1.root_gate.enable, dut.u_addr1.u_gate.enable};
  assign unit_work = {dut.u_csr.request_sync, dut.c1_req_valid | dut.c2_req_valid, dut.res_valid,
                      dut.tx2_valid, dut.fp2_valid, dut.ec_valid, dut.tx1_valid, dut.fp1_valid, dut.px_valid};

  always @(negedge clk) begin
    if (rst_n) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (unit_work[unit] === 1'b1 && gate_open[unit] !== 1'b1)
          gate_wait[unit]++;
        else
          gate_wait[unit] = 0;
        if (gate_wait[unit] > max_wake[unit])
          max_wake[unit] = gate_wait[unit];
        if (gate_wait[unit] == WAKE_BOUND + 1)
          report($sformatf("%s root gate still closed %0d cycles after work reached the unit", unit_name[unit],
                           gate_wait[unit]));
      end
    end
  end

  // The L2 root gate's c1_held term must never be the only one high. A first-cache miss held in the
  // arbiter belongs to a parked pixel, so a quad is in flight. Every cycle is checked, reset included.
  int first_held_cycles = 0;
  int first_held_alone = 0;

  always @(negedge clk) begin
    if (dut.u_l2.c1_held === 1'b1) begin
      first_held_cycles++;
      if (dut.u_l2.outstanding === 5'd0 && dut.u_l2.c2_held === 1'b0)
        first_held_alone++;
      if (dut.u_l2.rst !== 1'b1 && dut.u_l2.quads_in_flight === 6'd0 && dut.u_l2.outstanding === 5'd0 &&
          dut.u_l2.c2_held === 1'b0)
        report("first-cache miss held in the L2 arbiter with every other root-gate enable term low");
    end
  end

  task automatic check_idle_gates(string what);
    int last_open [UNITS] = '{default: 0};
    for (int count = 1; count <= IDLE_WINDOW; count++) begin
      @(negedge clk);
      for (int unit = 0; unit < UNITS; unit++)
        if (gate_open[unit] !== 1'b0)
          last_open[unit] = count;
    end
    idle_windows++;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (last_open[unit] > max_settle[unit])
        max_settle[unit] = last_open[unit];
      if (last_open[unit] > IDLE_SETTLE)
        report($sformatf("%s root gate open %0d cycles into the idle time after %s", unit_name[unit],
                         last_open[unit], what));
    end
  endtask

  // Reference-count bounds, and two cases of the allocate loop that the streams must reach: a held
  // pixel that allocates in one class and then in another in the next cycle while a beat waits in
  // the skid, and a second-cache way taken as a victim in the cycle that its last release applies,
  // the cycle after its last read. The bounds are the specification's: 128 pixels in flight on a
  // first-cache line, and on a second-cache way 8 waiting pixels, the allocate and bypass stages and
  // one pending release.

  localparam int FIRST_COUNT_BOUND = 128;
  localparam int SECOND_COUNT_BOUND = 11;

  int first_count_peak = 0;
  int second_count_peak = 0;
  int held_second_allocations = 0;
  int takes_after_last_read = 0;
  logic [3:0] previous_allocation = '0;
  bit previous_held = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      logic [3:0] allocation;
      for (int line = 0; line < 16; line++)
        if (int'(dut.u_fetch1.line_count[line]) > first_count_peak)
          first_count_peak = int'(dut.u_fetch1.line_count[line]);
      allocation = dut.u_fetch2.class_take & dut.u_fetch2.class_miss;
      if (dut.u_fetch2.s1_valid && dut.u_fetch2.skid_valid && previous_held && previous_allocation != 4'b0000 &&
          (allocation & ~previous_allocation) != 4'b0000)
        held_second_allocations++;
      previous_allocation = allocation;
      previous_held = dut.u_fetch2.s1_valid && dut.u_fetch2.skid_valid && !dut.u_fetch2.advance;
    end else begin
      previous_allocation = '0;
      previous_held = 0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : second_class
    for (genvar set = 0; set < 4; set++) begin : second_set
      always @(negedge clk) begin
        if (rst_n) begin
          for (int way = 0; way < 4; way++)
            if (int'(dut.u_fetch2.g_class[c].u_class.g_set[set].u_set.count[way]) > second_count_peak)
              second_count_peak = int'(dut.u_fetch2.g_class[c].u_class.g_set[set].u_set.count[way]);
          if (!dut.u_fetch2.g_class[c].u_class.g_set[set].u_set.hit_any &&
              (dut.u_fetch2.g_class[c].u_class.g_set[set].u_set.take_way & dut.u_fetch2.release_way[c][set] &
               dut.u_fetch2.g_class[c].u_class.g_set[set].u_set.one) != 4'b0000)
            takes_after_last_read++;
        end
      end
    end
  end

  task automatic wait_drained();
    while (beat_queue.size() > 0 || pix_in_valid || output_order.size() > 0)
      @(posedge clk);
  endtask

  task automatic run_stream(int index, string segment_label, int passes = 1, bit invalidate = 0);
    int segment;
    segment = find_segment(segment_label);
    stream = index;
    for (int pass = 0; pass < passes; pass++) begin
      if (invalidate)
        csr_write(REGISTER_ADDRESS[2], segments[segment].registers[64 +: 32]);
      push_segment(segment);
      wait_drained();
      check_idle_gates(segment_label);
    end
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("bound=%d", bound));
    load_case("workload");
    load_case("random_state");

    // both resets well past their minimum lengths
    repeat (40) @(posedge clk);
    #(DRIVE / 2);
    rst_n = 1'b1;
    @(posedge clk_csr);
    #(CSR_DRIVE / 2);
    rst_csr_n = 1'b1;
    repeat (20) @(posedge clk);

    // Cold caches, then the same quads four times with every fetch hitting, then twice more with
    // the second cache emptied by an ENV_BASE write before each pass, so only the second cache misses.
    l2.latency_min = 5;
    l2.latency_max = 30;
    apply_state(find_segment("workload.warm"));
    run_stream(0, "workload.warm");
    run_stream(1, "workload.warm", 4);
    run_stream(2, "workload.warm", 2, 1);

    // new textures and slow random L2 in every segment
    l2.latency_max = 60;
    l2.ready_percent = 70;
    l2.check_duplicates = 0;
    for (int index = 0; index < segments.size(); index++)
      if (segments[index].label.substr(0, 12) == "random_state.") begin
        apply_state(index);
        run_stream(3, segments[index].label);
      end

    // Every way of a set referenced while the held pixel's other classes hit and allocate. The case
    // reuses line addresses of the earlier ones with other texels, so its image is loaded only now,
    // and the register writes of each segment empty both caches.
    load_case("set_full_hold");
    l2.latency_min = 45;
    l2.latency_max = 60;
    l2.ready_percent = 100;
    foreach (segments[index])
      if (segments[index].label.substr(0, 13) == "set_full_hold.") begin
        apply_state(index);
        run_stream(4, segments[index].label);
      end

    for (int index = 0; index < STREAMS; index++) begin
      $display("INFO stream %s: %0d pixels, %0d parked, %0d unstalled; allocate stage at most %0d cycles after entry (unparked %0d, unstalled %0d), output at most %0d",
               stream_name[index], stream_pixels[index], stream_parked[index], stream_clear[index],
               stream_max[index], stream_max_unparked[index], stream_max_clear[index], stream_max_output[index]);
    end
    foreach (unit_name[unit])
      $display("INFO %s root gate: closed at most %0d cycles after work arrived, last open %0d cycles after the drain",
               unit_name[unit], max_wake[unit], max_settle[unit]);
    $display("INFO %0d idle windows of %0d cycles checked", idle_windows, IDLE_WINDOW);
    $display("INFO L2 arbiter held a first-cache miss in %0d cycles, %0d of them with no line outstanding and no second-cache miss held",
             first_held_cycles, first_held_alone);
    $display("INFO reference counts at most %0d on a first-cache line and %0d on a second-cache way",
             first_count_peak, second_count_peak);
    $display("INFO %0d held pixels allocating in a second class in the next cycle with a beat in the skid, %0d ways taken in the cycle after their last read",
             held_second_allocations, takes_after_last_read);
    if (first_count_peak > FIRST_COUNT_BOUND || second_count_peak > SECOND_COUNT_BOUND)
      report($sformatf("reference counts reached %0d and %0d, above %0d and %0d", first_count_peak,
                       second_count_peak, FIRST_COUNT_BOUND, SECOND_COUNT_BOUND));
    if (held_second_allocations == 0 || takes_after_last_read == 0)
      report("a stream no longer reaches a held pixel allocating in successive cycles, or a take after the last read");
    $display("FIGURE second_tag_pixels %0d", measured);
    $display("FIGURE second_tag_lookup_cycles %0d", max_lookup);
    $display("FIGURE second_tag_latency_cycles %0d", max_tag);
    if (measured == 0)
      report("no pixel measured");
    if (max_tag > bound)
      report($sformatf("%0d pixels reached the allocate stage more than %0d cycles after entry, at most %0d",
                       over_bound, bound, max_tag));
    if (l2.errors != 0)
      report($sformatf("%0d L2 port errors", l2.errors));
    if (errors != 0)
      $display("TAG FAIL %0d errors", errors);
    else
      $display("TAG PASS");
    $finish;
  end

endmodule
