diff -ruN a/rtl/epd_capture_fifo.sv b/rtl/epd_capture_fifo.sv
--- a/rtl/epd_capture_fifo.sv	2026-12-25 09:57:13.619722955 +0000
+++ b/rtl/epd_capture_fifo.sv	2026-12-25 09:57:20.922475142 +0000
@@ -10,6 +10,7 @@
   // READ SIDE
   input  logic       vclk_root,
   input  logic       vclk_rst_n,
+  input  logic       vclk_srst_n,    // assertion synchronized as well
   input  logic       test_mode,
   input  logic       cap_accept,     // level; captures are taken only while high
   input  logic       pop,
@@ -24,10 +25,10 @@
 
   logic              write_rst_n;
   logic              read_rst_n;
-  logic              vclk_rst_in_mclk_n;
-  logic              mclk_rst_in_vclk_n;
-  logic              unused_write_srst_n;
-  logic              unused_read_srst_n;
+  logic              vclk_srst_in_mclk_n;
+  logic              mclk_srst_in_vclk_n;
+  logic              unused_write_rst_n;
+  logic              unused_read_rst_n;
 
   logic              capture_valid;
   logic [7:0]        capture_tag;
@@ -55,14 +56,16 @@
   logic [7:0]        drop_sync_bin;
 
   // RESETS
