diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 13:42:30.609876734 +0000
+++ b/tb/README.rst	2026-12-25 13:42:30.612980876 +0000
@@ -56,7 +56,9 @@
   of earlier edges must be new, and the tag that the next edge would have taken must keep its content.
 * A monitor checks the AXI handshakes in every aclk cycle: awready with wready, ready only with valid, one transfer at
   a time, the write first when both are presented, responses held until taken, no ready in reset and none within
-  8 vclk cycles of the end of a joint reset.
+  8 vclk cycles of the end of a joint reset. The port sees the vclk logic's second reset, from the first rising vclk
+  edge after rst_vclk_n falls to the third after it rises (*Esraj-EPD specification*, Resets). The readies are sampled
+  after the vclk edge in mid-cycle, so a reset asserted later in the cycle may still meet a ready that is high.
 * ``aclk_out`` must rise with every second rising vclk edge and stand still while both rst_vclk_n and rst_aclk_n
   are asserted. Its duty cycle is not checked.
 
@@ -157,6 +159,19 @@
        or the update applied on top of them. Last, every pin is measured in turn on the shared sets (tset 127 and 0
        unless in use) and its first records are read.
      - R2, R4, R8
+   * - ``reset_edges``
+     - The mclk reset at five points inside frame cycle 5, with a capture at the FIFO head, measurement and LMS on and
+       CAP_DROPS above 0, released with mclk running: CAP_DROPS reads 0, and the capture is taken whole or not at
+       all (its error in the record, its update of the set and LMS_COUNT agree). The vclk reset alone, with the FIFO
+       full and a rule flag set, at five points inside the aclk cycle after the handshake of a TAP_CMD write, a
+       TAP_CMD read and a REC_LO read (SLVERR, the set old or new as a whole and old if the reset came before the vclk
+       logic could take the write, TAP_WORD0, TAP_WORD1 and REC_HI kept), and inside the aclk cycle that ends with the
+       handshake of a register write (one OKAY, at that edge or after the release, and the new value whole). After
+       each vclk reset the other registers read as in ``reset_vclk``. rst_aclk_n stays high, and every AXI output
+       must change only at a rising vclk edge. Last, the aclk reset at the same five points after the handshake of a
+       TAP_CMD write, while the vclk logic takes the request: the set old or new as a whole. The checks of *Reset
+       edges* watch the nets inside. Sign-off's runs carry it ahead of ``reset_mclk``.
+     - R5, R6, R7
 
 Error limit
 ===========
@@ -427,6 +442,35 @@
      - ``B_MEN`` and ``B_REN`` without the port-B select
      - port B, and the port-B count of the workload
 
+Reset edges
+===========
+
+A reset that reaches the flops of another running domain with its assertion asynchronous shows in a simulation
+without delays only as a change between that domain's clock edges. ``epd_reset_edge_check.sv`` is bound into
+``esraj_epd`` and judges, while ``reset_edges`` runs, the nets that another domain reads:
+
+* the FIFO head (``rd_valid``, and ``rd_error`` and ``rd_tag`` while it is high), ``drops``, ``rule_flags``,
+  ``vclk_in_reset`` and the AXI readies must change only in the time step of a rising vclk edge, the readies also as
+  the aclk reset asserts, as the port's own flops do,
+* the aclk logic's requests that the vclk logic reads (the tap command and words, the record request, LANE_EN, CTRL,
+  STEP, ERR_LIMIT and the rule clear) only in the time step of a rising vclk edge,
+* the write side's capture registers, write pointer and drop count only in that of a rising mclk edge, or when the
+  mclk reset itself asserts, as every domain's own reset does.
+
+The head word is judged only while ``rd_valid`` is high, because the write side fills the slot under an empty head at
+mclk edges. The checks count the changes they judged, and the run fails if a net never changed or if an mclk or vclk
+reset found no capture at the FIFO head, or if the aclk reset did not assert five times. Like the power checks, the
+file reaches inside the design, so sign-off's bench does not contain it. There ``reset_edges`` judges the ports alone
+and prints that the checks are not built in. A build for the checks lists the file after the bench files.
+
+``reset_edges`` runs alone as ``+test=reset_edges``, or ahead of another test with ``+first=reset_edges``, but not
+after one. It starts ahead of the dispatch of the tests, so that release 1.2's bench, whose dispatch differs, takes the
+same change. Sign-off's runs are all taken, so its run ``+test=reset_mclk`` carries ``+first=reset_edges``.
+
+On release 1.3.1's RTL both builds fail ``reset_edges``: the checks find every watched net changing between clock
+edges, and at the ports the readies fall between vclk edges, so that a write whose handshake the master saw is never
+answered.
+
 Surviving mutants
 =================
 
