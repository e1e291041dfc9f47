--- a/tb/README.rst
+++ b/tb/README.rst
@@ -214,6 +214,60 @@
 different clamp flags (a code of 0 or 1023), and sends no capture for it. The bench of release 1.0 takes the first
 such version. With the limit of 9 in ``reset_mclk`` and seed 2, that modelled a clamped record as unclamped.
 
+Release 1.2
+===========
+
+Release 1.2 changes the update itself, so the patched bench's LMS model follows it: the dither register takes eight
+LFSR steps at every edge of a frame that handles a capture, each tap adds its own word (t0 and t1 the register in
+frame cycles 3 and 4, t2 and t3 the same turned by 16 bits, tl and tb the register of cycle 5 turned), an error of
+-1, 0 or +1 is used as 0, and an error beyond a set limit is used as the limit with its sign. The clamp rule alone
+skips a capture. Every run and check of release 1.1 stays, with these changes and additions:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 85
+
+   * - ``+test=``
+     - changed or added
+   * - ``lms_basic``
+     - Model vectors of release 1.2 for ``lms_basic`` and ``lms_step``, then ``lms_dead_band``: 60 errors of -1, 0
+       and +1 with the limit at 0, 1 and 5 and both steps at 0, which leave every tap as it was and count as
+       applied, except those that the clamp rule skips on a set clamped at 0.
+   * - ``lms_zero_mean``
+     - Model vectors of release 1.2 for ``lms_zero_mean`` and ``lms_limit_all`` (40 errors used as one code with a
+       limit of 1), then ``lms_dither``: 60 captures of records whose four widths are all 255, with s_w = 14. In 39
+       of them the four width taps step apart, and in 21 the bias steps apart from what the unturned register of
+       cycle 5 would give.
+   * - ``lms_clamp``
+     - Model vectors of release 1.2 for ``lms_clamp`` and ``lms_limit``: errors under, at and one above each limit,
+       -128 limited and with no limit, the dead band, and the clamp rule on clamped records with a limit set.
+   * - ``reset_vclk``
+     - The 24 ERR_LIMIT writes in mid-stream move the limit across the error, so that one of the two limits cuts it.
+       Every capture is applied, and the taps read back after the stream must fit exactly one split of it between
+       the old limit and the new.
+   * - ``reset_aclk``
+     - Three aclk resets asserted across a backlog of captures beyond the limit (review case L5). The captures taken
+       are found from their records and replayed with the limit and STEP of before the reset, and must give the taps
+       read back. LMS_COUNT must not move once the LMS is enabled again. Then eight ERR_LIMIT writes met by the aclk
+       reset, asserted from two cycles before the accepting edge to one after it (L8): ERR_LIMIT reads 0 after each,
+       and no response is awaited.
+   * - ``reset_mclk``
+     - 34 captures into an empty FIFO swept across an ERR_LIMIT write that moves the limit across the error (L7).
+       The write is accepted at vclk edges 1 to 17 after the mclk edge that samples the capture. At edge 2 or earlier
+       the capture must use the new limit, at edge 12 or later the old one, and in between either.
+   * - ``joint_reset``
+     - Two staggered releases of a joint reset, 10 to 13 cycles apart (L6). With rst_vclk_n last, edge m of its
+       release on an aclk edge, it acts as a vclk reset alone, and twelve ERR_LIMIT writes in mid-stream follow, of
+       which at least one must meet a capture taken at the accepting edge. With rst_aclk_n last it acts as an aclk
+       reset alone. Each time an ERR_LIMIT write presented in reset is taken within 10 (vclk last) or 8 (aclk last)
+       cycles of the later release, and the captures after it use its limit.
+
+Release 1.2's LMS cases are read from ``eco/cases-1.2`` (``+lms_cases=DIR``), ``lanes`` still from ``tests/cases``.
+In the empty FIFO trials the bench takes the mclk edge that samples the capture from ``cap_valid`` itself, and the
+accepting edge from the write's handshake. Its own clock trees are ideal, so every take falls on edges 4 to 11 and the
+outcome is exact from edge 3 down and from edge 11 up. With seed 1 the new limit was used for writes accepted at
+edges 1 to 7 and the old one for writes at edges 5 to 17.
+
 Lane clocks and tap reads
 =========================
 
--- a/tb/epd_tb_pkg.sv
+++ b/tb/epd_tb_pkg.sv
@@ -98,10 +98,42 @@
   endfunction
 
   // LMS UPDATE
+  // The dither register takes DITHER_LEAP LFSR steps at every edge of a frame that handles a capture. t0 and t1 add
+  // it as it stands in frame cycles 3 and 4, t2 and t3 add it turned by 16 bits in the same cycles, and tl and tb
+  // add it turned in cycle 5. The model's dither is the register at the start of the frame.
+  localparam int DITHER_LEAP = 8;
+  localparam int DEAD_BAND = 1;
+
   function automatic logic [31:0] lfsr_next(logic [31:0] d);
     return {d[30:0], d[31] ^ d[21] ^ d[1] ^ d[0]};
   endfunction
 
