// Register port handshake on clk_csr
module tmu_csr_port (
  input  logic        clk_csr,
  input  logic        rst_csr,
  input  logic        rst_csr_ahead,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        held_write,
  output logic [13:0] held_word,
  output logic [31:0] held_data,
  input  logic        core_ack_sync,
  input  logic [31:0] read_data
);

  logic start;

  // A new access waits until the core has dropped the acknowledge of the previous one.
  assign start = csr_req & ~request & ~csr_ack & ~core_ack_sync;

  // The handshake and the read data are cleared one edge ahead of the side's
  // reset register, so that csr_ack is low in the first cycle of the reset.
  always_ff @(posedge clk_csr) begin
    if (rst_csr || rst_csr_ahead) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && core_ack_sync) begin
        request <= 1'b0;
        csr_ack <= 1'b1;
      end else if (csr_ack && !csr_req && !core_ack_sync) begin
        csr_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_csr) begin
    if (start) begin
      held_write <= csr_we;
      held_word  <= csr_addr[15:2];
      held_data  <= csr_wdata;
    end
  end

  // Read data port register. It loads at the edge that raises csr_ack, the
  // first edge at which the synchronized core acknowledge is seen under a
  // request, so the port adds no latency. The core's read-data register loads
  // before the core raises its acknowledge and holds until the next request,
  // so it has been stable for the two synchronizer stages when it is taken.
  always_ff @(posedge clk_csr) begin
    if (rst_csr || rst_csr_ahead) begin
      csr_rdata <= 32'd0;
    end else if (request && core_ack_sync) begin
      csr_rdata <= read_data;
    end
  end

endmodule
