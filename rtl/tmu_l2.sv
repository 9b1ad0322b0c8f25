// L2 port: round-robin arbiter of the two caches' misses, at most 16 lines
// outstanding, and a FIFO of {cache, slot} per request since returns come back in
// request order. Each returned beat is held in the return register and broadcast to
// both caches for two cycles (phase 0, then phase 1). A new beat can land at the
// edge that ends phase 1, so l2_rsp_ready is low only during phase 0.
module tmu_l2 (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,
  input  logic         scan_en,
  input  logic [5:0]   quads_in_flight,

  input  logic         c1_req_valid,
  output logic         c1_req_ready,
  input  logic [39:0]  c1_req_line,
  input  logic [3:0]   c1_req_slot,

  input  logic         c2_req_valid,
  output logic         c2_req_ready,
  input  logic [39:0]  c2_req_line,
  input  logic [5:0]   c2_req_slot,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_data,

  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [255:0] l2_rsp_data,

  output logic         fill_valid,
  output logic         fill_cache,
  output logic [5:0]   fill_slot,
  output logic         fill_beat,
  output logic         fill_phase,
  output logic         fill_last,
  output logic [255:0] fill_data
);

  localparam logic [4:0] MAX_OUTSTANDING = 5'd16;

  // Miss inputs, on the ungated clock like the pixel input
  logic        c1_accept;
  logic        c2_accept;
  logic        c1_held;
  logic        c2_held;
  logic [39:0] c1_line;
  logic [39:0] c2_line;
  logic [3:0]  c1_slot;
  logic [5:0]  c2_slot;
  logic        c1_grant;
  logic        c2_grant;

  assign c1_accept = c1_req_valid & c1_req_ready;
  assign c2_accept = c2_req_valid & c2_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_held      <= 1'b0;
      c2_held      <= 1'b0;
      c1_req_ready <= 1'b0;
      c2_req_ready <= 1'b0;
    end else begin
      c1_held      <= (c1_held & ~c1_grant) | c1_accept;
      c2_held      <= (c2_held & ~c2_grant) | c2_accept;
      c1_req_ready <= ~((c1_held & ~c1_grant) | c1_accept);
      c2_req_ready <= ~((c2_held & ~c2_grant) | c2_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (c1_accept) begin
      c1_line <= c1_req_line;
      c1_slot <= c1_req_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_accept) begin
      c2_line <= c2_req_line;
      c2_slot <= c2_req_slot;
    end
  end

  // Root gate
  logic       work_ahead;
  logic       gated_clk;
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    work_ahead <= rst | (quads_in_flight != 6'd0) | (outstanding != 5'd0) | c1_held | c2_held;
  end

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_ahead | rst | rst_ahead),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Arbiter and request register
  logic       last_c2;
  logic       issue;
  logic       pop;
  logic [6:0] route [16];
  logic [3:0] push_index;
  logic [3:0] pop_index;

  assign issue    = ~l2_req_valid & (c1_held | c2_held) & (outstanding < MAX_OUTSTANDING);
  assign c2_grant = issue & c2_held & (~c1_held | ~last_c2);
  assign c1_grant = issue & ~c2_grant;

  // The port's handshake flops are cleared one edge ahead of the unit reset, so
  // that no request or return beat transfers in the first cycle of the reset.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
      last_c2      <= 1'b0;
    end else if (rst_ahead) begin
      l2_req_valid <= 1'b0;
    end else begin
      if (l2_req_valid) begin
        l2_req_valid <= ~l2_req_ready;
      end else begin
        l2_req_valid <= issue;
      end
      if (issue) begin
        last_c2 <= c2_grant;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      l2_req_data <= c2_grant ? c2_line : c1_line;
    end
  end

  // Return routing FIFO
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      outstanding <= 5'd0;
      push_index  <= 4'd0;
      pop_index   <= 4'd0;
    end else begin
      outstanding <= outstanding + {4'd0, issue} - {4'd0, pop};
      if (issue) begin
        push_index <= push_index + 4'd1;
      end
      if (pop) begin
        pop_index <= pop_index + 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      route[push_index] <= c2_grant ? {1'b1, c2_slot} : {3'd0, c1_slot};
    end
  end

  // Return register and fill broadcast, on the ungated clock
  logic rsp_accept;
  logic rsp_beat;
  logic rsp_load;

  assign rsp_accept = l2_rsp_valid & l2_rsp_ready;

  // The return registers (fill_data, fill_beat, fill_cache, fill_slot) load in
  // every cycle in which the port is ready with a line outstanding, not only on
  // an accepted beat. Their clock gate is then enabled by registers alone, and
  // no input port reaches a clock-gate enable, whose clock arrives ahead of the
  // registers' mean arrival that the port budgets count from. The caches read
  // these registers only under fill_valid. After an accepted beat the port is
  // not ready in phase 0, so the registers hold through phase 0 and phase 1 and
  // change next at the edge that ends phase 1, where fill_valid falls unless a
  // new beat was accepted at that same edge. A beat is accepted only while its
  // line is outstanding, so the gate stays closed while the port is idle.
  assign rsp_load = l2_rsp_ready & (outstanding != 5'd0);

  // The routing FIFO pops a cycle after the line's last beat, which keeps
  // the count update off the l2_rsp_valid input path. The next beat comes
  // two cycles later at the earliest, so it already sees the new pop index.
  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= 1'b0;
    end else begin
      pop <= rsp_accept & rsp_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_ahead) begin
      l2_rsp_ready <= 1'b0;
    end else begin
      l2_rsp_ready <= ~rsp_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_beat     <= 1'b0;
      fill_valid   <= 1'b0;
      fill_phase   <= 1'b0;
      fill_last    <= 1'b0;
    end else begin
      if (rsp_accept) begin
        rsp_beat   <= ~rsp_beat;
        fill_valid <= 1'b1;
        fill_phase <= 1'b0;
        fill_last  <= 1'b0;
      end else if (fill_valid && !fill_phase) begin
        fill_phase <= 1'b1;
        fill_last  <= fill_beat;
      end else begin
        fill_valid <= 1'b0;
        fill_phase <= 1'b0;
        fill_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat  <= 1'b0;
      fill_cache <= 1'b0;
      fill_slot  <= 6'd0;
    end else if (rsp_load) begin
      fill_beat               <= rsp_beat;
      {fill_cache, fill_slot} <= route[pop_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      fill_data <= l2_rsp_data;
    end
  end

endmodule
