--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -216,6 +216,8 @@
   logic         fill_phase;
   logic         fill_last;
   logic [255:0] fill_data;
+  logic         bump_fetch;
+  logic         env_fetch;
 
   // Units, in pipeline order
   tmu_pix_in u_pix_in (
@@ -493,7 +495,9 @@
     .fill_beat       (fill_beat),
     .fill_phase      (fill_phase),
     .fill_last       (fill_last),
-    .fill_data       (fill_data)
+    .fill_data       (fill_data),
+    .bump_fetch      (bump_fetch),
+    .env_fetch       (env_fetch)
   );
 
   tmu_csr u_csr (
@@ -512,6 +516,8 @@
     .csr_rdata          (csr_rdata),
     .quads_in_flight    (quads_in_flight),
     .sequence_error_set (sequence_error_set),
+    .bump_fetch         (bump_fetch),
+    .env_fetch          (env_fetch),
     .admit_hold         (admit_hold),
     .bump_base          (bump_base),
     .bump_log2w         (bump_log2w),
--- a/rtl/tmu_csr.sv
+++ b/rtl/tmu_csr.sv
@@ -17,6 +17,8 @@
 
   input  logic [5:0]  quads_in_flight,
   input  logic        sequence_error_set,
+  input  logic        bump_fetch,
+  input  logic        env_fetch,
   output logic        admit_hold,
 
   output logic [31:0] bump_base,
@@ -91,6 +93,8 @@
     .read_data          (read_data),
     .quads_in_flight    (quads_in_flight),
     .sequence_error_set (sequence_error_set),
+    .bump_fetch         (bump_fetch),
+    .env_fetch          (env_fetch),
     .admit_hold         (admit_hold),
     .bump_base          (bump_base),
     .bump_log2w         (bump_log2w),
--- a/rtl/tmu_csr_core.sv
+++ b/rtl/tmu_csr_core.sv
@@ -19,6 +19,8 @@
 
   input  logic [5:0]  quads_in_flight,
   input  logic        sequence_error_set,
+  input  logic        bump_fetch,
+  input  logic        env_fetch,
   output logic        admit_hold,
 
   output logic [31:0] bump_base,
@@ -44,6 +46,7 @@
   // Register words (byte address / 4)
   localparam logic [13:0] WORD_ID          = 14'h000;
   localparam logic [13:0] WORD_STATUS      = 14'h001;
+  localparam logic [13:0] WORD_FETCHES     = 14'h002;
   localparam logic [13:0] WORD_BUMP_BASE   = 14'h004;
   localparam logic [13:0] WORD_BUMP_FORMAT = 14'h005;
   localparam logic [13:0] WORD_ENV_BASE    = 14'h008;
@@ -52,7 +55,7 @@
   localparam logic [13:0] WORD_MATRIX1     = 14'h00D;
   localparam logic [13:0] WORD_LUMINANCE   = 14'h00E;
 
-  localparam logic [31:0] ID_VALUE = 32'h544D_5501;
+  localparam logic [31:0] ID_VALUE = 32'h544D_5502;
 
   function automatic logic [3:0] clamp_log2(input logic [3:0] value);
     if (value < 4'd2) begin
@@ -242,6 +245,34 @@
     end
   end
 
+  // Line-fetch counters, on the ungated clock like the sequence error. An event
+  // at the clear's perform edge is counted after the clear, so none is lost.
+  logic        fetch_clear;
+  logic [15:0] bump_fetches;
+  logic [15:0] env_fetches;
+
+  assign fetch_clear = perform & access_write & (access_word == WORD_FETCHES);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bump_fetches <= 16'd0;
+    end else if (fetch_clear) begin
+      bump_fetches <= {15'd0, bump_fetch};
+    end else if (bump_fetch && bump_fetches != 16'hFFFF) begin
+      bump_fetches <= bump_fetches + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      env_fetches <= 16'd0;
+    end else if (fetch_clear) begin
+      env_fetches <= {15'd0, env_fetch};
+    end else if (env_fetch && env_fetches != 16'hFFFF) begin
+      env_fetches <= env_fetches + 16'd1;
+    end
+  end
+
   // Read data, left out of the reset
   logic [31:0] read_value;
 
@@ -249,6 +280,7 @@
     case (access_word)
       WORD_ID:          read_value = ID_VALUE;
       WORD_STATUS:      read_value = {18'd0, quads_in_flight, 7'd0, sequence_error};
+      WORD_FETCHES:     read_value = {env_fetches, bump_fetches};
       WORD_BUMP_BASE:   read_value = bump_base;
       WORD_BUMP_FORMAT: read_value = {22'd0, bump_clamp_t, bump_clamp_s, bump_log2h, bump_log2w};
       WORD_ENV_BASE:    read_value = env_base;
--- a/rtl/tmu_l2.sv
+++ b/rtl/tmu_l2.sv
@@ -34,7 +34,10 @@
   output logic         fill_beat,
   output logic         fill_phase,
   output logic         fill_last,
-  output logic [255:0] fill_data
+  output logic [255:0] fill_data,
+
+  output logic         bump_fetch,
+  output logic         env_fetch
 );
 
   localparam logic [4:0] MAX_OUTSTANDING = 5'd16;
@@ -136,6 +139,19 @@
     end
   end
 
+  // Line-fetch events
+  // These are on the ungated clock because transfers come unannounced and the
+  // request register's gate is closed at every transfer edge.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bump_fetch <= 1'b0;
+      env_fetch  <= 1'b0;
+    end else begin
+      bump_fetch <= l2_req_valid & l2_req_ready & ~last_c2;
+      env_fetch  <= l2_req_valid & l2_req_ready & last_c2;
+    end
+  end
+
   // Return routing FIFO
   always_ff @(posedge gated_clk) begin
     if (rst) begin
