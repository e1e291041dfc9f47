diff -ruN a/rtl/epd_lms.sv b/rtl/epd_lms.sv
--- a/rtl/epd_lms.sv	2026-12-23 08:54:56.246003717 +0000
+++ b/rtl/epd_lms.sv	2026-12-23 10:13:04.364626185 +0000
@@ -84,6 +84,7 @@
   logic                   cancel_q;
   logic                   writeback_q;          // write back the previous frame's set in cycles 1 and 2
   logic [31:0]            dither_q;
+  logic [31:0]            dither_leap;
 
   // REGISTER TAP COMMAND (ungated)
   tap_state_t             tap_state_q;
@@ -124,7 +125,8 @@
   logic                   level_q;
   logic [31:0]            mask_w;
   logic [31:0]            mask_b;
-  logic signed [SUM_W-1:0] dither_w;
+  logic [31:0]            dither_turned;
+  logic signed [SUM_W-1:0] dither_w [2];
   logic signed [SUM_W-1:0] dither_b;
   logic [WIDTH_W-1:0]     record_width [WIDTH_TAPS];
   logic [WIDTH_W-1:0]     lane_width [2];
@@ -146,8 +148,10 @@
   logic                   error_positive;
   logic                   error_negative;
   logic [ERR_W-1:0]       error_magnitude;
-  logic                   clamp_skip;
-  logic                   limit_skip;
+  logic                   error_small;
+  logic                   error_over;
+  logic signed [ERR_W-1:0] error_used;
+  logic signed [ERR_W-1:0] error_used_q;
 
   // DELTA AND TAP SATURATION
   function automatic logic signed [DELTA_W-1:0] limit_delta(input logic signed [SUM_W-1:0] value);
@@ -202,12 +206,25 @@
   assign record_corrected = rec_rdata[53:44];
   assign error_positive   = ~error_q[ERR_W-1] & (error_q != '0);
   assign error_negative   = error_q[ERR_W-1];
-  assign clamp_skip = record_clamp & (((record_corrected == '0) & error_positive)
-                                    | ((record_corrected == '1) & error_negative));
-  // An error above the limit is not used; -128 reads as a magnitude of 128, above every limit.
+  assign skip = record_clamp & (((record_corrected == '0) & error_positive)
+                              | ((record_corrected == '1) & error_negative));
+
+  // ERROR USED BY THE UPDATE
+  // An error of one code or less moves no tap, and one beyond a set limit is taken as the limit. -128 reads as a
+  // magnitude of 128, beyond every limit. The result is registered in frame cycle 0, so that the compare stays out of
+  // the multiplier's cycle.
   assign error_magnitude = error_negative ? -error_q : error_q;
-  assign limit_skip      = (err_limit_q != 7'd0) & (error_magnitude > {1'b0, err_limit_q});
-  assign skip            = clamp_skip | limit_skip;
+  assign error_small     = error_magnitude <= 8'd1;
+  assign error_over      = (err_limit_q != 7'd0) & (error_magnitude > {1'b0, err_limit_q});
+
+  always_comb begin
+    error_used = error_q;
+    if (error_small) begin
+      error_used = '0;
+    end else if (error_over) begin
+      error_used = error_negative ? -$signed({1'b0, err_limit_q}) : $signed({1'b0, err_limit_q});
+    end
+  end
 
   // FRAME STATE
   always_ff @(posedge vclk_root) begin
@@ -240,11 +257,20 @@
   end
 
   // DITHER REGISTER
+  // Eight LFSR steps in every cycle of a frame that handles a capture, so that each tap and each capture gets bits
+  // of its own. Successive single steps give shifted copies of one word, whose roundings then go the same way.
+  always_comb begin
+    dither_leap = dither_q;
+    for (int step = 0; step < 8; step++) begin
+      dither_leap = {dither_leap[30:0], dither_leap[31] ^ dither_leap[21] ^ dither_leap[1] ^ dither_leap[0]};
+    end
+  end
+
   always_ff @(posedge vclk_root) begin
     if (!vclk_srst_n) begin
       dither_q <= 32'd1;
-    end else if ((frame_q == 3'd5) && take_q) begin
-      dither_q <= {dither_q[30:0], dither_q[31] ^ dither_q[21] ^ dither_q[1] ^ dither_q[0]};
+    end else if (take_q) begin
+      dither_q <= dither_leap;
     end
   end
 
@@ -269,6 +295,12 @@
     end
   end
 
+  always_ff @(posedge datapath_clk) begin
+    if (frame_q == 3'd0) begin
+      error_used_q <= error_used;
+    end
+  end
+
   // RECORD FIELDS
   always_ff @(posedge datapath_clk) begin
     if (frame_q == 3'd2) begin
@@ -291,8 +323,10 @@
 
   assign mask_w   = ~(32'hFFFF_FFFF << step_w_q);
   assign mask_b   = ~(32'hFFFF_FFFF << step_b_q);
-  assign dither_w = {1'b0, dither_q & mask_w};
-  assign dither_b = {1'b0, dither_q & mask_b};
+  assign dither_turned = {dither_q[15:0], dither_q[31:16]};
+  assign dither_w[0]   = {1'b0, dither_q & mask_w};
+  assign dither_w[1]   = {1'b0, dither_turned & mask_w};
+  assign dither_b      = {1'b0, dither_turned & mask_b};
 
   always_comb begin
     lane_width[0] = record_width[1];
@@ -306,7 +340,7 @@
   always_ff @(posedge datapath_clk) begin
     if ((frame_q == 3'd2) || (frame_q == 3'd3)) begin
       for (int lane = 0; lane < 2; lane++) begin
-        product_q[lane] <= error_q * $signed({1'b0, lane_width[lane]});
+        product_q[lane] <= error_used_q * $signed({1'b0, lane_width[lane]});
       end
     end
   end
@@ -314,12 +348,12 @@
   always_ff @(posedge datapath_clk) begin
     if ((frame_q == 3'd3) || (frame_q == 3'd4)) begin
       for (int lane = 0; lane < 2; lane++) begin
-        sum_q[lane] <= SUM_W'(product_q[lane]) + dither_w;
+        sum_q[lane] <= SUM_W'(product_q[lane]) + dither_w[lane];
       end
       bias_pass_shift_q <= step_w_q;
     end
     if (frame_q == 3'd5) begin
-      sum_q[1]          <= SUM_W'(error_q) + dither_b;
+      sum_q[1]          <= SUM_W'(error_used_q) + dither_b;
       bias_pass_shift_q <= step_b_q;
     end
   end
