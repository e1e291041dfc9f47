--- a/tb/README.rst
+++ b/tb/README.rst
@@ -144,6 +144,62 @@
        unless in use) and its first records are read.
      - R2, R4, R8
 
+Error limit
+===========
+
+Release 1.1 adds ERR_LIMIT. Its tests join existing runs of the patched bench, since sign-off takes at most twelve
+runs, and every check of release 1.0 stays in them. The model judges each capture against ERR_LIMIT as it was when
+the capture was taken.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 85
+
+   * - ``+test=``
+     - added
+   * - ``lms_zero_mean``
+     - Model vectors ``lms_limit_all``: 40 captures skipped with a limit of 1, which leave the taps as they were and
+       still record their errors, then 24 applied with the limit off, which match only if the dither advanced for
+       every skipped one.
+   * - ``lms_clamp``
+     - Model vectors ``lms_limit``: limits of 24, 0, 127, 1, 0 and 9 in turn, with errors at the limit, one above it
+       and of -128, and clamped records that the clamp, the limit or both skip.
+   * - ``reset_vclk``
+     - Twelve ERR_LIMIT writes against a stream of captures after the joint reset, and twelve more after a vclk reset
+       released with edge m on an aclk edge, which aligns the frame with aclk the other way. The limit kept through a
+       vclk reset and used by the first captures after it, and an ERR_LIMIT write presented in reset and taken in the
+       first ready cycle.
+   * - ``reset_aclk``
+     - ERR_LIMIT at 0 after the aclk reset, and a second aclk reset with an ERR_LIMIT write presented in reset, whose
+       limit the captures after it use.
+   * - ``reset_mclk``
+     - ERR_LIMIT kept through the mclk reset and written in the first cycle after it, and the captures that follow
+       use the new limit.
+   * - ``joint_reset``
+     - ERR_LIMIT, written before each trial, reads 0 after an aclk reset and is kept through a vclk reset alone. A
+       last joint reset with an ERR_LIMIT write waiting for the first ready cycle, whose limit the captures after it
+       use.
+   * - ``rules_fifo``
+     - ERR_LIMIT among the read-write registers (each strobe alone, writes to unmapped and read-only addresses), bits
+       6:0 alone written and read back, and 0x004C in place of 0x003C among the unmapped addresses.
+
+The error limit cases are read from ``eco/cases`` (``+eco_cases=DIR``). Line 8 of their ``NAME_config.hex`` holds
+the number of lines in ``NAME_limits.hex``, each the first capture of a limit and the limit. The run writes each
+limit once every capture before it has been handled, and then compares the taps with the bench's own model.
+
+Where an ERR_LIMIT write meets a stream of captures, the stream arrives faster than the LMS engine takes it, so a
+capture is taken at the end of every frame. LMS_COUNT gives how many captures met the old limit. The measured pin's
+edges give the edge at which each applied update's capture was taken, because the first edge to use the update is
+the one sampled 6 cycles after the take (word 0 is written in frame cycle 1 of the next frame). Every take of one
+alignment must fall in one phase of the frame, and the last capture judged by the old limit must be taken at or
+before the edge that accepts the write, the next one after it. At least one of the 24 trials must find a capture
+taken at the accepting edge itself, which only one of the two alignments can give, as aclk rises on every second
+vclk edge.
+
+The patched bench also leaves the record of an edge unknown when two versions of its set give the edge's code with
+different clamp flags (a code of 0 or 1023), and sends no capture for it. The bench of release 1.0 takes the first
+such version. With the limit of 9 in ``reset_mclk`` and seed 2, that modelled a clamped record as unclamped.
+
 Lane clocks and tap reads
 =========================
 
--- a/tb/epd_tb_pkg.sv
+++ b/tb/epd_tb_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [15:0] ADDR_REC_ADDR   = 16'h0030;
   localparam logic [15:0] ADDR_REC_LO     = 16'h0034;
   localparam logic [15:0] ADDR_REC_HI     = 16'h0038;
+  localparam logic [15:0] ADDR_ERR_LIMIT  = 16'h003C;
 
   localparam logic [31:0] ID_VALUE   = 32'h4550_4401;
   localparam logic [31:0] STEP_RESET = 32'h0000_0612;
@@ -127,6 +128,11 @@
     return rec.clamp != 0 && ((rec.corrected == 0 && error > 0) || (rec.corrected == 1023 && error < 0));
   endfunction
 
