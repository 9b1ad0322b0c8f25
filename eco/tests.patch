--- a/model/test_tmu_model.py
+++ b/model/test_tmu_model.py
@@ -171,7 +171,7 @@
 
 def test_registers_and_sequence():
     unit = Unit()
-    assert unit.read(0x000) == 0x544D5501
+    assert unit.read(0x000) == 0x544D5502
     assert unit.read(0x014) == 0x022
     assert unit.read(0x030) == 0x1000 and unit.read(0x034) == 0x1000_0000
     unit.write(0x014, 0x3FF)
@@ -188,6 +188,39 @@
     assert unit.read(0x004) == 0
 
 
+def test_line_fetches():
+    unit = Unit()
+    assert unit.read(0x008) == 0
+    for _ in range(3):
+        unit.line_fetch(env=False)
+    unit.line_fetch(env=True)
+    assert unit.read(0x008) == 0x0001_0003
+    assert unit.read(0x00A) == 0x0001_0003
+
+    # each field holds at 0xFFFF on its own
+    for _ in range(0x1_0000):
+        unit.line_fetch(env=True)
+    assert unit.read(0x008) == 0xFFFF_0003
+    unit.line_fetch(env=False)
+    assert unit.read(0x008) == 0xFFFF_0004
+    for _ in range(0x1_0000):
+        unit.line_fetch(env=False)
+    assert unit.read(0x008) == 0xFFFF_FFFF
+
+    # a write of any value clears both fields
+    unit.write(0x008, 0)
+    assert unit.read(0x008) == 0
+    unit.line_fetch(env=True)
+    unit.write(0x00B, 0xFFFF_FFFF)
+    assert unit.read(0x008) == 0
+
+    # the core reset clears them
+    unit.line_fetch(env=False)
+    unit.reset()
+    assert unit.read(0x008) == 0
+    assert unit.read(0x000) == 0x544D5502
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
--- a/model/tmu_model.py
+++ b/model/tmu_model.py
@@ -7,7 +7,8 @@
 from dataclasses import dataclass, field
 
 LINE_MASK = (1 << 40) - 1
-ID_VALUE = 0x544D_5501
+ID_VALUE = 0x544D_5502
+FETCH_LIMIT = 0xFFFF
 
 
 # Fixed-point helpers
@@ -261,8 +262,11 @@
         self.reset()
 
     def reset(self):
+        """Core reset (rst_n). A register-port reset alone changes nothing here."""
         self.state = State()
         self.sequence_error = False
+        self.bump_fetches = 0
+        self.env_fetches = 0
         self.expected_quad = 0
         self.beat_in_quad = 0
 
@@ -273,6 +277,9 @@
         if address == 0x004:
             if value & 1:
                 self.sequence_error = False
+        elif address == 0x008:
+            self.bump_fetches = 0
+            self.env_fetches = 0
         elif address == 0x010:
             state.bump.base = value
         elif address == 0x014:
@@ -297,6 +304,7 @@
         registers = {
             0x000: ID_VALUE,
             0x004: int(self.sequence_error) | (quads_in_flight & 63) << 8,
+            0x008: self.bump_fetches | self.env_fetches << 16,
             0x010: state.bump.base,
             0x014: _format_read(state.bump),
             0x020: state.env.base,
@@ -307,6 +315,13 @@
         }
         return registers.get(address, 0)
 
+    def line_fetch(self, env):
+        """Count one line request of the bump cache, or of the environment cache if env is true."""
+        if env:
+            self.env_fetches = min(self.env_fetches + 1, FETCH_LIMIT)
+        else:
+            self.bump_fetches = min(self.bump_fetches + 1, FETCH_LIMIT)
+
     def pixel(self, beat):
         """Return (quad, pixel, result) for one beat."""
         if self.beat_in_quad == 0:
--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -10,10 +10,12 @@
   localparam real CSR_PERIOD = 4.0;
   localparam real DRIVE = 0.1;
   localparam real CSR_DRIVE = 0.5;
-  localparam logic [31:0] ID_VALUE = 32'h544D_5501;
+  localparam logic [31:0] ID_VALUE = 32'h544D_5502;
+  localparam int FETCH_LIMIT = 'hFFFF;
 
   localparam logic [15:0] ADDRESS_ID = 16'h000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h004;
+  localparam logic [15:0] ADDRESS_FETCHES = 16'h008;
   localparam logic [15:0] REGISTER_ADDRESS [7] = '{16'h010, 16'h014, 16'h020, 16'h024, 16'h030, 16'h034, 16'h038};
   localparam logic [31:0] REGISTER_RESET [7] = '{32'h0, 32'h22, 32'h0, 32'h22, 32'h0000_1000, 32'h1000_0000,
                                                  32'h0000_1000};
@@ -94,7 +96,7 @@
   // run settings and bookkeeping
 
   string test_name = "";
-  string case_folder = "tests/cases";
+  string case_folder = "build/eco/src/tests/cases";
   real period = 0.889;
   real csr_phase = 1.3;
   int unsigned random_state = 32'h2545_F491;
@@ -680,6 +682,151 @@
     csr_previous_rdata = csr_rdata;
   end
 
