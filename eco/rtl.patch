diff -ruN a/rtl/epd_lms.sv b/rtl/epd_lms.sv
--- a/rtl/epd_lms.sv	2026-12-23 05:21:15.344925240 +0000
+++ b/rtl/epd_lms.sv	2026-12-23 05:21:15.346356458 +0000
@@ -10,6 +10,7 @@
   input  logic                  lms_en,
   input  logic [4:0]            step_w,
   input  logic [4:0]            step_b,
+  input  logic [6:0]            err_limit,
 
   // CAPTURE FIFO HEAD
   input  logic                  rd_valid,
@@ -117,6 +118,7 @@
   logic signed [ERR_W-1:0] error_q;
   logic [4:0]             step_w_q;
   logic [4:0]             step_b_q;
+  logic [6:0]             err_limit_q;
   logic [3:0]             frame_pin_q;
   logic [TSET_W-1:0]      frame_tset_q;
   logic                   level_q;
@@ -143,6 +145,9 @@
   logic                   skip;
   logic                   error_positive;
   logic                   error_negative;
+  logic [ERR_W-1:0]       error_magnitude;
+  logic                   clamp_skip;
+  logic                   limit_skip;
 
   // DELTA AND TAP SATURATION
   function automatic logic signed [DELTA_W-1:0] limit_delta(input logic signed [SUM_W-1:0] value);
@@ -197,8 +202,12 @@
   assign record_corrected = rec_rdata[53:44];
   assign error_positive   = ~error_q[ERR_W-1] & (error_q != '0);
   assign error_negative   = error_q[ERR_W-1];
-  assign skip = record_clamp & (((record_corrected == '0) & error_positive)
-                              | ((record_corrected == '1) & error_negative));
+  assign clamp_skip = record_clamp & (((record_corrected == '0) & error_positive)
+                                    | ((record_corrected == '1) & error_negative));
+  // An error above the limit is not used; -128 reads as a magnitude of 128, above every limit.
+  assign error_magnitude = error_negative ? -error_q : error_q;
+  assign limit_skip      = (err_limit_q != 7'd0) & (error_magnitude > {1'b0, err_limit_q});
+  assign skip            = clamp_skip | limit_skip;
 
   // FRAME STATE
   always_ff @(posedge vclk_root) begin
@@ -256,6 +265,7 @@
       error_q  <= rd_error;
       step_w_q <= step_w;
       step_b_q <= step_b;
+      err_limit_q <= err_limit;
     end
   end
 
diff -ruN a/rtl/epd_regs.sv b/rtl/epd_regs.sv
--- a/rtl/epd_regs.sv	2026-12-23 05:21:15.345020983 +0000
+++ b/rtl/epd_regs.sv	2026-12-23 05:21:15.346485852 +0000
@@ -38,6 +38,7 @@
   output logic [3:0]   meas_pin,
   output logic [4:0]   step_w,
   output logic [4:0]   step_b,
+  output logic [6:0]   err_limit,
   output logic [15:0]  rule_clear,      // held for one aclk cycle
 
   // TAP COMMAND
@@ -73,6 +74,7 @@
   localparam logic [13:0] REC_ADDR_ADDR   = 14'h000C;
   localparam logic [13:0] REC_LO_ADDR     = 14'h000D;
   localparam logic [13:0] REC_HI_ADDR     = 14'h000E;
+  localparam logic [13:0] ERR_LIMIT_ADDR  = 14'h000F;
 
   localparam logic [31:0] ID_VALUE = 32'h4550_4401;
   localparam logic [1:0]  OKAY     = 2'b00;
@@ -133,7 +135,7 @@
     case (write_index)
       ID_ADDR, CTRL_ADDR, LANE_EN_ADDR, STEP_ADDR, RULE_FLAGS_ADDR, CAP_DROPS_ADDR, LMS_COUNT_ADDR,
       MEAS_COUNT_ADDR, TAP_WORD0_ADDR, TAP_WORD1_ADDR, TAP_CMD_ADDR, REC_ADDR_ADDR, REC_LO_ADDR,
-      REC_HI_ADDR: write_decoded = 1'b1;
+      REC_HI_ADDR, ERR_LIMIT_ADDR: write_decoded = 1'b1;
       default:     write_decoded = 1'b0;
     endcase
   end
@@ -155,6 +157,7 @@
       REC_ADDR_ADDR:   read_value = {24'd0, recr_addr};
       REC_LO_ADDR:     read_value = 32'd0;
       REC_HI_ADDR:     read_value = record_high;
+      ERR_LIMIT_ADDR:  read_value = {25'd0, err_limit};
       default: begin
         read_value   = 32'd0;
         read_decoded = 1'b0;
@@ -179,6 +182,7 @@
       lane_en  <= 16'd0;
       step_w   <= 5'd18;
       step_b   <= 5'd6;
+      err_limit <= 7'd0;
     end else if (write_fire) begin
       if (write_index == CTRL_ADDR && s_axi_wstrb[0]) begin
         lms_en <= s_axi_wdata[1];
@@ -195,6 +199,9 @@
       if (write_index == STEP_ADDR && s_axi_wstrb[1]) begin
         step_b <= s_axi_wdata[12:8];
       end
+      if (write_index == ERR_LIMIT_ADDR && s_axi_wstrb[0]) begin
+        err_limit <= s_axi_wdata[6:0];
+      end
     end
   end
 
diff -ruN a/rtl/esraj_epd.sv b/rtl/esraj_epd.sv
--- a/rtl/esraj_epd.sv	2026-12-23 05:21:15.345085801 +0000
+++ b/rtl/esraj_epd.sv	2026-12-23 05:21:15.346550228 +0000
@@ -81,6 +81,7 @@
   logic [3:0]   meas_pin;
   logic [4:0]   step_w;
   logic [4:0]   step_b;
+  logic [6:0]   err_limit;
   logic [15:0]  rule_clear;
   logic [15:0]  rule_flags;
   logic [7:0]   cap_drops;
@@ -358,6 +359,7 @@
     .lms_en       (lms_en),
     .step_w       (step_w),
     .step_b       (step_b),
+    .err_limit    (err_limit),
     .rd_valid     (rd_valid),
     .rd_tag       (rd_tag),
     .rd_error     (rd_error),
@@ -427,6 +429,7 @@
     .meas_pin      (meas_pin),
     .step_w        (step_w),
     .step_b        (step_b),
+    .err_limit     (err_limit),
     .rule_clear    (rule_clear),
     .tapc_req      (tapc_req),
     .tapc_read     (tapc_read),
