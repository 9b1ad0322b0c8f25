// Four-state reset simulation of tmu (Icarus)
`timescale 1ns/100fs

module tmu_reset_tb;

  localparam real PERIOD = 0.889;
  localparam real CSR_PERIOD = 4.0;
  localparam real DRIVE = 0.1;
  localparam real CSR_DRIVE = 0.5;
  localparam int CORE_RESET_EDGES = 16;
  localparam int CSR_RESET_EDGES = 8;
  localparam int L2_LATENCY = 12;
  localparam int CYCLE_LIMIT = 20000;
  localparam int MAX_QUADS = 16;
  localparam int MAX_LINES = 256;

  // The specification's count of edges for each reset to reach and clear its logic: four to
  // reach every unit, then for the core one edge to open the root gates and one gated edge.
  localparam int CORE_SETTLE_EDGES = 6;
  localparam int CSR_SETTLE_EDGES = 4;

  // ports; data inputs are X whenever their valid or request is low
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_csr_n = 1'b0;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [111:0] pix_in_data = 'x;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b0;
  logic [31:0]  pix_out_data;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b0;
  logic [39:0]  l2_req_data;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data = 'x;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'bx;
  logic [15:0]  csr_addr = 'x;
  logic [31:0]  csr_wdata = 'x;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int core_edges = 0;
  int csr_edges = 0;
  int core_checked = 0;
  int csr_checked = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors == 100) begin
      $display("RESET FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  always @(posedge clk)
    core_edges++;

  always @(posedge clk_csr)
    csr_edges++;

  // Control outputs, sampled mid-cycle in every cycle once each reset has had its settle edges,
  // through the rest of the reset, the release and all traffic. Data outputs only while valid.
  bit read_in_progress = 0;
  int core_unknown_until = -1;
  int csr_unknown_until = -1;

  always @(negedge clk) begin
    if (^{pix_in_ready, pix_out_valid, l2_req_valid, l2_rsp_ready, scan_out} === 1'bx)
      core_unknown_until = core_edges;
    if (core_edges >= CORE_SETTLE_EDGES) begin
      core_checked++;
      if (^pix_in_ready === 1'bx)
        report($sformatf("pix_in_ready is %b", pix_in_ready));
      if (^pix_out_valid === 1'bx)
        report($sformatf("pix_out_valid is %b", pix_out_valid));
      if (^l2_req_valid === 1'bx)
        report($sformatf("l2_req_valid is %b", l2_req_valid));
      if (^l2_rsp_ready === 1'bx)
        report($sformatf("l2_rsp_ready is %b", l2_rsp_ready));
      if (^scan_out === 1'bx)
        report($sformatf("scan_out is %b", scan_out));
      if (pix_out_valid === 1'b1 && ^pix_out_data === 1'bx)
        report($sformatf("pix_out_data is %h while pix_out_valid is high", pix_out_data));
      if (l2_req_valid === 1'b1 && ^l2_req_data === 1'bx)
        report($sformatf("l2_req_data is %h while l2_req_valid is high", l2_req_data));
    end
    if (core_edges > CYCLE_LIMIT) begin
      $display("RESET FAIL cycle limit reached");
      $finish;
    end
  end

  always @(negedge clk_csr) begin
    if (^csr_ack === 1'bx)
      csr_unknown_until = csr_edges;
    if (csr_edges >= CSR_SETTLE_EDGES) begin
      csr_checked++;
      if (^csr_ack === 1'bx)
        report($sformatf("csr_ack is %b", csr_ack));
      if (csr_ack === 1'b1 && read_in_progress && ^csr_rdata === 1'bx)
        report($sformatf("csr_rdata is %h while a read is acknowledged", csr_rdata));
    end
  end

  // case data: the quads of the 'reset' segment and every line of the file

  string        case_folder = "tests/cases";
  logic [447:0] quad_beats [MAX_QUADS];
  logic [127:0] quad_results [MAX_QUADS];
  int           quads = 0;
  logic [39:0]  line_address [MAX_LINES];
  logic [511:0] line_data [MAX_LINES];
  int           lines = 0;

  task automatic load_case();
    string path;
    string header;
    string word;
    string label;
    int file;
    int code;
    logic [39:0] line;
    logic [31:0] value;
    logic [111:0] beat;
    path = {case_folder, "/registers.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("RESET FAIL cannot open %s", path);
      $finish;
    end
    code = $fgets(header, file);
    label = "";
    while (1) begin
      code = $fscanf(file, "%s", word);
      if (code != 1) begin
        $display("RESET FAIL %s ends without 'end'", path);
        $finish;
      end
      if (word == "end")
        break;
      if (word == "mem") begin
        code = $fscanf(file, "%h", line);
        line_address[lines] = line;
        for (int index = 0; index < 16; index++) begin
          code = $fscanf(file, "%h", value);
          line_data[lines][32 * index +: 32] = value;
        end
        if (lines < MAX_LINES - 1)
          lines++;
      end else if (word == "seg") begin
        code = $fscanf(file, "%s", label);
      end else if (word == "state") begin
        for (int index = 0; index < 7; index++)
          code = $fscanf(file, "%h", value);
      end else if (word == "quad") begin
        for (int index = 0; index < 4; index++) begin
          code = $fscanf(file, "%h", beat);
          quad_beats[quads][112 * index +: 112] = beat;
        end
        for (int index = 0; index < 4; index++) begin
          code = $fscanf(file, "%h", value);
          quad_results[quads][32 * index +: 32] = value;
        end
        if (label == "reset" && quads < MAX_QUADS)
          quads++;
      end else begin
        $display("RESET FAIL unknown record '%s' in %s", word, path);
        $finish;
      end
    end
    $fclose(file);
    if (quads == 0) begin
      $display("RESET FAIL no quads in segment 'reset' of %s", path);
      $finish;
    end
  endtask

  // L2 responder: fixed latency, two beats a line

  logic [39:0] request_line [16];
  int          request_due [16];
  int          request_head = 0;
  int          request_tail = 0;
  int          return_beat = 0;
  bit          return_taken = 0;

  function automatic logic [511:0] line_image(input logic [39:0] address);
    for (int index = 0; index < lines; index++)
      if (line_address[index] == address)
        return line_data[index];
    return '0;
  endfunction

  always @(negedge clk) begin
    return_taken = 0;
    if (rst_n && l2_req_valid === 1'b1 && l2_req_ready) begin
      request_line[request_tail % 16] = l2_req_data;
      request_due[request_tail % 16] = core_edges + L2_LATENCY;
      request_tail++;
    end
    if (rst_n && l2_rsp_valid && l2_rsp_ready === 1'b1)
      return_taken = 1;
  end

  always @(posedge clk) begin
    logic [511:0] image;
    #(DRIVE);
    l2_req_ready = rst_n;
    if (return_taken) begin
      l2_rsp_valid = 1'b0;
      l2_rsp_data = 'x;
      if (return_beat == 1)
        request_head++;
      return_beat = 1 - return_beat;
    end
    if (rst_n && !l2_rsp_valid && request_head != request_tail && request_due[request_head % 16] <= core_edges) begin
      image = line_image(request_line[request_head % 16]);
      l2_rsp_data = return_beat == 0 ? image[255:0] : image[511:256];
      l2_rsp_valid = 1'b1;
    end
  end

  // pixel driver and result check

  int  beats_sent = 0;
  int  beats_total = 0;
  int  results_seen = 0;
  bit  beat_taken = 0;

  always @(negedge clk) begin
    beat_taken = 0;
    if (rst_n && pix_in_valid && pix_in_ready === 1'b1)
      beat_taken = 1;
    if (rst_n && pix_out_valid === 1'b1 && pix_out_ready) begin
      logic [31:0] expected;
      expected = quad_results[results_seen / 4][32 * (results_seen % 4) +: 32];
      if (results_seen >= beats_total)
        report($sformatf("result %h with no pixel in flight", pix_out_data));
      else if (pix_out_data !== expected)
        report($sformatf("quad %0d pixel %0d: expected %h, got %h", results_seen / 4, results_seen % 4, expected,
                         pix_out_data));
      results_seen++;
    end
  end

  always @(posedge clk) begin
    #(DRIVE);
    if (beat_taken) begin
      beats_sent++;
      pix_in_valid = 1'b0;
      pix_in_data = 'x;
    end
    if (rst_n && !pix_in_valid && beats_sent < beats_total) begin
      pix_in_data = quad_beats[beats_sent / 4][112 * (beats_sent % 4) +: 112];
      pix_in_data[100:96] = 5'(beats_sent / 4);
      pix_in_valid = 1'b1;
    end
    pix_out_ready = rst_n && (core_edges % 3 != 0);
  end

  // register port, four-phase on clk_csr

  task automatic csr_access(input logic write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    int waited;
    @(posedge clk_csr);
    #(CSR_DRIVE);
    csr_we = write;
    csr_addr = address;
    csr_wdata = value;
    csr_req = 1'b1;
    read_in_progress = !write;
    waited = 0;
    @(negedge clk_csr);
    while (csr_ack !== 1'b1) begin
      waited++;
      if (waited > 100) begin
        $display("RESET FAIL no csr_ack for the access to %h", address);
        $finish;
      end
      @(negedge clk_csr);
    end
    data = csr_rdata;
    @(posedge clk_csr);
    #(CSR_DRIVE);
    csr_req = 1'b0;
    csr_we = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
    @(negedge clk_csr);
    while (csr_ack !== 1'b0)
      @(negedge clk_csr);
    read_in_progress = 0;
  endtask

  task automatic csr_read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    csr_access(1'b0, address, 'x, data);
    if (data !== expected)
      report($sformatf("read %h: expected %h, got %h", address, expected, data));
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    csr_access(1'b1, address, value, data);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_folder));
    load_case();

    // both resets at their minimum lengths from power-up, every flop at X
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        #(DRIVE / 2);
        rst_n = 1'b1;
      end
      begin
        repeat (CSR_RESET_EDGES) @(posedge clk_csr);
        #(CSR_DRIVE / 2);
        rst_csr_n = 1'b1;
      end
    join
    repeat (20) @(posedge clk);

    // Forcing one control register to X shows that the check catches it.
    if ($test$plusargs("inject_x")) begin
      #(DRIVE);
      force dut.u_rob.queue_valid = 3'bxxx;
      @(posedge clk);
      #(DRIVE);
      release dut.u_rob.queue_valid;
      $display("INFO u_rob.queue_valid forced to X for one cycle at %0.3f ns", $realtime);
    end

    // register port
    csr_read_expect(16'h000, 32'h544D_5501);
    csr_write(16'h030, 32'h1234_5678);
    csr_read_expect(16'h030, 32'h1234_5678);
    csr_write(16'h030, 32'h0000_1000);
    csr_read_expect(16'h004, 32'h0000_0000);

    // quads on the reset state, both textures at line 0
    beats_total = 4 * quads;
    while (results_seen < beats_total)
      @(posedge clk);
    csr_read_expect(16'h030, 32'h0000_1000);
    repeat (50) @(posedge clk);

    $display("INFO %0d quads, %0d L2 lines, %0d results", quads, request_tail, results_seen);
    $display("INFO checked %0d clk cycles from rising edge %0d and %0d clk_csr cycles from rising edge %0d",
             core_checked, CORE_SETTLE_EDGES, csr_checked, CSR_SETTLE_EDGES);
    $display("INFO last unknown control output: after clk edge %0d, after clk_csr edge %0d", core_unknown_until,
             csr_unknown_until);
    if (errors != 0)
      $display("RESET FAIL %0d errors", errors);
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