+  // line fetches: each L2 transfer with its edge, sorted to a cache by its line address against the
+  // textures of the case. A line inside textures of both caches, or of neither, may belong to either.
+
+  typedef struct {
+    real at;
+    int  bump;
+    int  env;
+    int  either;
+  } fetch_totals_t;
+
+  logic [39:0]   bump_lines_low[$];
+  logic [39:0]   bump_lines_high[$];
+  logic [39:0]   env_lines_low[$];
+  logic [39:0]   env_lines_high[$];
+  fetch_totals_t fetch_log[$];
+  real           csr_request_time = 0.0;
+  real           csr_ack_time = 0.0;
+  real           fetch_clear_low = 0.0;
+  real           fetch_clear_high = 0.0;
+  bit            fetch_fields_exact = 0;
+  bit            fetch_sum_exact = 0;
+  int            fetch_low[2];
+  int            fetch_reads = 0;
+  int            fetch_reads_open = 0;
+  int            fetch_clears = 0;
+
+  function automatic logic [39:0] texture_lines(logic [31:0] format);
+    logic [3:0] width;
+    logic [3:0] height;
+    width = format[3:0] < 2 ? 4'd2 : format[3:0] > 11 ? 4'd11 : format[3:0];
+    height = format[7:4] < 2 ? 4'd2 : format[7:4] > 11 ? 4'd11 : format[7:4];
+    return 40'd1 << (width + height - 4);
+  endfunction
+
+  function automatic void fetch_ranges();
+    foreach (segments[segment]) begin
+      logic [39:0] base;
+      base = 40'(segment_register(segment, BUMP_BASE));
+      bump_lines_low.push_back(base);
+      bump_lines_high.push_back(base + texture_lines(segment_register(segment, BUMP_FORMAT)));
+      base = 40'(segment_register(segment, ENV_BASE));
+      env_lines_low.push_back(base);
+      env_lines_high.push_back(base + texture_lines(segment_register(segment, ENV_FORMAT)));
+    end
+  endfunction
+
+  // 0 bump map, 1 environment map, 2 either
+  function automatic int line_cache(logic [39:0] line);
+    bit bump;
+    bit env;
+    bump = 0;
+    env = 0;
+    foreach (bump_lines_low[index])
+      if (line >= bump_lines_low[index] && line < bump_lines_high[index])
+        bump = 1;
+    foreach (env_lines_low[index])
+      if (line >= env_lines_low[index] && line < env_lines_high[index])
+        env = 1;
+    return bump && !env ? 0 : env && !bump ? 1 : 2;
+  endfunction
+
+  always @(negedge clk)
+    if (rst_n && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
+      fetch_totals_t totals;
+      int cache;
+      totals = '{0.0, 0, 0, 0};
+      if (fetch_log.size() != 0)
+        totals = fetch_log[fetch_log.size() - 1];
+      totals.at = $realtime + period - $floor(period * 500.0) / 1000.0;
+      cache = line_cache(l2_req_data);
+      if (cache == 0)
+        totals.bump++;
+      else if (cache == 1)
+        totals.env++;
+      else
+        totals.either++;
+      fetch_log.push_back(totals);
+    end
+
+  // rst_n clears the counts; no transfer is taken while it is low
+  always @(negedge rst_n) begin
+    fetch_log.delete();
+    fetch_clear_low = $realtime;
+    fetch_clear_high = $realtime;
+  end
+
+  // totals over the transfers at edges before t, or at t as well
+  function automatic fetch_totals_t fetch_totals(real t, bit inclusive);
+    for (int index = fetch_log.size() - 1; index >= 0; index--)
+      if (fetch_log[index].at < t || (inclusive && fetch_log[index].at == t))
+        return fetch_log[index];
+    return '{0.0, 0, 0, 0};
+  endfunction
+
+  // A transfer before csr_req rises is seen by a read and removed by a clear; one after csr_ack rises is
+  // not seen by that read and is counted after that clear; one in between may go either way.
+  function automatic void check_fetches(logic [31:0] data, string what);
+    fetch_totals_t request;
+    fetch_totals_t acknowledge;
+    fetch_totals_t clear_request;
+    fetch_totals_t clear_acknowledge;
+    int low [2];
+    int high [2];
+    int total_low;
+    int total_high;
+    int field [2];
+    request = fetch_totals(csr_request_time, 0);
+    acknowledge = fetch_totals(csr_ack_time, 1);
+    clear_request = fetch_totals(fetch_clear_low, 0);
+    clear_acknowledge = fetch_totals(fetch_clear_high, 1);
+    low[0] = request.bump - clear_acknowledge.bump;
+    low[1] = request.env - clear_acknowledge.env;
+    high[0] = acknowledge.bump + acknowledge.either - clear_request.bump - clear_request.either;
+    high[1] = acknowledge.env + acknowledge.either - clear_request.env - clear_request.either;
+    total_low = request.bump + request.env + request.either - clear_acknowledge.bump - clear_acknowledge.env -
+                clear_acknowledge.either;
+    total_high = acknowledge.bump + acknowledge.env + acknowledge.either - clear_request.bump -
+                 clear_request.env - clear_request.either;
+    field[0] = int'(data[15:0]);
+    field[1] = int'(data[31:16]);
+    for (int cache = 0; cache < 2; cache++) begin
+      string name;
+      name = "bump";
+      if (cache == 1)
+        name = "env";
+      low[cache] = low[cache] < 0 ? 0 : low[cache] > FETCH_LIMIT ? FETCH_LIMIT : low[cache];
+      high[cache] = high[cache] > FETCH_LIMIT ? FETCH_LIMIT : high[cache];
+      if (field[cache] < low[cache] || field[cache] > high[cache])
+        report($sformatf("FETCHES %s: %s fetches %0d, expected %0d to %0d", what, name, field[cache],
+                         low[cache], high[cache]));
+    end
+    if (total_low < 0)
+      total_low = 0;
+    if (high[0] < FETCH_LIMIT && high[1] < FETCH_LIMIT &&
+        (field[0] + field[1] < total_low || field[0] + field[1] > total_high))
+      report($sformatf("FETCHES %s: %0d fetches in all, expected %0d to %0d", what, field[0] + field[1],
+                       total_low, total_high));
+    fetch_fields_exact = low[0] == high[0] && low[1] == high[1];
+    fetch_sum_exact = total_low == total_high;
+    fetch_low = low;
+    fetch_reads++;
+    if (acknowledge.bump + acknowledge.env + acknowledge.either != request.bump + request.env + request.either)
+      fetch_reads_open++;
+  endfunction
+
   // register shadow
 
   logic [31:0] shadow [7];
@@ -720,6 +867,10 @@
     mask = '1;
     if ((address & 16'hFFFC) == ADDRESS_ID)
       return ID_VALUE;
+    if ((address & 16'hFFFC) == ADDRESS_FETCHES) begin
+      mask = '0;
+      return '0;
+    end
     if ((address & 16'hFFFC) == ADDRESS_STATUS) begin
       if (status_in_flight < 0 || before_reset)
         mask = 32'h1;
@@ -743,6 +894,15 @@
     logic [31:0] mask;
     before_reset = !csr_edge_rst_n || core_resets != csr_edge_core_resets;
     index = register_index(address);
+    if ((address & 16'hFFFC) == ADDRESS_FETCHES && !before_reset) begin
+      if (write) begin
+        fetch_clear_low = csr_request_time;
+        fetch_clear_high = csr_ack_time;
+        fetch_clears++;
+      end else begin
+        check_fetches(data, what);
+      end
+    end
     if (write) begin
       if (before_reset)
         return;
@@ -787,6 +947,7 @@
     csr_addr = address;
     csr_wdata = value;
     csr_req = 1'b1;
+    csr_request_time = $realtime;
     csr_active = 1;
     csr_active_write = write;
     if (!write)
@@ -802,11 +963,16 @@
       if (csr_resets != epoch) begin
         csr_active = 0;
         csr_active_write = 0;
+
+        // a clear withdrawn before its acknowledge may still be performed
+        if (write && (address & 16'hFFFC) == ADDRESS_FETCHES)
+          fetch_clear_high = 1.0e30;
         return;
       end
       if (csr_ack === 1'b1) begin
         data = csr_rdata;
         done = 1;
+        csr_ack_time = $realtime - CSR_PERIOD / 2.0;
         if (!write) begin
           read_data_known = 1;
           read_data_may_change = 0;
@@ -1098,6 +1264,51 @@
     csr_transfer(0, address, '0, data, done, 0, 1, 1, what);
   endtask
 
+  // A read of FETCHES with the L2 port quiet, so that its bounds meet. With fields = 0 only their sum must
+  // be exact, for traffic on lines that both textures hold. Each field must also reach at least minimum.
+  task automatic fetches_exact(string what, bit fields = 1, int minimum = 0);
+    logic [31:0] data;
+    bit done;
+    csr_transfer(0, ADDRESS_FETCHES, '0, data, done, 0, 0, 1, what);
+    if (!done)
+      report($sformatf("FETCHES read %s was not acknowledged", what));
+    else if (!fetch_sum_exact || (fields && !fetch_fields_exact))
+      report($sformatf("FETCHES read %s: the L2 port was not quiet", what));
+    else if (fetch_low[0] < minimum || fetch_low[1] < minimum)
+      report($sformatf("FETCHES read %s: %0d and %0d fetches, at least %0d of each wanted", what, fetch_low[0],
+                       fetch_low[1], minimum));
+    $display("INFO FETCHES %s: %h", what, data);
+  endtask
+
+  // A clear of FETCHES raised with the end of a register-port reset.
+  task automatic csr_reset_then_clear(logic [31:0] value, int cycles = 8);
+    logic [31:0] data;
+    bit done;
+    csr_reset_begin();
+    repeat (cycles - 1) @(posedge clk_csr);
+    @(posedge clk_csr);
+    #(CSR_DRIVE / 2);
+    rst_csr_n = 1'b1;
+    progress();
+
+    // the port reset may have cleared csr_rdata
+    read_data_known = 0;
+    csr_transfer(1, ADDRESS_FETCHES, value, data, done, 0, 1);
+    if (!done)
+      report("clear of FETCHES in the first cycle after rst_csr_n was not acknowledged");
+  endtask
+
+  // Reads and clears of FETCHES at random times until the traffic has drained.
+  task automatic fetches_during_traffic(string what, int gap_max = 30);
+    while (drive_queue.size() > 0 || pix_in_valid || result_queue.size() > 0) begin
+      wait_cycles(random_range(0, gap_max));
+      if (chance(40))
+        csr_write(ADDRESS_FETCHES, random_next());
+      else
+        csr_read_check(ADDRESS_FETCHES, what);
+    end
+  endtask
+
   // A quad offered from the first cycle after a core reset ends.
   task automatic core_reset_with_quad(int segment, int index, int cycles = 16);
     core_reset_begin();
@@ -1245,6 +1456,7 @@
         push_quad(previous, last, 0, -1, 0, 0, 0, position - 1);
       else
         push_quad(previous, last);
+      csr_write(ADDRESS_FETCHES, 32'(step));
       wait_input_idle();
       background_start(1, index, REGISTER_ADDRESS[index], segment_register(following, index));
       wait_cycles(40);
@@ -1256,8 +1468,10 @@
       background_wait();
       if (write_ack_cycle > pushed && beats_left_at_write_ack == 0)
         report("state write acknowledged only after every following quad was taken");
+      csr_read_check(ADDRESS_FETCHES, $sformatf("(after the state write at beat %0d)", position));
       wait_idle();
       csr_read_check(REGISTER_ADDRESS[index], $sformatf("(written at beat %0d)", position));
+      csr_read_check(ADDRESS_FETCHES, $sformatf("(step %0d drained)", step));
     end
 
     // running stream with every fetch hitting, the write issued anywhere in it
@@ -1278,6 +1492,7 @@
           push_quad(previous, quad, 0, following);
       wait_cycles(random_range(10, 90));
       write_register(index, segment_register(following, index));
+      csr_read_check(ADDRESS_FETCHES, "(in a running stream)");
 
       // Admission stops while the write waits, so the rest of the stream must still be there.
       if (beats_left_at_write_ack == 0)
@@ -1448,6 +1663,7 @@
         end
       join
       wait_idle();
+      fetches_exact("(after rst_n mid-traffic)", 0);
       resync_registers(1);
       apply_state(traffic);
     end
@@ -1476,6 +1692,7 @@
       csr_reset_then_read(REGISTER_ADDRESS[(round + 3) % 7]);
       background_wait();
       wait_idle();
+      fetches_exact("(after rst_csr_n mid-traffic)", 0);
     end
 
     // both together
@@ -1515,6 +1732,21 @@
       apply_state(traffic);
     end
 
+    // core reset in the cycles of a clear of FETCHES under traffic
+    for (int offset = 0; offset < 28; offset += 4) begin
+      for (int count = 0; count < 2; count++)
+        push_quad(traffic, quad++ % segments[traffic].count);
+      background_start(1, -1, ADDRESS_FETCHES, 32'(offset));
+      wait_request();
+      wait_cycles(offset);
+      core_reset_with_quad(after_reset, spare++ % segments[after_reset].count);
+      background_wait();
+      wait_idle();
+      csr_read_check(ADDRESS_FETCHES, $sformatf("(rst_n %0d cycles into a clear)", offset));
+      resync_registers(0);
+      apply_state(traffic);
+    end
+
     // register-port reset, and both resets, in each clk_csr cycle of a register transfer
     for (int offset = 0; offset < 24; offset++) begin
       bit write;
@@ -1654,6 +1886,9 @@
     int hits;
     int parked;
     int accepted;
+    int misses;
+    int reads;
+    int open;
     hits = find_segment("hits");
     parked = find_segment("parked");
 
@@ -1696,14 +1931,63 @@
 
     // every pixel misses in both caches, output stopped for long stretches
     set_traffic(0, 2, 90, 60, 120, 40, 10);
+    csr_write(ADDRESS_FETCHES, 32'h0);
     run_segment("misses");
     $display("INFO most L2 lines outstanding: %0d", l2.max_outstanding);
+
+    // The misses above make their line requests with no register access in between, so every count
+    // passes while the register file's clock is stopped.
+    fetches_exact("(after a stretch of misses)", 1, 150);
+
+    // read and cleared while the misses stream with L2 back-pressure
+    misses = find_segment("misses");
+    reads = fetch_reads;
+    open = fetch_reads_open;
+    push_segment(misses);
+    fetches_during_traffic("(misses streaming)");
+    wait_idle();
+    csr_read_check(ADDRESS_FETCHES, "(misses drained)");
+    if (fetch_reads - reads < 20 || fetch_reads_open - open < 10)
+      report($sformatf("%0d reads of FETCHES during the misses, %0d of them with a transfer under the access",
+                       fetch_reads - reads, fetch_reads_open - open));
+
+    // rst_n mid-traffic clears the counts, with a read in the first clk_csr cycle after it
+    push_segment(misses);
+    wait_cycles(random_range(150, 250));
+    if (fetch_log.size() == 0)
+      report("no L2 transfer before the core reset");
+    fork
+      core_reset(16);
+      begin
+        while (rst_n)
+          @(posedge clk);
+        while (!rst_n)
+          @(posedge clk_csr);
+        csr_read_now(ADDRESS_FETCHES, "(first clk_csr cycle after rst_n)");
+      end
+    join
+    wait_idle();
+    fetches_exact("(after rst_n mid-traffic)");
+
+    // rst_csr_n alone mid-traffic leaves them, with a clear in its first cycle after and a read later
+    apply_state(misses);
+    push_segment(misses);
+    wait_cycles(random_range(150, 250));
+    csr_reset(8);
+    wait_idle();
+    fetches_exact("(after rst_csr_n mid-traffic)", 1, 40);
+    push_segment(misses);
+    wait_cycles(random_range(100, 200));
+    csr_reset_then_clear(32'h5A5A_A5A5);
+    csr_reset_then_read(ADDRESS_FETCHES);
+    wait_idle();
+    csr_read_check(ADDRESS_FETCHES, "(after a clear in the first cycle after rst_csr_n)");
   endtask
 
   // registers: reset values, read-only and unmapped addresses, field widths, then traffic
 
   task automatic test_registers();
-    logic [15:0] unmapped [14] = '{16'h008, 16'h00C, 16'h018, 16'h01C, 16'h028, 16'h02C, 16'h03C, 16'h040,
+    logic [15:0] unmapped [14] = '{16'h044, 16'h00C, 16'h018, 16'h01C, 16'h028, 16'h02C, 16'h03C, 16'h040,
                                    16'h0FC, 16'h100, 16'h410, 16'h1010, 16'h8030, 16'hFFFC};
     logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
     logic [31:0] formats [6] = '{32'h0000_0000, 32'h0000_00F1, 32'h0000_03CC, 32'h0000_01A0, 32'hFFFF_FCBB,
@@ -1712,6 +1996,11 @@
     set_traffic(0, 0, 100, 5, 20, 100, 0);
     resync_registers(1);
 
+    // line-fetch counts from reset, and a clear by a write of any value
+    fetches_exact("(reset value)");
+    csr_write(ADDRESS_FETCHES, 32'hFFFF_FFFF);
+    fetches_exact("(cleared at reset)");
+
     // read-only and unmapped
     csr_write(ADDRESS_ID, 32'h0);
     csr_read_expect(ADDRESS_ID, ID_VALUE, "(ID after a write)");
@@ -1772,6 +2061,19 @@
     run_segment("reset");
     run_segment("clamped_sizes");
     resync_registers(1);
+
+    // Both textures of these segments hold some of the same lines, so only the sum is exact. The
+    // last segment's textures are apart.
+    fetches_exact("(after traffic on shared lines)", 0);
+    csr_write(ADDRESS_FETCHES | 16'h2, 32'h0000_0000);
+    fetches_exact("(after a clear, low address bits)");
+    run_segment("fetches");
+    fetches_exact("(after the fetches segment)", 1, 8);
+    csr_read_check(ADDRESS_FETCHES | 16'h1, "(low address bits)");
+    first_cycle_read(ADDRESS_FETCHES);
+    csr_write(ADDRESS_FETCHES, 32'h1234_5678);
+    fetches_exact("(cleared again)");
+    csr_read_expect(ADDRESS_ID, ID_VALUE, "(ID at the end)");
   endtask
 
   initial begin
@@ -1789,6 +2091,7 @@
     l2.reset_grace = CORE_GRACE;
     l2.drive_delay = DRIVE;
     load_cases();
+    fetch_ranges();
     power_on();
     case (test_name)
       "workload": test_workload();
@@ -1811,6 +2114,8 @@
     if (pixels_in != pixels_out + 0 && core_resets == 0)
       report($sformatf("%0d pixels in, %0d out", pixels_in, pixels_out));
     $display("FIGURE cycles %0d", cycle);
+    $display("INFO FETCHES: %0d reads checked, %0d with a transfer under the access, %0d clears", fetch_reads,
+             fetch_reads_open, fetch_clears);
     summary();
     if (errors + l2.errors != 0)
       $display("BENCH FAIL %0d errors", errors + l2.errors);
--- a/tests/cases/registers.txt
+++ b/tests/cases/registers.txt
@@ -76,6 +76,78 @@
 mem 00000003d7 a5cc1400 3bec259a a776b31a 6e452d71 bf4e3c0d 415a5a41 f791d51d 89e0778c 899bf748 765dd17a 48efb628 1effa8e5 d514e463 a4b30cb8 62af6557 90c50a36
 mem 00000003d9 e9b5d019 bae52b1d 9d3613cb cebdba16 233a4e6a be7a0b8f f7727b02 e6c3fe61 5c12147a 79977634 914212aa 9cd1ffcd 5f3bb8fd 8cb701a3 9722636a 7eba78f4
 mem 00000003f0 e035807b 26e07714 c05c98a8 d99ce441 b18f62ee 1be80ecc 1d5b5d45 9253fddc 2205e009 471208cd b9afe056 7efb1e42 d6b26bee 29aff9f4 f1b838e2 d3de2858
+mem 0000000c00 bb6f2213 4f163f2b 3afecd0c 2da53505 cf5c0e01 ec1003fe 1ef5cb29 9b67c707 39a0dd14 420bf8f2 639bd7ea 50fa01ea a49722da 9b08fd2a 957dce0b adb13833
+mem 0000000c02 cc472022 0d27f111 30f9d2c7 b0f840d9 2d8fc928 33cc22fd 64562613 3b0dc4f3 d9fc080f 1b52eb30 5c93e01d 8125c3d4 c3861639 43e8f7de a843cc1e 35c7361d
+mem 0000000c05 c89e013e 657b3936 02ae121e de7f3df8 b430dce9 0be31614 cfc83a0c 0986190e da36cf26 3f6f0303 31562537 04ee1d29 1f7e15ff e33e02e7 aea4c0d3 6d5dc8e6
+mem 0000000c08 1a09c2ce a59acd32 c2a70fd3 1403f0d5 a949e905 05d01c17 1851d8e1 4faa01e6 f185ca00 6346e10d 37a5d9ef bb17130a c60d35ef 4f3ff4cd 6289c83f e338ee24
+mem 0000000c13 6121213b 7e3fdd12 8bacebcc f45c0cd0 be912e36 15e01526 15063c3f 1926d82d 0aef151e f8c9cf1b a1e23aff 6b5f0f28 45cf2f33 49c739f3 4791f23f ec3728de
+mem 0000000c14 a14ad415 577119e4 4f7838ec 0fb5ec11 cc02e13f 2a780407 49ebcf20 2988350c 0e2ae22c 7684ec13 f32efe11 b15ffac3 73f5c7e7 2a7c2803 f19324df b5d5152e
+mem 0000000c16 95cb300b 91d00211 352affda 62d6e5e9 3137c814 7451043f 49aaecee 5912090d 9e1324c3 9ab5f328 6827c9d8 f760f52c 6eeec8d4 aeaa2129 9d6bc112 48cf09e7
+mem 0000000c17 94ba24fe 12443aff aa921331 ec661e3a bcd7f1ed b6b40925 a7b120f4 f51ac3c4 3320e835 243cc3e1 0b79e926 a4c034f2 197ef4d7 71dee7df 7f70f236 4983f5ce
+mem 0000000c1b 6a6aeecd 932832f0 39c4f419 23d3c510 19c12e0d 0ca238cf 87d5e83a 5526ec2e 52bcf12c 52830e2b 2129de10 2abf15f6 595ce738 f80511ed da9dd238 e459d71a
+mem 0000000c1c f44438f8 23cf3226 fc03c7f4 659529ff a1ef0c1a 7ae9ca10 8bf0efea 6f17272f c2300406 8ae20ddd f8383a2d c3223ff0 327bcee1 4d6f100e e8f0d4c7 00e62fe3
+mem 0000000c1d 72c62e05 9fe0c5cf e86b2c01 5ddbf3c4 d94037e1 6fe63f3d 0992c92e 219ceb3b 284d11ef be630f17 807f3724 f86d31ed ef8e2fdf b217db0c f4e322c7 22ba0312
+mem 0000000c1f 43d9d10a 0e77e801 cbe8eb25 f412cb32 6093e940 400828e9 3df433f0 0666351c 0785c5fb 1634f0e3 f63eea24 b0523f26 a8cff4e0 877b232e 4587e226 bf4f342b
+mem 0000000c21 60f83bc7 24bc3b2b c0fd3aed c7b021ca a374f0f8 33b12423 aa60f60b 13f1f3c7 5cf63dd3 bc50d207 52cbf0e1 cf280711 35e63d2f c850233a 4cddd920 a1ce31ea
+mem 0000000c26 43870d18 db571ae4 ec58cc19 b271011f d791ec26 e8b713d2 0b2a2540 90952ec6 c28a26fd 7604f6fd fcb30bd4 d15020e4 0d0ad13a f460ea20 8a57e313 f1191bca
+mem 0000000c27 055014d6 193af61b a40ee621 7e3c1106 122016c2 bd65f3da 51f50dd5 b1da0411 8ebec5ee d665dad6 b29c3c23 be930f38 f261f3d9 e28acf1d 3ede2323 4e8ade17
+mem 0000000c28 a0d03939 25c1cde2 6dde3e24 32b20702 4c1a1df6 f5982e0a 54f6f419 dce506d5 eddfcace 2eb82102 f07c39ca 19031918 37a8cdcf a2a90ed2 1685f231 90bff0cc
+mem 0000000c2a 4762e6fa 8ef5d0ed 0aa41040 1729072a 0f0437cd ba3d1610 18eedbff f2d11117 a3d93aea 8c3a14d5 6b25caed 77b6f2c0 f42d150b 43e4c715 8329edd8 7551f5fe
+mem 0000000c2b 4212cfe8 137513f1 10afef0d 4a8fdedb 2d19d5ee 86a11738 e6312bd6 dbcde0fc 5c11e2c3 ab75282e 17633431 80a0f5e0 4efb2bd6 035f01d2 f3391d29 9e482305
+mem 0000000c2f 73de27e5 a9ee0cd7 c6013d04 862bc4ca 6d35d0e5 a13bf0fe e0bd0bef 787df43a d94ac137 de8a1fd0 066ec2d7 6e7af43f d1272a0f 9470df2f 5e19f1c4 5ef6ff0e
+mem 0000000c30 044229d1 7663331c 2ff7ec0f 2c4d36ed 3ee8e5cd 6057f2c4 82d5c6ec 722a3d21 0cd20d35 7be9c72f 89d6c919 4310c7f6 5d10c539 0aa6c73b 88f1ca2c a960e73f
+mem 0000000c32 547100ea e3242e07 d910cfff 3dbb0c24 c5e12723 b6682de1 019bc9c4 1ba60acd f00327e0 83b31116 28532022 2d1afe09 bf6ac13a 99260a2a 413dee0e 433ee928
+mem 0000000c33 34733a07 ee2c0ccb 8179fc19 1d90d716 6ae9e6dc 4a4b043a f158cadd 22ddfc07 db993307 7790020c 40cedf34 92663afc 80cbda34 ceade819 1f2c2ecc 2b981d2f
+mem 0000000c35 7ee6233a fbcdc23b f6decc24 55d3e5f9 51e6d4de 82bd3701 df82d9dc f667f03b 8d9bcbcf 6c11fb1b 0e5ae4dd 6c1821f0 fe29ece2 b15724da 91bfe2e4 b4aad6e8
+mem 0000000c36 50b32728 80512d28 7884f7e1 708bdec2 b8213714 e33bc5ea ec5b02ee 6855231e 8387220f 25ff3dfa 34e8ed17 0b713728 520d130f 3a921219 d944cbd3 374814ec
+mem 0000000c37 3edf292a 8807de0b d8beceed e160db26 4c301802 d04b1b13 d5f1fc20 ef7f14d2 a991de3c a04d09cb 616b3b35 5451f33c 7d9e2ffb bb4f0bca aa6e03f3 b520cbe9
+mem 0000000c3a 506c103b cd5c332c 309e1c05 3ab3c1c3 79c53fc0 ae08390f d27424e3 65323f40 e5de1bc7 ec4bcf1b 046c320f af33dc17 ddf9f30a ccbb370d 97fcf823 47353836
+mem 0000000c3d c890f4cb ec7c230c fbcc083a 096c270e 06bec8fe cc7bdbc2 862525d7 f3481e06 ac45fef4 1b85c4ff 3510dd37 bde9ec40 d170f721 871f121f 9077223a 403521fc
+mem 0000001404 3b76fecf 2e423398 783f085e 9473af9c e19c84fa b73b5097 70fe3ac6 6ae3fb73 bd876ecb d3417af3 0ae2e2af c3863285 b3ced30f 2ea0418f 6260f2fe b86f1fce
+mem 0000001405 850754d5 12cbcefe 2c83dabb 0d53bbf8 b1d50e41 20bdaec6 6b620019 b3d8d98f 381e2ff2 12a0881e 098e022d f8589f55 ae3a8e6a da35ef93 39321f17 fe2c6d0e
+mem 0000001406 beb59bed 1c4b700d e0e62a9c 1057550a e769dd78 f89c9d3b a0e57e7a c764ecf0 6d612f00 7105474e 9554bd91 bcee9068 005302f4 eae27461 2f966e37 ddd75087
+mem 000000140a a5fd7a13 1493adcf 5972203b b38eaecb 332c357c c9a579bb 0d43e0ca f4a7b917 c5a76a77 d6f61160 e7f4f748 2c707e69 e13cbfef d28e1b25 51b68f6b fae34b61
+mem 000000140b b9a30012 0e6f4a6e acf77ddc 7e908b98 c1774140 1162b661 09d0b94b 101147cf c06283ab 78349336 d357aa24 74bf4312 b6087d31 46f33e86 6405c9e4 5285e5ea
+mem 000000140c 0631c0e4 d6a54a0e 3024e90a ec00071b 5a5928ea 8abb6a11 38c878de c6204686 50d3681d 219cfa10 673ac911 3f3dac15 4d5c92cc c8702a02 4e0a84a1 96ba476f
+mem 000000140d a5791602 664d4187 327de2b6 d1773c34 96113949 0794b971 806e70e5 bb6bd088 51e990dd 596750ab 39b6c072 b32b987c 02f418a4 55fb189c bb9afa1f 0f4135b1
+mem 000000140e fd987da4 cdd3d43a 95760f61 aa532912 9255a4e4 56479596 d267263f 957e3b2f b293f04d a4d95b4d dae69046 e75983d0 3a9d082a 73531ef5 f85fd6b0 9a99e810
+mem 0000001412 e8693bbd ce2a9f72 57e5712c f972512d a87e124e aa0f3994 167f2a5a 34aebbcc 5773df0f ed8c722d c8b65a76 445294ae ceb381ae 202b03ed 417189ef aa71c6fc
+mem 0000001413 769d9972 2948a144 00ab4e70 7538777b b78572d6 bfeff79e 7dd48f43 98d60139 882804b0 79820490 13183b58 cce14e46 ca162c91 3be7d1ac 560bc20f 6ad999d5
+mem 0000001414 8d9f080b 7a1caf0f 5d40fa37 3847510c cee9dae2 e036d7f3 9bfa121f 30751071 2c0531c2 ce04b79e c063d472 18dad9c1 dca1815a c9a5ea63 3b756c41 a30666f7
+mem 0000001415 81cef917 54e5803e 42d6ee7a 45ba9e6c 403bdd51 c8483470 738d894a 0f4a40f3 18cd8360 8d7111cf 4728d18a 9071190e 5fd1d856 4805cddb 3d9923ba 1634d1df
+mem 0000001416 a01e9ef3 9124b153 5612ef7a 33f8b15d 74c73a23 fef54491 5d685dc1 37e22964 6e6bb640 0521db85 9d35cd0b 303fe826 8bdd4bdc 76ad0f8f 8884f1e1 2bfbe32c
+mem 0000001417 400ed834 64c88fd6 ab06be5c a5e33ac0 7fc884ae f0480aa1 5a9fafac 5a0bdf02 e691123d 3f869259 e904120a c7818e9c a035ab56 26f77997 2b14bf41 e2d456eb
+mem 000000141b 8b669e94 07003ffc dd382b3b 6906d503 24b4c2dd 7e9a1c67 d5cdbe0c 44170ac6 1350d30f 2daff956 47538f33 0ecd55b7 edd0e76b 6091ad3d 22aa13e0 04cf7517
+mem 000000141c e6769a3c 5b2c0ee2 80fde97b a09cc13e bd81d1b6 16b0a2ea 09790283 890f752f 32fa89c9 64e93301 c4297a18 1efe9c14 fdf22621 2fb8c41d 83cff40e 205f7ac6
+mem 000000141d ff2221b1 892aa860 69c297c1 5fd85874 5d915188 4f091945 d8c7139a e0b15b81 45cb4dab e67bf66c 08696e65 c5b94b4f 8de16742 939764a4 02612482 8373cdeb
+mem 000000141e 94418fcd 79d47496 2cd46dae 0cf50ac1 88714f0f bb1a0fd7 78fdfd47 1988af16 1a46975f e7d6b478 96a41abc 664993f1 5bd47d5c 2053ff90 35895992 ed095c79
+mem 000000141f 4e45a4b9 1100a243 7ee6ea56 2ad352a0 3d282f03 62de635a 622e0081 5ab9ed46 2c57af4e 785dbb0d 9d53afa2 1d7e00a0 505adb91 945f198a 5722dc3c 19131915
+mem 0000001420 08d14517 af7003e6 f0fee723 a53633a2 a0db0e8d 0530143d 616d9e03 ec757bbd 445eac13 cd583dad b20e6671 3c7e1c6e 189c9c06 c6e45f4e 4a53bb39 6cc6952b
+mem 0000001422 80ae64b1 9d295a0d 345ee2e9 cfd3e917 6bb13b0b e10bd07c 14fee9bc 4c2b8945 f337d4f4 95494faa 63e4e93a 8a19383d 239ea313 3cd7a1ef 15c0224d 717b0478
+mem 0000001423 929b1dd4 7f9ae47d e5fa31c6 90df3394 558f9bb9 40b7b598 fe9f591f 7e7b5451 f05c8004 abf49acb 991b674c f437b0d8 18979302 482aac88 18fd0825 38cdd841
+mem 0000001424 169b351f 2f13c758 e4295935 4dbc3bd1 1b7a4487 e4f345e9 82bd9c83 93fe3338 a9b8c05c 300cd68c 9f45cab9 ad68a756 2ed4bc89 b1df0f91 d51c5d9c 2c064a8b
+mem 0000001425 23ae797c 60190e3b 304374a2 fa134bf7 199160bf dc6e3d3e c0af36d6 6f5ded0d 07028d63 33a3bbb7 15b6ebe1 25bb1ba4 b83edff6 57f76f01 3a8eb791 006bdcdb
+mem 0000001426 17b98fef 9afc2fa2 f11f1eee 0e164a4b a21956b4 fb50e490 0903cf1b 38491133 204ded2e 33dec375 5b40accd dba0e172 f26831ee 8ee1a243 5c1d050b 9e73c4e1
+mem 0000001427 888d338f b72d7b1a 5cfced50 7edaa903 667f1afa d2b51899 e6ee9b45 d1886926 03e85cc5 e2f12315 05e20c27 7d8ee772 5776b92b b423ac3a 2496eedf 50b86057
+mem 0000001428 d873eee1 50cd615f fa3812fe 28f90a08 35796ed1 a4c8d556 fe2a445a 0c8410d1 58aad526 2bd20fce c1bdb0b6 7367bcdb 9db360d8 c59a2905 da83497d 929492f3
+mem 0000001429 832f9307 c3db7078 5a3b6a0a d044f5e5 2fa94925 f5c9ba48 8d478872 270fc0c1 56a91438 a4d2e9c8 931cfffc 462e4da6 97727577 c7de1a71 5392bae6 e98ba7ef
+mem 000000142a cff2fd21 3c509e26 bd244b14 a6f22b83 d4faabb1 099b36ed 9a8fb921 517712b3 1acddd06 7b072e03 52c51923 efb3cbda be73f799 f526292d 1c81366e cd05ab48
+mem 000000142b 4ef1cf25 53be24a2 6d2c5314 be56e6ba 0c57fac7 671f7ff3 e3472cc4 10021760 90c8f87f cf2a0fe4 6181355e 0fdad8cf 8351eb13 2c642ab1 8662aae7 4df5f6cf
+mem 000000142c 4bdab04c e79c905a aa2ce44f fc02e31e bf5c554e 4d566688 1f6ee9e5 1d84cb79 62171072 51ccb44d e78d8cd0 d020c65f 92a37c12 fd5e6dea db0d2a41 7cb7cb9d
+mem 000000142d 23cc7460 92135332 5f0b5028 d037e4b2 8eff73c4 67c76698 a5671f14 f9430aa5 366f3d6d dc02c23d f32f3384 4265d832 c76f07f2 cc092647 0e383eed cdbaa15d
+mem 000000142e c3c1f682 396d2a10 d17a2022 db93c1eb 219a57f0 df089865 90d616bb 51d9c307 5a2e767b b1a87905 25f415e4 bfc4ca05 1fd0c2a3 eb1a219f 9615d0d3 d95a8c33
+mem 000000142f 6118299a 9162cefa 83297671 d58026e6 67399534 995622f0 329bfb8e 9997dc6f 702b667b 934e378b a4ebc41e 85c441f9 1ba19c2c 00ddc6ff 3549728b b2cb8616
+mem 0000001430 8110d54b 210d15b0 a4f1282b 2c7775ab ffbb5ae7 a5efb2ff fb5ae3ba 53901d29 9a1c3987 7a297b59 a71ed9cc 819b0e98 39380bcd a34a427d 5666ed33 40f52cd6
+mem 0000001431 a3d95fd9 d452939d 8f811a5e 4e29f616 25553660 81c4ae99 d6093888 fa63b009 7e81433d 0a92a023 8a7fda2a aacc2759 2685ff89 f62a5150 3edf92a0 a2c778b9
+mem 0000001432 ea606e7c 84c3a47d 7f7bef14 eb7d27d8 ec12dc35 1a5fd31b 2e893991 a1f36fb9 41d3884a 3c9f1b40 2282b6c1 c66e5598 4c0e0170 d4388e43 988177e4 aad29408
+mem 0000001433 958ae271 60e8449c 6a567927 5eaed302 c28d7eff 1da402e7 598520e9 280716b4 21d9504d fa3d6604 e5322c15 ac6384e0 485f05ac e2a1ac02 b29c11d5 af06cc5b
+mem 0000001434 3fe4d8a9 c7b9cf1c 4f7e0c4e 3847abed 6007890d d5e7215f 54e319c4 c4188778 40033846 189ddd32 502ad274 c65d7c9b a590606e a8c8a35b 536ca8d4 82e093b2
+mem 0000001435 bedd4109 5d540547 d216ecf5 91b7d19f 51dac564 f4f6afc6 9a40272f 04e914c8 62676edb faf1ecc1 a09cfc9d 3b9f7c04 45997b49 321ec740 0278ab5a afdf3c36
+mem 0000001436 885a1250 25965c43 2000d83d 1cc9a89d e548cbcc b0e25393 6ef0844c 602b6f0a 63bab55a bd83e0da 53ab081e 8df76c95 b4c56e91 e9c7de33 d552be70 a1b4ad90
+mem 0000001437 f6bc21e8 25803ed7 2b9198ec 2b1da9c2 31e5c47e bee58b72 c8809432 2b495126 1221a304 f8e5c93e d2e1a9ac b8d536d3 8f91d7d8 ac7a46c2 c06ffb9f c6c4edd9
+mem 000000143c 19d65994 e710666d 5713831c 2aacc54f 44142131 c2d48e41 71b70537 44a92cbf d1675d6d 676f7819 a47b08f4 15e44dda 0d4de36b 230fbd33 0d398093 f571618c
+mem 000000143e f1b1f7b9 7e6e9082 b0c94787 db6d129a c748ab39 758d8b2b 971f7d86 0323ba7e 5cb31f76 a41c2565 eca45d70 205796c2 10a364d9 3602bee5 b071b5a5 0f485098
+mem 000000143f 1d1a7877 7bddaddc 9e7c5015 4addf5f3 84c00ba1 2966783f 0b71d5ae 6b060c68 050c78a6 be4ea7ba b0ef576c a8d454e0 9992c2b1 21d465f5 86daa3cf 88779445
 seg reset
 state 00000000 00000022 00000000 00000022 00001000 10000000 00001000
 quad 002054431c8fe6e3020ab63bca79 00205448e58f9f3d01c7333bdf16 00205408098fda9e01b66f3bfe48 0020544bc28f85d40213c33bf6a4 ae554b24 a64e401f 855a3018 925e3c1d
@@ -96,4 +168,22 @@
 quad 0020d1d5b724ddd1e96ab188bfb6 0020d1befc2514b9e9940088a1a3 0020d1c05a24e70ee9c26d88b4d7 0020d16cea254d3fe9716988eceb 3e28092e 6e3a344b a94c3113 bb574b2a
 quad 0020fe527c0ca21ac0289e9752cf 0020fe48ac0cbecdc03a9c97536b 0020fe50220cbf4dbfdc8497767b 0020fe5ebb0d00aec0319a971c69 ba3f3427 9e1b1f0a 62539969 43646d5d
 quad 0020de05deaa922b8719ceb5e875 0020de79e6aa6b3d8772c5b5cf39 0020de1ee6aa864f873e99b5dfe0 0020de3c22aa8553872f92b6246b 6e682d7c a63b3453 7e3b453b 725d596f
+seg fetches
+state 00000c00 00000055 00001400 00000055 02000c00 0a00fd00 ff801100
+quad 00200ac9539234c348f223ddc53a 00200a8ecf9203d54946b0de1238 00200a89e891ee70494008de0049 00200a4f4091c75048fb98dddafe 5a3a273f 606c4629 80453857 65365038
+quad 002064a97ac99ba19c256fefe67f 0020650174c9b5b29bdae5efd544 002064fe23c9ae609c48faefe827 002064911dc99e9f9c2967efceba 4468385d 1ec13b6d 344e2327 962d3425
+quad 00206b6acf516d11660d65ef2acf 00206b7c28517acc663e3bef4378 00206b83b7513f1a666e85ef3e45 00206b97a4512b8d663087ef40ad c63c727d bf2e8d76 9b9b9cb4 ba3f7b8e
+quad 00202bff4a012dffb0d9cee0ac54 00202c0a80013236b08d9fe0cb8d 00202c1c7b010deeb0cbe0e0a83d 00202bfd7101695bb0782ce0f42a 6209030a 70101807 770c0810 8e273d5c
+quad 0020b7c672ebeec176666449c13f 0020b7b670ebbdb17666e2498168 0020b7ee7bebc00b769954498776 0020b7be23ebb38576a53c49c130 7152521c 7d2e343f b84f2c42 8a1c0d1b
+quad 0020bd70267abe86c640a0d7edd3 0020bd34527aabd7c62014d7d8da 0020bd6f837a85dfc62007d800b3 0020bd38157acc89c5e74ad7db77 481d3687 86372758 843c4268 7a324840
+quad 0020a446d76f8cb37dfb578a8b2e 0020a4852a6f458e7e31bb8a674f 0020a44cb26f28cc7e39c38a640f 0020a4acb56f8c637e42988a8341 4f463f43 7647453b 793b2a1a 39614444
+quad 00207c2c59b1b42fe1616f10c68a 00207c3e67b1afd3e1823810c385 00207c4ec2b1c8f7e18e39111f73 00207c5c59b1a35de16ff911100f a2060608 9e040405 632d2424 82432127
+quad 00204a784c81c4c07f6bae1530c0 00204acc1081f8e67f879a150e6a 00204acb5681bfaa7f79871564b0 00204a63dc81f7c47f64151509c4 ca417958 585b7515 c11e301b b86c5a5a
+quad 0020e23f83d9bfe08fcb7675238d 0020e22da5d947498ff54675006f 0020e1d7c8d994db8faee075124c 0020e1f3c0d965d790084774ce81 874c3784 d61e0f2f e3737298 4b313332
+quad 0020559e1d3913a22d84347bd8eb 00205586433914d22d42957bc659 0020557d3f38f7932d35df7c1bf2 00205560c438b7f42d1e7f7bdff4 763a3d36 23100606 664e2a22 332e2006
+quad 002099da97ad48777c371e964052 00209a1cd0ad174a7c1f12965516 002099c9a7ad49cd7c2cb2963f5f 002099ebf6ad001d7c0cc5963c96 523d4754 b6525f41 5e28434e 9e5a7053
+quad 002045cc16aee028a2b1f9619aca 002045dd36ae92a4a3128761abf6 002045f654aef765a31964617572 002045f14eaeacd7a324736130f0 52404a62 37262333 5438302f 8d5a3144
+quad 002073c69666a97b317b5a9a4f2a 002073d41a6686e4313dce9a9b41 002073f52166ea4e319c399a965d 002073bc5666ccc631a2489aa3e8 4621363e 322a2c3c 8d302d25 de291a0e
+quad 00206a1aaa4d65e2850a16ac948a 00206a2c7d4da624853b4dac62c2 00206a47f74dc89f8536d4ac512a 00206a4f774da758853a39ac6f48 6247371f b0151b21 6712131a 90322e25
+quad 00200bf52c295150f8b119d37761 00200bd0572969f2f8ec48d37ef7 00200bb175296bedf8a363d3629f 00200bec48291ea8f8ef0cd377dc 6d4c673f 3a7e7e78 59888358 53696d72
 end
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -812,6 +812,11 @@
     values[3] = 0x01F
     case.segment("clamped_sizes", values, random_quads(case, 8))
 
+    # Textures apart from every other segment's, for exact line-fetch counts. The quads come from
+    # their own generator, so the segments above keep their data.
+    own = argparse.Namespace(rng=random.Random(case.seed + 500))
+    case.segment("fetches", general_state(case, 0x0C00, 0x1400), random_quads(own, 16))
+
 
 GENERATORS = {
     "workload": gen_workload,
--- a/tests/unit/control/tb_csr.sv
+++ b/tests/unit/control/tb_csr.sv
@@ -15,6 +15,8 @@
   logic [31:0] csr_rdata;
   logic [5:0]  quads_in_flight = 6'd0;
   logic        sequence_error_set = 1'b0;
+  logic        bump_fetch = 1'b0;
+  logic        env_fetch = 1'b0;
   logic        admit_hold;
   logic [31:0] bump_base;
   logic [3:0]  bump_log2w;
@@ -245,6 +247,72 @@
     end
   endtask
 
+  // Line-fetch events, driven at the falling edge like the event flops. At an edge that performs a
+  // FETCHES access the counts are those of the events at earlier edges: a read returns them, a clear
+  // drops them and keeps an event at its own edge.
+  int          bump_pending = 0;
+  int          env_pending = 0;
+  int          event_percent = 0;
+  bit          bump_at_perform = 1'b0;
+  bit          env_at_perform = 1'b0;
+  int          bump_driven = 0;
+  int          env_driven = 0;
+  int          bump_cleared = 0;
+  int          env_cleared = 0;
+  logic [31:0] fetches_expected = '0;
+  int          fetch_clears = 0;
+
+  function automatic logic [15:0] saturated(input int count);
+    return count > 16'hFFFF ? 16'hFFFF : 16'(count);
+  endfunction
+
+  always @(negedge clk) begin
+    logic perform_next;
+    logic fetches_next;
+    perform_next = dut.u_core.perform;
+    fetches_next = perform_next && dut.u_core.access_word == 14'h002;
+    if (fetches_next && dut.u_core.access_write) begin
+      bump_cleared = bump_driven;
+      env_cleared = env_driven;
+      fetch_clears++;
+    end else if (fetches_next) begin
+      fetches_expected = {saturated(env_driven - env_cleared), saturated(bump_driven - bump_cleared)};
+    end
+    bump_fetch = bump_pending != 0 || (event_percent != 0 && ($urandom % 100) < event_percent) ||
+                 (bump_at_perform && perform_next);
+    env_fetch = env_pending != 0 || (event_percent != 0 && ($urandom % 100) < event_percent) ||
+                (env_at_perform && perform_next);
+    if (bump_pending != 0) bump_pending--;
+    if (env_pending != 0) env_pending--;
+    if (bump_fetch) bump_driven++;
+    if (env_fetch) env_driven++;
+    if (rst) begin
+      bump_cleared = bump_driven;
+      env_cleared = env_driven;
+    end
+  end
+
+  task automatic wait_events();
+    while (bump_pending != 0 || env_pending != 0) begin
+      @(posedge clk);
+    end
+    repeat (2) @(posedge clk);
+  endtask
+
+  task automatic read_fetches(input logic [31:0] want, input string name, input bit exact = 1'b1);
+    logic [31:0] got;
+    int          completed;
+    access(1'b0, 16'h008, 32'h0, got, completed);
+    if (completed == 0) begin
+      fail({name, ": FETCHES read not completed"});
+    end else if (got !== fetches_expected) begin
+      fail($sformatf("%s: FETCHES read %h, the events before its perform edge give %h", name, got,
+                     fetches_expected));
+    end else if (exact && got !== want) begin
+      fail($sformatf("%s: FETCHES read %h, want %h", name, got, want));
+    end
+  endtask
+
   task automatic core_reset(input int cycles);
     @(negedge clk);
     rst_n = 1'b0;
@@ -347,7 +415,7 @@
     repeat (6) csr_edge();
 
     // Reset values and the ID
-    expect_register(16'h000, 32'h544D_5501, "ID");
+    expect_register(16'h000, 32'h544D_5502, "ID");
     expect_register(16'h004, 32'h0000_0000, "STATUS");
     expect_register(16'h010, 32'h0000_0000, "BUMP_BASE");
     expect_register(16'h014, 32'h0000_0022, "BUMP_FORMAT");
@@ -378,7 +446,7 @@
     expect_register(16'h034, 32'h9ABC_DEF0, "MATRIX1");
     expect_register(16'h038, 32'h0F00_0800, "LUMINANCE");
     expect_register(16'h03C, 32'h0000_0000, "unmapped after write");
-    expect_register(16'h000, 32'h544D_5501, "ID after write");
+    expect_register(16'h000, 32'h544D_5502, "ID after write");
     if (bump_base !== 32'hDEAD_BEEF || bump_log2w !== 4'd2 || bump_log2h !== 4'd11 ||
         bump_clamp_s !== 1'b1 || bump_clamp_t !== 1'b1 || env_log2w !== 4'd5 || env_log2h !== 4'd2 ||
         env_clamp_s !== 1'b1 || env_clamp_t !== 1'b0 || m00 !== 16'h5678 || m01 !== 16'h1234 ||
@@ -624,6 +692,87 @@
     end
     if (late_performs != 0) fail($sformatf("%0d writes performed after both resets", late_performs));
 
+    // Line fetches: reset value, both fields to saturation and on, clear from saturation
+    read_fetches(32'h0000_0000, "FETCHES at reset");
+    bump_pending = 65534;
+    env_pending = 65540;
+    wait_events();
+    read_fetches(32'hFFFF_FFFE, "FETCHES one short of saturation");
+    bump_pending = 1;
+    wait_events();
+    read_fetches(32'hFFFF_FFFF, "FETCHES saturated");
+    bump_pending = 1000;
+    env_pending = 300;
+    wait_events();
+    read_fetches(32'hFFFF_FFFF, "FETCHES held at saturation");
+    write_register(16'h008, 32'h0000_0000);
+    read_fetches(32'h0000_0000, "FETCHES cleared from saturation");
+
+    // Each field on its own, and a write of any value clears both
+    bump_pending = 7;
+    wait_events();
+    env_pending = 300;
+    wait_events();
+    read_fetches(32'h012C_0007, "FETCHES fields apart");
+    write_register(16'h00B, 32'hFFFF_FFFF);
+    read_fetches(32'h0000_0000, "FETCHES cleared, low address bits");
+
+    // An event at the clear's perform edge is counted after it; one at a read's perform edge is not
+    // seen by that read
+    bump_at_perform = 1'b1;
+    write_register(16'h008, 32'h0000_0000);
+    bump_at_perform = 1'b0;
+    read_fetches(32'h0000_0001, "FETCHES after a clear with an event at its edge");
+    env_at_perform = 1'b1;
+    read_fetches(32'h0000_0001, "FETCHES read with an event at its edge");
+    env_at_perform = 1'b0;
+    read_fetches(32'h0001_0001, "FETCHES read after that");
+    bump_at_perform = 1'b1;
+    env_at_perform = 1'b1;
+    write_register(16'h008, 32'h0000_0000);
+    read_fetches(32'h0001_0001, "FETCHES read with events at its edge after a clear with events at its edge");
+    bump_at_perform = 1'b0;
+    env_at_perform = 1'b0;
+    write_register(16'h008, 32'h0000_0000);
+
+    // Events at random edges under clears and reads
+    event_percent = 50;
+    for (int i = 0; i < 80; i++) begin
+      if (($urandom % 3) == 0) begin
+        write_register(16'h008, $urandom);
+      end else begin
+        read_fetches('0, "FETCHES under events", 1'b0);
+      end
+      repeat (int'($urandom % 40)) @(posedge clk);
+    end
+    $display("%0d clears of FETCHES performed, %0d and %0d events driven", fetch_clears, bump_driven, env_driven);
+    if (fetch_clears < 20) fail($sformatf("only %0d clears of FETCHES performed", fetch_clears));
+
+    // rst_csr alone leaves the counts, rst clears them
+    repeat (30) csr_edge();
+    rst_csr_n = 1'b0;
+    repeat (8) csr_edge();
+    rst_csr_n = 1'b1;
+    csr_edge();
+    read_fetches('0, "FETCHES after a register-port reset under events", 1'b0);
+    event_percent = 0;
+    repeat (4) @(posedge clk);
+    read_fetches('0, "FETCHES after a register-port reset", 1'b0);
+    if (fetches_expected[15:0] < 16'd20 || fetches_expected[31:16] < 16'd20) begin
+      fail($sformatf("FETCHES %h after a register-port reset, too few events to tell", fetches_expected));
+    end
+    rst_csr_n = 1'b0;
+    repeat (8) csr_edge();
+    rst_csr_n = 1'b1;
+    csr_edge();
+    read_fetches(fetches_expected, "FETCHES after a quiet register-port reset");
+    event_percent = 50;
+    core_reset(16);
+    event_percent = 0;
+    read_fetches('0, "FETCHES after a core reset under events", 1'b0);
+    core_reset(16);
+    read_fetches(32'h0000_0000, "FETCHES after a quiet core reset");
+
     // Traffic after everything
     write_register(16'h024, 32'h0000_0344);
     expect_register(16'h024, 32'h0000_0344, "ENV_FORMAT at the end");
@@ -637,7 +786,7 @@
   end
 
   initial begin
-    #200000;
+    #400000;
     $display("FAIL tb_csr: timeout");
     $finish;
   end
--- a/tests/unit/control/tb_l2.sv
+++ b/tests/unit/control/tb_l2.sv
@@ -27,6 +27,8 @@
   logic         fill_phase;
   logic         fill_last;
   logic [255:0] fill_data;
+  logic         bump_fetch;
+  logic         env_fetch;
 
   always #0.5 clk = ~clk;
 
@@ -121,6 +123,9 @@
   int           last_cache = -1;
   int           alternations = 0;
   logic         rst_seen = 1'b0;
+  logic [1:0]   fetch_expect = 2'b00;
+  int           bump_fetches = 0;
+  int           env_fetches = 0;
 
   // Handshakes at reset
   // The unit reset register is set at edge 2 after rst_n falls. Transfers at
@@ -150,6 +155,14 @@
     edge_count++;
     rst_seen <= rst;
     l2_rsp_ready_seen = 1'b0;
+
+    // Line-fetch events, one cycle after each transfer
+    if (edge_count > 1 && {env_fetch, bump_fetch} !== fetch_expect) begin
+      fail($sformatf("fetch events %b, want %b", {env_fetch, bump_fetch}, fetch_expect));
+    end
+    if (bump_fetch && !rst_seen) bump_fetches++;
+    if (env_fetch && !rst_seen) env_fetches++;
+    fetch_expect = 2'b00;
     if (rst) begin
       if (rst_seen && (l2_req_valid || l2_rsp_ready || c1_req_ready || c2_req_ready)) begin
         fail("valid or ready high in reset");
@@ -182,6 +195,7 @@
           int cache;
           cache = route_of[l2_req_data][6];
           if (cache == 0) c1_grants++; else c2_grants++;
+          fetch_expect = cache == 0 ? 2'b01 : 2'b10;
           if (last_cache >= 0 && cache != last_cache) alternations++;
           last_cache = cache;
         end
@@ -339,6 +353,10 @@
       fail("no handshake high at the last edge before the unit reset");
     end
     run(40, 40);
+    if (bump_fetches != c1_grants || env_fetches != c2_grants) begin
+      fail($sformatf("%0d and %0d fetch events for %0d and %0d transfers", bump_fetches, env_fetches, c1_grants,
+                     c2_grants));
+    end
 
     if (errors == 0) begin
       $display("PASS tb_l2");
