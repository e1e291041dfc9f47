diff -ruN a/rtl/epd_lms.sv b/rtl/epd_lms.sv
--- a/rtl/epd_lms.sv	2026-12-24 01:15:04.456315315 +0000
+++ b/rtl/epd_lms.sv	2026-12-24 01:15:09.828937605 +0000
@@ -11,6 +11,7 @@
   input  logic [4:0]            step_w,
   input  logic [4:0]            step_b,
   input  logic [6:0]            err_limit,
+  input  logic                  wide_band,
 
   // CAPTURE FIFO HEAD
   input  logic                  rd_valid,
@@ -120,6 +121,7 @@
   logic [4:0]             step_w_q;
   logic [4:0]             step_b_q;
   logic [6:0]             err_limit_q;
+  logic                   wide_band_q;
   logic [3:0]             frame_pin_q;
   logic [TSET_W-1:0]      frame_tset_q;
   logic                   level_q;
@@ -210,11 +212,11 @@
                               | ((record_corrected == '1) & error_negative));
 
   // ERROR USED BY THE UPDATE
-  // An error of one code or less moves no tap, and one beyond a set limit is taken as the limit. -128 reads as a
-  // magnitude of 128, beyond every limit. The result is registered in frame cycle 0, so that the compare stays out of
-  // the multiplier's cycle.
+  // An error within the dead band (one code, or two with the wide band) moves no tap, and one beyond a set limit is
+  // taken as the limit. -128 reads as a magnitude of 128, beyond every limit. The result is registered in frame cycle
+  // 0, so that the compare stays out of the multiplier's cycle.
   assign error_magnitude = error_negative ? -error_q : error_q;
-  assign error_small     = error_magnitude <= 8'd1;
+  assign error_small     = (error_magnitude <= 8'd1) | (wide_band_q & (error_magnitude == 8'd2));
   assign error_over      = (err_limit_q != 7'd0) & (error_magnitude > {1'b0, err_limit_q});
 
   always_comb begin
@@ -301,6 +303,13 @@
     end
   end
 
+  // The band is copied on the free clock, ahead of the datapath gate, because it needs no gating of its own.
+  always_ff @(posedge vclk_root) begin
+    if (take_now) begin
+      wide_band_q <= wide_band;
+    end
+  end
+
   // RECORD FIELDS
   always_ff @(posedge datapath_clk) begin
     if (frame_q == 3'd2) begin
diff -ruN a/rtl/epd_regs.sv b/rtl/epd_regs.sv
--- a/rtl/epd_regs.sv	2026-12-24 01:15:04.455899806 +0000
+++ b/rtl/epd_regs.sv	2026-12-24 01:15:04.654619686 +0000
@@ -39,6 +39,7 @@
   output logic [4:0]   step_w,
   output logic [4:0]   step_b,
   output logic [6:0]   err_limit,
+  output logic         wide_band,
   output logic [15:0]  rule_clear,      // held for one aclk cycle
 
   // TAP COMMAND
@@ -76,7 +77,7 @@
   localparam logic [13:0] REC_HI_ADDR     = 14'h000E;
   localparam logic [13:0] ERR_LIMIT_ADDR  = 14'h000F;
 
-  localparam logic [31:0] ID_VALUE = 32'h4550_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4550_4402;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -157,7 +158,7 @@
       REC_ADDR_ADDR:   read_value = {24'd0, recr_addr};
       REC_LO_ADDR:     read_value = 32'd0;
       REC_HI_ADDR:     read_value = record_high;
-      ERR_LIMIT_ADDR:  read_value = {25'd0, err_limit};
+      ERR_LIMIT_ADDR:  read_value = {23'd0, wide_band, 1'b0, err_limit};
       default: begin
         read_value   = 32'd0;
         read_decoded = 1'b0;
@@ -205,6 +206,14 @@
     end
   end
 
+  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
+    if (!aclk_srst_n) begin
+      wide_band <= 1'b0;
+    end else if (write_fire && write_index == ERR_LIMIT_ADDR && s_axi_wstrb[1]) begin
+      wide_band <= s_axi_wdata[8];
+    end
+  end
+
   // The vclk reset stops measurement until software enables it again.
   always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
     if (!aclk_srst_n) begin
diff -ruN a/rtl/esraj_epd.sv b/rtl/esraj_epd.sv
--- a/rtl/esraj_epd.sv	2026-12-24 01:15:04.456151518 +0000
+++ b/rtl/esraj_epd.sv	2026-12-24 01:15:07.082310044 +0000
@@ -82,6 +82,7 @@
   logic [4:0]   step_w;
   logic [4:0]   step_b;
   logic [6:0]   err_limit;
+  logic         wide_band;
   logic [15:0]  rule_clear;
   logic [15:0]  rule_flags;
   logic [7:0]   cap_drops;
@@ -360,6 +361,7 @@
     .step_w       (step_w),
     .step_b       (step_b),
     .err_limit    (err_limit),
+    .wide_band    (wide_band),
     .rd_valid     (rd_valid),
     .rd_tag       (rd_tag),
     .rd_error     (rd_error),
@@ -430,6 +432,7 @@
     .step_w        (step_w),
     .step_b        (step_b),
     .err_limit     (err_limit),
+    .wide_band     (wide_band),
     .rule_clear    (rule_clear),
     .tapc_req      (tapc_req),
     .tapc_read     (tapc_read),