+  function automatic logic [31:0] lfsr_leap(logic [31:0] d, int steps);
+    for (int i = 0; i < steps; i++)
+      d = lfsr_next(d);
+    return d;
+  endfunction
+
+  function automatic logic [31:0] dither_turned(logic [31:0] d);
+    return {d[15:0], d[31:16]};
+  endfunction
+
+  // the register after the frame of one capture
+  function automatic logic [31:0] dither_next(logic [31:0] d);
+    return lfsr_leap(d, 6 * DITHER_LEAP);
+  endfunction
+
+  // ERR_LIMIT of 0 is off; an error of -128 is beyond every other limit
+  function automatic int used_error(int error, int limit);
+    if (error >= -DEAD_BAND && error <= DEAD_BAND)
+      return 0;
+    if (limit != 0 && error > limit)
+      return limit;
+    if (limit != 0 && error < -limit)
+      return -limit;
+    return error;
+  endfunction
+
   function automatic int lms_tap(int tap, int error, int x, int shift, logic [31:0] dither);
     longint d, delta, t;
     d = longint'(dither) & ((longint'(1) << shift) - 1);
@@ -112,27 +144,29 @@
     return int'(t);
   endfunction
 
-  function automatic taps_t lms_update(taps_t taps, record_t rec, int error, int step_width, int step_bias,
+  function automatic taps_t lms_update(taps_t taps, record_t rec, int error, int limit, int step_width, int step_bias,
                                        logic [31:0] dither);
     taps_t next;
-    next.t0 = lms_tap(taps.t0, error, rec.w0, step_width, dither);
-    next.t1 = lms_tap(taps.t1, error, rec.w1, step_width, dither);
-    next.t2 = lms_tap(taps.t2, error, rec.w2, step_width, dither);
-    next.t3 = lms_tap(taps.t3, error, rec.w3, step_width, dither);
-    next.tl = lms_tap(taps.tl, error, rec.level, step_bias, dither);
-    next.tb = lms_tap(taps.tb, error, 1, step_bias, dither);
+    logic [31:0] cycle3, cycle4, cycle5;
+    int used;
+    used = used_error(error, limit);
+    cycle3 = lfsr_leap(dither, 3 * DITHER_LEAP);
+    cycle4 = lfsr_leap(cycle3, DITHER_LEAP);
+    cycle5 = lfsr_leap(cycle4, DITHER_LEAP);
+    next.t0 = lms_tap(taps.t0, used, rec.w0, step_width, cycle3);
+    next.t1 = lms_tap(taps.t1, used, rec.w1, step_width, cycle4);
+    next.t2 = lms_tap(taps.t2, used, rec.w2, step_width, dither_turned(cycle3));
+    next.t3 = lms_tap(taps.t3, used, rec.w3, step_width, dither_turned(cycle4));
+    next.tl = lms_tap(taps.tl, used, rec.level, step_bias, dither_turned(cycle5));
+    next.tb = lms_tap(taps.tb, used, 1, step_bias, dither_turned(cycle5));
     return next;
   endfunction
 
+  // the clamp rule, which alone skips an update; it judges the error itself, not the one used
   function automatic bit lms_skips(record_t rec, int error);
     return rec.clamp != 0 && ((rec.corrected == 0 && error > 0) || (rec.corrected == 1023 && error < 0));
   endfunction
 
-  // ERR_LIMIT of 0 is off; an error of -128 is over every other limit
-  function automatic bit over_limit(int error, int limit);
-    return limit != 0 && (error > limit || error < -limit);
-  endfunction
-
   // POWER COUNTS
   // The bench sets power_window over the workload's power window and predicts the counts there from its stimulus.
   // The power checks, where a build adds them, count what the partitions did and set power_checks_on.
--- a/tb/esraj_epd_tb.sv
+++ b/tb/esraj_epd_tb.sv
@@ -126,7 +126,7 @@
   string       test_name = "workload";
   string       case_name;
   string       cases_dir = "tests/cases";
-  string       eco_cases_dir = "eco/cases";
+  string       lms_cases_dir = "eco/cases-1.2";
   int          seed = 1;
   int          errors = 0;
   int          cyc = 0;                        // vclk rising edges so far
@@ -820,6 +820,13 @@
     end
   endfunction
 
+  // vclk edges before the mclk edge that sampled the last capture
+  int          cap_sample_cycle = 0;
+
+  always @(posedge mclk)
+    if (cap_valid)
+      cap_sample_cycle = cyc;
+
   function automatic void present_capture(int tag, int error, bit sure);
     cap_valid = 1'b1;
     cap_tag = 8'(tag);
@@ -844,14 +851,14 @@
     end
     rec = rec_model[tag];
     key = tap_key(sb_meas_pin, rec.tset);
-    if (lms_skips(rec, error) || over_limit(error, int'(shadow_limit)))
+    if (lms_skips(rec, error))
       lms_skipped++;
     else if (versions[key].size() == 0)
       fail($sformatf("bench: LMS update of tap set %0d of pin %0d that was never loaded", rec.tset, sb_meas_pin));
     else begin
       taps_t next;
-      next = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, step_width,
-                        step_bias, lfsr);
+      next = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, int'(shadow_limit),
+                        step_width, step_bias, lfsr);
       index = version_add(key, pack_word0(next), pack_word1(next), cyc, cyc + lms_bound);
       versions[key][index].earliest = earliest;
       lms_applied++;
@@ -859,7 +866,7 @@
     rec_model[tag].error = error;
     rec_model[tag].error_valid = 1;
     rec_capture_cycle[tag] = cyc;
-    lfsr = lfsr_next(lfsr);
+    lfsr = dither_next(lfsr);
   endfunction
 
   // AXI MASTER
@@ -1024,7 +1031,7 @@
       seed = 1;
     if ($value$plusargs("cases=%s", cases_dir))
       ;
-    if ($value$plusargs("eco_cases=%s", eco_cases_dir))
+    if ($value$plusargs("lms_cases=%s", lms_cases_dir))
       ;
     case_name = test_name;
     if ($value$plusargs("case=%s", case_name))
@@ -2060,16 +2067,20 @@
                        lms_skipped, meas_count, vec_counts[0], vec_counts[1]));
     endtask
 