+  // ERR_LIMIT of 0 is off; an error of -128 is over every other limit
+  function automatic bit over_limit(int error, int limit);
+    return limit != 0 && (error > limit || error < -limit);
+  endfunction
+
   // POWER COUNTS
   // The bench sets power_window over the workload's power window and predicts the counts there from its stimulus.
   // The power checks, where a build adds them, count what the partitions did and set power_checks_on.
--- a/tb/esraj_epd_tb.sv
+++ b/tb/esraj_epd_tb.sv
@@ -126,6 +126,7 @@
   string       test_name = "workload";
   string       case_name;
   string       cases_dir = "tests/cases";
+  string       eco_cases_dir = "eco/cases";
   int          seed = 1;
   int          errors = 0;
   int          cyc = 0;                        // vclk rising edges so far
@@ -304,6 +305,22 @@
   logic [31:0] shadow_ctrl = '0;
   logic [31:0] shadow_lanes = '0;
   logic [31:0] shadow_step = STEP_RESET;
+  logic [31:0] shadow_limit = '0;
+
+  // LIMIT TRIALS
+  // Edges of the measured pin while a stream of captures meets an ERR_LIMIT write, kept with the lane state they
+  // met, so that the version each one used can be found once the stream's outcome is known.
+  typedef struct {
+    int cyc;
+    int gap;
+    int code;
+    int level;
+    int last, h1, h2, h3;
+    int got;
+  } limit_edge_t;
+
+  int          limit_pin = -1;
+  limit_edge_t limit_edges[$];
 
   function automatic void lane_make_idle(int c);
     lane_idle[c] = 1'b1;
@@ -367,7 +384,8 @@
         if (matched < 0 && t.corrected == got_code) begin
           matched = i;
           r = t;
-        end
+        end else if (matched >= 0 && t.corrected == got_code && t.clamp != r.clamp)
+          known = 0;                           // the record's clamp flag depends on the version used
       end
       if (differ)
         edges_discriminated++;
@@ -405,6 +423,8 @@
       else
         probe_state.push_back(-1);
     end
