// Lapua-TMU top level: reset synchronizers, one reset flop per unit, and the units
module tmu #(
  parameter int TEXELS_PER_CLOCK = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_csr,
  input  logic         rst_csr_n,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [111:0] pix_in_data,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [31:0]  pix_out_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [255:0] l2_rsp_data,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched into the netlist, not here.
  assign scan_out = 8'd0;

  // Resets
  logic core_reset;
  logic port_reset;

  tmu_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_reset)
  );

  tmu_reset_sync u_port_reset (
    .clk   (clk_csr),
    .rst_n (rst_csr_n),
    .rst   (port_reset)
  );

  // rst_csr_n sampled in clk as well, for the register file's access control
  logic port_reset_core;

  tmu_reset_sync u_port_reset_core (
    .clk   (clk),
    .rst_n (rst_csr_n),
    .rst   (port_reset_core)
  );

  // One flop per unit keeps each reset net inside a cycle. The keep attribute stops
  // synthesis from merging the copies, which all have the same input.
  logic pix_in_rst;
  logic addr1_rst;
  logic fetch1_rst;
  logic bump_rst;
  logic addr2_rst;
  logic fetch2_rst;
  logic env_rst;
  logic rob_rst;
  logic l2_rst;
  logic csr_rst;
  logic csr_port_rst;

  (* keep *) always_ff @(posedge clk) pix_in_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) addr1_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) fetch1_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) bump_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) addr2_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) fetch2_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) env_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) rob_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) l2_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) csr_rst <= core_reset;
  (* keep *) always_ff @(posedge clk_csr) csr_port_rst <= port_reset;

  // Register state
  logic [31:0] bump_base;
  logic [3:0]  bump_log2w;
  logic [3:0]  bump_log2h;
  logic        bump_clamp_s;
  logic        bump_clamp_t;
  logic [31:0] env_base;
  logic [3:0]  env_log2w;
  logic [3:0]  env_log2h;
  logic        env_clamp_s;
  logic        env_clamp_t;
  logic [15:0] m00;
  logic [15:0] m01;
  logic [15:0] m10;
  logic [15:0] m11;
  logic [15:0] lum_scale;
  logic [15:0] lum_offset;
  logic        invalidate1;
  logic        invalidate2;

  // Quad accounting
  logic        admit_hold;
  logic        rob_quad_retired;
  logic [5:0]  quads_in_flight;
  logic        sequence_error_set;

  // px stream
  logic        px_valid;
  logic        px_ready;
  logic [4:0]  px_quad;
  logic [1:0]  px_pixel;
  logic        px_covered;
  logic [23:0] px_bump_s;
  logic [23:0] px_bump_t;
  logic [23:0] px_env_s;
  logic [23:0] px_env_t;

  // fp1 stream
  logic        fp1_valid;
  logic        fp1_ready;
  logic [4:0]  fp1_quad;
  logic [1:0]  fp1_pixel;
  logic        fp1_covered;
  logic [10:0] fp1_x0;
  logic [10:0] fp1_x1;
  logic [10:0] fp1_y0;
  logic [10:0] fp1_y1;
  logic [7:0]  fp1_frac_s;
  logic [7:0]  fp1_frac_t;
  logic [23:0] fp1_env_s;
  logic [23:0] fp1_env_t;

  // tx1 stream
  logic        tx1_valid;
  logic        tx1_ready;
  logic [4:0]  tx1_quad;
  logic [1:0]  tx1_pixel;
  logic        tx1_covered;
  logic [7:0]  tx1_frac_s;
  logic [7:0]  tx1_frac_t;
  logic [23:0] tx1_texel00;
  logic [23:0] tx1_texel10;
  logic [23:0] tx1_texel01;
  logic [23:0] tx1_texel11;
  logic [23:0] tx1_env_s;
  logic [23:0] tx1_env_t;

  // ec stream
  logic        ec_valid;
  logic        ec_ready;
  logic [4:0]  ec_quad;
  logic [1:0]  ec_pixel;
  logic        ec_covered;
  logic [25:0] ec_env_s;
  logic [25:0] ec_env_t;
  logic [12:0] ec_lum;

  // fp2 stream
  logic        fp2_valid;
  logic        fp2_ready;
  logic [4:0]  fp2_quad;
  logic [1:0]  fp2_pixel;
  logic        fp2_covered;
  logic [10:0] fp2_x0;
  logic [10:0] fp2_x1;
  logic [10:0] fp2_y0;
  logic [10:0] fp2_y1;
  logic [7:0]  fp2_frac_s;
  logic [7:0]  fp2_frac_t;
  logic [12:0] fp2_lum;

  // tx2 stream
  logic        tx2_valid;
  logic        tx2_ready;
  logic [4:0]  tx2_quad;
  logic [1:0]  tx2_pixel;
  logic        tx2_covered;
  logic [7:0]  tx2_frac_s;
  logic [7:0]  tx2_frac_t;
  logic [31:0] tx2_texel00;
  logic [31:0] tx2_texel10;
  logic [31:0] tx2_texel01;
  logic [31:0] tx2_texel11;
  logic [12:0] tx2_lum;

  // res stream
  logic        res_valid;
  logic        res_ready;
  logic [4:0]  res_quad;
  logic [1:0]  res_pixel;
  logic [31:0] res_data;

  // Misses and fills
  logic         c1_req_valid;
  logic         c1_req_ready;
  logic [39:0]  c1_req_line;
  logic [3:0]   c1_req_slot;
  logic         c2_req_valid;
  logic         c2_req_ready;
  logic [39:0]  c2_req_line;
  logic [5:0]   c2_req_slot;
  logic         fill_valid;
  logic         fill_cache;
  logic [5:0]   fill_slot;
  logic         fill_beat;
  logic         fill_phase;
  logic         fill_last;
  logic [255:0] fill_data;

  // Units, in pipeline order
  tmu_pix_in u_pix_in (
    .clk                (clk),
    .rst                (pix_in_rst),
    .rst_ahead          (core_reset),
    .pix_in_valid       (pix_in_valid),
    .pix_in_ready       (pix_in_ready),
    .pix_in_data        (pix_in_data),
    .px_valid           (px_valid),
    .px_ready           (px_ready),
    .px_quad            (px_quad),
    .px_pixel           (px_pixel),
    .px_covered         (px_covered),
    .px_bump_s          (px_bump_s),
    .px_bump_t          (px_bump_t),
    .px_env_s           (px_env_s),
    .px_env_t           (px_env_t),
    .admit_hold         (admit_hold),
    .rob_quad_retired   (rob_quad_retired),
    .quads_in_flight    (quads_in_flight),
    .sequence_error_set (sequence_error_set)
  );

  tmu_addr1 u_addr1 (
    .clk          (clk),
    .rst          (addr1_rst),
    .scan_en      (scan_en),
    .bump_log2w   (bump_log2w),
    .bump_log2h   (bump_log2h),
    .bump_clamp_s (bump_clamp_s),
    .bump_clamp_t (bump_clamp_t),
    .px_valid     (px_valid),
    .px_ready     (px_ready),
    .px_quad      (px_quad),
    .px_pixel     (px_pixel),
    .px_covered   (px_covered),
    .px_bump_s    (px_bump_s),
    .px_bump_t    (px_bump_t),
    .px_env_s     (px_env_s),
    .px_env_t     (px_env_t),
    .fp1_valid    (fp1_valid),
    .fp1_ready    (fp1_ready),
    .fp1_quad     (fp1_quad),
    .fp1_pixel    (fp1_pixel),
    .fp1_covered  (fp1_covered),
    .fp1_x0       (fp1_x0),
    .fp1_x1       (fp1_x1),
    .fp1_y0       (fp1_y0),
    .fp1_y1       (fp1_y1),
    .fp1_frac_s   (fp1_frac_s),
    .fp1_frac_t   (fp1_frac_t),
    .fp1_env_s    (fp1_env_s),
    .fp1_env_t    (fp1_env_t)
  );

  tmu_fetch1 u_fetch1 (
    .clk          (clk),
    .rst          (fetch1_rst),
    .scan_en      (scan_en),
    .bump_base    (bump_base),
    .bump_log2w   (bump_log2w),
    .invalidate1  (invalidate1),
    .fp1_valid    (fp1_valid),
    .fp1_ready    (fp1_ready),
    .fp1_quad     (fp1_quad),
    .fp1_pixel    (fp1_pixel),
    .fp1_covered  (fp1_covered),
    .fp1_x0       (fp1_x0),
    .fp1_x1       (fp1_x1),
    .fp1_y0       (fp1_y0),
    .fp1_y1       (fp1_y1),
    .fp1_frac_s   (fp1_frac_s),
    .fp1_frac_t   (fp1_frac_t),
    .fp1_env_s    (fp1_env_s),
    .fp1_env_t    (fp1_env_t),
    .tx1_valid    (tx1_valid),
    .tx1_ready    (tx1_ready),
    .tx1_quad     (tx1_quad),
    .tx1_pixel    (tx1_pixel),
    .tx1_covered  (tx1_covered),
    .tx1_frac_s   (tx1_frac_s),
    .tx1_frac_t   (tx1_frac_t),
    .tx1_texel00  (tx1_texel00),
    .tx1_texel10  (tx1_texel10),
    .tx1_texel01  (tx1_texel01),
    .tx1_texel11  (tx1_texel11),
    .tx1_env_s    (tx1_env_s),
    .tx1_env_t    (tx1_env_t),
    .c1_req_valid (c1_req_valid),
    .c1_req_ready (c1_req_ready),
    .c1_req_line  (c1_req_line),
    .c1_req_slot  (c1_req_slot),
    .fill_valid   (fill_valid),
    .fill_cache   (fill_cache),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .fill_phase   (fill_phase),
    .fill_data    (fill_data)
  );

  tmu_bump #(
    .TEXELS_PER_CLOCK (TEXELS_PER_CLOCK)
  ) u_bump (
    .clk         (clk),
    .rst         (bump_rst),
    .scan_en     (scan_en),
    .m00         (m00),
    .m01         (m01),
    .m10         (m10),
    .m11         (m11),
    .lum_scale   (lum_scale),
    .lum_offset  (lum_offset),
    .tx1_valid   (tx1_valid),
    .tx1_ready   (tx1_ready),
    .tx1_quad    (tx1_quad),
    .tx1_pixel   (tx1_pixel),
    .tx1_covered (tx1_covered),
    .tx1_frac_s  (tx1_frac_s),
    .tx1_frac_t  (tx1_frac_t),
    .tx1_texel00 (tx1_texel00),
    .tx1_texel10 (tx1_texel10),
    .tx1_texel01 (tx1_texel01),
    .tx1_texel11 (tx1_texel11),
    .tx1_env_s   (tx1_env_s),
    .tx1_env_t   (tx1_env_t),
    .ec_valid    (ec_valid),
    .ec_ready    (ec_ready),
    .ec_quad     (ec_quad),
    .ec_pixel    (ec_pixel),
    .ec_covered  (ec_covered),
    .ec_env_s    (ec_env_s),
    .ec_env_t    (ec_env_t),
    .ec_lum      (ec_lum)
  );

  tmu_addr2 u_addr2 (
    .clk         (clk),
    .rst         (addr2_rst),
    .scan_en     (scan_en),
    .env_log2w   (env_log2w),
    .env_log2h   (env_log2h),
    .env_clamp_s (env_clamp_s),
    .env_clamp_t (env_clamp_t),
    .ec_valid    (ec_valid),
    .ec_ready    (ec_ready),
    .ec_quad     (ec_quad),
    .ec_pixel    (ec_pixel),
    .ec_covered  (ec_covered),
    .ec_env_s    (ec_env_s),
    .ec_env_t    (ec_env_t),
    .ec_lum      (ec_lum),
    .fp2_valid   (fp2_valid),
    .fp2_ready   (fp2_ready),
    .fp2_quad    (fp2_quad),
    .fp2_pixel   (fp2_pixel),
    .fp2_covered (fp2_covered),
    .fp2_x0      (fp2_x0),
    .fp2_x1      (fp2_x1),
    .fp2_y0      (fp2_y0),
    .fp2_y1      (fp2_y1),
    .fp2_frac_s  (fp2_frac_s),
    .fp2_frac_t  (fp2_frac_t),
    .fp2_lum     (fp2_lum)
  );

  tmu_fetch2 u_fetch2 (
    .clk          (clk),
    .rst          (fetch2_rst),
    .scan_en      (scan_en),
    .env_base     (env_base),
    .env_log2w    (env_log2w),
    .invalidate2  (invalidate2),
    .fp2_valid    (fp2_valid),
    .fp2_ready    (fp2_ready),
    .fp2_quad     (fp2_quad),
    .fp2_pixel    (fp2_pixel),
    .fp2_covered  (fp2_covered),
    .fp2_x0       (fp2_x0),
    .fp2_x1       (fp2_x1),
    .fp2_y0       (fp2_y0),
    .fp2_y1       (fp2_y1),
    .fp2_frac_s   (fp2_frac_s),
    .fp2_frac_t   (fp2_frac_t),
    .fp2_lum      (fp2_lum),
    .tx2_valid    (tx2_valid),
    .tx2_ready    (tx2_ready),
    .tx2_quad     (tx2_quad),
    .tx2_pixel    (tx2_pixel),
    .tx2_covered  (tx2_covered),
    .tx2_frac_s   (tx2_frac_s),
    .tx2_frac_t   (tx2_frac_t),
    .tx2_texel00  (tx2_texel00),
    .tx2_texel10  (tx2_texel10),
    .tx2_texel01  (tx2_texel01),
    .tx2_texel11  (tx2_texel11),
    .tx2_lum      (tx2_lum),
    .c2_req_valid (c2_req_valid),
    .c2_req_ready (c2_req_ready),
    .c2_req_line  (c2_req_line),
    .c2_req_slot  (c2_req_slot),
    .fill_valid   (fill_valid),
    .fill_cache   (fill_cache),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .fill_phase   (fill_phase),
    .fill_data    (fill_data)
  );

  tmu_env #(
    .TEXELS_PER_CLOCK (TEXELS_PER_CLOCK)
  ) u_env (
    .clk         (clk),
    .rst         (env_rst),
    .scan_en     (scan_en),
    .tx2_valid   (tx2_valid),
    .tx2_ready   (tx2_ready),
    .tx2_quad    (tx2_quad),
    .tx2_pixel   (tx2_pixel),
    .tx2_covered (tx2_covered),
    .tx2_frac_s  (tx2_frac_s),
    .tx2_frac_t  (tx2_frac_t),
    .tx2_texel00 (tx2_texel00),
    .tx2_texel10 (tx2_texel10),
    .tx2_texel01 (tx2_texel01),
    .tx2_texel11 (tx2_texel11),
    .tx2_lum     (tx2_lum),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_quad    (res_quad),
    .res_pixel   (res_pixel),
    .res_data    (res_data)
  );

  tmu_rob u_rob (
    .clk              (clk),
    .rst              (rob_rst),
    .rst_ahead        (core_reset),
    .scan_en          (scan_en),
    .quads_in_flight  (quads_in_flight),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_quad         (res_quad),
    .res_pixel        (res_pixel),
    .res_data         (res_data),
    .pix_out_valid    (pix_out_valid),
    .pix_out_ready    (pix_out_ready),
    .pix_out_data     (pix_out_data),
    .rob_quad_retired (rob_quad_retired)
  );

  tmu_l2 u_l2 (
    .clk             (clk),
    .rst             (l2_rst),
    .rst_ahead       (core_reset),
    .scan_en         (scan_en),
    .quads_in_flight (quads_in_flight),
    .c1_req_valid    (c1_req_valid),
    .c1_req_ready    (c1_req_ready),
    .c1_req_line     (c1_req_line),
    .c1_req_slot     (c1_req_slot),
    .c2_req_valid    (c2_req_valid),
    .c2_req_ready    (c2_req_ready),
    .c2_req_line     (c2_req_line),
    .c2_req_slot     (c2_req_slot),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_data     (l2_req_data),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_ready    (l2_rsp_ready),
    .l2_rsp_data     (l2_rsp_data),
    .fill_valid      (fill_valid),
    .fill_cache      (fill_cache),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_phase      (fill_phase),
    .fill_last       (fill_last),
    .fill_data       (fill_data)
  );

  tmu_csr u_csr (
    .clk                (clk),
    .rst                (csr_rst),
    .clk_csr            (clk_csr),
    .rst_csr            (csr_port_rst),
    .rst_csr_ahead      (port_reset),
    .port_in_reset      (port_reset_core),
    .scan_en            (scan_en),
    .csr_req            (csr_req),
    .csr_we             (csr_we),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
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