-    // The step case rides along with the basic one, and the error limit cases with the zero-mean and clamp ones, as
-    // runs are limited.
+    // Every case with captures comes from release 1.2's cases. The step and dead band cases ride along with the basic
+    // one, and the error limit and dither cases with the zero-mean and clamp ones, as runs are limited.
     static task automatic test_vectors_run();
-      run_case(cases_dir, case_name);
-      if (case_name == "lms_basic")
-        run_case(cases_dir, "lms_step");
-      if (case_name == "lms_zero_mean")
-        run_case(eco_cases_dir, "lms_limit_all");
+      run_case((case_name == "lanes") ? cases_dir : lms_cases_dir, case_name);
+      if (case_name == "lms_basic") begin
+        run_case(lms_cases_dir, "lms_step");
+        run_case(lms_cases_dir, "lms_dead_band");
+      end
+      if (case_name == "lms_zero_mean") begin
+        run_case(lms_cases_dir, "lms_limit_all");
+        run_case(lms_cases_dir, "lms_dither");
+      end
       if (case_name == "lms_clamp")
-        run_case(eco_cases_dir, "lms_limit");
+        run_case(lms_cases_dir, "lms_limit");
     endtask
 
     static task automatic captures_for(int cycles, int error);
@@ -2159,8 +2170,8 @@
         key = tap_key(pin, rec.tset);
         index = -1;
         if (!lms_skips(rec, error)) begin
-          next = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, step_width,
-                            step_bias, lfsr);
+          next = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error,
+                            int'(shadow_limit), step_width, step_bias, lfsr);
           index = version_add(key, pack_word0(next), pack_word1(next), cyc, -1);
         end
         reg_write(ADDR_REC_ADDR, tag);
@@ -2277,9 +2288,10 @@
 
     // ERR_LIMIT WRITTEN IN MID-STREAM
     // Captures of one error arrive faster than the LMS takes them, and an ERR_LIMIT write in mid-stream moves the
-    // limit across that error. The first edge of the measured pin to use an applied update is the one sampled 6
-    // cycles after its capture was taken (word 0 is written in frame cycle 1 of the next frame), so the edges give
-    // the take edge of every applied update, and all takes must share one phase of the frame.
+    // limit across that error, so that one of the two limits cuts it. Every capture is applied, and the taps read
+    // back tell how many used the old limit. The first edge of the measured pin to use an update is the one sampled
+    // 6 cycles after its capture was taken (word 0 is written in frame cycle 1 of the next frame), so the edges give
+    // the take edge of every update, and all takes must share one phase of the frame.
     static task automatic limit_switch_trials(int pin, int trials, inout int same_edge);
       int tset, key, saved_tsets[$], tags[$], none[$], bound_low[$], bound_high[$];
       int trial_accept[$], trial_low[$], trial_high[$], trial_forward[$], offsets[2][6];
@@ -2299,23 +2311,26 @@
 
       for (int trial = 0; trial < trials; trial++) begin
         int error, magnitude, old_limit, new_limit, judged_old, applied, skipped, accept, found, start, matched;
-        int latest, first_new[$], last_old[$];
+        int latest, splits, first_new[$], last_old[$];
         bit forward;