+    if (c == limit_pin)
+      limit_edges.push_back('{e.cyc, gap, e.code, e.level, last, h1, h2, h3, got_code});
     if (latency_seen < 0)
       latency_seen = k - e.cyc;
     if (sb_meas_on && c == sb_meas_pin)
@@ -731,7 +751,7 @@
 
   function automatic int pick_recent_tag();
     for (int i = recent_tag.size() - 1; i >= 0; i--)
-      if (recent_cycle[i] <= cyc - 8)
+      if (recent_cycle[i] <= cyc - 8 && rec_known[recent_tag[i]])
         return recent_tag[i];
     return -1;
   endfunction
@@ -781,7 +801,7 @@
     end
     rec = rec_model[tag];
     key = tap_key(sb_meas_pin, rec.tset);
-    if (lms_skips(rec, error))
+    if (lms_skips(rec, error) || over_limit(error, int'(shadow_limit)))
       lms_skipped++;
     else if (versions[key].size() == 0)
       fail($sformatf("bench: LMS update of tap set %0d of pin %0d that was never loaded", rec.tset, sb_meas_pin));
@@ -946,6 +966,7 @@
     end
     shadow_ctrl = '0;
     shadow_lanes = '0;
+    shadow_limit = '0;
     sb_meas_on = 1'b0;
     sb_lms_on = 1'b0;
     model_step(STEP_RESET);
@@ -959,6 +980,8 @@
       seed = 1;
     if ($value$plusargs("cases=%s", cases_dir))
       ;
+    if ($value$plusargs("eco_cases=%s", eco_cases_dir))
+      ;
     case_name = test_name;
     if ($value$plusargs("case=%s", case_name))
       ;
@@ -988,6 +1011,7 @@
   logic [63:0] vec_records [256];
   logic [31:0] vec_counts [4];
   logic [31:0] vec_flags [4];
+  logic [31:0] vec_limits [64];                // first capture << 8 | ERR_LIMIT, one line per limit
 
   // TEST HELPERS
   // Captures for measured edges whose records carry no error yet, newest first, skipping the tags given.
@@ -1280,6 +1304,11 @@
       model_step(value);
     endtask
 
+    static task automatic set_limit(logic [31:0] value);
+      reg_write(ADDR_ERR_LIMIT, value);
+      shadow_limit = value & 32'h0000_007f;
+    endtask
+
     static task automatic set_lanes(logic [15:0] mask);
       for (int c = 0; c < 16; c++)
         if (mask[c] != shadow_lanes[c])
@@ -1832,34 +1861,55 @@
                        reads_b_due));
     endtask
 
-    static task automatic run_case(string name);
+    // Taps of every set of a case against the bench's own LMS model, between two limits.
+    static task automatic case_taps_check(string name, int sets, int taken);
+      logic [31:0] word0, word1;
+      for (int i = 0; i < sets; i++) begin
+        int pin, tset, key;
+        pin = int'(vec_taps[i][79:76]);
+        tset = int'(vec_taps[i][70:64]);
+        key = tap_key(pin, tset);
+        tap_read_raw(pin, tset, 4'hf, word0, word1);
+        if ({word1, word0} !== {versions[key][$].word1, versions[key][$].word0})
+          fail($sformatf("case %s pin %0d set %0d after %0d captures: taps %h %h, bench model %h %h", name, pin, tset,
+                         taken, word1, word0, versions[key][$].word1, versions[key][$].word0));
+      end
+    endtask
+
+    static task automatic run_case(string dir, string name);
       string base;
       string parts[$];
-      int cycles, sets, captures, records;
+      int cycles, sets, captures, records, limits, segment;
       bit lms;
       logic [31:0] data, word0, word1;
       logic [63:0] value;
-      base = {cases_dir, "/", name, "_"};
+      base = {dir, "/", name, "_"};
       if (!file_exists({base, "config.hex"})) begin
         fail($sformatf("missing vector file %sconfig.hex", base));
         return;
       end
+      // a case without limits has no line 8, which must then read 0
+      foreach (vec_config[i])
+        vec_config[i] = '0;
       $readmemh({base, "config.hex"}, vec_config);
       cycles = int'(vec_config[0]);
       sets = int'(vec_config[1]);
       captures = int'(vec_config[2]);
       records = int'(vec_config[6]);
+      limits = int'(vec_config[8]);
       lms = captures > 0;
       if (int'(vec_config[7]) != HISTORY_DEPTH)
         fail($sformatf("case %s was written for history depth %0d, the bench uses %0d", name, vec_config[7],
                        HISTORY_DEPTH));
-      if (cycles > VEC_MAX || sets > 2048 || captures > 8192 || records > 256) begin
+      if (cycles > VEC_MAX || sets > 2048 || captures > 8192 || records > 256 || limits > 64) begin
         fail($sformatf("case %s is larger than the bench's arrays", name));
         return;
       end
       parts = '{"taps", "stim", "expect", "flags"};
       if (lms)
         parts = '{"taps", "stim", "expect", "flags", "captures", "expect_taps", "expect_records", "expect_counts"};
+      if (limits > 0)
+        parts.push_back("limits");
       foreach (parts[i])
         if (!file_exists({base, parts[i], ".hex"})) begin
           fail($sformatf("missing vector file %s%s.hex", base, parts[i]));
@@ -1875,10 +1925,13 @@
         $readmemh({base, "expect_records.hex"}, vec_records);
         $readmemh({base, "expect_counts.hex"}, vec_counts);
       end
+      if (limits > 0)
+        $readmemh({base, "limits.hex"}, vec_limits);
       note($sformatf("case %s: %0d cycles, %0d tap sets, %0d captures", name, cycles, sets, captures));
 
       reset_all();
       set_step(vec_config[3]);
+      reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT after reset");
       for (int i = 0; i < sets; i++)
         tap_write(int'(vec_taps[i][79:76]), int'(vec_taps[i][70:64]), vec_taps[i][31:0], vec_taps[i][63:32]);
       set_lanes(vec_config[5][15:0]);
@@ -1902,14 +1955,28 @@
       if (!lms)
         return;
 
+      // a new limit is written once every capture before it has been handled
+      segment = 0;
       for (int i = 0; i < captures; i++) begin
         capture_t c;
+        if (segment < limits && int'(vec_limits[segment][31:8]) == i) begin
+          if (i > 0) begin
+            wait_captures_sent();
+            vwait(lms_bound + 20);
+            case_taps_check(name, sets, i);
+          end
+          set_limit({24'h0, vec_limits[segment][7:0]});
+          reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT");
+          segment++;
+        end
         c.tag = int'(vec_captures[i][15:8]);
         c.error = int'($signed(vec_captures[i][7:0]));
         c.gap = 7;
         c.sure = sb_meas_on && sb_lms_on;
         cap_queue.push_back(c);
       end
+      if (segment != limits)
+        fail($sformatf("case %s: %0d of %0d limits used", name, segment, limits));
       wait_captures_sent();
       vwait(60);
       for (int i = 0; i < sets; i++) begin
@@ -1941,11 +2008,16 @@
                        lms_skipped, meas_count, vec_counts[0], vec_counts[1]));
     endtask
 
+    // The step case rides along with the basic one, and the error limit cases with the zero-mean and clamp ones, as
+    // runs are limited.
     static task automatic test_vectors_run();
-      run_case(case_name);
-      // the step case rides along with the basic one, as runs are limited
+      run_case(cases_dir, case_name);
       if (case_name == "lms_basic")
-        run_case("lms_step");
+        run_case(cases_dir, "lms_step");
+      if (case_name == "lms_zero_mean")
+        run_case(eco_cases_dir, "lms_limit_all");
+      if (case_name == "lms_clamp")
+        run_case(eco_cases_dir, "lms_limit");
     endtask
 
     static task automatic captures_for(int cycles, int error);
@@ -1963,6 +2035,7 @@
       reg_expect(ADDR_CTRL, shadow_ctrl, "CTRL");
       reg_expect(ADDR_LANE_EN, shadow_lanes, "LANE_EN");
       reg_expect(ADDR_STEP, shadow_step, "STEP");
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT");
       reg_expect(ADDR_RULE_FLAGS, 32'h0, "RULE_FLAGS");
       reg_expect(ADDR_LMS_COUNT, 32'h0, "LMS_COUNT");
       reg_expect(ADDR_MEAS_COUNT, 32'h0, "MEAS_COUNT");
@@ -2144,8 +2217,215 @@
                        outcomes[0], outcomes[1], outcomes[2]));
     endtask
 
+    // ERR_LIMIT WRITTEN IN MID-STREAM
+    // Captures of one error arrive faster than the LMS takes them, and an ERR_LIMIT write in mid-stream moves the
+    // limit across that error. The first edge of the measured pin to use an applied update is the one sampled 6
+    // cycles after its capture was taken (word 0 is written in frame cycle 1 of the next frame), so the edges give
+    // the take edge of every applied update, and all takes must share one phase of the frame.
+    static task automatic limit_switch_trials(int pin, int trials, inout int same_edge);
+      int tset, key, saved_tsets[$], tags[$], none[$], bound_low[$], bound_high[$];
+      int trial_accept[$], trial_low[$], trial_high[$], trial_forward[$], offsets[2][6];
+      int phases, take_phase;
+      logic [31:0] count;
+      saved_tsets = chan_tsets[pin];
+      tset = chan_tsets[pin][0];
+      key = tap_key(pin, tset);
+      chan_tsets[pin] = '{tset};
+      chan_code_low[pin] = 300;
+      chan_code_high[pin] = 700;
+      set_step(32'h0000_0012);
+      traffic(pin, 2, 3);
+      foreach (offsets[d, r])
+        offsets[d][r] = 0;
+      vwait(60);
+
+      for (int trial = 0; trial < trials; trial++) begin
+        int error, magnitude, old_limit, new_limit, judged_old, applied, skipped, accept, found, start, matched;
+        int latest, first_new[$], last_old[$];
+        bit forward;
+        taps_t steps[$];
+        magnitude = $urandom_range(8, 30);
+        error = ((trial / 2) % 3 == 2) ? -magnitude : magnitude;
+        forward = (trial % 2) == 0;              // the old limit takes the error, the new one skips it
+        old_limit = forward ? (((trial / 2) % 2) ? magnitude : 0) : magnitude - 1;
+        new_limit = forward ? magnitude - 1 : magnitude;
+
+        // a known set, biased against the way that every applied update moves it by the whole error
+        tap_write(pin, tset, probe_word0(), probe_word1((error > 0) ? 150 : -150));
+        set_limit(old_limit);
+        vwait(12);
+        fresh_tags(12, tags, none);
+        foreach (tags[i])
+          if (rec_model[tags[i]].tset != tset)
+            fail($sformatf("bench: limit trial record %0d is on set %0d", tags[i], rec_model[tags[i]].tset));
+        limit_edges.delete();
+        limit_pin = pin;
+        loose[pin] = 1'b1;
+        start = cyc;
+        foreach (tags[i]) begin
+          capture_t c;
+          c.tag = tags[i];
+          c.error = error;
+          c.gap = (i < 2) ? 0 : 4;
+          c.sure = 1'b0;
+          cap_queue.push_back(c);
+        end
+        while (cyc < start + 28 + trial % 6)
+          vwait(1);
+        set_limit(new_limit);
+        accept = axi_taken_cycle;
+        wait_captures_sent();
+        vwait(lms_bound + 20);
+        chan_mode[pin] = 0;
+        while (!traffic_quiet(pin, 12))
+          vwait(1);
+        limit_pin = -1;
+
+        // the count tells how many captures met the old limit
+        reg_read(ADDR_LMS_COUNT, count);
+        applied = (int'(count[15:0]) - lms_applied) & 16'hffff;
+        skipped = (int'(count[31:16]) - lms_skipped) & 16'hffff;
+        if (applied + skipped != tags.size())
+          fail($sformatf("limit trial %0d: %0d captures applied and %0d skipped of %0d", trial, applied, skipped,
+                         tags.size()));
+        judged_old = forward ? applied : skipped;
+        if (judged_old == 0 || judged_old == tags.size())
+          fail($sformatf("bench: limit trial %0d: write at edge %0d outside the stream (%0d of %0d before it)", trial,
+                         accept, judged_old, tags.size()));
+        steps.delete();
+        first_new.delete();
+        last_old.delete();
+        steps.push_back(unpack_taps(versions[key][$].word0, versions[key][$].word1));
+        foreach (tags[i]) begin
+          record_t rec;
+          rec = rec_model[tags[i]];
+          if (lms_skips(rec, error) || over_limit(error, (i < judged_old) ? old_limit : new_limit))
+            lms_skipped++;
+          else begin
+            steps.push_back(lms_update(steps[$], rec, error, step_width, step_bias, lfsr));
+            lms_applied++;
+          end
+          rec_model[tags[i]].error = error;
+          rec_model[tags[i]].error_valid = 1;
+          rec_capture_cycle[tags[i]] = cyc;
+          lfsr = lfsr_next(lfsr);
+        end
+
+        // the version that each edge used, which only moves forward
+        foreach (steps[u]) begin
+          first_new.push_back(32'h7fff_ffff);
+          last_old.push_back(-1);
+        end
+        latest = 0;
+        foreach (limit_edges[i]) begin
+          limit_edge_t e;
+          int fits;
+          e = limit_edges[i];
+          fits = 0;
+          matched = -1;
+          foreach (steps[u]) begin
+            lane_result_t t;
+            t = lane_correct(e.gap, e.code, e.level, e.last, e.h1, e.h2, e.h3, pack_word0(steps[u]),
+                             pack_word1(steps[u]));
+            if (t.corrected == e.got) begin
+              fits++;
+              matched = u;
+            end
+          end
+          if (fits == 0)
+            fail($sformatf("limit trial %0d: pin %0d edge sampled at %0d (code %0d): %0d, from no update of the stream",
+                           trial, pin, e.cyc, e.code, e.got));
+          else if (fits == 1) begin
+            if (matched < latest)
+              fail($sformatf("limit trial %0d: pin %0d edge sampled at %0d went back from update %0d to %0d", trial, pin,
+                             e.cyc, latest, matched));
+            latest = matched;
+            for (int u = 1; u <= matched; u++)
+              if (e.cyc < first_new[u])
+                first_new[u] = e.cyc;
+            for (int u = matched + 1; u < steps.size(); u++)
+              last_old[u] = e.cyc;
+          end
+        end
+        for (int u = 1; u < steps.size(); u++)
+          if (last_old[u] < 0 || first_new[u] == 32'h7fff_ffff)
+            fail($sformatf("limit trial %0d: update %0d not seen between two edges (%0d, %0d)", trial, u, last_old[u],
+                           first_new[u]));
+          else begin
+            bound_low.push_back(last_old[u]);
+            bound_high.push_back(first_new[u]);
+          end
+        if (steps.size() > 1) begin
+          trial_accept.push_back(accept);
+          trial_forward.push_back(forward);
+          trial_low.push_back(last_old[forward ? steps.size() - 1 : 1]);
+          trial_high.push_back(first_new[forward ? steps.size() - 1 : 1]);
+        end
+        note($sformatf("limit trial %0d: error %0d, limit %0d to %0d at edge %0d, %0d applied, %0d skipped", trial,
+                       error, old_limit, new_limit, accept, applied, skipped));
+
+        // the set as the stream left it, checked and pinned
+        void'(version_add(key, pack_word0(steps[$]), pack_word1(steps[$]), cyc, cyc));
+        loose[pin] = 1'b0;
+        tap_check(pin, tset, 1'b1, found);
+        foreach (tags[i])
+          rec_check(tags[i]);
+        traffic(pin, 2, 3);
+        vwait(20);
+      end
+      counts_check();
+
+      // one take phase must fit every update
+      phases = 6'h3f;
+      foreach (bound_low[i]) begin
+        int mask;
+        mask = 0;
+        for (int x = bound_low[i] + 1; x <= bound_high[i] && x <= bound_low[i] + 6; x++)
+          mask |= 1 << (x % 6);
+        phases &= mask;
+      end
+      take_phase = -1;
+      for (int r = 0; r < 6; r++)
+        if (phases == (1 << r))
+          take_phase = r;
+      if (take_phase < 0)
+        fail($sformatf("limit trials: the write-backs of %0d updates fit take phases %b (edge modulo 6), expected one",
+                       bound_low.size(), 6'(phases)));
+      else
+        foreach (trial_accept[i]) begin
+          int take, takes, last_taken_old;
+          take = -1;
+          takes = 0;
+          for (int x = trial_low[i] + 1; x <= trial_high[i] && x <= trial_low[i] + 12; x++)
+            if (x % 6 == take_phase) begin
+              take = x - 6;
+              takes++;
+            end
+          // the update next to the write belongs to the last capture taken before it, or the first one after
+          last_taken_old = trial_forward[i] ? take : take - 6;
+          if (takes != 1)
+            fail($sformatf("limit trial %0d: %0d take edges fit the update seen between edges %0d and %0d", i, takes,
+                           trial_low[i], trial_high[i]));
+          else if (last_taken_old > trial_accept[i] || last_taken_old + 6 <= trial_accept[i])
+            fail($sformatf("limit trial %0d: write accepted at edge %0d, last capture judged by the old limit taken at %0d",
+                           i, trial_accept[i], last_taken_old));
+          else begin
+            offsets[trial_forward[i]][trial_accept[i] - last_taken_old]++;
+            if (last_taken_old == trial_accept[i])
+              same_edge++;
+          end
+        end
+      note($sformatf("limit trials: takes at edges %0d modulo 6; writes accepted 0..5 edges after the last old take: %p",
+                     take_phase, offsets));
+
+      chan_tsets[pin] = saved_tsets;
+      chan_code_low[pin] = 0;
+      chan_code_high[pin] = 1023;
+      set_limit(32'h0);
+    endtask
+
     static task automatic test_reset_vclk();
-      int index, pin, tset, found, release_edge;
+      int index, pin, tset, found, release_edge, same_edge;
       bit ok;
       logic [1:0] resp;
       logic [31:0] data;
@@ -2156,6 +2436,12 @@
       set_ctrl(1'b1, 1'b1, 2);
       traffic_all(2, 4);
       vwait(40);
+      same_edge = 0;
+      limit_switch_trials(2, 12, same_edge);
+
+      // the limit holds through the vclk reset below
+      set_step(32'h0000_0208);
+      set_limit(32'h0000_000a);
       captures_for(300, 12);
       script[cyc + 6] = 16'h2000;
       script[cyc + 7] = 16'h2000;
@@ -2206,7 +2492,7 @@
       if (found == index)
         fail("tap write that ended with SLVERR was carried out after the vclk reset");
 
-      // measurement restarts from tag 0 with the dither at 1
+      // measurement restarts from tag 0 with the dither at 1 and the limit kept
       traffic_all(2, 4);
       set_ctrl(1'b1, 1'b1, 2);
       captures_for(200, 12);
@@ -2251,6 +2537,46 @@
       join
       vwait(30);
       regs_after_vclk_reset();
+
+      // An ERR_LIMIT write presented in reset completes in the first cycle ready is high. The release puts edge m on
+      // an aclk edge, which aligns the frame with aclk the other way from the joint reset, so that one of the two
+      // sets of limit trials can take a capture at the edge that accepts the write.
+      set_limit(32'h0000_0021);
+      @(posedge vclk);
+      #(drive_ns);
+      vclk_reset_assert();
+      traffic_around_release();
+      fork
+        begin
+          reg_write(ADDR_ERR_LIMIT, 32'h0000_0015);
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
+      shadow_limit = 32'h0000_0015;
+      vwait(30);
+      regs_after_vclk_reset();
+      traffic_all(2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      limit_switch_trials(2, 12, same_edge);
+      if (same_edge == 0)
+        fail("bench: no limit trial took a capture at the edge that accepted the write");
+      note($sformatf("%0d limit trials took a capture at the edge that accepted the write", same_edge));
       reset_frame_trials();
       traffic_all(0, 2);
       vwait(20);
@@ -2269,6 +2595,7 @@
       set_ctrl(1'b1, 1'b1, 2);
       traffic_all(2, 4);
       vwait(40);
+      set_limit(32'h0000_0009);
       captures_for(250, 12);
       script[cyc + 5] = 16'h2000;
       script[cyc + 6] = 16'h2000;
@@ -2319,6 +2646,7 @@
       reg_expect(ADDR_CTRL, 32'h0, "CTRL");
       reg_expect(ADDR_LANE_EN, 32'h0, "LANE_EN");
       reg_expect(ADDR_STEP, STEP_RESET, "STEP");
+      reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT");
       reg_expect(ADDR_TAP_WORD0, 32'h0, "TAP_WORD0");
       reg_expect(ADDR_TAP_WORD1, 32'h0, "TAP_WORD1");
       reg_expect(ADDR_REC_ADDR, 32'h0, "REC_ADDR");
@@ -2336,6 +2664,35 @@
       set_ctrl(1'b1, 1'b1, 2);
       captures_for(150, 12);
       counts_check();
+
+      // an ERR_LIMIT write presented in reset completes in the first cycle ready is high and sets the limit of every
+      // capture after it
+      set_limit(32'h0000_0028);
+      aclk_reset_assert();
+      repeat (3) @(posedge aclk_out);
+      axi_abort = 1'b0;
+      fork
+        begin
+          reg_write(ADDR_ERR_LIMIT, 32'h0000_0007);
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
+      shadow_limit = 32'h0000_0007;
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT written in the first cycle after the aclk reset");
+      set_lanes(16'hffff);
+      set_step(32'h0000_0208);
+      traffic(2, 2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      captures_for(150, 12);
+      counts_check();
       traffic_all(0, 2);
       vwait(20);
       verify_taps(1'b1);
@@ -2353,6 +2710,7 @@
       traffic_all(2, 4);
       traffic(2, 1, 2);
       vwait(40);
+      set_limit(32'h0000_0009);
       captures_for(200, 12);
       chan_mode[2] = 0;
       while (!traffic_quiet(2, 20))
@@ -2383,6 +2741,7 @@
       ->inputs_changed;
       reset_edge = cyc;
       reg_expect(ADDR_ID, ID_VALUE, "ID during the mclk reset");
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT during the mclk reset");
       repeat (2) @(posedge mclk);
 
       // the release falls between mclk edges m - 1 and m; of captures at m, m + 1 and m + 2 the last is taken
@@ -2402,6 +2761,10 @@
       #(3.0);
       rst_mclk_n = 1'b1;
       ->inputs_changed;
+
+      // An ERR_LIMIT write in the first cycle after the release. The captures above are judged the same by both
+      // limits, and the model takes the new one once they are resolved.
+      reg_write(ADDR_ERR_LIMIT, 32'h0000_0007);
       wait_captures_sent();
       vwait(60);
       reg_expect(ADDR_CAP_DROPS, 32'h0, "CAP_DROPS after the mclk reset");
@@ -2416,6 +2779,11 @@
       if (!rec_model[late[2]].error_valid)
         fail("capture at mclk edge m + 2 after the mclk reset was not taken");
       counts_check();
+      shadow_limit = 32'h0000_0007;
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT written after the mclk reset");
+      traffic(2, 1, 2);
+      captures_for(150, 12);
+      counts_check();
       traffic_all(0, 2);
       vwait(20);
       verify_taps(1'b1);
@@ -2449,6 +2817,7 @@
         early = trial < 3;
         pin = (3 + 5 * trial) % 16;
         tset = chan_tsets[pin][trial % 2];
+        set_limit(3 + trial);
         vwait(40);
         note($sformatf("reset trial %0d: %s, %s the vclk logic can take the tap write to pin %0d set %0d", trial,
                        (kind == 0) ? "both resets" : (kind == 1) ? "vclk reset" : "aclk reset",
@@ -2534,6 +2903,8 @@
           end
         join
         vwait(24);
+        reg_expect(ADDR_ERR_LIMIT, shadow_limit, (kind == 1) ? "ERR_LIMIT kept through the vclk reset" :
+                   "ERR_LIMIT after the aclk reset");
         set_step(32'h0000_0612);
         set_lanes(16'hffff);
         traffic_all(2, 4);
@@ -2548,6 +2919,39 @@
       cap_auto_period = 0;
       cap_auto_zero = 0;
       vwait(60);
+
+      // a joint reset with an ERR_LIMIT write waiting for the first cycle that ready is high, whose limit then
+      // holds for every capture
+      set_limit(32'h0000_0032);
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
+      reg_write(ADDR_ERR_LIMIT, 32'h0000_000b);
+      if (axi_taken_cycle - release_edge < 8 || axi_taken_cycle - release_edge > 24)
+        fail($sformatf("ERR_LIMIT write accepted %0d cycles after the joint reset ended", axi_taken_cycle - release_edge));
+      shadow_limit = 32'h0000_000b;
+      reg_expect(ADDR_ERR_LIMIT, shadow_limit, "ERR_LIMIT written in the first cycle after the joint reset");
+      set_step(32'h0000_0208);
+      set_lanes(16'hffff);
+      traffic_all(2, 4);
+      set_ctrl(1'b1, 1'b1, 2);
+      captures_for(200, 12);
+      counts_check();
       traffic_all(0, 2);
       vwait(20);
       verify_taps(1'b1);
@@ -2863,12 +3267,12 @@
       vwait(20);
       reg_expect(ADDR_ID, ID_VALUE, "ID");
       read_write = '{ADDR_CTRL, ADDR_LANE_EN, ADDR_STEP, ADDR_TAP_WORD0, ADDR_TAP_WORD1, ADDR_REC_ADDR,
-                     ADDR_RULE_FLAGS, ADDR_CAP_DROPS, ADDR_LMS_COUNT, ADDR_MEAS_COUNT, ADDR_REC_HI};
+                     ADDR_RULE_FLAGS, ADDR_CAP_DROPS, ADDR_LMS_COUNT, ADDR_MEAS_COUNT, ADDR_REC_HI, ADDR_ERR_LIMIT};
       foreach (read_write[i]) begin
         reg_read(read_write[i], data);
         saved.push_back(data);
       end
-      unmapped = '{16'h002C, 16'h003C, 16'h0040, 16'h0044, 16'h0100, 16'h1004, 16'h8000, 16'hFFFC};
+      unmapped = '{16'h002C, 16'h0040, 16'h0044, 16'h004C, 16'h0100, 16'h1004, 16'h8000, 16'hFFFC};
       foreach (unmapped[i]) begin
         axi_read(unmapped[i], data, resp);
         if (resp !== RESP_SLVERR || data !== 32'h0)
@@ -2919,8 +3323,9 @@
       begin
         logic [15:0] rw_addr[$];
         logic [31:0] rw_bits[$], restore[$], current, written, want, got;
-        rw_addr = '{ADDR_CTRL, ADDR_LANE_EN, ADDR_STEP, ADDR_TAP_WORD0, ADDR_TAP_WORD1, ADDR_REC_ADDR};
-        rw_bits = '{32'h0000_0f02, 32'h0000_ffff, 32'h0000_1f1f, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_00ff};
+        rw_addr = '{ADDR_CTRL, ADDR_LANE_EN, ADDR_STEP, ADDR_TAP_WORD0, ADDR_TAP_WORD1, ADDR_REC_ADDR, ADDR_ERR_LIMIT};
+        rw_bits = '{32'h0000_0f02, 32'h0000_ffff, 32'h0000_1f1f, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_00ff,
+                    32'h0000_007f};
         foreach (rw_addr[i]) begin
           reg_read(rw_addr[i], current);
           restore.push_back(current);
@@ -2950,6 +3355,18 @@
         set_lanes(16'hffff);
       end
 
+      // ERR_LIMIT holds bits 6:0 alone, written with strobe 0
+      set_limit(32'hffff_ffff);
+      reg_expect(ADDR_ERR_LIMIT, 32'h0000_007f, "ERR_LIMIT after a write of all ones");
+      set_limit(32'hffff_ff80);
+      reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT after a write of ffffff80");
+      set_limit(32'h0000_0055);
+      reg_write(ADDR_ERR_LIMIT, 32'hffff_ff2a, 4'b1110);
+      reg_expect(ADDR_ERR_LIMIT, 32'h0000_0055, "ERR_LIMIT after a write without strobe 0");
+      reg_write(ADDR_ERR_LIMIT, 32'h0000_00aa, 4'b0001);
+      reg_expect(ADDR_ERR_LIMIT, 32'h0000_002a, "ERR_LIMIT after a write of aa with strobe 0 alone");
+      set_limit(32'h0);
+
       // TAP_CMD takes its fields from the whole word; bits 31:30 of a tap word are written as 0
       begin
         logic [31:0] word0, word1, got0, got1;
