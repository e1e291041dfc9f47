--- a/tb/README.rst
+++ b/tb/README.rst
@@ -68,7 +68,7 @@
 ``HISTORY_DEPTH`` in ``epd_tb_pkg`` must follow the design package.
 
 A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` lines naming the pin, the pattern edge, the value and
-the expected value. A watchdog ends a run after 400 us of simulated time.
+the expected value. A watchdog ends a run after 400 us of simulated time for each test that it holds.
 
 Runs
 ====
@@ -268,6 +268,79 @@
 outcome is exact from edge 3 down and from edge 11 up. With seed 1 the new limit was used for writes accepted at
 edges 1 to 7 and the old one for writes at edges 5 to 17.
 
+Release 1.3.1
+=============
+
+Release 1.3.1 adds ``ERR_LIMIT.wide_band`` (bit 8), which widens the dead band of the update from one code to two, and
+reads ID as 0x45504402. The bench's LMS model takes the band from bit 8 of ERR_LIMIT as it stood when the capture was
+taken, with the limit, and every ID check expects the new value. In ``rules_fifo`` ERR_LIMIT now holds bits 8 and 6:0,
+so a write of all ones reads 0x17F and the strobe checks cover bit 8.
+
+Sign-off takes at most twelve runs, so each new test is its own ``+test=`` value and also runs after one of release
+1.2's in the same simulation, named by ``+then=`` (a comma-separated list). Each test starts from the power-up reset.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 17 63 20
+
+   * - ``+test=``
+     - contents
+     - after
+   * - ``band_errors``
+     - Model vectors ``band_errors``: errors of -3 to +3 on unclamped records at limits 0, 1, 2 and 3, each with the
+       band clear and set. STEP is 0x0008, so tb moves by exactly the error used. The taps and LMS_COUNT are checked
+       after every capture against the bench's model, and the taps, records and counts at the end against the
+       vectors.
+     - ``lms_basic``
+   * - ``band_clamp``
+     - Model vectors ``band_clamp``: errors of -3 to +3 on records clamped at 0 and at 1023 and +-2 on unclamped
+       ones, band clear and set, limits 0 and 1. +2 at 0 and -2 at 1023 are skipped with either band. Checked as
+       ``band_errors``.
+     - ``lms_clamp``
+   * - ``band_switch``
+     - The error limit trials of ``reset_vclk`` with the band in place of the limit: streams of captures of +2 or -2,
+       with the limit at 0 or 1, meet a write that sets or clears the band. Six trials after the joint reset and
+       twelve after a vclk reset that aligns the frame with aclk the other way. The taps must fit exactly one split
+       of the stream, and at least one trial must take a capture at the edge that accepts the write, which must use
+       the old band.
+     - ``enables``
+   * - ``band_resets``
+     - The aclk reset alone, with the other pins running, clears the band and the limit (0x103 before), and CTRL and
+       STEP with them. A vclk reset alone in mid-traffic and an mclk reset alone keep 0x102. Captures of -6 to +6
+       after each show the band and limit in use. Then four aclk resets across a backlog of captures of +-2 under
+       the band: the captures taken are replayed with the band and must give the taps read back.
+     - ``reset_aclk``
+   * - ``band_reset_write``
+     - An ERR_LIMIT write in the first ready cycle after an aclk reset alone (0x100), a vclk reset alone (0x003), an
+       mclk reset alone (0x101) and a joint reset (0x102), each changing the band from what the reset left. The
+       captures after each use the value written.
+     - ``reset_mclk``
+   * - ``band_strobes``
+     - Writes of 0x1FF and all ones read 0x17F, bit 7 and bits 31:9 read 0, strobe 1 alone writes bit 8 and keeps
+       bits 6:0, strobe 0 alone keeps bit 8, strobes 2 and 3 and no strobe change nothing. The captures after the
+       last writes use the band read back.
+     - ``lanes``
+   * - ``id``
+     - ID reads 0x45504402 after the power-up reset, after a write to it, with the band set, and after an aclk and a
+       vclk reset.
+     - ``lms_zero_mean``
+   * - ``register_map``
+     - Every register read with the band clear, set with strobe 1 alone and clear again. CTRL, LANE_EN, STEP,
+       RULE_FLAGS, LMS_COUNT, MEAS_COUNT, the tap words and REC_ADDR hold values with bits 1:0 or 8 set, and REC_LO
+       and REC_HI a known record. Any bit that differs fails, and bits 8 and 1:0 are named.
+     - ``rules_fifo``
+
+The band cases are read from ``eco/cases-1.3.1`` (``+band_cases=DIR``). Line 9 of their ``NAME_config.hex`` holds the
+width of the ERR_LIMIT field of ``NAME_limits.hex`` (12, so that bit 8 fits). Each capture has a line of its own, so
+the run checks the taps after every capture, and LMS_COUNT as well where that width is given.
+
+In the band trials an update inside the band leaves the set as it was, so an edge tells only runs of equal versions
+apart. An edge that fits such a run counts as using its first version. Where the last capture with the old band moved
+nothing, the trial takes the first capture with the new band instead, whose take is one frame later.
+
+``tap_check`` compares the words read with ``===``, so that a set never loaded, which reads unknown in a four-state
+simulator, matches its own earlier read. Release 1.2's bench failed ``joint_reset`` in the simulator on that read.
+
 Lane clocks and tap reads
 =========================
 
--- a/tb/epd_tb_pkg.sv
+++ b/tb/epd_tb_pkg.sv
@@ -22,8 +22,10 @@
   localparam logic [15:0] ADDR_REC_HI     = 16'h0038;
   localparam logic [15:0] ADDR_ERR_LIMIT  = 16'h003C;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4550_4401;
+  localparam logic [31:0] ID_VALUE   = 32'h4550_4402;
   localparam logic [31:0] STEP_RESET = 32'h0000_0612;
+  localparam logic [31:0] LIMIT_BITS = 32'h0000_017f;     // ERR_LIMIT: wide_band (8) and the limit (6:0)
+  localparam int          WIDE_BAND_BIT = 8;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -103,6 +105,7 @@
   // add it turned in cycle 5. The model's dither is the register at the start of the frame.
   localparam int DITHER_LEAP = 8;
   localparam int DEAD_BAND = 1;
+  localparam int WIDE_BAND = 2;
 
   function automatic logic [31:0] lfsr_next(logic [31:0] d);
     return {d[30:0], d[31] ^ d[21] ^ d[1] ^ d[0]};
@@ -123,9 +126,12 @@
     return lfsr_leap(d, 6 * DITHER_LEAP);
   endfunction
 
-  // ERR_LIMIT of 0 is off; an error of -128 is beyond every other limit
-  function automatic int used_error(int error, int limit);
-    if (error >= -DEAD_BAND && error <= DEAD_BAND)
+  // err_limit is the whole register: a limit of 0 is off, and an error of -128 is beyond every other limit
+  function automatic int used_error(int error, int err_limit);
+    int band, limit;
+    band = err_limit[WIDE_BAND_BIT] ? WIDE_BAND : DEAD_BAND;
+    limit = err_limit & 32'h7f;
+    if (error >= -band && error <= band)
       return 0;
     if (limit != 0 && error > limit)
       return limit;
@@ -144,12 +150,12 @@
     return int'(t);
   endfunction
 
-  function automatic taps_t lms_update(taps_t taps, record_t rec, int error, int limit, int step_width, int step_bias,
-                                       logic [31:0] dither);
+  function automatic taps_t lms_update(taps_t taps, record_t rec, int error, int err_limit, int step_width,
+                                       int step_bias, logic [31:0] dither);
     taps_t next;
     logic [31:0] cycle3, cycle4, cycle5;
     int used;
-    used = used_error(error, limit);
+    used = used_error(error, err_limit);
     cycle3 = lfsr_leap(dither, 3 * DITHER_LEAP);
     cycle4 = lfsr_leap(cycle3, DITHER_LEAP);
     cycle5 = lfsr_leap(cycle4, DITHER_LEAP);
--- a/tb/esraj_epd_tb.sv
+++ b/tb/esraj_epd_tb.sv
@@ -123,10 +123,13 @@
   );
 
   // RUN STATE
+  typedef string string_list_t[$];
   string       test_name = "workload";
   string       case_name;
   string       cases_dir = "tests/cases";
   string       lms_cases_dir = "eco/cases-1.2";
+  string       band_cases_dir = "eco/cases-1.3.1";
+  string       then_tests = "";                // tests run after the first, one after another
   int          seed = 1;
   int          errors = 0;
   int          cyc = 0;                        // vclk rising edges so far
@@ -1033,11 +1036,15 @@
       ;
     if ($value$plusargs("lms_cases=%s", lms_cases_dir))
       ;
+    if ($value$plusargs("band_cases=%s", band_cases_dir))
+      ;
+    if ($value$plusargs("then=%s", then_tests))
+      ;
     case_name = test_name;
     if ($value$plusargs("case=%s", case_name))
       ;
     void'($urandom(seed));
-    limit_ns = 400_000.0;
+    limit_ns = 400_000.0 * (1 + test_list(then_tests).size());
     #(limit_ns);
     fail("watchdog: run did not finish");
     $display("BENCH FAIL %s: watchdog", test_name);
@@ -1045,6 +1052,20 @@
   end
 
 
+  // names in a comma-separated list
+  function automatic string_list_t test_list(string names);
+    string_list_t list;
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        if (i > start)
+          list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    return list;
+  endfunction
+
   // VECTOR FILES
   function automatic bit file_exists(string name);
     int fd;
@@ -1357,7 +1378,7 @@
 
     static task automatic set_limit(logic [31:0] value);
       reg_write(ADDR_ERR_LIMIT, value);
-      shadow_limit = value & 32'h0000_007f;
+      shadow_limit = value & LIMIT_BITS;
     endtask
 
     static task automatic set_lanes(logic [15:0] mask);
@@ -1474,7 +1495,7 @@
       end
       version_window(key, cyc, low, high);
       for (int i = low; i < versions[key].size(); i++)
-        if (versions[key][i].word0 == word0 && versions[key][i].word1 == word1) begin
+        if (versions[key][i].word0 === word0 && versions[key][i].word1 === word1) begin
           found = i;
           break;
         end
@@ -1482,9 +1503,9 @@
         string seen;
         seen = "";
         for (int i = 0; i < versions[key].size(); i++)
-          if (versions[key][i].word0 == word0 && versions[key][i].word1 == word1)
+          if (versions[key][i].word0 === word0 && versions[key][i].word1 === word1)
             seen = $sformatf(" (an older version %0d)", i);
-          else if (versions[key][i].word0 == word0 || versions[key][i].word1 == word1)
+          else if (versions[key][i].word0 === word0 || versions[key][i].word1 === word1)
             seen = $sformatf(" (one word of version %0d)", i);
         fail($sformatf("tap set %0d of pin %0d reads %h %h, expected %h %h%s%s", tset, pin, word1, word0,
                        versions[key][high].word1, versions[key][high].word0,
@@ -1937,7 +1958,7 @@
     static task automatic run_case(string dir, string name);
       string base;
       string parts[$];
-      int cycles, sets, captures, records, limits, segment;
+      int cycles, sets, captures, records, limits, limit_bits, segment;
       bit lms;
       logic [31:0] data, word0, word1;
       logic [63:0] value;
@@ -1946,7 +1967,7 @@
         fail($sformatf("missing vector file %sconfig.hex", base));
         return;
       end
-      // a case without limits has no line 8, which must then read 0
+      // a case without limits has no line 8, which must then read 0, and one of release 1.2 no line 9
       foreach (vec_config[i])
         vec_config[i] = '0;
       $readmemh({base, "config.hex"}, vec_config);
@@ -1955,11 +1976,13 @@
       captures = int'(vec_config[2]);
       records = int'(vec_config[6]);
       limits = int'(vec_config[8]);
+      limit_bits = (vec_config[9] == 0) ? 8 : int'(vec_config[9]);
       lms = captures > 0;
       if (int'(vec_config[7]) != HISTORY_DEPTH)
         fail($sformatf("case %s was written for history depth %0d, the bench uses %0d", name, vec_config[7],
                        HISTORY_DEPTH));
-      if (cycles > VEC_MAX || sets > 2048 || captures > 8192 || records > 256 || limits > 64) begin
+      if (cycles > VEC_MAX || sets > 2048 || captures > 8192 || records > 256 || limits > 64 || limit_bits < 8 ||
+          limit_bits > 16) begin
         fail($sformatf("case %s is larger than the bench's arrays", name));
         return;
       end
@@ -2017,13 +2040,16 @@
       segment = 0;
       for (int i = 0; i < captures; i++) begin
         capture_t c;
-        if (segment < limits && int'(vec_limits[segment][31:8]) == i) begin
+        if (segment < limits && int'(vec_limits[segment] >> limit_bits) == i) begin
           if (i > 0) begin
             wait_captures_sent();
             vwait(lms_bound + 20);
             case_taps_check(name, sets, i);
+            if (limit_bits > 8)
+              reg_expect(ADDR_LMS_COUNT, {16'(lms_skipped), 16'(lms_applied)},
+                         $sformatf("LMS_COUNT of case %s after %0d captures", name, i));
           end
-          set_limit({24'h0, vec_limits[segment][7:0]});
+          set_limit(vec_limits[segment] & ((32'd1 << limit_bits) - 1));
           reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT");
           segment++;
         end
@@ -2291,8 +2317,9 @@
     // limit across that error, so that one of the two limits cuts it. Every capture is applied, and the taps read
     // back tell how many used the old limit. The first edge of the measured pin to use an update is the one sampled
     // 6 cycles after its capture was taken (word 0 is written in frame cycle 1 of the next frame), so the edges give
-    // the take edge of every update, and all takes must share one phase of the frame.
-    static task automatic limit_switch_trials(int pin, int trials, inout int same_edge);
+    // the take edge of every update, and all takes must share one phase of the frame. With band set the write moves
+    // ERR_LIMIT.wide_band instead, under errors of +2 or -2 and a limit of 0 or 1.
+    static task automatic limit_switch_trials(int pin, int trials, bit band, inout int same_edge);
       int tset, key, saved_tsets[$], tags[$], none[$], bound_low[$], bound_high[$];
       int trial_accept[$], trial_low[$], trial_high[$], trial_forward[$], offsets[2][6];
       int phases, take_phase;
@@ -2311,7 +2338,8 @@
 
       for (int trial = 0; trial < trials; trial++) begin
         int error, magnitude, old_limit, new_limit, judged_old, applied, skipped, accept, found, start, matched;
-        int latest, splits, first_new[$], last_old[$];
+        int latest, splits, seen, first_new[$], last_old[$];
+        bit same[$];
         bit forward;
         taps_t steps[$], trial_steps[$];
         logic [31:0] word0, word1, dither;
@@ -2320,6 +2348,11 @@
         forward = (trial % 2) == 0;              // the new limit cuts the error, the old one does not
         old_limit = forward ? (((trial / 2) % 2) ? magnitude : 0) : magnitude - 1;
         new_limit = forward ? magnitude - 1 : (((trial / 2) % 2) ? magnitude : 0);
+        if (band) begin
+          error = (error > 0) ? 2 : -2;
+          old_limit = (forward ? 0 : 32'h100) | (trial / 2) % 2;
+          new_limit = (forward ? 32'h100 : 0) | (trial / 2) % 2;
+        end
 
         // a known set, biased against the way that every update moves it by the error used, and records of edges
         // that used it, so that none is clamped
@@ -2380,8 +2413,8 @@
           end
         end
         if (splits == 0) begin
-          fail($sformatf("limit trial %0d: taps %h %h fit no split of the stream between limits %0d and %0d", trial,
-                         word1, word0, old_limit, new_limit));
+          fail($sformatf("limit trial %0d: taps %h %h fit no split of the stream between ERR_LIMIT %h and %h", trial,
+                         word1, word0, 9'(old_limit), 9'(new_limit)));
           judged_old = 0;
           steps = trial_steps;
         end else if (splits > 1)
@@ -2399,18 +2432,22 @@
         end
         lms_applied += tags.size();
 
-        // the version that each edge used, which only moves forward
+        // The version that each edge used, which only moves forward. An update in the dead band leaves the set as it
+        // was, so an edge that fits a run of equal versions fits the first of them and is older than the next.
         foreach (steps[u]) begin
           first_new.push_back(32'h7fff_ffff);
           last_old.push_back(-1);
+          same.push_back(u > 0 && pack_word0(steps[u]) == pack_word0(steps[u - 1]) &&
+                         pack_word1(steps[u]) == pack_word1(steps[u - 1]));
         end
         latest = 0;
         foreach (limit_edges[i]) begin
           limit_edge_t e;
-          int fits;
+          int fits, low;
           e = limit_edges[i];
           fits = 0;
           matched = -1;
+          low = -1;
           foreach (steps[u]) begin
             lane_result_t t;
             t = lane_correct(e.gap, e.code, e.level, e.last, e.h1, e.h2, e.h3, pack_word0(steps[u]),
@@ -2418,17 +2455,20 @@
             if (t.corrected == e.got) begin
               fits++;
               matched = u;
+              if (low < 0 || !same[u])
+                low = u;
             end
           end
           if (fits == 0)
             fail($sformatf("limit trial %0d: pin %0d edge sampled at %0d (code %0d): %0d, from no update of the stream",
                            trial, pin, e.cyc, e.code, e.got));
-          else if (fits == 1) begin
+          else if (fits == 1 || fits == matched - low + 1) begin
             if (matched < latest)
               fail($sformatf("limit trial %0d: pin %0d edge sampled at %0d went back from update %0d to %0d", trial, pin,
                              e.cyc, latest, matched));
-            latest = matched;
-            for (int u = 1; u <= matched; u++)
+            if (low > latest)
+              latest = low;
+            for (int u = 1; u <= low; u++)
               if (e.cyc < first_new[u])
                 first_new[u] = e.cyc;
             for (int u = matched + 1; u < steps.size(); u++)
@@ -2436,21 +2476,30 @@
           end
         end
         for (int u = 1; u < steps.size(); u++)
-          if (last_old[u] < 0 || first_new[u] == 32'h7fff_ffff)
+          if (same[u])
+            continue;
+          else if (last_old[u] < 0 || first_new[u] == 32'h7fff_ffff)
             fail($sformatf("limit trial %0d: update %0d not seen between two edges (%0d, %0d)", trial, u, last_old[u],
                            first_new[u]));
           else begin
             bound_low.push_back(last_old[u]);
             bound_high.push_back(first_new[u]);
           end
-        if (judged_old > 0) begin
+
+        // the last update with the old ERR_LIMIT, or where the band hides it the first with the new one, 6 edges on
+        seen = judged_old;
+        if (seen > 0 && same[seen] && seen + 1 < steps.size() && !same[seen + 1])
+          seen++;
+        if (judged_old > 0 && !same[seen]) begin
           trial_accept.push_back(accept);
           trial_forward.push_back(forward);
-          trial_low.push_back(last_old[judged_old]);
-          trial_high.push_back(first_new[judged_old]);
-        end
-        note($sformatf("limit trial %0d: error %0d, limit %0d to %0d at edge %0d, %0d of %0d captures with the old one",
-                       trial, error, old_limit, new_limit, accept, judged_old, tags.size()));
+          trial_low.push_back(last_old[seen] - 6 * (seen - judged_old));
+          trial_high.push_back(first_new[seen] - 6 * (seen - judged_old));
+        end else if (judged_old > 0)
+          fail($sformatf("limit trial %0d: neither the last update with the old ERR_LIMIT nor the next changes the set",
+                         trial));
+        note($sformatf("limit trial %0d: error %0d, ERR_LIMIT %h to %h at edge %0d, %0d of %0d captures with the old",
+                       trial, error, 9'(old_limit), 9'(new_limit), accept, judged_old, tags.size()));
 
         // the set as the stream left it, checked and pinned
         void'(version_add(key, pack_word0(steps[$]), pack_word1(steps[$]), cyc, cyc));
@@ -2525,7 +2574,7 @@
       traffic_all(2, 4);
       vwait(40);
       same_edge = 0;
-      limit_switch_trials(2, 12, same_edge);
+      limit_switch_trials(2, 12, 1'b0, same_edge);
 
       // the limit holds through the vclk reset below
       set_step(32'h0000_0208);
@@ -2661,7 +2710,7 @@
       regs_after_vclk_reset();
       traffic_all(2, 4);
       set_ctrl(1'b1, 1'b1, 2);
-      limit_switch_trials(2, 12, same_edge);
+      limit_switch_trials(2, 12, 1'b0, same_edge);
       if (same_edge == 0)
         fail("bench: no limit trial took a capture at the edge that accepted the write");
       note($sformatf("%0d limit trials took a capture at the edge that accepted the write", same_edge));
@@ -2674,13 +2723,14 @@
     // ACLK RESET ACROSS A BACKLOG OF CAPTURES
     // A burst of captures beyond the limit fills the FIFO, and the aclk reset asserts while the LMS works through it.
     // lms_en, STEP and ERR_LIMIT clear at one aclk edge and the engine samples them at the take edge, so every capture
-    // taken used the limit and steps set before the reset, and the rest of the backlog is flushed.
-    static task automatic aclk_reset_backlog_trials(int trials);
+    // taken used the limit and steps set before the reset, and the rest of the backlog is flushed. With band set the
+    // burst holds errors of +2 and -2 under the wide band, which no capture may meet cleared.
+    static task automatic aclk_reset_backlog_trials(int trials, bit band);
       for (int trial = 0; trial < trials; trial++) begin
         capture_t burst[$];
         int tags[$], none[$], taken, burst_edge, reset_edge, limit, found;
         logic [31:0] step;
-        limit = 5 + 4 * trial;
+        limit = band ? 32'h100 | trial % 2 : 5 + 4 * trial;
         set_lanes(16'hffff);
         set_step(32'h0000_0208);
         set_limit(limit);
@@ -2694,7 +2744,7 @@
         foreach (tags[i]) begin
           capture_t c;
           c.tag = tags[i];
-          c.error = (i % 2) ? -(limit + 2 + i) : limit + 2 + i;
+          c.error = band ? ((i % 2) ? -2 : 2) : (i % 2) ? -(limit + 2 + i) : limit + 2 + i;
           c.gap = 0;
           c.sure = 1'b0;
           burst.push_back(c);
@@ -2912,7 +2962,7 @@
       set_ctrl(1'b1, 1'b1, 2);
       captures_for(150, 12);
       counts_check();
-      aclk_reset_backlog_trials(3);
+      aclk_reset_backlog_trials(3, 1'b0);
       limit_write_reset_trials();
       traffic_all(0, 2);
       vwait(20);
@@ -3187,7 +3237,7 @@
         counts_check();
         if (vclk_last) begin
           same_edge = 0;
-          limit_switch_trials(2, 12, same_edge);
+          limit_switch_trials(2, 12, 1'b0, same_edge);
           if (same_edge == 0)
             fail("no limit trial after a staggered release took a capture at the edge that accepted the write");
           note($sformatf("%0d limit trials after a staggered release took a capture at the accepting edge", same_edge));
@@ -3732,7 +3782,7 @@
         logic [31:0] rw_bits[$], restore[$], current, written, want, got;
         rw_addr = '{ADDR_CTRL, ADDR_LANE_EN, ADDR_STEP, ADDR_TAP_WORD0, ADDR_TAP_WORD1, ADDR_REC_ADDR, ADDR_ERR_LIMIT};
         rw_bits = '{32'h0000_0f02, 32'h0000_ffff, 32'h0000_1f1f, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_00ff,
-                    32'h0000_007f};
+                    LIMIT_BITS};
         foreach (rw_addr[i]) begin
           reg_read(rw_addr[i], current);
           restore.push_back(current);
@@ -3762,16 +3812,16 @@
         set_lanes(16'hffff);
       end
 
-      // ERR_LIMIT holds bits 6:0 alone, written with strobe 0
+      // ERR_LIMIT holds bits 8 and 6:0, bits 6:0 written with strobe 0 and bit 8 with strobe 1
       set_limit(32'hffff_ffff);
-      reg_expect(ADDR_ERR_LIMIT, 32'h0000_007f, "ERR_LIMIT after a write of all ones");
-      set_limit(32'hffff_ff80);
-      reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT after a write of ffffff80");
+      reg_expect(ADDR_ERR_LIMIT, 32'h0000_017f, "ERR_LIMIT after a write of all ones");
+      set_limit(32'hffff_fe80);
+      reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT after a write of fffffe80");
       set_limit(32'h0000_0055);
       reg_write(ADDR_ERR_LIMIT, 32'hffff_ff2a, 4'b1110);
-      reg_expect(ADDR_ERR_LIMIT, 32'h0000_0055, "ERR_LIMIT after a write without strobe 0");
+      reg_expect(ADDR_ERR_LIMIT, 32'h0000_0155, "ERR_LIMIT after a write without strobe 0");
       reg_write(ADDR_ERR_LIMIT, 32'h0000_00aa, 4'b0001);
-      reg_expect(ADDR_ERR_LIMIT, 32'h0000_002a, "ERR_LIMIT after a write of aa with strobe 0 alone");
+      reg_expect(ADDR_ERR_LIMIT, 32'h0000_012a, "ERR_LIMIT after a write of aa with strobe 0 alone");
       set_limit(32'h0);
 
       // TAP_CMD takes its fields from the whole word; bits 31:30 of a tap word are written as 0
@@ -4110,6 +4160,430 @@
       verify_taps(1'b1);
     endtask
 
+    // WIDE DEAD BAND
+    // The band is written in mid-stream and at the take edge. A vclk reset then puts edge m of its release on an aclk
+    // edge, as in reset_vclk, so that some write meets a capture taken at the edge that accepts it.
+    static task automatic test_band_switch();
+      int same_edge;
+      reset_all();
+      load_taps(16'hffff, 2);
+      set_lanes(16'hffff);
+      set_ctrl(1'b1, 1'b1, 2);
+      traffic_all(2, 4);
+      vwait(40);
+      same_edge = 0;
+      limit_switch_trials(2, 6, 1'b1, same_edge);
+
+      set_limit(32'h0000_0100);
+      @(posedge vclk);
+      #(drive_ns);
+      vclk_reset_assert();
+      traffic_around_release();
+      fork
+        begin
+          reg_write(ADDR_ERR_LIMIT, 32'h0000_0101);
+          if (axi_taken_cycle - release_edge > 10)
+            fail($sformatf("ERR_LIMIT write accepted %0d cycles after the vclk reset ended",
+                           axi_taken_cycle - release_edge));
+        end
+        begin
+          release_edge = 32'h7fff_ffff;
+          vwait($urandom_range(4, 10));
+          @(posedge vclk);
+          #(drive_ns);
+          if ((cyc + 1 - aclk_last_rise) % 2 != 0)
+            @(posedge vclk);
+          #($urandom_range(20, 80) / 100.0 * period_ns);
+          rst_vclk_n = 1'b1;
+          ->inputs_changed;
+          vblock_until = cyc + 2;
+          release_edge = cyc;
+          traffic_switch_at(cyc + 3);
+        end
+      join
+      shadow_limit = 32'h0000_0101;
+      vwait(30);
+      regs_after_vclk_reset();
+      traffic_all(2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      limit_switch_trials(2, 12, 1'b1, same_edge);
+      if (same_edge == 0)
+        fail("bench: no band trial took a capture at the edge that accepted the write");
+      note($sformatf("%0d band trials took a capture at the edge that accepted the write", same_edge));
+      traffic_all(0, 2);
+      vwait(20);
+      verify_taps(1'b1);
+    endtask
+
+    // The aclk reset alone, asserted in mid-traffic, clears the band and the limit with the other registers of the
+    // aclk logic. A vclk or an mclk reset alone keeps both. Captures of -6 to +6 after each reset show the band and
+    // limit in use, besides the read-back.
+    static task automatic test_band_resets();
+      logic [31:0] data;
+      logic [1:0] resp;
+      bit ok;
+      reset_all();
+      load_taps(16'hffff, 2);
+      set_lanes(16'hffff);
+      set_step(32'h0000_0208);
+      set_ctrl(1'b1, 1'b1, 2);
+      traffic_all(2, 4);
+      vwait(40);
+      set_limit(32'h0000_0103);
+      captures_for(200, 6);
+      counts_check();
+
+      // aclk reset alone
+      chan_mode[2] = 0;
+      while (!traffic_quiet(2, 20))
+        vwait(1);
+      aclk_reset_assert();
+      repeat (3) @(posedge aclk_out);
+      axi_abort = 1'b0;
+      vwait($urandom_range(8, 16));
+      aclk_reset_release($urandom_range(10, 90) / 100.0);
+      vwait(10);
+      reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT after the aclk reset");
+      reg_expect(ADDR_CTRL, 32'h0, "CTRL after the aclk reset");
+      reg_expect(ADDR_STEP, STEP_RESET, "STEP after the aclk reset");
+      counts_check();
+      set_lanes(16'hffff);
+      set_step(32'h0000_0208);
+      traffic(2, 2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      captures_for(200, 6);
+      counts_check();
+
+      // vclk reset alone in mid-traffic
+      set_limit(32'h0000_0102);
+      captures_for(100, 6);
+      @(posedge vclk);
+      #(drive_ns);
+      vclk_reset_assert();
+      traffic_around_release();
+      vwait($urandom_range(4, 10));
+      vclk_reset_release($urandom_range(10, 90) / 100.0);
+      traffic_switch_at(cyc + 3);
+      vwait(30);
+      regs_after_vclk_reset();
+      traffic_all(2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      captures_for(200, 6);
+      counts_check();
+
+      // mclk reset alone in mid-traffic, between captures
+      @(posedge mclk);
+      #($urandom_range(10, 700) / 100.0);
+      rst_mclk_n = 1'b0;
+      ->inputs_changed;
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT during the mclk reset");
+      repeat (4) @(posedge mclk);
+      #(3.0);
+      rst_mclk_n = 1'b1;
+      ->inputs_changed;
+      repeat (4) @(posedge mclk);
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT after the mclk reset");
+      reg_expect(ADDR_CAP_DROPS, 32'h0, "CAP_DROPS after the mclk reset");
+      captures_for(200, 6);
+      counts_check();
+
+      // aclk resets across a backlog of captures of +-2 with the band set: none may be taken with the band cleared
+      aclk_reset_backlog_trials(4, 1'b1);
+      traffic_all(0, 2);
+      vwait(20);
+      verify_taps(1'b1);
+    endtask
+
+    // ERR_LIMIT written in the first ready cycle after an aclk reset alone, a vclk reset alone, an mclk reset alone
+    // and a joint reset. Each write changes the band from what the reset left, and the captures after it use it.
+    static task automatic test_band_reset_write();
+      reset_all();
+      load_taps(16'hffff, 2);
+      set_lanes(16'hffff);
+      set_step(32'h0000_0208);
+      set_ctrl(1'b1, 1'b1, 2);
+      traffic_all(2, 4);
+      vwait(40);
+
+      // aclk reset alone
+      set_limit(32'h0000_0001);
+      captures_for(100, 4);
+      chan_mode[2] = 0;
+      while (!traffic_quiet(2, 20))
+        vwait(1);
+      aclk_reset_assert();
+      repeat (3) @(posedge aclk_out);
+      axi_abort = 1'b0;
+      fork
+        begin
+          reg_write(ADDR_ERR_LIMIT, 32'h0000_0100);
+          if (axi_taken_cycle - release_edge > 8)
+            fail($sformatf("ERR_LIMIT write accepted %0d cycles after the aclk reset ended",
+                           axi_taken_cycle - release_edge));
+        end
+        begin
+          release_edge = 32'h7fff_ffff;
+          vwait($urandom_range(8, 16));
+          aclk_reset_release($urandom_range(10, 90) / 100.0);
+          release_edge = cyc;
+        end
+      join
+      shadow_limit = 32'h0000_0100;
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT written in the first cycle after the aclk reset");
+      set_lanes(16'hffff);
+      set_step(32'h0000_0208);
+      traffic(2, 2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      captures_for(150, 4);
+      counts_check();
+
+      // vclk reset alone
+      @(posedge vclk);
+      #(drive_ns);
+      vclk_reset_assert();
+      traffic_around_release();
+      fork
+        begin
+          reg_write(ADDR_ERR_LIMIT, 32'h0000_0003);
+          if (axi_taken_cycle - release_edge > 10)
+            fail($sformatf("ERR_LIMIT write accepted %0d cycles after the vclk reset ended",
+                           axi_taken_cycle - release_edge));
+        end
+        begin
+          release_edge = 32'h7fff_ffff;
+          vwait($urandom_range(4, 10));
+          vclk_reset_release($urandom_range(10, 90) / 100.0);
+          release_edge = cyc;
+          traffic_switch_at(cyc + 3);
+        end
+      join
+      shadow_limit = 32'h0000_0003;
+      vwait(30);
+      regs_after_vclk_reset();
+      traffic_all(2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      captures_for(150, 4);
+      counts_check();
+
+      // mclk reset alone
+      @(posedge mclk);
+      #($urandom_range(10, 700) / 100.0);
+      rst_mclk_n = 1'b0;
+      ->inputs_changed;
+      repeat (3) @(posedge mclk);
+      #(3.0);
+      rst_mclk_n = 1'b1;
+      ->inputs_changed;
+      reg_write(ADDR_ERR_LIMIT, 32'h0000_0101);
+      if (axi_taken_cycle - cyc > 4)
+        fail("ERR_LIMIT write after the mclk reset not accepted at once");
+      shadow_limit = 32'h0000_0101;
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT written in the first cycle after the mclk reset");
+      captures_for(150, 4);
+      counts_check();
+
+      // joint reset
+      traffic_all(0, 2);
+      vwait(16);
+      vclk_reset_assert();
+      aclk_reset_assert();
+      aclk_hold_until = 32'h7fff_ffff;
+      joint_from = cyc + 2;
+      vwait($urandom_range(3, 10));
+      @(posedge vclk);
+      #($urandom_range(10, 90) / 100.0 * period_ns);
+      joint_from = 32'h7fff_ffff;
+      ready_low_until = cyc + 8;
+      rst_vclk_n = 1'b1;
+      rst_aclk_n = 1'b1;
+      ->inputs_changed;
+      release_edge = cyc;
+      vblock_until = cyc + 20;
+      aclk_hold_until = cyc + 4;
+      axi_abort = 1'b0;
+      reg_write(ADDR_ERR_LIMIT, 32'h0000_0102);
+      if (axi_taken_cycle - release_edge < 8 || axi_taken_cycle - release_edge > 24)
+        fail($sformatf("ERR_LIMIT write accepted %0d cycles after the joint reset ended",
+                       axi_taken_cycle - release_edge));
+      shadow_limit = 32'h0000_0102;
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT written in the first cycle after the joint reset");
+      set_step(32'h0000_0208);
+      set_lanes(16'hffff);
+      traffic_all(2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      captures_for(150, 4);
+      counts_check();
+      traffic_all(0, 2);
+      vwait(20);
+      verify_taps(1'b1);
+    endtask
+
+    // Bit 8 of ERR_LIMIT takes write strobe 1 and bits 6:0 strobe 0; bit 7 and bits 31:9 read 0. The last value
+    // written is then used by captures.
+    static task automatic band_expect(logic [31:0] data, logic [3:0] strb, logic [31:0] want, string what);
+      reg_write(ADDR_ERR_LIMIT, data, strb);
+      reg_expect(ADDR_ERR_LIMIT, want, $sformatf("ERR_LIMIT after %s (%h, strobes %b)", what, data, strb));
+      shadow_limit = want;
+    endtask
+
+    static task automatic test_band_strobes();
+      reset_all();
+      reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT after reset");
+      band_expect(32'h0000_01ff, 4'hf, 32'h0000_017f, "a write of 1ff");
+      band_expect(32'h0000_0000, 4'hf, 32'h0000_0000, "a write of 0");
+      band_expect(32'hffff_ffff, 4'hf, 32'h0000_017f, "a write of all ones");
+      band_expect(32'hffff_fe80, 4'hf, 32'h0000_0000, "a write of bit 7 and bits 31:9");
+      band_expect(32'h0000_0100, 4'hf, 32'h0000_0100, "a write of bit 8 alone");
+      band_expect(32'h0000_0055, 4'hf, 32'h0000_0055, "a write of 55");
+      band_expect(32'hffff_ffff, 4'b0010, 32'h0000_0155, "strobe 1 alone");
+      band_expect(32'h0000_002a, 4'b0001, 32'h0000_012a, "strobe 0 alone");
+      band_expect(32'h0000_0000, 4'b0010, 32'h0000_002a, "strobe 1 alone");
+      band_expect(32'h0000_01ff, 4'b0001, 32'h0000_007f, "strobe 0 alone");
+      band_expect(32'hffff_ffff, 4'b1100, 32'h0000_007f, "strobes 2 and 3");
+      band_expect(32'hffff_ffff, 4'b0000, 32'h0000_007f, "no strobe");
+      band_expect(32'h0000_0103, 4'b0011, 32'h0000_0103, "strobes 0 and 1");
+      band_expect(32'h0000_0000, 4'b1101, 32'h0000_0100, "every strobe but 1");
+      band_expect(32'hffff_fe03, 4'b0011, 32'h0000_0003, "strobes 0 and 1");
+      band_expect(32'h0000_0100, 4'b0010, 32'h0000_0103, "strobe 1 alone");
+
+      // the band and limit last written, 0x103, hold for captures
+      load_taps(16'h0004, 2);
+      set_lanes(16'h0004);
+      set_step(32'h0000_0208);
+      set_ctrl(1'b1, 1'b1, 2);
+      traffic(2, 2, 4);
+      vwait(40);
+      captures_for(200, 5);
+      band_expect(32'h0000_0000, 4'b0010, 32'h0000_0003, "strobe 1 alone");
+      captures_for(200, 5);
+      counts_check();
+      traffic_all(0, 2);
+      vwait(20);
+      verify_taps(1'b1);
+    endtask
+
+    static task automatic test_id();
+      reset_all();
+      reg_expect(ADDR_ID, ID_VALUE, "ID");
+      reg_write(ADDR_ID, 32'h4550_4401);
+      reg_expect(ADDR_ID, ID_VALUE, "ID after a write of release 1.2's value");
+      set_limit(32'h0000_01ff);
+      reg_expect(ADDR_ID, ID_VALUE, "ID with ERR_LIMIT.wide_band set");
+      aclk_reset_assert();
+      repeat (3) @(posedge aclk_out);
+      axi_abort = 1'b0;
+      vwait(8);
+      aclk_reset_release(0.5);
+      reg_expect(ADDR_ID, ID_VALUE, "ID after an aclk reset");
+      vclk_reset_assert();
+      vwait(6);
+      vclk_reset_release(0.5);
+      reg_expect(ADDR_ID, ID_VALUE, "ID after a vclk reset");
+    endtask
+
+    // REGISTER MAP
+    // Every register is read with ERR_LIMIT.wide_band clear, set with strobe 1 alone, and clear again. The registers
+    // hold values with bits 1:0 and 8 set where they have such bits, so that one that follows a write of bit 8, or
+    // reads it in place of its own, fails.
+    static task automatic register_map_check(string when);
+      logic [15:0] addr[$];
+      logic [31:0] want[$], got;
+      string name[$];
+      logic [63:0] record;
+      record = pack_record(rec_model[2]);
+      addr = '{ADDR_ID, ADDR_CTRL, ADDR_LANE_EN, ADDR_STEP, ADDR_RULE_FLAGS, ADDR_CAP_DROPS, ADDR_LMS_COUNT,
+               ADDR_MEAS_COUNT, ADDR_TAP_WORD0, ADDR_TAP_WORD1, ADDR_TAP_CMD, ADDR_REC_ADDR, ADDR_REC_LO,
+               ADDR_REC_HI, ADDR_ERR_LIMIT};
+      name = '{"ID", "CTRL", "LANE_EN", "STEP", "RULE_FLAGS", "CAP_DROPS", "LMS_COUNT", "MEAS_COUNT", "TAP_WORD0",
+               "TAP_WORD1", "TAP_CMD", "REC_ADDR", "REC_LO", "REC_HI", "ERR_LIMIT"};
+      want = '{ID_VALUE, shadow_ctrl, shadow_lanes, shadow_step, 32'(flags_expected), 32'h0,
+               {16'(lms_skipped), 16'(lms_applied)}, 32'(meas_count), 32'h1234_0503, 32'h0000_0107, 32'h0, 32'h2,
+               record[31:0], record[63:32], shadow_limit};
+      foreach (addr[i]) begin
+        reg_read(addr[i], got);
+        if (got[8] !== want[i][8] || got[1:0] !== want[i][1:0])
+          fail($sformatf("%s %s: bits 8 and 1:0 read %b %b, expected %b %b (%h, expected %h)", name[i], when, got[8],
+                         got[1:0], want[i][8], want[i][1:0], got, want[i]));
+        else if (got !== want[i])
+          fail($sformatf("%s %s reads %h, expected %h", name[i], when, got, want[i]));
+      end
+    endtask
+
+    static task automatic test_register_map();
+      int tags[$], none[$];
+      reset_all();
+      load_taps(16'h0102, 1);
+      set_lanes(16'h0103);
+      set_step(32'h0000_0107);
+      set_ctrl(1'b1, 1'b1, 1);
+      traffic(1, 2, 4);
+      vwait(60);
+      fresh_tags(3, tags, none);
+      foreach (tags[i]) begin
+        capture_t c;
+        c.tag = tags[i];
+        c.error = 5 - 4 * i;
+        c.gap = 4;
+        c.sure = 1'b1;
+        cap_queue.push_back(c);
+      end
+      wait_captures_sent();
+      vwait(lms_bound + 20);
+      chan_mode[1] = 0;
+      while (!traffic_quiet(1, 20))
+        vwait(1);
+
+      // two-cycle rule violations on pins 1 and 8, then single edges until MEAS_COUNT ends in 11
+      script[cyc + 4] = 16'h0102;
+      script[cyc + 5] = 16'h0102;
+      vwait(24);
+      while (meas_count % 4 != 3) begin
+        script[cyc + 4] = 16'h0002;
+        vwait(24);
+      end
+      if (!rec_known[2])
+        fail("bench: record 2 not known");
+      reg_write(ADDR_TAP_WORD0, 32'h1234_0503);
+      reg_write(ADDR_TAP_WORD1, 32'h0000_0107);
+      reg_write(ADDR_REC_ADDR, 32'h0000_0002);
+      set_limit(32'h0000_0003);
+      register_map_check("with wide_band clear");
+      reg_write(ADDR_ERR_LIMIT, 32'h0000_0100, 4'b0010);
+      shadow_limit = 32'h0000_0103;
+      register_map_check("with wide_band set");
+      reg_write(ADDR_ERR_LIMIT, 32'h0000_0000, 4'b0010);
+      shadow_limit = 32'h0000_0003;
+      register_map_check("with wide_band cleared again");
+    endtask
+
+    static task automatic run_test(string name);
+      case (name)
+        "workload":         test_workload();
+        "lanes":            test_vectors_run();
+        "lms_basic":        test_vectors_run();
+        "lms_zero_mean":    test_vectors_run();
+        "lms_clamp":        test_vectors_run();
+        "vectors":          test_vectors_run();
+        "reset_vclk":       test_reset_vclk();
+        "reset_aclk":       test_reset_aclk();
+        "reset_mclk":       test_reset_mclk();
+        "joint_reset":      test_joint_reset();
+        "enables":          test_enables();
+        "rules_fifo":       test_rules_fifo();
+        "overflow":         test_rules_fifo();
+        "collisions":       test_collisions();
+        "band_errors":      run_case(band_cases_dir, "band_errors");
+        "band_clamp":       run_case(band_cases_dir, "band_clamp");
+        "band_switch":      test_band_switch();
+        "band_resets":      test_band_resets();
+        "band_reset_write": test_band_reset_write();
+        "band_strobes":     test_band_strobes();
+        "id":               test_id();
+        "register_map":     test_register_map();
+        default: fail($sformatf("unknown test %s", name));
+      endcase
+    endtask
+
   endclass
 
   // AXI TRANSFER PROCESS
@@ -4126,24 +4600,16 @@
 
   // TESTS
   initial begin
+    string_list_t more;
     #(0.1);
-    case (test_name)
-      "workload":      sequencer::test_workload();
-      "lanes":         sequencer::test_vectors_run();
-      "lms_basic":     sequencer::test_vectors_run();
-      "lms_zero_mean": sequencer::test_vectors_run();
-      "lms_clamp":     sequencer::test_vectors_run();
-      "vectors":       sequencer::test_vectors_run();
-      "reset_vclk":    sequencer::test_reset_vclk();
-      "reset_aclk":    sequencer::test_reset_aclk();
-      "reset_mclk":    sequencer::test_reset_mclk();
-      "joint_reset":   sequencer::test_joint_reset();
-      "enables":       sequencer::test_enables();
-      "rules_fifo":    sequencer::test_rules_fifo();
-      "overflow":      sequencer::test_rules_fifo();
-      "collisions":    sequencer::test_collisions();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    sequencer::run_test(test_name);
+    more = test_list(then_tests);
+    foreach (more[i]) begin
+      test_name = more[i];
+      case_name = test_name;
+      note("next test");
+      sequencer::run_test(test_name);
+    end
     sequencer::finish_run();
   end
 
