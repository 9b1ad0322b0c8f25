// Both resets of tmu over a register write
`timescale 1ns/1ps

module tb_tmu_resets;

  localparam real PERIOD = 0.889;
  localparam real CSR_PERIOD = 4.0;
  localparam logic [15:0] MATRIX1 = 16'h034;
  localparam logic [31:0] MATRIX1_RESET = 32'h1000_0000;
  localparam logic [31:0] CANCELLED_DATA = 32'hDE3D_C09D;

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
  logic         l2_req_ready = 1'b1;
  logic [39:0]  l2_req_data;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data = '0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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
  int trials = 0;
  int port_requests = 0;
  int written_trials = 0;
  int ack_errors = 0;
  int core_port_errors = 0;
  int csr_port_errors = 0;

  task automatic fail(input string message, input int count = 0);
    errors++;
    if (count <= 5) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Handshake outputs in reset
  // They are low from the third rising edge after a reset falls to the third
  // after it rises.
  int  core_fall_edges = 0;
  int  core_rise_edges = 3;
  int  csr_fall_edges = 0;
  int  csr_rise_edges = 3;
  bit  ack_forbidden = 1'b0;
  bit  checking = 1'b0;

  always @(posedge clk) begin
    if (checking && ((!rst_n && core_fall_edges >= 3) || (rst_n && core_rise_edges < 3)) &&
        (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_rsp_ready !== 1'b0)) begin
      core_port_errors++;
      fail($sformatf("pix_in_ready %b, pix_out_valid %b, l2_req_valid %b, l2_rsp_ready %b in the core reset",
                     pix_in_ready, pix_out_valid, l2_req_valid, l2_rsp_ready), core_port_errors);
    end
    core_fall_edges = rst_n ? 0 : core_fall_edges + 1;
    core_rise_edges = rst_n ? core_rise_edges + 1 : 0;
  end

  always @(posedge clk_csr) begin
    if (checking && ((!rst_csr_n && csr_fall_edges >= 3) || (rst_csr_n && csr_rise_edges < 3)) &&
        csr_ack !== 1'b0) begin
      csr_port_errors++;
      fail($sformatf("csr_ack %b in the register-port reset", csr_ack), csr_port_errors);
    end
    csr_fall_edges = rst_csr_n ? 0 : csr_fall_edges + 1;
    csr_rise_edges = rst_csr_n ? csr_rise_edges + 1 : 0;
  end

  always @(posedge csr_ack) begin
    if (ack_forbidden) begin
      ack_errors++;
      fail("csr_ack rose for the write cancelled by both resets");
    end
  end

  // Register access
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_value);
    int guard = 0;
    @(posedge clk_csr);
    #0.5;
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    while (csr_ack !== 1'b1 && guard < 100) begin
      @(posedge clk_csr);
      #0.5;
      guard++;
    end
    read_value = csr_rdata;
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no csr_ack for the access to %h", address));
    end
    csr_req = 1'b0;
    guard = 0;
    while (csr_ack !== 1'b0 && guard < 100) begin
      @(posedge clk_csr);
      #0.5;
      guard++;
    end
  endtask

  // Both resets over a write to MATRIX1
  // The write is raised 3.5 ns after rst_n falls, or 1.5 ns before rst_csr_n
  // when that is sooner, and the master drops it when rst_csr_n falls.
  task automatic trial(input real phase, input real port_at);
    real         write_at;
    logic [31:0] value;
    write_at = port_at - 1.5 < 3.5 ? port_at - 1.5 : 3.5;
    trials++;
    @(posedge clk_csr);
    #(phase);
    fork
      begin
        rst_n = 1'b0;
        #(16 * PERIOD);
        rst_n = 1'b1;
      end
      begin
        #(write_at);
        csr_req   = 1'b1;
        csr_we    = 1'b1;
        csr_addr  = MATRIX1;
        csr_wdata = CANCELLED_DATA;
        ack_forbidden = 1'b1;
        #(port_at - write_at);
        rst_csr_n = 1'b0;
        csr_req   = 1'b0;
        if (dut.u_csr.request === 1'b1) begin
          port_requests++;
        end
        #(8 * CSR_PERIOD);
        rst_csr_n = 1'b1;
      end
    join

    // Fresh access after both resets
    // The wait also covers any late acknowledge of the cancelled write.
    repeat (12) @(posedge clk_csr);
    ack_forbidden = 1'b0;
    access(1'b0, MATRIX1, 32'd0, value);
    if (value !== MATRIX1_RESET) begin
      written_trials++;
      fail($sformatf("rst_csr_n %0.2f ns after rst_n, phase %0.1f ns: MATRIX1 read %h after both resets, want %h",
                     port_at, phase, value, MATRIX1_RESET));
    end
    access(1'b1, MATRIX1, 32'h0000_5A5A, value);
    access(1'b0, MATRIX1, 32'd0, value);
    if (value !== 32'h0000_5A5A) begin
      fail($sformatf("MATRIX1 read %h after a write of 0000_5a5a", value));
    end
  endtask

  initial begin
    logic [31:0] value;

    repeat (8) @(posedge clk_csr);
    rst_csr_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_csr);
    checking = 1'b1;
    access(1'b0, MATRIX1, 32'd0, value);
    if (value !== MATRIX1_RESET) begin
      fail($sformatf("MATRIX1 read %h after the first reset", value));
    end

    // rst_csr_n delay and clk_csr phase sweep
    for (int phase = 0; phase < 4; phase++) begin
      for (int step = 0; step <= 16; step++) begin
        trial(0.3 + phase, 2.0 + 0.25 * step);
      end
      trial(0.3 + phase, 6.1);
    end

    $display("%0d trials, %0d with the write requested to the core when rst_csr_n fell", trials, port_requests);
    $display("%0d trials with MATRIX1 written, %0d csr_ack rises for the write, %0d and %0d edges with a handshake high in a reset",
             written_trials, ack_errors, core_port_errors, csr_port_errors);
    if (port_requests < trials / 4) begin
      fail("too few writes reached the core before rst_csr_n fell");
    end
    if (errors == 0) begin
      $display("PASS tb_tmu_resets");
    end else begin
      $display("FAIL tb_tmu_resets: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_tmu_resets: timeout");
    $finish;
  end

endmodule
