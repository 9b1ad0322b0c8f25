// L2 root-gate enable: c1_held is never the only term of work_ahead
module l2_gate_formal (
  input logic         rst_n,
  input logic         clk_csr,
  input logic         rst_csr_n,
  input logic         pix_in_valid,
  input logic [111:0] pix_in_data,
  input logic         pix_out_ready,
  input logic         l2_req_ready,
  input logic         l2_rsp_valid,
  input logic [255:0] l2_rsp_data,
  input logic         csr_req,
  input logic         csr_we,
  input logic [15:0]  csr_addr,
  input logic [31:0]  csr_wdata
);

  // Core clock, one edge every two solver steps
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // Design
  logic         pix_in_ready;
  logic         pix_out_valid;
  logic [31:0]  pix_out_data;
  logic         l2_req_valid;
  logic [39:0]  l2_req_data;
  logic         l2_rsp_ready;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [7:0]   scan_out;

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

  // First reset at the specification's minimum length of 16 clk cycles
  logic [4:0] reset_cycles = 5'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (!checking) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  assign checking = reset_cycles == 5'd16;

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  // L2 port: a return beat only for a line the port has taken and not yet returned. The
  // cluster resets the port with the unit, so a core reset discards what it holds.
  logic [5:0] port_lines;
  logic       port_beat;
  logic       request_taken;
  logic       line_returned;

  assign request_taken = l2_req_valid & l2_req_ready;
  assign line_returned = l2_rsp_valid & l2_rsp_ready & port_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_lines <= 6'd0;
      port_beat  <= 1'b0;
    end else begin
      port_lines <= port_lines + 6'(request_taken) - 6'(line_returned);
      if (l2_rsp_valid && l2_rsp_ready) begin
        port_beat <= ~port_beat;
      end
    end
  end

  always_comb begin
    if (port_lines == 6'd0 || !rst_n) begin
      assume (!l2_rsp_valid);
    end
  end

  // Claim
  logic first_held;
  logic other_term;

  assign first_held = dut.u_l2.c1_held;
`ifdef WITHOUT_QUADS
  assign other_term = dut.u_l2.rst | (dut.u_l2.outstanding != 5'd0) | dut.u_l2.c2_held;
`else
  assign other_term = dut.u_l2.rst | (dut.u_l2.quads_in_flight != 6'd0) | (dut.u_l2.outstanding != 5'd0) |
                      dut.u_l2.c2_held;
`endif

  always_comb begin
    if (checking) begin
      first_held_not_alone: assert (!first_held || other_term);
    end
  end

endmodule