diff -ruN a/tb/epd_reset_edge_check.sv b/tb/epd_reset_edge_check.sv
--- a/tb/epd_reset_edge_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/epd_reset_edge_check.sv	2026-12-25 13:42:30.612779172 +0000
@@ -0,0 +1,173 @@
+`timescale 1ns/1ps
+
+// Nets of the capture FIFO, the pattern stage and the register block that another running domain reads, checked to
+// change only in the time step of a rising edge of their own clock while the bench watches.
+module epd_reset_edge_check
+  import epd_tb_pkg::*;
+(
+  input logic        vclk_root,
+  input logic        mclk_root,
+  input logic        rst_vclk_n,
+  input logic        rst_aclk_n,
+  input logic        rst_mclk_n,
+  input logic        aclk_rst_n,
+  input logic        mclk_rst_n,
+
+  // READ SIDE AND REGISTER BLOCK
+  input logic        rd_valid,
+  input logic [15:0] rd_word,                  // {rd_error, rd_tag}
+  input logic [7:0]  drops,
+  input logic [15:0] rule_flags,
+  input logic        vclk_in_reset,
+  input logic        write_ready,
+  input logic        read_ready,
+
+  // REQUESTS OF THE ACLK LOGIC
+  input logic [12:0] tap_request,              // {tapc_req, tapc_read, tapc_pin, tapc_tset}
+  input logic [63:0] tap_words,                // {tapc_word1, tapc_word0}
+  input logic [8:0]  record_request,           // {recr_req, recr_addr}
+  input logic [54:0] controls,                 // lane_en, meas_en, lms_en, meas_pin, step, err_limit, rule_clear
+
+  // WRITE SIDE
+  input logic [16:0] capture,                  // {capture_valid, capture_error, capture_tag}
+  input logic [4:0]  write_bin,
+  input logic [4:0]  write_gray,
+  input logic [7:0]  drop_bin,
+  input logic [7:0]  drop_gray
+);
+
+  realtime     vclk_time = -1.0;
+  realtime     mclk_time = -1.0;
+  realtime     own_reset_time = -1.0;
+  realtime     aclk_reset_time = -1.0;
+  logic [16:0] head;
+
+  initial edge_checks_on = 1'b1;
+
+  // CLOCK EDGES
+  always @(posedge vclk_root)
+    vclk_time = $realtime;
+
+  always @(posedge mclk_root)
+    mclk_time = $realtime;
+
+  // The write side may also clear as the mclk reset asserts, since every domain's own reset asserts at once.
+  always @(negedge mclk_rst_n)
+    own_reset_time = $realtime;
+
+  // The AXI port's own flops clear as the aclk reset asserts.
+  always @(negedge aclk_rst_n)
+    aclk_reset_time = $realtime;
+
+  function automatic void edge_fail(string message);
+    edge_errors++;
+    if (edge_errors <= 40)
+      $display("BENCH FAIL %m at %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  function automatic void judge_vclk(string name);
+    if (!edge_watch)
+      return;
+    edge_changes[name] = edge_changes.exists(name) ? edge_changes[name] + 1 : 1;
+    if ($realtime != vclk_time)
+      edge_fail($sformatf("%s changed %0.3f ns after the last rising vclk edge", name, $realtime - vclk_time));
+  endfunction
+
+  function automatic void judge_mclk(string name);
+    if (!edge_watch)
+      return;
+    edge_changes[name] = edge_changes.exists(name) ? edge_changes[name] + 1 : 1;
+    if ($realtime != mclk_time && $realtime != own_reset_time)
+      edge_fail($sformatf("%s changed %0.3f ns after the last rising mclk edge", name, $realtime - mclk_time));
+  endfunction
+
+  // READ SIDE AND REGISTER BLOCK
+  // The head word counts only while rd_valid is high: the write side fills the slot under an empty head at mclk edges.
+  assign head = {rd_valid, rd_valid ? rd_word : 16'd0};
+
+  always @(head)
+    judge_vclk("FIFO head (rd_valid, rd_error, rd_tag)");
+
+  always @(drops)
+    judge_vclk("drops");
+
+  always @(rule_flags)
+    judge_vclk("rule_flags");
+
+  always @(vclk_in_reset)
+    judge_vclk("vclk_in_reset");
+
+  always @(write_ready or read_ready)
+    if ($realtime != aclk_reset_time)
+      judge_vclk("write_ready and read_ready");
+
+  // REQUESTS OF THE ACLK LOGIC
+  always @(tap_request)
+    judge_vclk("tap request (tapc_req, tapc_read, tapc_pin, tapc_tset)");
+
+  always @(tap_words)
+    judge_vclk("tap words (tapc_word0, tapc_word1)");
+
+  always @(record_request)
+    judge_vclk("record request (recr_req, recr_addr)");
+
+  always @(controls)
+    judge_vclk("controls (LANE_EN, CTRL, STEP, ERR_LIMIT, rule_clear)");
+
+  // WRITE SIDE
+  always @(capture)
+    judge_mclk("capture registers");
+
+  always @(write_bin or write_gray)
+    judge_mclk("write pointer");
+
+  always @(drop_bin or drop_gray)
+    judge_mclk("drop count");
+
+  // RESETS UNDER WATCH
+  always @(negedge rst_vclk_n)
+    count_reset("rst_vclk_n");
+
+  always @(negedge rst_mclk_n)
+    count_reset("rst_mclk_n");
+
+  always @(negedge rst_aclk_n)
+    count_reset("rst_aclk_n");
+
+  function automatic void count_reset(string name);
+    if (!edge_watch)
+      return;
+    edge_resets[name] = edge_resets.exists(name) ? edge_resets[name] + 1 : 1;
+    if (!edge_resets_at_head.exists(name))
+      edge_resets_at_head[name] = 0;
+    if (rd_valid)
+      edge_resets_at_head[name]++;
+  endfunction
+
+endmodule
+
+bind esraj_epd epd_reset_edge_check u_reset_edge_check (
+  .vclk_root      (vclk_root),
+  .mclk_root      (mclk_root),
+  .rst_vclk_n     (rst_vclk_n),
+  .rst_aclk_n     (rst_aclk_n),
+  .rst_mclk_n     (rst_mclk_n),
+  .aclk_rst_n     (aclk_rst_n),
+  .mclk_rst_n     (mclk_rst_n),
+  .rd_valid       (rd_valid),
+  .rd_word        ({rd_error, rd_tag}),
+  .drops          (cap_drops),
+  .rule_flags     (rule_flags),
+  .vclk_in_reset  (u_regs.vclk_in_reset),
+  .write_ready    (u_regs.write_ready),
+  .read_ready     (u_regs.read_ready),
+  .tap_request    ({tapc_req, tapc_read, tapc_pin, tapc_tset}),
+  .tap_words      ({tapc_word1, tapc_word0}),
+  .record_request ({recr_req, recr_addr}),
+  .controls       ({lane_en, meas_en, lms_en, meas_pin, step_w, step_b, err_limit, rule_clear}),
+  .capture        ({u_capture.capture_valid, u_capture.capture_error, u_capture.capture_tag}),
+  .write_bin      (u_capture.write_bin),
+  .write_gray     (u_capture.write_gray),
+  .drop_bin       (u_capture.drop_bin),
+  .drop_gray      (u_capture.drop_gray)
+);
diff -ruN a/tb/epd_tb_pkg.sv b/tb/epd_tb_pkg.sv
--- a/tb/epd_tb_pkg.sv	2026-12-25 13:42:30.610261450 +0000
+++ b/tb/epd_tb_pkg.sv	2026-12-25 13:42:30.613035925 +0000
@@ -186,4 +186,14 @@
   longint power_reads_a_seen = 0;
   longint power_reads_b_seen = 0;              // port-B reads since the first vclk reset, all tap memories
 
+  // RESET EDGE CHECKS
+  // The bench sets edge_watch over the reset edge test. The edge checks, where a build adds them, judge the nets
+  // that other domains read, count the changes they judged and set edge_checks_on.
+  bit     edge_watch = 1'b0;
+  bit     edge_checks_on = 1'b0;
+  int     edge_errors = 0;
+  int     edge_changes[string];                // changes judged, by net
+  int     edge_resets[string];                 // resets asserted under watch, by input
+  int     edge_resets_at_head[string];         // of those, the ones that found a capture at the FIFO head
+
 endpackage
diff -ruN a/tb/esraj_epd_tb.sv b/tb/esraj_epd_tb.sv
--- a/tb/esraj_epd_tb.sv	2026-12-25 13:42:30.609935765 +0000
+++ b/tb/esraj_epd_tb.sv	2026-12-25 13:42:30.612820704 +0000
@@ -909,15 +909,42 @@
   bit          prev_write_hs = 1'b0;
   bit          prev_read_hs = 1'b0;
 
+  // The AXI port sees the vclk logic's second reset, from the first rising vclk edge after rst_vclk_n falls to the
+  // third after it rises. In test mode the input acts directly.
+  bit          vclk_sync_reset = 1'b0;         // after the last rising vclk edge
+  bit          vclk_sync_reset_before = 1'b0;  // after the one before it
+  int          vclk_release_edges = 3;
+
+  always @(posedge vclk) begin
+    vclk_sync_reset_before = vclk_sync_reset;
+    if (!rst_vclk_n) begin
+      vclk_sync_reset = 1'b1;
+      vclk_release_edges = 0;
+    end else if (vclk_release_edges < 3) begin
+      vclk_release_edges++;
+      vclk_sync_reset = vclk_release_edges < 3;
+    end
+  end
+
   always @(posedge aclk_out) begin
     #(axi_sample_ns);
     if (monitor_on)
       axi_monitor();
   end
 
+  // slave outputs at vclk edges
+  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_bresp or s_axi_rvalid or
+           s_axi_rresp or s_axi_rdata)
+    if (edge_watch && rst_aclk_n && $realtime != vclk_rise_time)
+      fail($sformatf("AXI outputs changed %0.3f ns after a vclk edge: awready %b arready %b bvalid %b rvalid %b",
+                     $realtime - vclk_rise_time, s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
+
+  // The readies are sampled after the vclk edge in mid-cycle, so a second vclk reset asserted at either edge of the
+  // aclk cycle must have cleared them.
   function automatic void axi_monitor();
-    bit in_reset;
-    in_reset = !rst_aclk_n || !rst_vclk_n;
+    bit in_reset, vclk_reset_seen;
+    vclk_reset_seen = test_mode ? !rst_vclk_n : (vclk_sync_reset || vclk_sync_reset_before);
+    in_reset = !rst_aclk_n || vclk_reset_seen;
     // transfers of the edge that just passed
     if (prev_write_hs)
       writes_open++;
@@ -946,7 +973,8 @@
     if (cyc <= ready_low_until && (s_axi_awready || s_axi_arready))
       fail("AXI ready high within 8 vclk cycles of the end of a joint reset");
     if (in_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
-      fail($sformatf("AXI ready high in reset (rst_aclk_n %0d rst_vclk_n %0d)", rst_aclk_n, rst_vclk_n));
+      fail($sformatf("AXI ready high in reset (rst_aclk_n %0d rst_vclk_n %0d, second vclk reset %0d)", rst_aclk_n,
+                     rst_vclk_n, vclk_reset_seen));
     if (s_axi_bvalid && writes_open == 0)
       fail("bvalid without an open write");
     if (s_axi_rvalid && reads_open == 0)
@@ -1832,7 +1860,7 @@
       note($sformatf("%0d records with an open clamp flag, %0d settled by a read, %0d errors turned from the clamp",
                      clamp_opened, clamp_settled, clamp_turned));
       $display("FIGURE cycles %0d", cyc);
-      errors += power_errors;
+      errors += power_errors + edge_errors;
       if (errors == 0)
         $display("BENCH PASS");
       else
@@ -3170,6 +3198,390 @@
       verify_taps(1'b1);
     endtask
 
+    // RESETS AGAINST THE CLOCK EDGES
+    // Points are fractions of a cycle, early and late in each half of an aclk cycle and on both sides of the master's
+    // sample point at 0.75.
+    static function automatic real cut_point(int trial);
+      real base;
+      int jitter;
+      jitter = $urandom_range(0, 4);
+      case (trial % 5)
+        0: base = 0.12;
+        1: base = 0.35;
+        2: base = 0.6;
+        3: base = 0.82;
+        default: base = 0.95;
+      endcase
+      return base + (jitter - 2) / 100.0;
+    endfunction
+
+    // A burst of zero errors overflows the FIFO and moves no tap. Once it has drained, a capture queued in frame cycle
+    // 0 is at the head before frame cycle 5, and the mclk reset asserts inside that cycle, ahead of the take.
+    static task automatic mclk_reset_head_trials(int pin, int origin);
+      record_t rec;
+      taps_t next;
+      int tags[$], none[$], head_tag, burst_tag, key, index, found, error, take_edge;
+      real point;
+      bit taken;
+      logic [31:0] drops;
+      logic [63:0] value;
+      for (int trial = 0; trial < 5; trial++) begin
+        point = cut_point(trial);
+        traffic(pin, 1, 2);
+        vwait(40);
+        chan_mode[pin] = 0;
+        while (!traffic_quiet(pin, 12))
+          vwait(1);
+        fresh_tags(2, tags, none);
+        head_tag = tags[0];
+        burst_tag = tags[1];
+
+        // burst, and a drain of one capture a frame
+        for (int i = 0; i < 36; i++)
+          cap_queue.push_back('{burst_tag, 0, 1, 1'b0});
+        wait_captures_sent();
+        reg_read(ADDR_CAP_DROPS, drops);
+        if (drops == 0)
+          fail("bench: a burst of 36 captures dropped none");
+        vwait(16 * 6 + 30);
+        for (int i = 0; i < 36 - int'(drops); i++) begin
+          lms_applied++;
+          lfsr = dither_next(lfsr);
+        end
+        rec_model[burst_tag].error = 0;
+        rec_model[burst_tag].error_valid = 1;
+        counts_check();
+
+        // the capture at the head and the reset in its frame cycle 5
+        rec = rec_model[head_tag];
+        key = tap_key(pin, rec.tset);
+        error = (trial % 2) ? -(12 + 3 * trial) : 12 + 3 * trial;
+        if (lms_skips(rec, error))
+          error = -error;
+        next = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, int'(shadow_limit),
+                          step_width, step_bias, lfsr);
+        if (pack_word0(next) == versions[key][$].word0 && pack_word1(next) == versions[key][$].word1)
+          fail($sformatf("bench: the update of record %0d by error %0d leaves its set as it was", head_tag, error));
+        index = version_add(key, pack_word0(next), pack_word1(next), cyc, -1);
+        while (frame_cycle(origin, cyc) != 0)
+          @(negedge vclk);
+        cap_queue.push_back('{head_tag, error, 0, 1'b0});
+        take_edge = cyc + 6;
+        while (cyc < take_edge - 2)
+          @(negedge vclk);
+        #((0.5 + point) * period_ns);
+        note($sformatf("rst_mclk_n asserted %0.2f cycles into frame cycle 5", point));
+        rst_mclk_n = 1'b0;
+        ->inputs_changed;
+        repeat ($urandom_range(3, 6))
+          @(posedge mclk);
+        #($urandom_range(10, 90) / 100.0 * mclk_ns);
+        rst_mclk_n = 1'b1;
+        ->inputs_changed;
+        vwait(lms_bound);
+
+        // taken whole or not at all
+        reg_expect(ADDR_CAP_DROPS, 32'h0, "CAP_DROPS after the mclk reset");
+        rec_read(head_tag, value);
+        taken = value[63];
+        if (value[54:0] !== 55'(pack_record(rec)))
+          fail($sformatf("record %0d after the mclk reset: %h, expected history %h", head_tag, value,
+                         pack_record(rec)));
+        if (value[63:55] !== 9'h0 && value[63:55] !== {1'b1, 8'(error)})
+          fail($sformatf("record %0d after the mclk reset: error fields %h, expected 0 or %h", head_tag, value[63:55],
+                         {1'b1, 8'(error)}));
+        tap_check(pin, rec.tset, 1'b1, found);
+        if (taken && found != index)
+          fail($sformatf("capture of record %0d taken by halves: error written, set %0d of pin %0d not updated",
+                         head_tag, rec.tset, pin));
+        if (!taken && found == index)
+          fail($sformatf("capture of record %0d taken by halves: set %0d of pin %0d updated, error not written",
+                         head_tag, rec.tset, pin));
+        if (taken) begin
+          rec_model[head_tag].error = error;
+          rec_model[head_tag].error_valid = 1;
+          rec_capture_cycle[head_tag] = cyc;
+          lms_applied++;
+          lfsr = dither_next(lfsr);
+        end
+        counts_check();
+        if (taken)
+          note($sformatf("mclk reset trial %0d: capture at the FIFO head taken", trial));
+        else
+          note($sformatf("mclk reset trial %0d: capture at the FIFO head not taken", trial));
+      end
+    endtask
+
+    // assert, hold, release
+    static task automatic vclk_reset_cut(string what, output int release_at);
+      note(what);
+      vclk_reset_assert();
+      cap_queue.delete();
+      cap_hold = 0;
+      vwait($urandom_range(4, 8));
+      vclk_reset_release($urandom_range(10, 90) / 100.0);
+      release_at = cyc;
+    endtask
+
+    // The vclk reset alone cuts the aclk cycle after the handshake of a TAP_CMD write, a TAP_CMD read or a REC_LO
+    // read, or the one that ends with the handshake of a register write. The FIFO is full and a rule flag set each
+    // time, so that the reset clears the FIFO head, the drop count and the flags.
+    static task automatic vclk_reset_transfer_trials(int pin, int flag_pin, int tap_pin);
+      int kind, tags[$], none[$], burst_tag, other_tag, tset, key, index, found, release_at;
+      real point;
+      string where;
+      bit ok;
+      logic [1:0] resp;
+      logic [15:0] address;
+      logic [31:0] drops, data, mask, old_value, new_value, word0, word1, high, burst_high;
+      logic [63:0] value;
+      for (int trial = 0; trial < 20; trial++) begin
+        kind = trial / 5;
+        point = cut_point(trial);
+        if (kind == 3)
+          where = $sformatf("vclk reset %0.2f aclk cycles after the edge that raised the readies", point);
+        else
+          where = $sformatf("vclk reset %0.2f aclk cycles after the handshake", point);
+
+        // measurement, a full FIFO and a rule flag
+        traffic(pin, 1, 2);
+        set_ctrl(1'b1, 1'b1, pin);
+        vwait(10);
+        chan_mode[pin] = 0;
+        while (!traffic_quiet(pin, 12))
+          vwait(1);
+        fresh_tags(2, tags, none);
+        burst_tag = tags[0];
+        other_tag = tags[1];
+        rec_known[burst_tag] = 1'b0;
+        for (int i = 0; i < 90; i++)
+          cap_queue.push_back('{burst_tag, 0, 1, 1'b0});
+        script[cyc + 4] = 16'(1) << flag_pin;
+        script[cyc + 5] = 16'(1) << flag_pin;
+        while (cap_queue.size() > 60)
+          @(posedge mclk);
+        reg_expect(ADDR_RULE_FLAGS, {16'h0, flags_expected}, "RULE_FLAGS before the vclk reset");
+        reg_read(ADDR_CAP_DROPS, drops);
+        if (flags_expected == 0 || drops == 0)
+          fail($sformatf("bench: RULE_FLAGS %h and CAP_DROPS %0d before the vclk reset", flags_expected, drops));
+
+        case (kind)
+          // TAP_CMD write outstanding
+          0: begin
+            tset = chan_tsets[tap_pin][trial % 2];
+            fork
+              begin
+                tap_write_start(tap_pin, tset, random_word0(), random_word1(), index, ok);
+                if (ok)
+                  tap_write_finish(tap_pin, tset, index, int'(RESP_SLVERR), resp);
+              end
+              begin
+                int start;
+                start = tap_cmds_taken;
+                wait (tap_cmds_taken > start);
+                #(point * 2.0 * period_ns - drive_ns);
+                if (s_axi_bvalid === 1'b1)
+                  fail("bench: TAP_CMD write answered before the vclk reset");
+                vclk_reset_cut($sformatf("%s of a TAP_CMD write", where), release_at);
+              end
+            join
+          end
+
+          // TAP_CMD read outstanding
+          1: begin
+            tset = chan_tsets[tap_pin][trial % 2];
+            key = tap_key(tap_pin, tset);
+            word0 = random_word0();
+            word1 = random_word1();
+            if (versions[key].size() > 0 && word0 == versions[key][$].word0)
+              word0 = word0 ^ 32'h1;
+            reg_write(ADDR_TAP_WORD0, word0);
+            reg_write(ADDR_TAP_WORD1, word1);
+            fork
+              begin
+                axi_write(ADDR_TAP_CMD, {15'h0, 1'b1, 4'h0, 4'(tap_pin), 1'b0, 7'(tset)}, 4'hf, resp);
+                if (resp !== RESP_SLVERR)
+                  fail($sformatf("TAP_CMD read cut by the vclk reset: response %b, expected SLVERR", resp));
+              end
+              begin
+                int start;
+                start = axi_writes_taken;
+                wait (axi_writes_taken > start);
+                #(point * 2.0 * period_ns - drive_ns);
+                if (s_axi_bvalid === 1'b1)
+                  fail("bench: TAP_CMD read answered before the vclk reset");
+                vclk_reset_cut($sformatf("%s of a TAP_CMD read", where), release_at);
+              end
+            join
+          end
+
+          // REC_LO read outstanding, REC_HI from another record
+          2: begin
+            rec_read(burst_tag, value);
+            burst_high = value[63:32];
+            rec_read(other_tag, value);
+            high = value[63:32];
+            if (high === burst_high)
+              fail($sformatf("bench: records %0d and %0d have the same bits 63:32", other_tag, burst_tag));
+            reg_write(ADDR_REC_ADDR, burst_tag);
+            fork
+              begin
+                axi_read(ADDR_REC_LO, data, resp);
+                if (resp !== RESP_SLVERR)
+                  fail($sformatf("REC_LO read cut by the vclk reset: response %b, expected SLVERR", resp));
+              end
+              begin
+                int start;
+                start = axi_reads_taken;
+                wait (axi_reads_taken > start);
+                #(point * 2.0 * period_ns - drive_ns);
+                if (s_axi_rvalid === 1'b1)
+                  fail("bench: REC_LO read answered before the vclk reset");
+                vclk_reset_cut($sformatf("%s of a REC_LO read", where), release_at);
+              end
+            join
+          end
+
+          // register write at its handshake edge
+          default: begin
+            case (trial % 5)
+              0, 3: address = ADDR_TAP_WORD0;
+              1, 4: address = ADDR_TAP_WORD1;
+              default: address = ADDR_REC_ADDR;
+            endcase
+            mask = (address == ADDR_REC_ADDR) ? 32'h0000_00ff : 32'hffff_ffff;
+            reg_read(address, old_value);
+            new_value = ~old_value & mask;
+            vwait(4);
+            fork
+              begin
+                axi_write(address, new_value, 4'hf, resp);
+                if (resp !== RESP_OKAY)
+                  fail($sformatf("write to %h at the vclk reset: response %b, expected OKAY", address, resp));
+              end
+              begin
+                wait (s_axi_awvalid === 1'b1);
+                @(posedge aclk_out);
+                #(point * 2.0 * period_ns);
+                if (s_axi_awready !== 1'b1)
+                  fail($sformatf("bench: write to %h not ready when the vclk reset asserts", address));
+                vclk_reset_cut($sformatf("%s of a write to %h", where, address), release_at);
+              end
+            join
+          end
+        endcase
+
+        // registers whole
+        vwait(20);
+        regs_after_vclk_reset();
+        case (kind)
+          0: begin
+            tap_check(tap_pin, tset, 1'b1, found);
+            if (point < 0.5 && found == index)
+              fail($sformatf("tap write to set %0d of pin %0d cut before the vclk logic could take it was carried out",
+                             tset, tap_pin));
+            if (found == index)
+              note($sformatf("vclk reset trial %0d: set written", trial));
+            else
+              note($sformatf("vclk reset trial %0d: set kept", trial));
+          end
+          1: begin
+            reg_expect(ADDR_TAP_WORD0, word0, "TAP_WORD0 after a TAP_CMD read cut by the vclk reset");
+            reg_expect(ADDR_TAP_WORD1, word1, "TAP_WORD1 after a TAP_CMD read cut by the vclk reset");
+          end
+          2: reg_expect(ADDR_REC_HI, high, "REC_HI after a REC_LO read cut by the vclk reset");
+          default: reg_expect(address, new_value, "register written at the vclk reset");
+        endcase
+      end
+    endtask
+
+    // edge check counts
+    static task automatic edge_checks_report(int mclk_resets, int vclk_resets, int aclk_resets);
+      string nets[12];
+      nets = '{"FIFO head (rd_valid, rd_error, rd_tag)", "drops", "rule_flags", "vclk_in_reset",
+               "write_ready and read_ready", "capture registers", "write pointer", "drop count",
+               "tap request (tapc_req, tapc_read, tapc_pin, tapc_tset)", "tap words (tapc_word0, tapc_word1)",
+               "record request (recr_req, recr_addr)", "controls (LANE_EN, CTRL, STEP, ERR_LIMIT, rule_clear)"};
+      if (!edge_checks_on) begin
+        note("reset edge checks not built in: the AXI outputs and the registers are judged at the ports only");
+        return;
+      end
+      foreach (nets[i])
+        if (!edge_changes.exists(nets[i]))
+          fail($sformatf("bench: %s never changed while the edge checks watched", nets[i]));
+        else
+          note($sformatf("edge checks: %0d changes of %s", edge_changes[nets[i]], nets[i]));
+      foreach (edge_resets[name])
+        note($sformatf("edge checks: %s asserted %0d times, %0d with a capture at the FIFO head", name,
+                       edge_resets[name], edge_resets_at_head[name]));
+      if (!edge_resets_at_head.exists("rst_mclk_n") || edge_resets_at_head["rst_mclk_n"] != mclk_resets ||
+          !edge_resets_at_head.exists("rst_vclk_n") || edge_resets_at_head["rst_vclk_n"] != vclk_resets)
+        fail($sformatf("bench: %0d mclk and %0d vclk resets should each find a capture at the FIFO head",
+                       mclk_resets, vclk_resets));
+      if (!edge_resets.exists("rst_aclk_n") || edge_resets["rst_aclk_n"] != aclk_resets)
+        fail($sformatf("bench: %0d aclk resets should have asserted under the edge checks", aclk_resets));
+    endtask
+
+    // ACLK RESET AGAINST THE TAKE OF A TAP REQUEST
+    // The aclk reset at the same points of the aclk cycle after the handshake of a TAP_CMD write, while the vclk
+    // logic takes the request. The request registers must change only at vclk edges, and the set changes whole or
+    // not at all. The response is lost with the aclk logic.
+    static task automatic aclk_reset_request_trials(int pin, logic [15:0] lanes, int measured);
+      int index, tset, found;
+      real point;
+      bit ok;
+      logic [1:0] resp;
+      for (int trial = 0; trial < 5; trial++) begin
+        point = cut_point(trial);
+        tset = chan_tsets[pin][1];
+        fork
+          begin
+            tap_write_start(pin, tset, random_word0(), random_word1(), index, ok);
+            if (ok)
+              tap_write_finish(pin, tset, index, int'(RESP_OKAY), resp);
+          end
+          begin
+            int start;
+            start = tap_cmds_taken;
+            wait (tap_cmds_taken > start);
+            #(point * 2.0 * period_ns);
+            aclk_reset_assert();
+            repeat (3) @(posedge aclk_out);
+            axi_abort = 1'b0;
+          end
+        join
+        vwait($urandom_range(8, 16));
+        aclk_reset_release($urandom_range(10, 90) / 100.0);
+        vwait(30);
+        tap_check(pin, tset, 1'b1, found);
+        note($sformatf("aclk reset %0.2f aclk cycles after the handshake: tap write %s", point,
+                       (found == index) ? string'("carried out") : string'("not carried out")));
+        set_lanes(lanes);
+        set_step(32'h0000_0208);
+        set_ctrl(1'b1, 1'b1, measured);
+        vwait(20);
+      end
+    endtask
+
+    static task automatic test_reset_edges();
+      reset_all();
+      edge_changes.delete();
+      edge_resets.delete();
+      edge_resets_at_head.delete();
+      edge_watch = 1'b1;
+      load_taps(16'h2240, 2);
+      set_lanes(16'h2240);
+      set_step(32'h0000_0208);
+      set_ctrl(1'b1, 1'b1, 13);
+      mclk_reset_head_trials(13, frame_origin);
+      vclk_reset_transfer_trials(13, 6, 9);
+      aclk_reset_request_trials(9, 16'h2240, 13);
+      vwait(20);
+      verify_taps(1'b1);
+      edge_watch = 1'b0;
+      edge_checks_report(5, 20, 5);
+    endtask
+
     // STAGGERED RELEASE OF THE JOINT RESET
     // rst_aclk_n rises first and rst_vclk_n 10 to 13 cycles later, with edge m of the vclk release on an aclk edge.
     // The release then acts as a vclk reset alone and puts the end of frame cycle 5 on aclk edges, so that the limit
@@ -4604,1 +5016,22 @@
-    #(0.1);
+    #(0.1);
+    // reset_edges starts ahead of the dispatch, so that the same lines serve release 1.2's bench, whose dispatch
+    // differs. It runs alone as +test=reset_edges, or ahead of another test with +first=reset_edges. A simulator
+    // may carry on after $finish until the process waits, so a run of it alone waits here instead of reaching the
+    // dispatch.
+    if (test_name == "reset_edges" || $test$plusargs("first=reset_edges")) begin
+      string main_test, main_case, later;
+      main_test = test_name;
+      main_case = case_name;
+      if (main_test == "reset_edges" && $value$plusargs("then=%s", later))
+        fail($sformatf("reset_edges takes no +then= (%s)", later));
+      test_name = "reset_edges";
+      case_name = test_name;
+      sequencer::test_reset_edges();
+      if (main_test == "reset_edges") begin
+        sequencer::finish_run();
+        wait (1'b0);
+      end
+      test_name = main_test;
+      case_name = main_case;
+      note("next test");
+    end