-        taps_t steps[$];
+        taps_t steps[$], trial_steps[$];
+        logic [31:0] word0, word1, dither;
         magnitude = $urandom_range(8, 30);
         error = ((trial / 2) % 3 == 2) ? -magnitude : magnitude;
-        forward = (trial % 2) == 0;              // the old limit takes the error, the new one skips it
+        forward = (trial % 2) == 0;              // the new limit cuts the error, the old one does not
         old_limit = forward ? (((trial / 2) % 2) ? magnitude : 0) : magnitude - 1;
-        new_limit = forward ? magnitude - 1 : magnitude;
+        new_limit = forward ? magnitude - 1 : (((trial / 2) % 2) ? magnitude : 0);
 
-        // a known set, biased against the way that every applied update moves it by the whole error
+        // a known set, biased against the way that every update moves it by the error used, and records of edges
+        // that used it, so that none is clamped
         tap_write(pin, tset, probe_word0(), probe_word1((error > 0) ? 150 : -150));
         set_limit(old_limit);
-        vwait(12);
+        vwait(40);
         fresh_tags(12, tags, none);
         foreach (tags[i])
-          if (rec_model[tags[i]].tset != tset)
-            fail($sformatf("bench: limit trial record %0d is on set %0d", tags[i], rec_model[tags[i]].tset));
+          if (rec_model[tags[i]].tset != tset || rec_model[tags[i]].clamp)
+            fail($sformatf("bench: limit trial record %0d is on set %0d, clamp %0d", tags[i], rec_model[tags[i]].tset,
+                           rec_model[tags[i]].clamp));
         limit_edges.delete();
         limit_pin = pin;
         loose[pin] = 1'b1;
@@ -2339,35 +2354,50 @@
           vwait(1);
         limit_pin = -1;
 