-  // Each side also resets with the other, so a reset of either side empties the whole FIFO.
+  // Each side also resets with the other, so a reset of either side empties the whole FIFO. The other side's
+  // reset arrives with its assertion synchronized, because the head word, rd_valid and the pointers and counts
+  // that the other domains read must change only at a clock edge of this side.
   epd_reset_sync u_write_reset (
     .clk       (mclk_root),
     .test_mode (test_mode),
     .rst_in_n  (vclk_rst_n),
     .ready     (1'b1),
-    .rst_n     (vclk_rst_in_mclk_n),
-    .srst_n    (unused_write_srst_n)
+    .rst_n     (unused_write_rst_n),
+    .srst_n    (vclk_srst_in_mclk_n)
   );
 
   epd_reset_sync u_read_reset (
@@ -70,12 +73,12 @@
     .test_mode (test_mode),
     .rst_in_n  (mclk_rst_n),
     .ready     (1'b1),
-    .rst_n     (mclk_rst_in_vclk_n),
-    .srst_n    (unused_read_srst_n)
+    .rst_n     (unused_read_rst_n),
+    .srst_n    (mclk_srst_in_vclk_n)
   );
 
-  assign write_rst_n = mclk_rst_n & vclk_rst_in_mclk_n;
-  assign read_rst_n  = vclk_rst_n & mclk_rst_in_vclk_n;
+  assign write_rst_n = mclk_rst_n & vclk_srst_in_mclk_n;
+  assign read_rst_n  = vclk_srst_n & mclk_srst_in_vclk_n;
 
   // CAPTURE REGISTERS
   always_ff @(posedge mclk_root or negedge write_rst_n) begin
diff -ruN a/rtl/epd_pattern_stage.sv b/rtl/epd_pattern_stage.sv
--- a/rtl/epd_pattern_stage.sv	2026-12-25 09:57:13.620612073 +0000
+++ b/rtl/epd_pattern_stage.sv	2026-12-25 09:57:38.986550316 +0000
@@ -4,6 +4,7 @@
 (
   input  logic                       vclk_root,
   input  logic                       vclk_rst_n,
+  input  logic                       vclk_srst_n,     // assertion synchronized as well
   input  logic                       aclk_phase,
 
   input  logic [CHANNELS-1:0]        pat_valid,
@@ -53,9 +54,10 @@
   end
 
   // RULE FLAGS
-  // A clear is taken once, in the first vclk cycle of its aclk cycle, and a new violation wins.
-  always_ff @(posedge vclk_root or negedge vclk_rst_n) begin
-    if (!vclk_rst_n) begin
+  // A clear is taken once, in the first vclk cycle of its aclk cycle, and a new violation wins. The flags are
+  // read on aclk, so they take the reset whose assertion is synchronized.
+  always_ff @(posedge vclk_root or negedge vclk_srst_n) begin
+    if (!vclk_srst_n) begin
       rule_flags <= '0;
     end else begin
       rule_flags <= (rule_flags & ~(rule_clear & {CHANNELS{aclk_phase}})) | violation;
diff -ruN a/rtl/epd_regs.sv b/rtl/epd_regs.sv
--- a/rtl/epd_regs.sv	2026-12-25 09:57:13.631342816 +0000
+++ b/rtl/epd_regs.sv	2026-12-25 09:57:38.985940504 +0000
@@ -3,7 +3,7 @@
   input  logic         aclk_root,
   input  logic         aclk_rst_n,
   input  logic         aclk_srst_n,     // assertion synchronized as well
-  input  logic         vclk_rst_n,
+  input  logic         vclk_srst_n,     // assertion synchronized as well
 
   // AXI4-LITE
   input  logic         s_axi_awvalid,
@@ -103,8 +103,9 @@
 
   // HANDSHAKE
   // The ready flops clear as soon as either domain enters reset, so no transfer is taken while
-  // the logic behind the port is in reset.
-  assign port_rst_n = aclk_rst_n & vclk_rst_n;
+  // the logic behind the port is in reset. The vclk reset comes with its assertion synchronized, so
+  // the readies, the abort and the register writes all see it at the same aclk edge.
+  assign port_rst_n = aclk_rst_n & vclk_srst_n;
 
   assign idle = ~(write_ready | read_ready | tapc_req | recr_req | s_axi_bvalid | s_axi_rvalid);
 
@@ -167,8 +168,8 @@
   end
 
   // VCLK RESET SEEN FROM ACLK
-  always_ff @(posedge aclk_root or negedge vclk_rst_n) begin
-    if (!vclk_rst_n) begin
+  always_ff @(posedge aclk_root or negedge vclk_srst_n) begin
+    if (!vclk_srst_n) begin
       vclk_in_reset <= 1'b1;
     end else begin
       vclk_in_reset <= 1'b0;
diff -ruN a/rtl/esraj_epd.sv b/rtl/esraj_epd.sv
--- a/rtl/esraj_epd.sv	2026-12-25 09:57:13.631772657 +0000
+++ b/rtl/esraj_epd.sv	2026-12-25 09:57:42.376495209 +0000
@@ -162,20 +162,21 @@
 
   // PATTERN STAGE
   epd_pattern_stage u_pattern (
-    .vclk_root  (vclk_root),
-    .vclk_rst_n (vclk_rst_n),
-    .aclk_phase (aclk_phase),
-    .pat_valid  (pat_valid),
-    .pat_code   (pat_code),
-    .pat_level  (pat_level),
-    .pat_tset   (pat_tset),
-    .lane_en    (lane_en),
-    .rule_clear (rule_clear),
-    .acc_valid  (acc_valid),
-    .acc_code   (acc_code),
-    .acc_level  (acc_level),
-    .acc_tset   (acc_tset),
-    .rule_flags (rule_flags)
+    .vclk_root   (vclk_root),
+    .vclk_rst_n  (vclk_rst_n),
+    .vclk_srst_n (vclk_srst_n),
+    .aclk_phase  (aclk_phase),
+    .pat_valid   (pat_valid),
+    .pat_code    (pat_code),
+    .pat_level   (pat_level),
+    .pat_tset    (pat_tset),
+    .lane_en     (lane_en),
+    .rule_clear  (rule_clear),
+    .acc_valid   (acc_valid),
+    .acc_code    (acc_code),
+    .acc_level   (acc_level),
+    .acc_tset    (acc_tset),
+    .rule_flags  (rule_flags)
   );
 
   // PARTITIONS
@@ -305,20 +306,21 @@
 
   // CAPTURE FIFO
   epd_capture_fifo u_capture (
-    .mclk_root  (mclk_root),
-    .mclk_rst_n (mclk_rst_n),
-    .cap_valid  (cap_valid),
-    .cap_tag    (cap_tag),
-    .cap_error  (cap_error),
-    .vclk_root  (vclk_root),
-    .vclk_rst_n (vclk_rst_n),
-    .test_mode  (test_mode),
-    .cap_accept (cap_accept),
-    .pop        (pop),
-    .rd_valid   (rd_valid),
-    .rd_tag     (rd_tag),
-    .rd_error   (rd_error),
-    .drops      (cap_drops)
+    .mclk_root   (mclk_root),
+    .mclk_rst_n  (mclk_rst_n),
+    .cap_valid   (cap_valid),
+    .cap_tag     (cap_tag),
+    .cap_error   (cap_error),
+    .vclk_root   (vclk_root),
+    .vclk_rst_n  (vclk_rst_n),
+    .vclk_srst_n (vclk_srst_n),
+    .test_mode   (test_mode),
+    .cap_accept  (cap_accept),
+    .pop         (pop),
+    .rd_valid    (rd_valid),
+    .rd_tag      (rd_tag),
+    .rd_error    (rd_error),
+    .drops       (cap_drops)
   );
 
   // RECORD CONTROL
@@ -402,7 +404,7 @@
     .aclk_root     (aclk_root),
     .aclk_rst_n    (aclk_rst_n),
     .aclk_srst_n   (aclk_srst_n),
-    .vclk_rst_n    (vclk_rst_n),
+    .vclk_srst_n   (vclk_srst_n),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
     .s_axi_awaddr  (s_axi_awaddr),
