// Scan shift through every chain of the tmu netlist
`timescale 1ns/1ps

module tmu_scan_tb;

  localparam int CHAINS = 8;

  logic         clk = 1'b0;
  logic         clk_csr = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [31:0]  pix_out_data;
  logic [39:0]  l2_req_data;
  logic [31:0]  csr_rdata;
  logic         pix_in_ready;
  logic         pix_out_valid;
  logic         l2_req_valid;
  logic         l2_rsp_ready;
  logic         csr_ack;

  // Functional inputs are held quiet, since every flop takes SI while scan_en is high.
  tmu dut (
    .clk(clk),
    .rst_n(1'b1),
    .clk_csr(clk_csr),
    .rst_csr_n(1'b1),
    .pix_in_valid(1'b0),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(112'b0),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(1'b0),
    .pix_out_data(pix_out_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(1'b0),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(1'b0),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(256'b0),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(16'b0),
    .csr_wdata(32'b0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // Both clocks shift at 200 MHz. clk_csr is offset so that the two domains
  // never share an edge.
  real period = 5.0;
  real csr_offset = 1.3;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("csr_offset_ns=%f", csr_offset));
    #(csr_offset);
    forever begin
      #(period / 2.0) clk_csr = ~clk_csr;
    end
  end

  // Chain settings and patterns
  int length [CHAINS];
  int invert [CHAINS];
  int clock [CHAINS];
  int cycles [CHAINS];
  int walk [CHAINS];
  bit pattern [CHAINS][$];
  bit seen [CHAINS][$];
  bit done [CHAINS];
  int unsigned random_state = 32'h1F2E_3D4C;
  int failures = 0;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // Zeros to fill the chain, a walking one, zeros to carry it out, then a
  // random pattern of twice the chain length and zeros to carry that out.
  function automatic void build(int chain);
    int size;
    size = length[chain];
    walk[chain] = size;
    for (int index = 0; index < size; index++)
      pattern[chain].push_back(1'b0);
    pattern[chain].push_back(1'b1);
    for (int index = 0; index < size; index++)
      pattern[chain].push_back(1'b0);
    for (int index = 0; index < 2 * size; index++)
      pattern[chain].push_back(random_bit());
    for (int index = 0; index < size + 2; index++)
      pattern[chain].push_back(1'b0);
    cycles[chain] = pattern[chain].size();
  endfunction

  // Shift on one clock
  // scan_in changes and scan_out is sampled at the falling edge, half a
  // period away from the capturing edge.
  task automatic shift(int chain);
    for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
      if (clock[chain] == 0)
        @(negedge clk);
      else
        @(negedge clk_csr);
      seen[chain].push_back(scan_out[chain]);
      scan_in[chain] = pattern[chain][cycle];
    end
    done[chain] = 1'b1;
  endtask

  // The walking one gives the observed delay and inversion. Every bit after
  // the first fill is then compared at the expected length.
  function automatic void check(int chain);
    int delay;
    bit background;
    int compared;
    int mismatches;
    int first_mismatch;
    string verdict;
    string clock_name;
    background = seen[chain][walk[chain]];
    delay = -1;
    for (int cycle = walk[chain] + 1; cycle < cycles[chain]; cycle++) begin
      if (seen[chain][cycle] != background) begin
        delay = cycle - walk[chain];
        break;
      end
    end
    compared = 0;
    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = length[chain]; cycle < cycles[chain]; cycle++) begin
      bit expected;
      expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
      compared++;
      if (seen[chain][cycle] != expected) begin
        mismatches++;
        if (first_mismatch < 0)
          first_mismatch = cycle;
      end
    end
    verdict = delay == length[chain] && background == invert[chain][0] && mismatches == 0 ? "PASS" : "FAIL";
    if (verdict != "PASS")
      failures++;
    clock_name = clock[chain] == 0 ? "clk" : "clk_csr";
    $display("SCAN chain %0d on %s: expected %0d flops inverting %0d, observed delay %0d inverting %0d, %0d bits, %0d mismatches%s: %s",
             chain, clock_name, length[chain], invert[chain], delay, background,
             compared, mismatches, first_mismatch < 0 ? "" : $sformatf(" (first at cycle %0d)", first_mismatch), verdict);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])
          || !$value$plusargs($sformatf("chain%0d_clock=%%d", chain), clock[chain])
          || length[chain] < 1) begin
        $display("SCAN FAIL no settings for chain %0d", chain);
        $finish;
      end
      build(chain);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait (done.and() == 1'b1);

    for (int chain = 0; chain < CHAINS; chain++)
      check(chain);
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
