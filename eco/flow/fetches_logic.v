// Logic that the line-fetch ECO adds to the release 1.1 netlist. Inputs are
// the QN outputs of release 1.1 flops (all of its flops are SDFHx1 with QN
// only) and existing nets; outputs feed the read-data D pins. The flops keep
// the register names of the patched RTL.
module tmu_fetch_eco (
  input  logic        clk_l2,
  input  logic        clk_csr,

  // L2 port
  input  logic        l2_rst_qn,
  input  logic        l2_req_valid_qn,
  input  logic        l2_req_ready,
  input  logic        last_c2_qn,

  // Register file
  input  logic        csr_rst_qn,
  input  logic        state0_qn,
  input  logic        state1_qn,
  input  logic        request_sync_qn,
  input  logic        access_write_qn,
  input  logic [13:0] access_word_qn,
  input  logic [31:0] read_value_old,
  output logic [31:0] read_value_new
);

  // Event flops
  logic bump_fetch;
  logic env_fetch;
  logic transfer;

  assign transfer = l2_rst_qn & ~l2_req_valid_qn & l2_req_ready;

  always_ff @(posedge clk_l2) begin
    bump_fetch <= transfer & last_c2_qn;
    env_fetch  <= transfer & ~last_c2_qn;
  end

  // Clear: a performed write to word 2. A write there is no state write, so
  // it is performed in the first PENDING cycle with the request still high.
  logic is_fetches;
  logic is_id;
  logic clear;

  assign is_fetches = access_word_qn == 14'h3FFD;
  assign is_id      = access_word_qn == 14'h3FFF;
  assign clear      = ~state0_qn & state1_qn & ~request_sync_qn & ~access_write_qn & is_fetches;

  // Counters
  // The reset copy keeps the 32 new loads off the release's reset net.
  logic        csr_rst_copy;
  logic [15:0] bump_fetches;
  logic [15:0] env_fetches;

  BUFx2_ASAP7_75t_L u_reset_copy (
    .A (csr_rst_qn),
    .Y (csr_rst_copy)
  );

  always_ff @(posedge clk_csr) begin
    if (!csr_rst_copy) begin
      bump_fetches <= 16'd0;
    end else if (clear) begin
      bump_fetches <= {15'd0, bump_fetch};
    end else if (bump_fetch && bump_fetches != 16'hFFFF) begin
      bump_fetches <= bump_fetches + 16'd1;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (!csr_rst_copy) begin
      env_fetches <= 16'd0;
    end else if (clear) begin
      env_fetches <= {15'd0, env_fetch};
    end else if (env_fetch && env_fetches != 16'hFFFF) begin
      env_fetches <= env_fetches + 16'd1;
    end
  end

  // Read selector in front of each read-data D pin; ID revision 0x02
  always_comb begin
    read_value_new = read_value_old;
    read_value_new[0] = read_value_old[0] & ~is_id;
    read_value_new[1] = read_value_old[1] | is_id;
    if (is_fetches) begin
      read_value_new = {env_fetches, bump_fetches};
    end
  end

endmodule
