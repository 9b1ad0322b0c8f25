// Reorder buffer: results arrive in any order and leave on pix_out in quad order.
// Each register-file word {quad, pixel[0]} holds pixels 0 and 2 (or 1 and 3) in
// the half chosen by pixel[1], so a quad's two writes to one word are two cycles
// apart. A flag per pixel marks a written result. The oldest pixel is read once
// its flag is set and lands in a three-entry output queue that drives pix_out.
module tmu_rob (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,
  input  logic [5:0]  quads_in_flight,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [4:0]  res_quad,
  input  logic [1:0]  res_pixel,
  input  logic [31:0] res_data,

  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [31:0] pix_out_data,

  output logic        rob_quad_retired
);

  // Root gate, open while any quad is in flight
  logic work_ahead;
  logic gated_clk;

  always_ff @(posedge clk) begin
    work_ahead <= rst | (quads_in_flight != 6'd0) | rob_quad_retired;
  end

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_ahead | rst | rst_ahead),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Result write
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_mask;

  assign write_enable  = res_valid & res_ready;
  assign write_address = {res_quad, res_pixel[0]};
  assign write_mask    = res_pixel[1] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge gated_clk) begin
    res_ready <= ~rst;
  end

  // Read of the oldest pixel
  logic [6:0]   next_pixel;
  logic [127:0] written;
  logic         read_enable;
  logic [5:0]   read_address;
  logic [63:0]  read_data;
  logic         read_pending;
  logic         read_high;
  logic         read_last;
  logic [2:0]   queue_valid;
  logic         queue_room;

  assign read_address = {next_pixel[6:2], next_pixel[0]};

  // Room is counted without the pop of this cycle, so pix_out_ready stays off the macro pins.
  assign queue_room  = ~queue_valid[2] & ~(queue_valid[1] & read_pending);
  // A read of the word being written waits a cycle, because the macro returns
  // undefined data for it. This only happens when results arrive out of order.
  assign read_enable = written[next_pixel] & queue_room &
                       ~(write_enable & (write_address == read_address));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (write_enable) begin
        written[{res_quad, res_pixel}] <= 1'b1;
      end
      if (read_enable) begin
        written[next_pixel] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_pixel   <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        next_pixel <= next_pixel + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_enable) begin
      read_high <= next_pixel[1];
      read_last <= next_pixel[1:0] == 2'd3;
    end
  end

  tmu_regfile_64x64 u_buffer (
    .clk           (gated_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    ({res_data, res_data}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Output queue, entry 0 drives pix_out
  logic [32:0] queue [3];
  logic [32:0] arriving;
  logic        pop;
  logic [2:0]  kept_valid;
  logic [2:0]  arrive_at;

  assign arriving   = {read_last, read_high ? read_data[63:32] : read_data[31:0]};
  assign pop        = queue_valid[0] & pix_out_ready;
  assign kept_valid = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign arrive_at  = read_pending ? (kept_valid ^ {kept_valid[1:0], 1'b1}) : 3'd0;

  // Cleared one edge ahead of the unit reset, so that pix_out_valid is low in
  // the first cycle of the reset.
  always_ff @(posedge gated_clk) begin
    if (rst || rst_ahead) begin
      queue_valid <= 3'd0;
    end else begin
      queue_valid <= kept_valid | arrive_at;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (arrive_at[i]) begin
        queue[i] <= arriving;
      end else if (pop) begin
        queue[i] <= queue[i+1];
      end
    end
    if (arrive_at[2]) begin
      queue[2] <= arriving;
    end
  end

  assign pix_out_valid = queue_valid[0];
  assign pix_out_data  = queue[0][31:0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rob_quad_retired <= 1'b0;
    end else begin
      rob_quad_retired <= pop & queue[0][32];
    end
  end

endmodule
