// Register port: clk_csr handshake, the crossing and the core-side register file
module tmu_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_csr,
  input  logic        rst_csr,
  input  logic        rst_csr_ahead,
  input  logic        port_in_reset,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic [5:0]  quads_in_flight,
  input  logic        sequence_error_set,
  output logic        admit_hold,

  output logic [31:0] bump_base,
  output logic [3:0]  bump_log2w,
  output logic [3:0]  bump_log2h,
  output logic        bump_clamp_s,
  output logic        bump_clamp_t,
  output logic [31:0] env_base,
  output logic [3:0]  env_log2w,
  output logic [3:0]  env_log2h,
  output logic        env_clamp_s,
  output logic        env_clamp_t,
  output logic [15:0] m00,
  output logic [15:0] m01,
  output logic [15:0] m10,
  output logic [15:0] m11,
  output logic [15:0] lum_scale,
  output logic [15:0] lum_offset,
  output logic        invalidate1,
  output logic        invalidate2
);

  logic        request;
  logic        request_sync;
  logic        core_ack;
  logic        core_ack_sync;
  logic        held_write;
  logic [13:0] held_word;
  logic [31:0] held_data;
  logic [31:0] read_data;

  tmu_csr_port u_port (
    .clk_csr       (clk_csr),
    .rst_csr       (rst_csr),
    .rst_csr_ahead (rst_csr_ahead),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .request       (request),
    .held_write    (held_write),
    .held_word     (held_word),
    .held_data     (held_data),
    .core_ack_sync (core_ack_sync),
    .read_data     (read_data)
  );

  tmu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  tmu_sync u_ack_sync (
    .clk (clk_csr),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  tmu_csr_core u_core (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_in_reset      (port_in_reset),
    .request_sync       (request_sync),
    .held_write         (held_write),
    .held_word          (held_word),
    .held_data          (held_data),
    .core_ack           (core_ack),
    .read_data          (read_data),
    .quads_in_flight    (quads_in_flight),
    .sequence_error_set (sequence_error_set),
    .admit_hold         (admit_hold),
    .bump_base          (bump_base),
    .bump_log2w         (bump_log2w),
    .bump_log2h         (bump_log2h),
    .bump_clamp_s       (bump_clamp_s),
    .bump_clamp_t       (bump_clamp_t),
    .env_base           (env_base),
    .env_log2w          (env_log2w),
    .env_log2h          (env_log2h),
    .env_clamp_s        (env_clamp_s),
    .env_clamp_t        (env_clamp_t),
    .m00                (m00),
    .m01                (m01),
    .m10                (m10),
    .m11                (m11),
    .lum_scale          (lum_scale),
    .lum_offset         (lum_offset),
    .invalidate1        (invalidate1),
    .invalidate2        (invalidate2)
  );

endmodule