-        // the count tells how many captures met the old limit
+        // every capture is applied, and the taps tell how many used the old limit
         reg_read(ADDR_LMS_COUNT, count);
         applied = (int'(count[15:0]) - lms_applied) & 16'hffff;
         skipped = (int'(count[31:16]) - lms_skipped) & 16'hffff;
-        if (applied + skipped != tags.size())
+        if (applied != tags.size() || skipped != 0)
           fail($sformatf("limit trial %0d: %0d captures applied and %0d skipped of %0d", trial, applied, skipped,
                          tags.size()));
-        judged_old = forward ? applied : skipped;
+        tap_read_raw(pin, tset, 4'hf, word0, word1);
+        judged_old = -1;
+        splits = 0;
+        for (int split = 0; split <= tags.size(); split++) begin
+          trial_steps.delete();
+          trial_steps.push_back(unpack_taps(versions[key][$].word0, versions[key][$].word1));
+          dither = lfsr;
+          foreach (tags[i]) begin
+            trial_steps.push_back(lms_update(trial_steps[$], rec_model[tags[i]], error,
+                                             (i < split) ? old_limit : new_limit, step_width, step_bias, dither));
+            dither = dither_next(dither);
+          end
+          if (pack_word0(trial_steps[$]) == word0 && pack_word1(trial_steps[$]) == word1) begin
+            judged_old = split;
+            steps = trial_steps;
+            splits++;
+          end
+        end
+        if (splits == 0) begin
+          fail($sformatf("limit trial %0d: taps %h %h fit no split of the stream between limits %0d and %0d", trial,
+                         word1, word0, old_limit, new_limit));
+          judged_old = 0;
+          steps = trial_steps;
+        end else if (splits > 1)
+          fail($sformatf("bench: limit trial %0d: %0d splits of the stream give the taps read", trial, splits));
         if (judged_old == 0 || judged_old == tags.size())
           fail($sformatf("bench: limit trial %0d: write at edge %0d outside the stream (%0d of %0d before it)", trial,
                          accept, judged_old, tags.size()));
-        steps.delete();
         first_new.delete();
         last_old.delete();
-        steps.push_back(unpack_taps(versions[key][$].word0, versions[key][$].word1));
         foreach (tags[i]) begin
-          record_t rec;
-          rec = rec_model[tags[i]];
-          if (lms_skips(rec, error) || over_limit(error, (i < judged_old) ? old_limit : new_limit))
-            lms_skipped++;
-          else begin
-            steps.push_back(lms_update(steps[$], rec, error, step_width, step_bias, lfsr));
-            lms_applied++;
-          end
           rec_model[tags[i]].error = error;
           rec_model[tags[i]].error_valid = 1;
           rec_capture_cycle[tags[i]] = cyc;
-          lfsr = lfsr_next(lfsr);
+          lfsr = dither_next(lfsr);
         end
+        lms_applied += tags.size();
 
         // the version that each edge used, which only moves forward
         foreach (steps[u]) begin
@@ -2413,14 +2443,14 @@
             bound_low.push_back(last_old[u]);
             bound_high.push_back(first_new[u]);
           end
-        if (steps.size() > 1) begin
+        if (judged_old > 0) begin
           trial_accept.push_back(accept);
           trial_forward.push_back(forward);
-          trial_low.push_back(last_old[forward ? steps.size() - 1 : 1]);
-          trial_high.push_back(first_new[forward ? steps.size() - 1 : 1]);
+          trial_low.push_back(last_old[judged_old]);
+          trial_high.push_back(first_new[judged_old]);
         end
-        note($sformatf("limit trial %0d: error %0d, limit %0d to %0d at edge %0d, %0d applied, %0d skipped", trial,
-                       error, old_limit, new_limit, accept, applied, skipped));
+        note($sformatf("limit trial %0d: error %0d, limit %0d to %0d at edge %0d, %0d of %0d captures with the old one",
+                       trial, error, old_limit, new_limit, accept, judged_old, tags.size()));
 
         // the set as the stream left it, checked and pinned
         void'(version_add(key, pack_word0(steps[$]), pack_word1(steps[$]), cyc, cyc));
@@ -2459,8 +2489,8 @@
               take = x - 6;
               takes++;
             end
-          // the update next to the write belongs to the last capture taken before it, or the first one after
-          last_taken_old = trial_forward[i] ? take : take - 6;
+          // the last update with the old limit
+          last_taken_old = take;
           if (takes != 1)
             fail($sformatf("limit trial %0d: %0d take edges fit the update seen between edges %0d and %0d", i, takes,
                            trial_low[i], trial_high[i]));
@@ -2641,6 +2671,137 @@
       verify_taps(1'b1);
     endtask
 
+    // ACLK RESET ACROSS A BACKLOG OF CAPTURES
+    // A burst of captures beyond the limit fills the FIFO, and the aclk reset asserts while the LMS works through it.
+    // lms_en, STEP and ERR_LIMIT clear at one aclk edge and the engine samples them at the take edge, so every capture
+    // taken used the limit and steps set before the reset, and the rest of the backlog is flushed.
+    static task automatic aclk_reset_backlog_trials(int trials);
+      for (int trial = 0; trial < trials; trial++) begin
+        capture_t burst[$];
+        int tags[$], none[$], taken, burst_edge, reset_edge, limit, found;
+        logic [31:0] step;
+        limit = 5 + 4 * trial;
+        set_lanes(16'hffff);
+        set_step(32'h0000_0208);
+        set_limit(limit);
+        traffic(2, 1, 2);
+        set_ctrl(1'b1, 1'b1, 2);
+        vwait(80);
+        chan_mode[2] = 0;
+        while (!traffic_quiet(2, 20))
+          vwait(1);
+        fresh_tags(30, tags, none);
+        foreach (tags[i]) begin
+          capture_t c;
+          c.tag = tags[i];
+          c.error = (i % 2) ? -(limit + 2 + i) : limit + 2 + i;
+          c.gap = 0;
+          c.sure = 1'b0;
+          burst.push_back(c);
+          cap_queue.push_back(c);
+        end
+        burst_edge = cyc;
+        wait_captures_sent();
+        vwait($urandom_range(0, 30));
+        @(posedge vclk);
+        #($urandom_range(5, 95) / 100.0 * period_ns);
+        step = shadow_step;
+        aclk_reset_assert();
+        reset_edge = cyc;
+        repeat (3) @(posedge aclk_out);
+        axi_abort = 1'b0;
+        vwait($urandom_range(8, 16));
+        aclk_reset_release($urandom_range(10, 90) / 100.0);
+        vwait(8);
+        reg_expect(ADDR_CTRL, 32'h0, "CTRL after an aclk reset across a backlog");
+        reg_expect(ADDR_STEP, STEP_RESET, "STEP after an aclk reset across a backlog");
+        reg_expect(ADDR_ERR_LIMIT, 32'h0, "ERR_LIMIT after an aclk reset across a backlog");
+
+        // the captures taken are replayed with the limit and steps of before the reset
+        shadow_limit = limit;
+        model_step(step);
+        resolve_captures(burst, taken);
+        shadow_limit = '0;
+        model_step(STEP_RESET);
+        if (taken == 0 || taken > (reset_edge - burst_edge) / 6 + 3)
+          fail($sformatf("backlog trial %0d: %0d captures taken in the %0d cycles before the aclk reset", trial, taken,
+                         reset_edge - burst_edge));
+        note($sformatf("backlog trial %0d: aclk reset %0d cycles after the burst began, %0d of %0d captures taken",
+                       trial, reset_edge - burst_edge, taken, burst.size()));
+        foreach (chan_tsets[2][i])
+          tap_check(2, chan_tsets[2][i], 1'b1, found);
+
+        // nothing of the backlog is taken once the LMS is enabled again
+        set_lanes(16'hffff);
+        traffic(2, 1, 2);
+        set_ctrl(1'b1, 1'b1, 2);
+        vwait(60);
+        counts_check();
+      end
+    endtask
+
+    // ERR_LIMIT WRITE MEETING THE ACLK RESET
+    // The reset asserts at points swept across the edge that accepts an ERR_LIMIT write, from two cycles before it to
+    // one after. The reset wins: ERR_LIMIT reads 0 once it ends, whether the write was accepted or not, and the
+    // write's response is not awaited.
+    static task automatic limit_write_reset_trials();
+      int lag, presented, early, late;
+      bit ok;
+      logic [1:0] resp;
+
+      // cycles from presenting a write to the edge that accepts it, with the slave idle
+      fork
+        reg_write(ADDR_ERR_LIMIT, 32'h0000_000c);
+        begin
+          wait (s_axi_awvalid === 1'b1);
+          presented = cyc;
+        end
+      join
+      shadow_limit = 32'h0000_000c;
+      lag = axi_taken_cycle - presented;
+      early = 0;
+      late = 0;
+      for (int trial = 0; trial < 8; trial++) begin
+        int cut;
+        set_limit(32'h0000_000c);
+        vwait(4);
+        fork
+          begin
+            axi_aw(ADDR_ERR_LIMIT, 32'h0000_0033, 4'hf, axi_timeout, ok);
+            if (ok)
+              axi_b(resp, ok);
+          end
+          begin
+            wait (s_axi_awvalid === 1'b1);
+            presented = cyc;
+            cut = presented + lag - 2 + trial / 2;
+            while (cyc < cut - 1)
+              @(negedge vclk);
+            @(posedge vclk);
+            #((0.1 + 0.5 * (trial % 2)) * period_ns);
+            if (cyc < presented + lag)
+              early++;
+            else
+              late++;
+            aclk_reset_assert();
+            repeat (3) @(posedge aclk_out);
+          end
+        join
+        axi_abort = 1'b0;
+        vwait($urandom_range(8, 16));
+        aclk_reset_release($urandom_range(10, 90) / 100.0);
+        vwait(8);
+        reg_expect(ADDR_ERR_LIMIT, 32'h0, $sformatf("ERR_LIMIT after an aclk reset %0d cycles from the write", cut -
+                   presented - lag));
+        reg_expect(ADDR_ID, ID_VALUE, "ID after an aclk reset that met a write");
+      end
+      if (early == 0 || late == 0)
+        fail($sformatf("bench: aclk reset before the accepting edge of the write in %0d trials, after it in %0d",
+                       early, late));
+      note($sformatf("ERR_LIMIT writes met by the aclk reset: %0d before the accepting edge, %0d after it", early,
+                     late));
+    endtask
+
     static task automatic test_reset_aclk();
       int index, pin, tset, found, release_edge;
       bit ok;
@@ -2751,11 +2912,122 @@
       set_ctrl(1'b1, 1'b1, 2);
       captures_for(150, 12);
       counts_check();
+      aclk_reset_backlog_trials(3);
+      limit_write_reset_trials();
       traffic_all(0, 2);
       vwait(20);
       verify_taps(1'b1);
     endtask
 
+    // ERR_LIMIT WRITE AGAINST A CAPTURE INTO AN EMPTY FIFO
+    // One capture reaches an empty FIFO while an ERR_LIMIT write moves the limit across its error, the write started
+    // from 4 cycles before the capture to 12 after it. The capture is taken at one of vclk edges 3 to 12 after the
+    // mclk edge that samples it, so a write accepted at edge 2 or earlier must apply to it and one accepted at edge
+    // 12 or later must not. Inside that window either limit is allowed.
+    static task automatic empty_fifo_limit_trials(int pin);
+      int tset, key, found, saved_tsets[$], tags[$], none[$], offset_low, offset_high, window_uses[2];
+      saved_tsets = chan_tsets[pin];
+      tset = chan_tsets[pin][0];
+      key = tap_key(pin, tset);
+      chan_tsets[pin] = '{tset};
+      chan_code_low[pin] = 300;
+      chan_code_high[pin] = 700;
+      set_step(32'h0000_0012);
+      traffic(pin, 2, 3);
+      vwait(60);
+      offset_low = 100;
+      offset_high = -100;
+      window_uses = '{0, 0};
+
+      for (int trial = 0; trial < 34; trial++) begin
+        int lead, magnitude, error, old_limit, new_limit, accept, offset;
+        bit forward, uses_new;
+        taps_t start, old_taps, new_taps;
+        logic [31:0] word0, word1, count;
+        lead = trial % 17 - 4;                   // write start less capture start, in vclk cycles
+        forward = trial < 17;                    // the new limit cuts the error, the old one does not
+        magnitude = $urandom_range(16, 40);
+        error = (trial % 3 == 1) ? -magnitude : magnitude;
+        old_limit = forward ? 0 : magnitude / 2;
+        new_limit = forward ? magnitude / 2 : 0;
+        tap_write(pin, tset, probe_word0(), probe_word1((error > 0) ? 150 : -150));
+        set_limit(old_limit);
+        vwait(30);
+        fresh_tags(1, tags, none);
+        if (rec_model[tags[0]].clamp)
+          fail($sformatf("bench: empty FIFO trial %0d record %0d is clamped", trial, tags[0]));
+        start = unpack_taps(versions[key][$].word0, versions[key][$].word1);
+        old_taps = lms_update(start, rec_model[tags[0]], error, old_limit, step_width, step_bias, lfsr);
+        new_taps = lms_update(start, rec_model[tags[0]], error, new_limit, step_width, step_bias, lfsr);
+        loose[pin] = 1'b1;
+        @(posedge aclk_out);
+        fork
+          begin
+            if (lead < 0)
+              vwait(-lead);
+            cap_queue.push_back('{tags[0], error, 0, 1'b0});
+          end
+          begin
+            if (lead > 0)
+              vwait(lead);
+            set_limit(new_limit);
+            accept = axi_taken_cycle;
+          end
+        join
+        vwait(lms_bound + 20);
+        chan_mode[pin] = 0;
+        while (!traffic_quiet(pin, 12))
+          vwait(1);
+        offset = accept - cap_sample_cycle;
+        reg_read(ADDR_LMS_COUNT, count);
+        if (count !== {16'(lms_skipped), 16'(lms_applied + 1)})
+          fail($sformatf("empty FIFO trial %0d: LMS_COUNT %h, expected one more capture applied", trial, count));
+        tap_read_raw(pin, tset, 4'hf, word0, word1);
+        uses_new = ({word1, word0} === {pack_word1(new_taps), pack_word0(new_taps)});
+        if (!uses_new && {word1, word0} !== {pack_word1(old_taps), pack_word0(old_taps)})
+          fail($sformatf("empty FIFO trial %0d: taps %h %h, neither the update with limit %0d (%h %h) nor with %0d",
+                         trial, word1, word0, new_limit, pack_word1(new_taps), pack_word0(new_taps), old_limit));
+        else if (offset <= 2 && !uses_new)
+          fail($sformatf("empty FIFO trial %0d: write at edge %0d after the capture's mclk edge, old limit used",
+                         trial, offset));
+        else if (offset >= 12 && uses_new)
+          fail($sformatf("empty FIFO trial %0d: write at edge %0d after the capture's mclk edge, new limit used",
+                         trial, offset));
+        if (offset >= 3 && offset <= 11)
+          window_uses[uses_new]++;
+        if (offset < offset_low)
+          offset_low = offset;
+        if (offset > offset_high)
+          offset_high = offset;
+        note($sformatf("empty FIFO trial %0d: error %0d, limit %0d to %0d at edge %0d after the capture's, %s one used",
+                       trial, error, old_limit, new_limit, offset, uses_new ? "new" : "old"));
+
+        // the set as the capture left it, checked and pinned
+        void'(version_add(key, pack_word0(uses_new ? new_taps : old_taps), pack_word1(uses_new ? new_taps : old_taps),
+                          cyc, cyc));
+        lms_applied++;
+        lfsr = dither_next(lfsr);
+        rec_model[tags[0]].error = error;
+        rec_model[tags[0]].error_valid = 1;
+        rec_capture_cycle[tags[0]] = cyc;
+        loose[pin] = 1'b0;
+        tap_check(pin, tset, 1'b1, found);
+        rec_check(tags[0]);
+        traffic(pin, 2, 3);
+        vwait(20);
+      end
+      if (offset_low > 2 || offset_high < 12)
+        fail($sformatf("bench: empty FIFO trials put the write at edges %0d to %0d, not across 3 to 11",
+                       offset_low, offset_high));
+      note($sformatf("empty FIFO trials: writes at edges %0d to %0d; from 3 to 11, %0d old limits and %0d new",
+                     offset_low, offset_high, window_uses[0], window_uses[1]));
+
+      chan_tsets[pin] = saved_tsets;
+      chan_code_low[pin] = 0;
+      chan_code_high[pin] = 1023;
+      set_limit(32'h0);
+    endtask
+
     static task automatic test_reset_mclk();
       capture_t burst[$], last[$];
       int tags[$], none[$], late[$], taken, burst_edge, reset_edge;
@@ -2842,11 +3114,87 @@
       traffic(2, 1, 2);
       captures_for(150, 12);
       counts_check();
+      empty_fifo_limit_trials(2);
       traffic_all(0, 2);
       vwait(20);
       verify_taps(1'b1);
     endtask
 
+    // STAGGERED RELEASE OF THE JOINT RESET
+    // rst_aclk_n rises first and rst_vclk_n 10 to 13 cycles later, with edge m of the vclk release on an aclk edge.
+    // The release then acts as a vclk reset alone and puts the end of frame cycle 5 on aclk edges, so that the limit
+    // trials after it must find a capture taken at the edge that accepts a write. In the other order the release acts
+    // as an aclk reset alone. Each time an ERR_LIMIT write presented in reset is taken in the first ready cycle after
+    // the later release, and its limit holds for the captures after it.
+    static task automatic staggered_release_trials();
+      int same_edge;
+      for (int order = 0; order < 2; order++) begin
+        bit vclk_last;
+        vclk_last = order == 0;
+        set_limit(32'h0000_0032);
+        traffic_all(0, 2);
+        vwait(16);
+        vclk_reset_assert();
+        aclk_reset_assert();
+        aclk_hold_until = 32'h7fff_ffff;
+        joint_from = cyc + 2;
+        vwait($urandom_range(3, 10));
+        @(posedge vclk);
+        #($urandom_range(10, 90) / 100.0 * period_ns);
+        joint_from = 32'h7fff_ffff;
+        if (vclk_last)
+          rst_aclk_n = 1'b1;
+        else
+          rst_vclk_n = 1'b1;
+        ->inputs_changed;
+        aclk_hold_until = cyc + 4;
+        vblock_until = cyc + 20;
+        axi_abort = 1'b0;
+        fork
+          begin
+            reg_write(ADDR_ERR_LIMIT, 32'h0000_0015 + order);
+            if (axi_taken_cycle - release_edge > (vclk_last ? 10 : 8))
+              fail($sformatf("ERR_LIMIT write accepted %0d cycles after the later release of a staggered reset",
+                             axi_taken_cycle - release_edge));
+          end
+          begin
+            release_edge = 32'h7fff_ffff;
+            vwait($urandom_range(10, 13));
+            @(posedge vclk);
+            #(drive_ns);
+            if (vclk_last && (cyc + 1 - aclk_last_rise) % 2 != 0)
+              @(posedge vclk);
+            #($urandom_range(20, 80) / 100.0 * period_ns);
+            if (vclk_last) begin
+              rst_vclk_n = 1'b1;
+              vblock_until = cyc + 2;
+            end else
+              rst_aclk_n = 1'b1;
+            ->inputs_changed;
+            release_edge = cyc;
+          end
+        join
+        shadow_limit = 32'h0000_0015 + order;
+        note($sformatf("staggered release, %s last: ERR_LIMIT write accepted %0d cycles after it",
+                       vclk_last ? "rst_vclk_n" : "rst_aclk_n", axi_taken_cycle - release_edge));
+        vwait(30);
+        regs_after_vclk_reset();
+        set_step(32'h0000_0208);
+        set_lanes(16'hffff);
+        traffic_all(2, 4);
+        set_ctrl(1'b1, 1'b1, 2);
+        captures_for(200, 24);
+        counts_check();
+        if (vclk_last) begin
+          same_edge = 0;
+          limit_switch_trials(2, 12, same_edge);
+          if (same_edge == 0)
+            fail("no limit trial after a staggered release took a capture at the edge that accepted the write");
+          note($sformatf("%0d limit trials after a staggered release took a capture at the accepting edge", same_edge));
+        end
+      end
+    endtask
+
     static task automatic test_joint_reset();
       int index, pin, tset, found, kind;
       realtime handshake_time, cut_offset;
@@ -3010,6 +3358,7 @@
       set_ctrl(1'b1, 1'b1, 2);
       captures_for(200, 12);
       counts_check();
+      staggered_release_trials();
       traffic_all(0, 2);
       vwait(20);
       verify_taps(1'b1);
@@ -3708,8 +4057,8 @@
         wait_captures_sent();
         index_v = versions[key].size() - 1;
         if (!lms_skips(rec, error)) begin
-          v = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, step_width,
-                         step_bias, lfsr);
+          v = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, int'(shadow_limit),
+                         step_width, step_bias, lfsr);
           void'(version_add(key, pack_word0(v), pack_word1(v), cyc, -1));
         end
         vwait(trial);
@@ -3721,14 +4070,14 @@
           tap_write_finish(4, tset, index_w, int'(RESP_OKAY), resp);
         index_uw = -1;
         if (!lms_skips(rec, error)) begin
-          v = lms_update(unpack_taps(word0, word1), rec, error, step_width, step_bias, lfsr);
+          v = lms_update(unpack_taps(word0, word1), rec, error, int'(shadow_limit), step_width, step_bias, lfsr);
           index_uw = version_add(key, pack_word0(v), pack_word1(v), cyc, -1);
         end
         if (lms_skips(rec, error))
           lms_skipped++;
         else
           lms_applied++;
-        lfsr = lfsr_next(lfsr);
+        lfsr = dither_next(lfsr);
         rec_model[tag].error = error;
         rec_model[tag].error_valid = 1;
         vwait(40);
