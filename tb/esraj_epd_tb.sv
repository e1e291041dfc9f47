`timescale 1ns/1ps

module esraj_epd_tb;
  import epd_tb_pkg::*;

  // CLOCKS AND RESETS
  real         period_ns = 7.5;                // vclk, from +period_ns
  real         mclk_ns   = 8.0;
  real         sclk_ns   = 20.0;
  real         drive_ns;                       // input change after a clock edge
  real         axi_sample_ns;                  // AXI outputs sampled after a rising aclk_out edge

  logic        vclk = 1'b0;
  logic        mclk = 1'b0;
  logic        sclk = 1'b0;
  logic        rst_vclk_n = 1'b1;
  logic        rst_aclk_n = 1'b1;
  logic        rst_mclk_n = 1'b1;
  logic        aclk_out;
  logic        test_mode = 1'b0;

  // DUT PORTS
  logic [7:0]   scan_out;
  logic [15:0]  pat_valid = '0;
  logic [159:0] pat_code = '0;
  logic [15:0]  pat_level = '0;
  logic [111:0] pat_tset = '0;
  logic [15:0]  edge_valid;
  logic [159:0] edge_code;
  logic [15:0]  edge_level;
  logic         cap_valid = 1'b0;
  logic [7:0]   cap_tag = '0;
  logic [7:0]   cap_error = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // Class code cannot wake the design's sensitivity to these, so a module process relays them on request.
  logic        port_rst_vclk_n = 1'b1;
  logic        port_rst_aclk_n = 1'b1;
  logic        port_rst_mclk_n = 1'b1;
  logic        port_test_mode = 1'b0;
  logic        port_s_axi_awvalid = 1'b0;
  logic [15:0] port_s_axi_awaddr = '0;
  logic        port_s_axi_wvalid = 1'b0;
  logic [31:0] port_s_axi_wdata = '0;
  logic [3:0]  port_s_axi_wstrb = '0;
  logic        port_s_axi_bready = 1'b1;
  logic        port_s_axi_arvalid = 1'b0;
  logic [15:0] port_s_axi_araddr = '0;
  logic        port_s_axi_rready = 1'b1;
  event        inputs_changed;

  always @(inputs_changed) begin
    port_rst_vclk_n = rst_vclk_n;
    port_rst_aclk_n = rst_aclk_n;
    port_rst_mclk_n = rst_mclk_n;
    port_test_mode = test_mode;
    port_s_axi_awvalid = s_axi_awvalid;
    port_s_axi_awaddr = s_axi_awaddr;
    port_s_axi_wvalid = s_axi_wvalid;
    port_s_axi_wdata = s_axi_wdata;
    port_s_axi_wstrb = s_axi_wstrb;
    port_s_axi_bready = s_axi_bready;
    port_s_axi_arvalid = s_axi_arvalid;
    port_s_axi_araddr = s_axi_araddr;
    port_s_axi_rready = s_axi_rready;
  end

  esraj_epd dut (
    .vclk          (vclk),
    .mclk          (mclk),
    .sclk          (sclk),
    .rst_vclk_n    (port_rst_vclk_n),
    .rst_aclk_n    (port_rst_aclk_n),
    .rst_mclk_n    (port_rst_mclk_n),
    .aclk_out      (aclk_out),
    .test_mode     (port_test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .pat_valid     (pat_valid),
    .pat_code      (pat_code),
    .pat_level     (pat_level),
    .pat_tset      (pat_tset),
    .edge_valid    (edge_valid),
    .edge_code     (edge_code),
    .edge_level    (edge_level),
    .cap_valid     (cap_valid),
    .cap_tag       (cap_tag),
    .cap_error     (cap_error),
    .s_axi_awvalid (port_s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (port_s_axi_awaddr),
    .s_axi_wvalid  (port_s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (port_s_axi_wdata),
    .s_axi_wstrb   (port_s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (port_s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (port_s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (port_s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (port_s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // RUN STATE
  string       test_name = "workload";
  string       case_name;
  string       cases_dir = "tests/cases";
  int          seed = 1;
  int          errors = 0;
  int          cyc = 0;                        // vclk rising edges so far
  int          mcyc = 0;                       // mclk rising edges so far
  realtime     vclk_rise_time = 0;
  bit          check_on = 1'b0;
  bit          monitor_on = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cyc, message);
    if (errors == 200) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, cyc, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    drive_ns = (0.15 * period_ns < 1.0) ? 0.15 * period_ns : 1.0;
    axi_sample_ns = 1.5 * period_ns;
    #(0.5 * period_ns);
    forever begin
      vclk = 1'b1;
      #(0.5 * period_ns);
      vclk = 1'b0;
      #(0.5 * period_ns);
    end
  end

  initial begin
    #(0.37);
    forever begin
      mclk = 1'b1;
      #(0.5 * mclk_ns);
      mclk = 1'b0;
      #(0.5 * mclk_ns);
    end
  end

  initial begin
    #(1.1);
    forever begin
      sclk = 1'b1;
      #(0.5 * sclk_ns);
      sclk = 1'b0;
      #(0.5 * sclk_ns);
    end
  end

  always @(posedge vclk) begin
    cyc = cyc + 1;
    vclk_rise_time = $realtime;
  end

  always @(posedge mclk)
    mcyc = mcyc + 1;

  // LANE SCOREBOARD
  typedef struct {
    int cyc;                                   // pattern edge that sampled it
    bit maybe;                                 // lane enable was changing
    bit idle;                                  // lane passed through the idle state before it
    int code;
    int level;
    int tset;
  } pending_t;

  pending_t    pending[16][$];
  int          sb_en[16];                      // lane enable as the pattern stage sees it: 0, 1, 2 = changing
  bit          accepted_prev[16];
  bit          maybe_prev[16];
  bit          idle_pending[16];
  int          last_accept[16];
  logic [15:0] flags_expected = '0;
  int          vblock_until = 0;               // pattern samples up to this edge are dropped by the vclk reset
  bit          loose[16];                      // code not predicted: taps moved by an unmodelled LMS

  // fate of every pattern edge checked while fate_on is set
  typedef struct {
    int pin;
    int cyc;
    bit out;
  } fate_t;

  bit          fate_on = 1'b0;
  fate_t       fates[$];

  bit          lane_idle[16];
  int          lane_cycle[16];
  int          lane_last[16];
  int          lane_h1[16];
  int          lane_h2[16];
  int          lane_h3[16];

  int          edges_out = 0;
  int          edges_discriminated = 0;
  int          latency_seen = -1;
  int          aclk_hold_until = 0;            // aclk_out divider check off until this vclk edge
  int          aclk_last_rise = 0;
  int          joint_from = 32'h7fff_ffff;     // aclk_out must stand still from this edge
  int          ready_low_until = 0;           // AXI ready must stay low up to this edge
  int          release_edge = 0;
  int          frame_origin = 0;               // edge m of the last joint reset, which starts the frame counter

  // FRAME PROBE
  // One pin's edges are classed by the version of one tap set they used, old or new, around a timed rewrite.
  int          probe_pin = -1;
  logic [31:0] probe_old0, probe_old1, probe_new0, probe_new1;
  int          probe_cycle[$];
  int          probe_state[$];                 // 1 new, 0 old, -1 neither, -2 both give the same code

  // TAP SET VERSIONS
  // Every write the bench issues adds a version. An edge may use any version from the oldest one it could still
  // see to the newest one written before its reads, and one lane never goes back to an older version.
  typedef struct {
    logic [31:0] word0;
    logic [31:0] word1;
    int          created;                      // cycle the write was issued
    int          earliest;                     // first edge sampled that may see it
    int          deadline;                     // edges sampled from here on see it, -1 when it may never land
  } version_t;

  version_t    versions[2048][$];
  int          version_floor[2048];

  function automatic int tap_key(int pin, int tset);
    return pin * 128 + tset;
  endfunction

  function automatic int version_add(int key, logic [31:0] word0, logic [31:0] word1, int created, int deadline);
    version_t v;
    v.word0 = word0 & 32'h3fff_ffff;
    v.word1 = word1 & 32'h3fff_ffff;
    v.created = created;
    v.earliest = created - 3;
    v.deadline = deadline;
    versions[key].push_back(v);
    return versions[key].size() - 1;
  endfunction

  function automatic void version_window(int key, int sample, output int low, output int high);
    low = version_floor[key];
    for (int i = low + 1; i < versions[key].size(); i++)
      if (versions[key][i].deadline >= 0 && versions[key][i].deadline <= sample)
        low = i;
    high = low;
    for (int i = low + 1; i < versions[key].size(); i++)
      if (versions[key][i].earliest <= sample)
        high = i;
  endfunction

  // MEASUREMENT AND LMS MODEL
  record_t     rec_model[256];
  bit          rec_known[256];
  bit          rec_clamp_open[256];            // versions that give its code differ in the clamp flag
  int          rec_capture_cycle[256];         // when the bench presented the record's capture
  int          meas_count = 0;
  bit          sb_meas_on = 1'b0;
  int          sb_meas_pin = 0;
  bit          sb_lms_on = 1'b0;
  int          recent_tag[$];
  int          recent_cycle[$];
  logic [31:0] lfsr = 32'd1;
  int          lms_applied = 0;
  int          lms_skipped = 0;
  int          step_width = 18;
  int          step_bias = 6;
  int          lms_bound = 40;                 // vclk cycles from a capture to its write-back
  int          clamp_opened = 0;
  int          clamp_settled = 0;
  int          clamp_turned = 0;

  // register shadows of the aclk logic
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_lanes = '0;
  logic [31:0] shadow_step = STEP_RESET;

  function automatic void lane_make_idle(int c);
    lane_idle[c] = 1'b1;
  endfunction

  function automatic void record_edge(int c, pending_t e, lane_result_t r, int h1, int h2, int h3, bit known,
                                     bit clamp_open, int k);
    int tag;
    tag = meas_count % 256;
    rec_model[tag].w0 = r.w0;
    rec_model[tag].w1 = h1;
    rec_model[tag].w2 = h2;
    rec_model[tag].w3 = (HISTORY_DEPTH == 4) ? h3 : 0;
    rec_model[tag].level = e.level;
    rec_model[tag].tset = e.tset;
    rec_model[tag].pin = c;
    rec_model[tag].corrected = r.corrected;
    rec_model[tag].clamp = r.clamp;
    rec_model[tag].error = 0;
    rec_model[tag].error_valid = 0;
    rec_known[tag] = known;
    rec_clamp_open[tag] = clamp_open;
    if (clamp_open)
      clamp_opened++;
    meas_count++;
    recent_tag.push_back(tag);
    recent_cycle.push_back(k);
    if (recent_tag.size() > 200) begin
      void'(recent_tag.pop_front());
      void'(recent_cycle.pop_front());
    end
  endfunction

  // CLAMP FLAG OF A RECORD
  // Two versions in an edge's window can give the same clamped code, one clamped and one not, and the record's flag
  // then stays open until a read of the record settles it. It matters to the LMS only when the error points into
  // the clamp.
  function automatic bit clamp_decides(record_t rec, int error);
    rec.clamp = 1;
    return lms_skips(rec, error);
  endfunction

  function automatic void clamp_settle(int tag, logic [63:0] value);
    logic [63:0] want;
    if (!rec_clamp_open[tag])
      return;
    want = pack_record(rec_model[tag]);
    if (value[53:0] !== want[53:0])
      return;
    rec_model[tag].clamp = int'(value[54]);
    rec_clamp_open[tag] = 1'b0;
    clamp_settled++;
  endfunction

  function automatic void lane_process(int c, pending_t e, int got_code, int got_level, int k);
    int gap, last, h1, h2, h3, key, low, high, matched, known;
    lane_result_t r, first;
    bit differ, clamp_open;
    gap = lane_idle[c] ? 7 : ((e.cyc - lane_cycle[c] > 7) ? 7 : e.cyc - lane_cycle[c]);
    last = lane_idle[c] ? 0 : lane_last[c];
    h1 = lane_idle[c] ? 255 : lane_h1[c];
    h2 = lane_idle[c] ? 255 : lane_h2[c];
    h3 = lane_idle[c] ? 255 : lane_h3[c];
    if (got_level != e.level)
      fail($sformatf("pin %0d edge sampled at %0d: level %0d, expected %0d", c, e.cyc, got_level, e.level));
    key = tap_key(c, e.tset);
    known = 1;
    clamp_open = 1'b0;
    if (loose[c] || versions[key].size() == 0) begin
      if (!loose[c])
        fail($sformatf("bench: pin %0d edge on tap set %0d that was never loaded", c, e.tset));
      r = lane_correct(gap, e.code, e.level, last, h1, h2, h3, 32'h0, 32'h0);
      r.corrected = got_code;
      r.clamp = 0;
      known = (got_code != 0 && got_code != 1023);
    end else begin
      version_window(key, e.cyc, low, high);
      matched = -1;
      differ = 1'b0;
      for (int i = low; i <= high; i++) begin
        lane_result_t t;
        t = lane_correct(gap, e.code, e.level, last, h1, h2, h3, versions[key][i].word0, versions[key][i].word1);
        if (i == low)
          first = t;
        else if (t.corrected != first.corrected)
          differ = 1'b1;
        if (matched >= 0 && t.corrected == got_code && t.clamp != r.clamp)
          clamp_open = 1'b1;
        if (matched < 0 && t.corrected == got_code) begin
          matched = i;
          r = t;
        end
      end
      if (differ)
        edges_discriminated++;
      if (matched < 0) begin
        string mix;
        mix = "";
        for (int a = (low > 0 ? low - 1 : 0); a <= high; a++)
          for (int b = (low > 0 ? low - 1 : 0); b <= high; b++)
            if (a != b) begin
              lane_result_t t;
              t = lane_correct(gap, e.code, e.level, last, h1, h2, h3, versions[key][a].word0,
                               versions[key][b].word1);
              if (t.corrected == got_code)
                mix = $sformatf(" (matches word 0 of version %0d with word 1 of version %0d)", a, b);
            end
        fail($sformatf("pin %0d edge sampled at %0d (code %0d level %0d tset %0d gap %0d): code %0d, expected %0d%s%s",
                       c, e.cyc, e.code, e.level, e.tset, gap, got_code, first.corrected,
                       (high > low) ? $sformatf(" or one of versions %0d..%0d", low, high) : "", mix));
        r = first;
        r.corrected = got_code;
      end else if (matched > version_floor[key])
        version_floor[key] = matched;
    end
    if (c == probe_pin) begin
      lane_result_t old_result, new_result;
      old_result = lane_correct(gap, e.code, e.level, last, h1, h2, h3, probe_old0, probe_old1);
      new_result = lane_correct(gap, e.code, e.level, last, h1, h2, h3, probe_new0, probe_new1);
      probe_cycle.push_back(e.cyc);
      if (old_result.corrected == new_result.corrected)
        probe_state.push_back(-2);
      else if (got_code == new_result.corrected)
        probe_state.push_back(1);
      else if (got_code == old_result.corrected)
        probe_state.push_back(0);
      else
        probe_state.push_back(-1);
    end
    if (latency_seen < 0)
      latency_seen = k - e.cyc;
    if (sb_meas_on && c == sb_meas_pin)
      record_edge(c, e, r, h1, h2, h3, known, clamp_open, k);
    lane_idle[c] = 1'b0;
    lane_cycle[c] = e.cyc;
    lane_last[c] = r.corrected;
    lane_h3[c] = h2;
    lane_h2[c] = h1;
    lane_h1[c] = r.w0;
  endfunction

  // MODEL VECTORS
  localparam int VEC_MAX = 8192;
  bit            vec_mode = 1'b0;
  int            vec_start = 0;
  int            vec_cycles = 0;
  logic [303:0]  vec_stim [VEC_MAX];
  logic [191:0]  vec_expect [VEC_MAX];

  // OUTPUT CHECK
  // Outputs are sampled at the falling vclk edge, half a cycle after the rising edge that launched them.
  always @(negedge vclk) begin
    if (check_on)
      check_outputs(cyc);
    if (check_on && cyc - 2 > aclk_hold_until && cyc - aclk_last_rise > 2)
      fail("aclk_out missed a rising edge");
  end

  // aclk_out rises with every second rising vclk edge; its duty cycle is left open
  always @(posedge aclk_out) begin
    if (check_on && $realtime != vclk_rise_time)
      fail("aclk_out rises away from a rising vclk edge");
    if (check_on && cyc > aclk_hold_until && aclk_last_rise > aclk_hold_until && cyc - aclk_last_rise != 2)
      fail($sformatf("aclk_out rises %0d vclk cycles after its previous rise", cyc - aclk_last_rise));
    if (cyc > joint_from)
      fail("aclk_out runs while rst_vclk_n and rst_aclk_n are both asserted");
    aclk_last_rise = cyc;
  end

  function automatic void check_outputs(int k);
    int sample;
    sample = k - 10;
    if ($isunknown({edge_valid, edge_code, edge_level})) begin
      fail($sformatf("edge outputs unknown: valid %h", edge_valid));
      return;
    end
    for (int c = 0; c < 16; c++) begin
      bit valid;
      int code, level;
      valid = edge_valid[c];
      code = int'(edge_code[10*c +: 10]);
      level = int'(edge_level[c]);
      if (!valid && (code != 0 || level != 0))
        fail($sformatf("pin %0d: code %0d level %0d while edge_valid is 0", c, code, level));
      while (pending[c].size() > 0 && pending[c][0].cyc < sample) begin
        fail($sformatf("pin %0d: edge sampled at %0d never checked", c, pending[c][0].cyc));
        void'(pending[c].pop_front());
      end
      if (pending[c].size() > 0 && pending[c][0].cyc == sample) begin
        pending_t e;
        e = pending[c].pop_front();
        if (e.idle)
          lane_make_idle(c);
        if (fate_on)
          fates.push_back('{c, e.cyc, valid});
        if (!valid) begin
          if (!e.maybe)
            fail($sformatf("pin %0d: edge sampled at %0d (code %0d) missing at cycle %0d", c, e.cyc, e.code, k));
        end else
          lane_process(c, e, code, level, k);
      end else if (valid)
        fail($sformatf("pin %0d: unexpected edge, code %0d level %0d", c, code, level));
      if (valid)
        edges_out++;
    end
    if (vec_mode && sample >= vec_start && sample < vec_start + vec_cycles) begin
      logic [191:0] want, got;
      want = vec_expect[sample - vec_start];
      got = {edge_level, edge_code, edge_valid};
      if (got !== want)
        for (int c = 0; c < 16; c++)
          if ({got[176 + c], got[16 + 10*c +: 10], got[c]} !== {want[176 + c], want[16 + 10*c +: 10], want[c]})
            fail($sformatf("vector line %0d pin %0d: valid %0d code %0d level %0d, expected valid %0d code %0d level %0d",
                           sample - vec_start, c, got[c], got[16 + 10*c +: 10], got[176 + c], want[c],
                           want[16 + 10*c +: 10], want[176 + c]));
    end
  endfunction

  // PATTERN GENERATOR
  // Modes: 0 off, 1 every chan_period cycles, 2 random spacing of 2 to chan_spread, 3 every cycle.
  int          chan_mode[16];
  int          chan_period[16];
  int          chan_spread[16];
  int          chan_next[16];
  int          chan_switch[16];                // at this edge the mode becomes chan_mode_after
  int          chan_mode_after[16];
  int          chan_tsets[16][$];
  int          chan_code_low[16] = '{default: 0};
  int          chan_code_high[16] = '{default: 1023};
  logic [15:0] script[int];                    // extra samples at given edges

  always @(posedge vclk) begin
    #(drive_ns);
    if (!test_drive)
      drive_pattern(cyc + 1);
  end

  function automatic void drive_pattern(int s);
    logic [15:0]  valid;
    logic [159:0] code;
    logic [15:0]  level;
    logic [111:0] tset;
    for (int c = 0; c < 16; c++) begin
      bit v;
      v = 1'b0;
      code[10*c +: 10] = 10'($urandom_range(chan_code_low[c], chan_code_high[c]));
      level[c] = 1'($urandom_range(0, 1));
      tset[7*c +: 7] = 7'($urandom_range(0, 127));
      if (chan_mode[c] != 0 && s >= chan_next[c]) begin
        v = 1'b1;
        case (chan_mode[c])
          1: chan_next[c] = s + chan_period[c];
          2: chan_next[c] = s + $urandom_range(2, chan_spread[c]);
          default: chan_next[c] = s + 1;
        endcase
      end
      if (script.exists(s) && script[s][c])
        v = 1'b1;
      if (s == chan_switch[c]) begin
        chan_mode[c] = chan_mode_after[c];
        chan_next[c] = s + 2;
      end
      // two samples in a row are kept out of a window where the lane enable may change
      if (v && maybe_prev[c])
        v = 1'b0;
      if (v && chan_tsets[c].size() > 0)
        tset[7*c +: 7] = 7'(chan_tsets[c][$urandom_range(0, chan_tsets[c].size() - 1)]);
      valid[c] = v;
    end
    if (vec_mode) begin
      if (s >= vec_start && s < vec_start + vec_cycles)
        {tset, level, code, valid} = vec_stim[s - vec_start];
      else
        valid = '0;
    end
    pat_valid = valid;
    pat_code = code;
    pat_level = level;
    pat_tset = tset;
    model_pattern(s, valid, code, level, tset);
  endfunction

  function automatic void model_pattern(int s, logic [15:0] valid, logic [159:0] code, logic [15:0] level,
                                        logic [111:0] tset);
    for (int c = 0; c < 16; c++) begin
      bit accepted, maybe;
      accepted = 1'b0;
      maybe = 1'b0;
      if (sb_en[c] == 0 && s > last_accept[c] + 9)
        idle_pending[c] = 1'b1;
      if (valid[c] && s > vblock_until) begin
        if (sb_en[c] == 1 && accepted_prev[c])
          flags_expected[c] = 1'b1;
        else if (sb_en[c] != 0) begin
          pending_t e;
          accepted = 1'b1;
          maybe = (sb_en[c] == 2);
          e.cyc = s;
          e.maybe = maybe;
          e.idle = idle_pending[c];
          e.code = int'(code[10*c +: 10]);
          e.level = int'(level[c]);
          e.tset = int'(tset[7*c +: 7]);
          pending[c].push_back(e);
          power_expect_reads(s, maybe);
          idle_pending[c] = 1'b0;
          last_accept[c] = s;
        end
      end
      accepted_prev[c] = accepted;
      maybe_prev[c] = maybe;
    end
  endfunction

  // POWER PREDICTION
  // An accepted edge reads its tap memory in the cycles that start at sample edges s + 1 (word 0) and s + 2
  // (word 1). Every lane must keep its enable steady through the power window for the prediction to be exact.
  int          reads_due[int];                 // port-A reads in the cycle that starts at this edge
  int          reads_unsure[int];              // reads of edges whose acceptance the bench cannot know
  int          power_unsure = 0;
  int          tap_reads_done = 0;

  function automatic void power_expect_reads(int s, bit maybe);
    for (int k = s + 1; k <= s + 2; k++)
      if (maybe)
        reads_unsure[k] = 1;
      else
        reads_due[k] = reads_due.exists(k) ? reads_due[k] + 1 : 1;
  endfunction

  always @(negedge vclk) begin
    if (power_window) begin
      power_cycles++;
      for (int c = 0; c < 16; c++)
        if (sb_en[c] == 1)
          power_gated_due++;
        else
          power_unsure++;
      if (reads_due.exists(cyc))
        power_reads_a_due += reads_due[cyc];
      if (reads_unsure.exists(cyc))
        power_unsure++;
    end
    reads_due.delete(cyc);
    reads_unsure.delete(cyc);
  end

  function automatic void traffic(int c, int mode, int period_or_spread);
    chan_mode[c] = mode;
    chan_period[c] = period_or_spread;
    chan_spread[c] = period_or_spread;
    chan_next[c] = cyc + 2 + (c % 2);
    chan_switch[c] = -1;
  endfunction

  function automatic void traffic_all(int mode, int period_or_spread);
    for (int c = 0; c < 16; c++)
      traffic(c, mode, period_or_spread);
  endfunction

  function automatic bit traffic_quiet(int c, int cycles);
    return chan_mode[c] == 0 && cyc + 1 > last_accept[c] + cycles;
  endfunction

  // TEST MODE
  // Every flop runs on sclk. Samples change 15 ns after a rising sclk edge, after the falling one, and the outputs
  // are checked 2 ns after each rising edge, so a tree that takes the wrong sclk edge shows a latency of 11.
  bit          test_drive = 1'b0;              // pattern driven and outputs checked on sclk
  bit          test_stimulus = 1'b0;           // samples valid, else all idle
  int          test_count = 0;
  int          test_next[16];
  int          test_edges = 0;
  logic [31:0] test_sent[$];                   // {level, valid} of each sample, oldest first

  always @(posedge sclk) begin
    if (test_drive) begin
      #(2.0);
      test_check();
      #(13.0);
      test_pattern();
    end
  end

  function automatic void test_pattern();
    logic [15:0]  valid;
    logic [159:0] code;
    logic [15:0]  level;
    logic [111:0] tset;
    for (int c = 0; c < 16; c++) begin
      code[10*c +: 10] = 10'($urandom_range(0, 1023));
      level[c] = 1'($urandom_range(0, 1));
      tset[7*c +: 7] = 7'($urandom_range(0, 127));
      valid[c] = 1'b0;
      if (test_stimulus && test_count >= test_next[c]) begin
        valid[c] = 1'b1;
        test_next[c] = test_count + 2;
      end
    end
    test_count++;
    pat_valid = valid;
    pat_code = code;
    pat_level = level;
    pat_tset = tset;
    test_sent.push_back({level, valid});
  endfunction

  // With the memories off the taps are not known, so the code is checked only for 0 while valid is 0.
  function automatic void test_check();
    logic [31:0] want;
    want = (test_sent.size() > 10) ? test_sent[test_sent.size() - 11] : '0;
    if ($isunknown({edge_valid, edge_level})) begin
      fail($sformatf("test mode: edge outputs unknown: valid %h", edge_valid));
      return;
    end
    for (int c = 0; c < 16; c++) begin
      if (edge_valid[c] !== want[c])
        fail($sformatf("test mode: pin %0d valid %0d, expected %0d from the sample 10 sclk cycles before", c,
                       edge_valid[c], want[c]));
      else if (want[c] && edge_level[c] !== want[16 + c])
        fail($sformatf("test mode: pin %0d level %0d, expected %0d", c, edge_level[c], want[16 + c]));
      else if (!want[c] && (edge_code[10*c +: 10] !== 10'd0 || edge_level[c] !== 1'b0))
        fail($sformatf("test mode: pin %0d code %0d level %0d while edge_valid is 0", c, edge_code[10*c +: 10],
                       edge_level[c]));
      if (want[c])
        test_edges++;
    end
    while (test_sent.size() > 12)
      void'(test_sent.pop_front());
  endfunction

  // CAPTURE DRIVER
  typedef struct {
    int tag;
    int error;
    int gap;                                   // idle mclk cycles after it
    bit sure;                                  // the bench knows it is taken
  } capture_t;

  capture_t    cap_queue[$];
  int          cap_hold = 0;
  int          cap_auto_period = 0;            // automatic captures every N mclk cycles, 0 off
  int          cap_auto_next = 0;
  bit          cap_auto_sure = 1'b0;
  int          cap_auto_error = 8;
  int          cap_auto_zero = 0;              // 1: automatic errors are 0
  int          cap_presented = 0;
  int          cap_sent_cycle[$];

  always @(posedge mclk) begin
    #(1.0);
    drive_capture();
  end

  function automatic int pick_recent_tag();
    for (int i = recent_tag.size() - 1; i >= 0; i--)
      if (recent_cycle[i] <= cyc - 8)
        return recent_tag[i];
    return -1;
  endfunction

  function automatic void drive_capture();
    cap_valid = 1'b0;
    cap_tag = 8'($urandom_range(0, 255));
    cap_error = 8'($urandom_range(0, 255));
    if (cap_hold > 0) begin
      cap_hold--;
      return;
    end
    if (cap_auto_period > 0) begin
      int tag, error;
      if (mcyc < cap_auto_next)
        return;
      tag = pick_recent_tag();
      if (tag < 0)
        return;
      error = cap_auto_zero ? 0 : $urandom_range(0, 2 * cap_auto_error) - cap_auto_error;
      if (rec_clamp_open[tag] && clamp_decides(rec_model[tag], error)) begin
        error = -error;
        clamp_turned++;
      end
      cap_auto_next = mcyc + cap_auto_period;
      present_capture(tag, error, cap_auto_sure);
    end else if (cap_queue.size() > 0) begin
      capture_t c;
      c = cap_queue.pop_front();
      cap_hold = c.gap;
      present_capture(c.tag, c.error, c.sure);
    end
  endfunction

  function automatic void present_capture(int tag, int error, bit sure);
    cap_valid = 1'b1;
    cap_tag = 8'(tag);
    cap_error = 8'(error);
    cap_presented++;
    cap_sent_cycle.push_back(cyc);
    if (sure)
      lms_take(tag, error, cyc + 6);
  endfunction

  // A capture presented now is sampled at the next mclk edge and taken no sooner than three vclk edges after it, and
  // the first edge to use its update is sampled six edges after the take. Edges sampled within six cycles of the
  // capture therefore keep the set before it, which leaves fewer versions in their window.
  function automatic void lms_take(int tag, int error, int earliest);
    record_t rec;
    int key, index;
    if (rec_known[tag] && rec_clamp_open[tag] && clamp_decides(rec_model[tag], error))
      fail($sformatf("bench: capture of error %0d for tag %0d, whose open clamp flag decides the skip", error, tag));
    if (!rec_known[tag]) begin
      fail($sformatf("bench: capture for tag %0d whose record is not known", tag));
      return;
    end
    rec = rec_model[tag];
    key = tap_key(sb_meas_pin, rec.tset);
    if (lms_skips(rec, error))
      lms_skipped++;
    else if (versions[key].size() == 0)
      fail($sformatf("bench: LMS update of tap set %0d of pin %0d that was never loaded", rec.tset, sb_meas_pin));
    else begin
      taps_t next;
      next = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, step_width,
                        step_bias, lfsr);
      index = version_add(key, pack_word0(next), pack_word1(next), cyc, cyc + lms_bound);
      versions[key][index].earliest = earliest;
      lms_applied++;
    end
    rec_model[tag].error = error;
    rec_model[tag].error_valid = 1;
    rec_capture_cycle[tag] = cyc;
    lfsr = lfsr_next(lfsr);
  endfunction

  // AXI MASTER
  // The master runs on aclk_out. It drives after a rising edge and samples the slave one vclk period before the
  // next one, after the last vclk edge that can change a ready.
  bit          axi_abort = 1'b0;
  int          axi_timeout = 64;
  int          axi_taken_cycle;                // vclk edge of the last address handshake
  int          axi_resp_cycle;                 // vclk edge at which the last response was seen
  int          axi_latency;                    // aclk cycles from handshake to response
  // handshake counts, which a test waits on instead of events that may already have fired
  int          axi_writes_taken = 0;
  int          axi_reads_taken = 0;

  // A single process runs every AXI transfer (below the class), so that the handshake code is built once.
  typedef enum int {AXI_AW, AXI_B, AXI_AR, AXI_R} axi_step_t;
  axi_step_t   axi_step;
  logic [15:0] axi_req_addr;
  logic [31:0] axi_req_data;
  logic [3:0]  axi_req_strb;
  int          axi_req_timeout;
  bit          axi_pending = 1'b0;
  bit          axi_res_ok;
  logic [1:0]  axi_res_resp;
  logic [31:0] axi_res_data;


  // AXI PROTOCOL MONITOR
  int          writes_open = 0;
  int          reads_open = 0;
  logic        prev_bvalid = 1'b0;
  logic        prev_bready = 1'b0;
  logic [1:0]  prev_bresp;
  logic        prev_rvalid = 1'b0;
  logic        prev_rready = 1'b0;
  logic [33:0] prev_rbeat;
  bit          prev_write_hs = 1'b0;
  bit          prev_read_hs = 1'b0;

  always @(posedge aclk_out) begin
    #(axi_sample_ns);
    if (monitor_on)
      axi_monitor();
  end

  function automatic void axi_monitor();
    bit in_reset;
    in_reset = !rst_aclk_n || !rst_vclk_n;
    // transfers of the edge that just passed
    if (prev_write_hs)
      writes_open++;
    if (prev_read_hs)
      reads_open++;
    if (prev_bvalid && prev_bready)
      writes_open--;
    if (prev_rvalid && prev_rready)
      reads_open--;
    if (!rst_aclk_n) begin
      writes_open = 0;
      reads_open = 0;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI handshake outputs unknown");
    if (s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
      fail("awready high without a complete write presented");
    if (s_axi_arready && !s_axi_arvalid)
      fail("arready high without arvalid");
    if (s_axi_arready && s_axi_awready)
      fail("write and read accepted in one cycle");
    if ((s_axi_awready || s_axi_arready) && (s_axi_bvalid || s_axi_rvalid || writes_open > 0 || reads_open > 0))
      fail("a transfer accepted while another is open");
    if (cyc <= ready_low_until && (s_axi_awready || s_axi_arready))
      fail("AXI ready high within 8 vclk cycles of the end of a joint reset");
    if (in_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high in reset (rst_aclk_n %0d rst_vclk_n %0d)", rst_aclk_n, rst_vclk_n));
    if (s_axi_bvalid && writes_open == 0)
      fail("bvalid without an open write");
    if (s_axi_rvalid && reads_open == 0)
      fail("rvalid without an open read");
    if (rst_aclk_n && prev_bvalid && !prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
      fail("write response changed before bready");
    if (rst_aclk_n && prev_rvalid && !prev_rready && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== prev_rbeat))
      fail("read response changed before rready");
    prev_write_hs = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
    prev_read_hs = s_axi_arvalid && s_axi_arready;
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rbeat = {s_axi_rresp, s_axi_rdata};
  endfunction

  // REGISTER-LEVEL OPERATIONS
  function automatic void model_step(logic [31:0] value);
    shadow_step = value & 32'h0000_1f1f;
    step_width = int'(value[4:0]);
    step_bias = int'(value[12:8]);
  endfunction

  int tap_cmds_taken = 0;

  function automatic logic [31:0] random_word0();
    taps_t t;
    t.t0 = $urandom_range(0, 48) - 24;
    t.t1 = $urandom_range(0, 48) - 24;
    t.t2 = $urandom_range(0, 48) - 24;
    return pack_word0(t);
  endfunction

  function automatic logic [31:0] random_word1();
    taps_t t;
    t.t3 = $urandom_range(0, 48) - 24;
    t.tl = $urandom_range(0, 1023) - 512;
    t.tb = $urandom_range(0, 300) - 150;
    return pack_word1(t);
  endfunction

  // RESETS
  function automatic void model_vclk_reset();
    for (int c = 0; c < 16; c++) begin
      pending[c].delete();
      lane_idle[c] = 1'b1;
      accepted_prev[c] = 1'b0;
      maybe_prev[c] = 1'b0;
      idle_pending[c] = 1'b1;
    end
    vblock_until = 32'h7fff_ffff;
    flags_expected = '0;
    sb_meas_on = 1'b0;
    shadow_ctrl[0] = 1'b0;
    meas_count = 0;
    lms_applied = 0;
    lms_skipped = 0;
    lfsr = 32'd1;
  endfunction

  function automatic void model_aclk_reset();
    for (int c = 0; c < 16; c++) begin
      if (sb_en[c] != 0)
        sb_en[c] = 2;
      // a sample already driven but not yet taken meets the cleared enable
      for (int i = 0; i < pending[c].size(); i++)
        if (pending[c][i].cyc > cyc)
          pending[c][i].maybe = 1'b1;
    end
    shadow_ctrl = '0;
    shadow_lanes = '0;
    sb_meas_on = 1'b0;
    sb_lms_on = 1'b0;
    model_step(STEP_RESET);
  endfunction

  initial begin
    real limit_ns;
    if ($value$plusargs("test=%s", test_name))
      ;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("cases=%s", cases_dir))
      ;
    case_name = test_name;
    if ($value$plusargs("case=%s", case_name))
      ;
    void'($urandom(seed));
    limit_ns = 400_000.0;
    #(limit_ns);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end


  // VECTOR FILES
  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  logic [31:0] vec_config [64];
  logic [79:0] vec_taps [2048];
  logic [79:0] vec_taps_after [2048];
  logic [15:0] vec_captures [8192];
  logic [63:0] vec_records [256];
  logic [31:0] vec_counts [4];
  logic [31:0] vec_flags [4];

  // TEST HELPERS
  // Captures for measured edges whose records carry no error yet, newest first, skipping the tags given.
  function automatic void fresh_tags(int count, ref int tags[$], input int avoid[$]);
    tags.delete();
    for (int i = recent_tag.size() - 1; i >= 0 && tags.size() < count; i--) begin
      int t;
      bit used;
      t = recent_tag[i];
      used = 1'b0;
      foreach (tags[j])
        if (tags[j] == t)
          used = 1'b1;
      foreach (avoid[j])
        if (avoid[j] == t)
          used = 1'b1;
      if (!used && rec_known[t] && !rec_clamp_open[t] && rec_model[t].error_valid == 0 && recent_cycle[i] <= cyc - 8)
        tags.push_back(t);
    end
    if (tags.size() < count)
      fail($sformatf("bench: only %0d fresh tags for %0d captures", tags.size(), count));
  endfunction

  // Samples on every pin in every cycle around the release, then every second cycle from edge m + 2.
  function automatic void traffic_around_release();
    for (int c = 0; c < 16; c++) begin
      traffic(c, 3, 1);
      chan_period[c] = 2;
      chan_mode_after[c] = 1;
      chan_switch[c] = 32'h7fff_ffff;
    end
  endfunction

  // Full rate on the samples whose distance from frame_origin has the given parity.
  function automatic void traffic_phase(int c, int parity);
    int first;
    traffic(c, 1, 2);
    first = cyc + 3;
    if ((first - frame_origin) % 2 != parity)
      first++;
    chan_next[c] = first;
  endfunction

  function automatic bit tset_in_use(int tset);
    for (int c = 0; c < 16; c++)
      foreach (chan_tsets[c][i])
        if (chan_tsets[c][i] == tset)
          return 1'b1;
    return 1'b0;
  endfunction

  // Small width taps and a bias of +-100, so that codes of 300 to 700 never clamp and the two versions differ.
  function automatic logic [31:0] probe_word0();
    taps_t t;
    t.t0 = $urandom_range(0, 6) - 3;
    t.t1 = $urandom_range(0, 6) - 3;
    t.t2 = $urandom_range(0, 6) - 3;
    return pack_word0(t);
  endfunction

  function automatic logic [31:0] probe_word1(int bias);
    taps_t t;
    t.t3 = $urandom_range(0, 6) - 3;
    t.tl = $urandom_range(0, 40) - 20;
    t.tb = bias;
    return pack_word1(t);
  endfunction

  function automatic void traffic_switch_at(int at_edge);
    for (int c = 0; c < 16; c++)
      chan_switch[c] = at_edge;
  endfunction

  // SEQUENCES
  // Timed tasks live in a class so that the simulator builds each once instead of inlining it at every call.
  class sequencer;

    static task automatic vwait(int n);
      repeat (n) @(posedge vclk);
    endtask

    static task automatic wait_captures_sent();
      int n;
      n = 0;
      while ((cap_queue.size() > 0 || cap_hold > 0) && n < 20000) begin
        @(posedge mclk);
        n++;
      end
    endtask

    static task automatic axi_edge();
      @(posedge aclk_out);
      #(drive_ns);
    endtask

    static task automatic axi_sample();
      #(axi_sample_ns - drive_ns);
    endtask

    static task automatic axi_aw_body(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int timeout, output bit ok);
      int n;
      axi_edge();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = addr;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_bready = 1'b1;
      ->inputs_changed;
      n = 0;
      ok = 1'b1;
      forever begin
        axi_sample();
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
          break;
        n++;
        if (n > timeout || axi_abort) begin
          if (!axi_abort)
            fail($sformatf("AXI write to %h not accepted in %0d aclk cycles", addr, timeout));
          ok = 1'b0;
          break;
        end
        axi_edge();
      end
      axi_edge();
      axi_taken_cycle = cyc;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = 16'($urandom);
      s_axi_wdata = $urandom;
      ->inputs_changed;
      if (ok)
        axi_writes_taken++;
    endtask

    static task automatic axi_b_body(output logic [1:0] resp, output bit ok);
      int n;
      n = 0;
      ok = 1'b1;
      resp = 2'bxx;
      forever begin
        axi_sample();
        if (s_axi_bvalid === 1'b1) begin
          resp = s_axi_bresp;
          break;
        end
        n++;
        if (n > 40 || axi_abort) begin
          if (!axi_abort)
            fail("AXI write response missing after 40 aclk cycles");
          ok = 1'b0;
          break;
        end
        axi_edge();
      end
      axi_latency = n + 1;
      axi_resp_cycle = cyc;
    endtask

    static task automatic axi_call(axi_step_t step, logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int timeout);
      axi_step = step;
      axi_req_addr = addr;
      axi_req_data = data;
      axi_req_strb = strb;
      axi_req_timeout = timeout;
      axi_pending = 1'b1;
      wait (!axi_pending);
    endtask

    static task automatic axi_aw(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int timeout, output bit ok);
      axi_call(AXI_AW, addr, data, strb, timeout);
      ok = axi_res_ok;
    endtask

    static task automatic axi_b(output logic [1:0] resp, output bit ok);
      axi_call(AXI_B, '0, '0, '0, 0);
      resp = axi_res_resp;
      ok = axi_res_ok;
    endtask

    static task automatic axi_ar(logic [15:0] addr, int timeout, output bit ok);
      axi_call(AXI_AR, addr, '0, '0, timeout);
      ok = axi_res_ok;
    endtask

    static task automatic axi_r(output logic [31:0] data, output logic [1:0] resp, output bit ok);
      axi_call(AXI_R, '0, '0, '0, 0);
      data = axi_res_data;
      resp = axi_res_resp;
      ok = axi_res_ok;
    endtask

    static task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
      bit ok;
      axi_aw(addr, data, strb, axi_timeout, ok);
      resp = 2'bxx;
      if (ok)
        axi_b(resp, ok);
    endtask

    static task automatic axi_ar_body(logic [15:0] addr, int timeout, output bit ok);
      int n;
      axi_edge();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = addr;
      s_axi_rready = 1'b1;
      ->inputs_changed;
      n = 0;
      ok = 1'b1;
      forever begin
        axi_sample();
        if (s_axi_arready === 1'b1)
          break;
        n++;
        if (n > timeout || axi_abort) begin
          if (!axi_abort)
            fail($sformatf("AXI read of %h not accepted in %0d aclk cycles", addr, timeout));
          ok = 1'b0;
          break;
        end
        axi_edge();
      end
      axi_edge();
      axi_taken_cycle = cyc;
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 16'($urandom);
      ->inputs_changed;
      if (ok)
        axi_reads_taken++;
    endtask

    static task automatic axi_r_body(output logic [31:0] data, output logic [1:0] resp, output bit ok);
      int n;
      n = 0;
      ok = 1'b1;
      data = 'x;
      resp = 2'bxx;
      forever begin
        axi_sample();
        if (s_axi_rvalid === 1'b1) begin
          data = s_axi_rdata;
          resp = s_axi_rresp;
          break;
        end
        n++;
        if (n > 40 || axi_abort) begin
          if (!axi_abort)
            fail("AXI read response missing after 40 aclk cycles");
          ok = 1'b0;
          break;
        end
        axi_edge();
      end
      axi_latency = n + 1;
      axi_resp_cycle = cyc;
    endtask

    static task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
      bit ok;
      axi_ar(addr, axi_timeout, ok);
      data = 'x;
      resp = 2'bxx;
      if (ok)
        axi_r(data, resp, ok);
    endtask

    static task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
      logic [1:0] resp;
      axi_write(addr, data, strb, resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("write of %h to %h: response %b, expected OKAY", data, addr, resp));
    endtask

    static task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(addr, data, resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("read of %h: response %b, expected OKAY", addr, resp));
    endtask

    static task automatic reg_expect(logic [15:0] addr, logic [31:0] want, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== want)
        fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, want));
    endtask

    static task automatic set_step(logic [31:0] value);
      reg_write(ADDR_STEP, value);
      model_step(value);
    endtask

    static task automatic set_lanes(logic [15:0] mask);
      for (int c = 0; c < 16; c++)
        if (mask[c] != shadow_lanes[c])
          sb_en[c] = 2;
      reg_write(ADDR_LANE_EN, {16'h0, mask});
      vwait(3);
      for (int c = 0; c < 16; c++)
        sb_en[c] = mask[c];
      shadow_lanes = {16'h0, mask};
    endtask

    // Measurement starts or moves only while the pins concerned are idle, as software must ensure.
    static task automatic set_ctrl(bit meas_en, bit lms_en, int pin);
      bit restart, quiet;
      int saved_old, saved_new, old_pin;
      old_pin = int'(shadow_ctrl[11:8]);
      restart = meas_en && (!shadow_ctrl[0] || pin != old_pin);
      quiet = restart || (shadow_ctrl[0] && !meas_en);
      saved_old = chan_mode[old_pin];
      saved_new = chan_mode[pin];
      if (quiet) begin
        chan_mode[old_pin] = 0;
        chan_mode[pin] = 0;
        while (!(traffic_quiet(old_pin, 16 + 12) && traffic_quiet(pin, 16 + 12)))
          vwait(1);
      end
      reg_write(ADDR_CTRL, {20'h0, 4'(pin), 6'h0, lms_en, meas_en});
      shadow_ctrl = {20'h0, 4'(pin), 6'h0, lms_en, meas_en};
      sb_meas_on = meas_en;
      sb_meas_pin = pin;
      sb_lms_on = lms_en;
      // no capture may name an edge of an earlier measurement
      if (restart) begin
        meas_count = 0;
        recent_tag.delete();
        recent_cycle.delete();
      end
      vwait(20);
      if (quiet) begin
        traffic(old_pin, saved_old, chan_period[old_pin]);
        traffic(pin, saved_new, chan_period[pin]);
      end
    endtask

    // Tap write with the command split out, so that a test can act between the handshake and the response.
    static task automatic tap_write_start(int pin, int tset, logic [31:0] word0, logic [31:0] word1, output int index,
                                   output bit ok);
      int key;
      key = tap_key(pin, tset);
      reg_write(ADDR_TAP_WORD0, word0);
      reg_write(ADDR_TAP_WORD1, word1);
      index = version_add(key, word0, word1, cyc, -1);
      axi_aw(ADDR_TAP_CMD, {15'h0, 1'b0, 4'h0, 4'(pin), 1'b0, 7'(tset)}, 4'hf, axi_timeout, ok);
      tap_cmds_taken++;
    endtask

    // want is the expected response, or -1 where either is allowed
    static task automatic tap_write_finish(int pin, int tset, int index, int want, output logic [1:0] resp);
      bit ok;
      int key;
      key = tap_key(pin, tset);
      axi_b(resp, ok);
      if (!ok)
        return;
      if (want >= 0 && resp !== 2'(want))
        fail($sformatf("tap write pin %0d set %0d: response %b, expected %b", pin, tset, resp, 2'(want)));
      if (axi_latency > 12)
        fail($sformatf("tap write pin %0d set %0d: response %0d aclk cycles after the command", pin, tset,
                       axi_latency));
      if (resp === RESP_OKAY && index < versions[key].size())
        versions[key][index].deadline = axi_resp_cycle;
    endtask

    static task automatic tap_write(int pin, int tset, logic [31:0] word0, logic [31:0] word1);
      int index;
      bit ok;
      logic [1:0] resp;
      tap_write_start(pin, tset, word0, word1, index, ok);
      if (ok)
        tap_write_finish(pin, tset, index, int'(RESP_OKAY), resp);
    endtask

    static task automatic tap_read_raw(int pin, int tset, logic [3:0] strb, output logic [31:0] word0,
                                output logic [31:0] word1);
      logic [1:0] resp;
      axi_write(ADDR_TAP_CMD, {15'h0, 1'b1, 4'h0, 4'(pin), 1'b0, 7'(tset)}, strb, resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("tap read command pin %0d set %0d: response %b", pin, tset, resp));
      else
        tap_reads_done++;
      if (axi_latency > 12)
        fail($sformatf("tap read pin %0d set %0d: response %0d aclk cycles after the command", pin, tset,
                       axi_latency));
      reg_read(ADDR_TAP_WORD0, word0);
      reg_read(ADDR_TAP_WORD1, word1);
    endtask

    // Reads a set back and checks it against its versions. With pin set, the set must be quiet, and the version
    // read becomes the only one.
    static task automatic tap_check(int pin, int tset, bit pin_it, output int found);
      logic [31:0] word0, word1;
      int key, low, high;
      key = tap_key(pin, tset);
      tap_read_raw(pin, tset, 4'hf, word0, word1);
      found = -1;
      if (versions[key].size() == 0) begin
        found = version_add(key, word0, word1, cyc, cyc);
        versions[key][found].word0 = word0;
        versions[key][found].word1 = word1;
        version_floor[key] = found;
        return;
      end
      version_window(key, cyc, low, high);
      for (int i = low; i < versions[key].size(); i++)
        if (versions[key][i].word0 == word0 && versions[key][i].word1 == word1) begin
          found = i;
          break;
        end
      if (found < 0) begin
        string seen;
        seen = "";
        for (int i = 0; i < versions[key].size(); i++)
          if (versions[key][i].word0 == word0 && versions[key][i].word1 == word1)
            seen = $sformatf(" (an older version %0d)", i);
          else if (versions[key][i].word0 == word0 || versions[key][i].word1 == word1)
            seen = $sformatf(" (one word of version %0d)", i);
        fail($sformatf("tap set %0d of pin %0d reads %h %h, expected %h %h%s%s", tset, pin, word1, word0,
                       versions[key][high].word1, versions[key][high].word0,
                       (high > low) ? $sformatf(" or a version from %0d to %0d", low, high) : "", seen));
        found = version_add(key, word0, word1, cyc, cyc);
      end
      if (pin_it) begin
        while (versions[key].size() > found + 1)
          void'(versions[key].pop_back());
        versions[key][found].deadline = cyc;
        version_floor[key] = found;
      end else if (found > version_floor[key])
        version_floor[key] = found;
    endtask

    static task automatic verify_taps(bit pin_it);
      int found;
      for (int key = 0; key < 2048; key++)
        if (versions[key].size() > 0)
          tap_check(key / 128, key % 128, pin_it, found);
    endtask

    static task automatic load_taps(logic [15:0] pins, int sets_per_pin);
      for (int c = 0; c < 16; c++) begin
        chan_tsets[c].delete();
        if (pins[c])
          for (int i = 0; i < sets_per_pin; i++) begin
            int tset;
            tset = (c * 37 + i * 53 + seed) % 128;
            chan_tsets[c].push_back(tset);
            tap_write(c, tset, random_word0(), random_word1());
          end
      end
    endtask

    static task automatic rec_read(int tag, output logic [63:0] value);
      logic [31:0] low, high;
      reg_write(ADDR_REC_ADDR, tag);
      reg_read(ADDR_REC_LO, low);
      if (axi_latency > 12)
        fail($sformatf("record %0d: REC_LO response %0d aclk cycles after the read", tag, axi_latency));
      reg_read(ADDR_REC_HI, high);
      value = {high, low};
    endtask

    static task automatic rec_check(int tag);
      logic [63:0] value, want;
      int saved;
      saved = chan_mode[sb_meas_pin];
      chan_mode[sb_meas_pin] = 0;
      while (!traffic_quiet(sb_meas_pin, 12))
        vwait(1);
      rec_read(tag, value);
      chan_mode[sb_meas_pin] = saved;
      if (!rec_known[tag])
        return;
      clamp_settle(tag, value);
      want = pack_record(rec_model[tag]);
      if (value !== want)
        fail($sformatf("record %0d reads %h, expected %h", tag, value, want));
    endtask

    // Records read while the measured pin runs and the LMS works. Every field must be exact, except that the error
    // fields of a record whose capture was recent may still be those from before it.
    static task automatic rec_watch(int cycles, ref int reads);
      logic [63:0] value, want;
      logic [31:0] low, high;
      int stop, tag, choices[$];
      stop = cyc + cycles;
      while (cyc < stop) begin
        choices.delete();
        for (int i = recent_tag.size() - 1; i >= 0 && choices.size() < 24; i--)
          if (recent_cycle[i] <= cyc - 12 && rec_known[recent_tag[i]])
            choices.push_back(recent_tag[i]);
        if (choices.size() == 0) begin
          vwait(4);
          continue;
        end
        tag = choices[$urandom_range(0, choices.size() - 1)];
        reg_write(ADDR_REC_ADDR, tag);
        for (int n = 0; n < 2; n++) begin
          reg_read(ADDR_REC_LO, low);
          reg_read(ADDR_REC_HI, high);
          value = {high, low};
          clamp_settle(tag, value);
          want = pack_record(rec_model[tag]);
          reads++;
          if (value[54:0] !== want[54:0])
            fail($sformatf("record %0d read during traffic: %h, expected history %h", tag, value, want));
          else if (value[63:55] !== want[63:55] &&
                   !(value[63:55] === 9'h0 && cyc - rec_capture_cycle[tag] <= lms_bound + 30))
            fail($sformatf("record %0d read during traffic: error fields %h, expected %h", tag, value[63:55],
                           want[63:55]));
        end
      end
    endtask

    // The frame counter starts with the joint reset at edge m, so port B takes word 0 of a register tap write in
    // cycles m + 16 + 6j or m + 17 + 6j, by whether the LMS engine leaves reset with the vclk logic or one cycle later.
    // Of a pin's edges sampled at m + 2i, the first to use the new set is then the one sampled at m + 4 modulo 6:
    // its word-0 read either meets the write and takes the write data, or follows it.
    static task automatic probe_write(int pin, int tset, ref int checked);
      int key, first;
      logic [31:0] word0, word1;
      key = tap_key(pin, tset);
      probe_old0 = versions[key][$].word0;
      probe_old1 = versions[key][$].word1;
      word0 = probe_word0();
      word1 = probe_word1((unpack_taps(probe_old0, probe_old1).tb > 0) ? -100 : 100);
      probe_new0 = word0;
      probe_new1 = word1;
      probe_cycle.delete();
      probe_state.delete();
      probe_pin = pin;
      tap_write(pin, tset, word0, word1);
      vwait(16);
      probe_pin = -1;
      first = -1;
      foreach (probe_state[i])
        if (probe_state[i] == 1) begin
          first = i;
          break;
        end
      if (first <= 0 || probe_state[first - 1] != 0 || probe_cycle[first] - probe_cycle[first - 1] != 2)
        fail($sformatf("bench: pin %0d set %0d rewrite not seen between two edges two cycles apart: %p at %p", pin,
                       tset, probe_state, probe_cycle));
      else if ((probe_cycle[first] - frame_origin) % 6 != 4)
        fail($sformatf("pin %0d set %0d: first edge on the new set sampled at m + %0d modulo 6, expected m + 4 (edge %0d, m %0d)",
                       pin, tset, (probe_cycle[first] - frame_origin) % 6, probe_cycle[first], frame_origin));
      else
        checked++;
    endtask

    // A vclk reset shorter than an sclk cycle, between two rising edges, in test mode: every edge in flight is lost.
    // Two pulses an odd number of cycles apart find an edge in every stage of every lane.
    static task automatic test_reset_pulse();
      #(7.0);
      rst_vclk_n = 1'b0;
      ->inputs_changed;
      foreach (test_sent[i])
        test_sent[i] = '0;
      #(2.0);
      rst_vclk_n = 1'b1;
      ->inputs_changed;
    endtask

    // TEST MODE STRETCH
    // The aclk logic keeps its registers, the vclk and mclk logic reset in test mode, where the reset inputs act
    // directly, and the lanes run on sclk with the memories off.
    static task automatic test_mode_stretch();
      traffic_all(0, 2);
      vwait(16);
      check_on = 1'b0;
      monitor_on = 1'b0;
      rst_vclk_n = 1'b0;
      rst_mclk_n = 1'b0;
      ->inputs_changed;
      model_vclk_reset();
      @(negedge sclk);
      wait (vclk == 1'b0);
      test_mode = 1'b1;
      ->inputs_changed;
      note("test mode");
      test_sent.delete();
      test_count = 0;
      test_edges = 0;
      for (int c = 0; c < 16; c++)
        test_next[c] = c % 2;
      test_drive = 1'b1;
      repeat (3) @(posedge sclk);
      #(12.0);
      rst_vclk_n = 1'b1;
      rst_mclk_n = 1'b1;
      ->inputs_changed;
      repeat (3) @(posedge sclk);
      test_stimulus = 1'b1;
      repeat (20) @(posedge sclk);
      test_reset_pulse();
      repeat (15) @(posedge sclk);
      test_reset_pulse();
      repeat (20) @(posedge sclk);
      test_stimulus = 1'b0;
      repeat (13) @(posedge sclk);
      test_drive = 1'b0;
      pat_valid = '0;
      if (test_edges < 150)
        fail($sformatf("bench: only %0d edges checked in test mode", test_edges));
      note($sformatf("%0d edges checked in test mode", test_edges));
      rst_vclk_n = 1'b0;
      rst_aclk_n = 1'b0;
      rst_mclk_n = 1'b0;
      ->inputs_changed;
      @(negedge sclk);
      test_mode = 1'b0;
      ->inputs_changed;
    endtask

    // The measured pin pauses first, as MEAS_COUNT may be read before or after an increment.
    static task automatic counts_check();
      int saved;
      saved = chan_mode[sb_meas_pin];
      chan_mode[sb_meas_pin] = 0;
      while (!traffic_quiet(sb_meas_pin, 12))
        vwait(1);
      reg_expect(ADDR_LMS_COUNT, {16'(lms_skipped), 16'(lms_applied)}, "LMS_COUNT");
      reg_expect(ADDR_MEAS_COUNT, {16'h0, 16'(meas_count)}, "MEAS_COUNT");
      chan_mode[sb_meas_pin] = saved;
    endtask

    // Reads the records of captures whose fate the bench could not know, and replays the taken ones in order.
    static task automatic resolve_captures(capture_t burst[$], output int taken);
      logic [63:0] value;
      taken = 0;
      foreach (burst[i]) begin
        rec_read(burst[i].tag, value);
        clamp_settle(burst[i].tag, value);
        if (value[63]) begin
          if ($signed(value[62:55]) != burst[i].error)
            fail($sformatf("record %0d holds error %0d, capture sent %0d", burst[i].tag, $signed(value[62:55]),
                           burst[i].error));
          lms_take(burst[i].tag, burst[i].error, cyc - 3);
          taken++;
        end
        if (value[54:0] !== 55'(pack_record(rec_model[burst[i].tag])))
          fail($sformatf("record %0d reads %h, expected history %h", burst[i].tag, value,
                         pack_record(rec_model[burst[i].tag])));
      end
    endtask

    static task automatic vclk_reset_assert();
      note("rst_vclk_n asserted");
      rst_vclk_n = 1'b0;
      ->inputs_changed;
      model_vclk_reset();
    endtask

    // Releases between vclk edges m - 1 and m; the first sample accepted is the one at edge m + 2.
    static task automatic vclk_reset_release(real phase);
      @(posedge vclk);
      #(phase * period_ns);
      rst_vclk_n = 1'b1;
      ->inputs_changed;
      vblock_until = cyc + 2;
    endtask

    static task automatic aclk_reset_assert();
      note("rst_aclk_n asserted");
      rst_aclk_n = 1'b0;
      writes_open = 0;
      reads_open = 0;
      prev_write_hs = 1'b0;
      prev_read_hs = 1'b0;
      prev_bvalid = 1'b0;
      prev_rvalid = 1'b0;
      ->inputs_changed;
      axi_abort = 1'b1;
      model_aclk_reset();
      fork
        begin
          vwait(8);
          for (int c = 0; c < 16; c++)
            sb_en[c] = 0;
        end
      join_none
    endtask

    static task automatic aclk_reset_release(real phase);
      @(posedge vclk);
      #(phase * period_ns);
      rst_aclk_n = 1'b1;
      ->inputs_changed;
    endtask

    // Power-up: every domain reset at once, released together at a sub-cycle phase.
    static task automatic reset_all();
      logic [31:0] data;
      logic [1:0] resp;
      rst_vclk_n = 1'b0;
      rst_aclk_n = 1'b0;
      rst_mclk_n = 1'b0;
      ->inputs_changed;
      model_vclk_reset();
      model_aclk_reset();
      for (int c = 0; c < 16; c++) begin
        sb_en[c] = 0;
        last_accept[c] = -100;
        chan_mode[c] = 0;
        chan_switch[c] = -1;
        loose[c] = 1'b0;
      end
      for (int key = 0; key < 2048; key++)
        version_floor[key] = 0;
      for (int tag = 0; tag < 256; tag++) begin
        rec_known[tag] = 1'b0;
        rec_clamp_open[tag] = 1'b0;
      end
      recent_tag.delete();
      recent_cycle.delete();
      aclk_hold_until = 32'h7fff_ffff;
      vwait(4);
      check_on = 1'b1;
      vwait(8);
      @(posedge vclk);
      #(0.41 * period_ns);
      rst_vclk_n = 1'b1;
      rst_aclk_n = 1'b1;
      rst_mclk_n = 1'b1;
      ->inputs_changed;
      frame_origin = cyc + 1;
      vblock_until = cyc + 16;
      aclk_hold_until = cyc + 4;
      monitor_on = 1'b1;
      // first access: presented before the slave can be ready
      axi_read(ADDR_ID, data, resp);
      if (resp !== RESP_OKAY || data !== ID_VALUE)
        fail($sformatf("first read of ID after reset: %h response %b", data, resp));
    endtask

    // DIAGNOSTICS AND FIGURES
    static task automatic finish_run();
      vwait(20);
      note($sformatf("%0d edges out, %0d edges told versions apart, %0d captures sent", edges_out,
                     edges_discriminated, cap_presented));
      note($sformatf("%0d records with an open clamp flag, %0d settled by a read, %0d errors turned from the clamp",
                     clamp_opened, clamp_settled, clamp_turned));
      $display("FIGURE cycles %0d", cyc);
      errors += power_errors;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask

    // WORKLOAD
    static task automatic test_workload();
      logic [31:0] count0, count1, count2, count3, drops;
      int t0, t1, t2, total0, total1, total2, edge_start, edge_cycle, taken, expected_drops;
      real per_record_a, per_record_b, edges_per_kcycle;
      reset_all();
      load_taps(16'hffff, 2);
      set_lanes(16'hffff);
      set_ctrl(1'b1, 1'b1, 5);
      loose[5] = 1'b1;
      traffic_all(1, 2);
      vwait(60);

      // captures every 16 ns, far above one per frame, so the FIFO stays full
      cap_auto_error = 6;
      cap_auto_sure = 1'b0;
      cap_auto_next = mcyc;
      cap_auto_period = 2;
      vwait(150);
      $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
      power_window = 1'b1;
      reg_read(ADDR_LMS_COUNT, count0);
      t0 = axi_resp_cycle;
      edge_start = edges_out;
      edge_cycle = cyc;
      vwait(500);

      // a register write to the set under adaptation must still answer in time
      tap_write(5, chan_tsets[5][0], random_word0(), random_word1());
      vwait(500);
      edges_per_kcycle = 1000.0 * (edges_out - edge_start) / (cyc - edge_cycle);
      reg_read(ADDR_LMS_COUNT, count1);
      t1 = axi_resp_cycle;

      // gaps of 2 and 3 cycles on the measured pin flip the parity of its history writes
      traffic(5, 2, 3);
      vwait(900);
      reg_read(ADDR_LMS_COUNT, count2);
      t2 = axi_resp_cycle;
      $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
      power_window = 1'b0;
      cap_auto_period = 0;
      vwait(200);

      // drop accounting
      reg_read(ADDR_LMS_COUNT, count3);
      reg_read(ADDR_CAP_DROPS, drops);
      taken = int'(count3[15:0]) + int'(count3[31:16]);
      expected_drops = (cap_presented - taken) % 256;
      if (drops !== 32'(expected_drops))
        fail($sformatf("CAP_DROPS %0d, expected %0d (%0d captures sent, %0d taken)", drops, expected_drops,
                       cap_presented, taken));
      if (cap_presented - taken < 16)
        fail($sformatf("only %0d captures dropped: the FIFO never filled", cap_presented - taken));
      power_counts_check(taken);

      total0 = int'(count0[15:0]) + int'(count0[31:16]);
      total1 = int'(count1[15:0]) + int'(count1[31:16]);
      total2 = int'(count2[15:0]) + int'(count2[31:16]);
      per_record_a = (t1 - t0) * 1.0 / (total1 - total0);
      per_record_b = (t2 - t1) * 1.0 / (total2 - total1);
      note($sformatf("cycles per record %0.3f at full rate, %0.3f with gaps of 2 and 3", per_record_a, per_record_b));
      if (per_record_a < 5.9 || per_record_a > 6.1 || per_record_b < 5.9 || per_record_b > 6.1)
        fail($sformatf("LMS takes one record every %0.2f and %0.2f cycles, expected 6", per_record_a, per_record_b));
      if (edges_per_kcycle < 7990.0)
        fail($sformatf("%0.1f edges per 1000 cycles, expected 8000", edges_per_kcycle));
      if (latency_seen != 10)
        fail($sformatf("latency %0d cycles, expected 10", latency_seen));
      $display("FIGURE edges_per_kcycle %0d", $rtoi(edges_per_kcycle + 0.5));
      // AXI reads time the count to within a cycle at each end, so the figure is rounded, as the checks above
      // hold it within 0.1 of the frame.
      $display("FIGURE cycles_per_record %0d", $rtoi((t2 - t0) * 1.0 / (total2 - total0) + 0.5));
      $display("FIGURE latency_cycles %0d", latency_seen);
      traffic_all(0, 2);
    endtask

    // Each capture taken reads its tap set at port B, and so does each TAP_CMD read.
    static task automatic power_counts_check(int taken);
      longint reads_b_due;
      reads_b_due = 2 * (longint'(taken) + longint'(tap_reads_done));
      note($sformatf("power window of %0d cycles: %0d lane clock cycles and %0d port-A reads due, %0d port-B %s",
                     power_cycles, power_gated_due, power_reads_a_due, reads_b_due, "reads due in the run"));
      if (power_unsure > 0)
        fail($sformatf("power count: %0d lane cycles of the power window have an enable or edge not known",
                       power_unsure));
      if (!power_checks_on)
        return;
      note($sformatf("power checks counted %0d lane clock cycles, %0d port-A reads and %0d port-B reads",
                     power_gated_seen, power_reads_a_seen, power_reads_b_seen));
      if (power_gated_seen != power_gated_due)
        fail($sformatf("power count: %0d lane clock cycles in the power window, expected %0d", power_gated_seen,
                       power_gated_due));
      if (power_reads_a_seen != power_reads_a_due)
        fail($sformatf("power count: %0d port-A tap reads in the power window, expected %0d", power_reads_a_seen,
                       power_reads_a_due));
      if (power_reads_b_seen != reads_b_due)
        fail($sformatf("power count: %0d port-B tap reads in the run, expected %0d", power_reads_b_seen,
                       reads_b_due));
    endtask

    static task automatic run_case(string name);
      string base;
      string parts[$];
      int cycles, sets, captures, records;
      bit lms;
      logic [31:0] data, word0, word1;
      logic [63:0] value;
      base = {cases_dir, "/", name, "_"};
      if (!file_exists({base, "config.hex"})) begin
        fail($sformatf("missing vector file %sconfig.hex", base));
        return;
      end
      $readmemh({base, "config.hex"}, vec_config);
      cycles = int'(vec_config[0]);
      sets = int'(vec_config[1]);
      captures = int'(vec_config[2]);
      records = int'(vec_config[6]);
      lms = captures > 0;
      if (int'(vec_config[7]) != HISTORY_DEPTH)
        fail($sformatf("case %s was written for history depth %0d, the bench uses %0d", name, vec_config[7],
                       HISTORY_DEPTH));
      if (cycles > VEC_MAX || sets > 2048 || captures > 8192 || records > 256) begin
        fail($sformatf("case %s is larger than the bench's arrays", name));
        return;
      end
      parts = '{"taps", "stim", "expect", "flags"};
      if (lms)
        parts = '{"taps", "stim", "expect", "flags", "captures", "expect_taps", "expect_records", "expect_counts"};
      foreach (parts[i])
        if (!file_exists({base, parts[i], ".hex"})) begin
          fail($sformatf("missing vector file %s%s.hex", base, parts[i]));
          return;
        end
      $readmemh({base, "taps.hex"}, vec_taps);
      $readmemh({base, "stim.hex"}, vec_stim);
      $readmemh({base, "expect.hex"}, vec_expect);
      $readmemh({base, "flags.hex"}, vec_flags);
      if (lms) begin
        $readmemh({base, "captures.hex"}, vec_captures);
        $readmemh({base, "expect_taps.hex"}, vec_taps_after);
        $readmemh({base, "expect_records.hex"}, vec_records);
        $readmemh({base, "expect_counts.hex"}, vec_counts);
      end
      note($sformatf("case %s: %0d cycles, %0d tap sets, %0d captures", name, cycles, sets, captures));

      reset_all();
      set_step(vec_config[3]);
      for (int i = 0; i < sets; i++)
        tap_write(int'(vec_taps[i][79:76]), int'(vec_taps[i][70:64]), vec_taps[i][31:0], vec_taps[i][63:32]);
      set_lanes(vec_config[5][15:0]);
      reg_write(ADDR_CTRL, vec_config[4]);
      shadow_ctrl = vec_config[4] & 32'h0000_0f03;
      sb_meas_on = vec_config[4][0];
      sb_lms_on = vec_config[4][1];
      sb_meas_pin = int'(vec_config[4][11:8]);
      meas_count = 0;
      vwait(24);

      vec_start = cyc + 3;
      vec_cycles = cycles;
      vec_mode = 1'b1;
      while (cyc < vec_start + cycles + 14)
        vwait(1);
      vec_mode = 1'b0;
      reg_expect(ADDR_RULE_FLAGS, vec_flags[0], "RULE_FLAGS");
      if (32'(flags_expected) !== vec_flags[0])
        fail($sformatf("bench model gives RULE_FLAGS %h, the vectors %h", flags_expected, vec_flags[0]));
      if (!lms)
        return;

      for (int i = 0; i < captures; i++) begin
        capture_t c;
        c.tag = int'(vec_captures[i][15:8]);
        c.error = int'($signed(vec_captures[i][7:0]));
        c.gap = 7;
        c.sure = sb_meas_on && sb_lms_on;
        cap_queue.push_back(c);
      end
      wait_captures_sent();
      vwait(60);
      for (int i = 0; i < sets; i++) begin
        int pin, tset, key;
        pin = int'(vec_taps_after[i][79:76]);
        tset = int'(vec_taps_after[i][70:64]);
        key = tap_key(pin, tset);
        tap_read_raw(pin, tset, 4'hf, word0, word1);
        if ({word1, word0} !== vec_taps_after[i][63:0])
          fail($sformatf("case %s pin %0d set %0d: taps %h %h, expected %h %h", name, pin, tset, word1, word0,
                         vec_taps_after[i][63:32], vec_taps_after[i][31:0]));
        if ({versions[key][$].word1, versions[key][$].word0} !== vec_taps_after[i][63:0])
          fail($sformatf("bench LMS model gives pin %0d set %0d taps %h %h, the vectors %h %h", pin, tset,
                         versions[key][$].word1, versions[key][$].word0, vec_taps_after[i][63:32],
                         vec_taps_after[i][31:0]));
      end
      for (int i = 0; i < records; i++) begin
        rec_read(i, value);
        if (value !== vec_records[i])
          fail($sformatf("case %s record %0d reads %h, expected %h", name, i, value, vec_records[i]));
        clamp_settle(i, value);
        if (rec_known[i] && pack_record(rec_model[i]) !== vec_records[i])
          fail($sformatf("bench model gives record %0d %h, the vectors %h", i, pack_record(rec_model[i]),
                         vec_records[i]));
      end
      reg_expect(ADDR_LMS_COUNT, vec_counts[0], "LMS_COUNT");
      reg_expect(ADDR_MEAS_COUNT, vec_counts[1], "MEAS_COUNT");
      if ({16'(lms_skipped), 16'(lms_applied)} !== vec_counts[0] || 32'(meas_count) !== vec_counts[1])
        fail($sformatf("bench model counts %0d applied %0d skipped %0d measured, the vectors %h %h", lms_applied,
                       lms_skipped, meas_count, vec_counts[0], vec_counts[1]));
    endtask

    static task automatic test_vectors_run();
      run_case(case_name);
      // the step case rides along with the basic one, as runs are limited
      if (case_name == "lms_basic")
        run_case("lms_step");
    endtask

    static task automatic captures_for(int cycles, int error);
      cap_auto_error = error;
      cap_auto_sure = 1'b1;
      cap_auto_zero = 0;
      cap_auto_next = mcyc;
      cap_auto_period = 9;
      vwait(cycles);
      cap_auto_period = 0;
      vwait(lms_bound + 20);
    endtask

    static task automatic regs_after_vclk_reset();
      reg_expect(ADDR_CTRL, shadow_ctrl, "CTRL");
      reg_expect(ADDR_LANE_EN, shadow_lanes, "LANE_EN");
      reg_expect(ADDR_STEP, shadow_step, "STEP");
      reg_expect(ADDR_RULE_FLAGS, 32'h0, "RULE_FLAGS");
      reg_expect(ADDR_LMS_COUNT, 32'h0, "LMS_COUNT");
      reg_expect(ADDR_MEAS_COUNT, 32'h0, "MEAS_COUNT");
      reg_expect(ADDR_CAP_DROPS, 32'h0, "CAP_DROPS");
    endtask

    // VCLK RESET ACROSS AN LMS FRAME
    // A vclk reset released between edges m - 1 and m puts frame cycle 0 in the cycle that starts at edge m + 2.
    static function automatic int frame_cycle(int origin, int at_edge);
      return ((at_edge - origin) % 6 + 6) % 6;
    endfunction

    // Read back after a vclk reset, the record of an edge in flight may still hold what its tag held before.
    static function automatic bit record_new_or_old(int tag, logic [63:0] value, record_t old, bit old_known,
                                                    bit old_open, bit may_be_new, bit may_be_old);
      if (may_be_new && value === pack_record(rec_model[tag]))
        return 1'b1;
      if (old_open)
        old.clamp = int'(value[54]);
      return may_be_old && (!old_known || value === pack_record(old));
    endfunction

    static task automatic vclk_reset_idle(int pin, output int origin);
      chan_mode[pin] = 0;
      while (!traffic_quiet(pin, 16 + 12))
        vwait(1);
      vclk_reset_assert();
      vwait(4);
      vclk_reset_release(0.5);
      origin = cyc + 3;
      vwait(20);
    endtask

    // Ten trials of one capture for a pin measured at full rate. A capture queued in frame cycle 0 is taken at the
    // end of the frame's cycle 5, and the vclk reset asserts in a cycle swept from that cycle 5 to frame cycle 2 of
    // the next frame. It asserts after the output check of its cycle, so that no edge the bench has not yet seen
    // come out can have been reported to the record control.
    static task automatic reset_frame_trials();
      record_t old[256], rec;
      bit old_known[256], old_open[256];
      taps_t next;
      int pin, origin, offset, take_edge, assert_edge, release_at, tag, error, key, index, found, next_tag;
      int tags[$], none[$], flight_tag[$], flight_cycle[$], outcomes[3];
      string outcome;
      logic [31:0] low, high;
      logic [63:0] value;
      logic [1:0] resp;
      bit ok;
      pin = 13;
      outcomes = '{0, 0, 0};
      traffic_all(2, 4);
      vclk_reset_idle(pin, origin);
      for (int trial = 0; trial < 10; trial++) begin
        offset = trial - 1;
        for (int t = 0; t < 256; t++) begin
          old[t] = rec_model[t];
          old_known[t] = rec_known[t];
          old_open[t] = rec_clamp_open[t];
        end
        traffic(pin, 1, 2);
        set_ctrl(1'b1, 1'b1, pin);
        vwait(40);

        // the update, if it lands, is the model's update of the newest version
        fresh_tags(1, tags, none);
        tag = tags[0];
        error = (trial % 2) ? -(9 + 3 * trial) : 9 + 3 * trial;
        rec = rec_model[tag];
        key = tap_key(pin, rec.tset);
        index = -1;
        if (!lms_skips(rec, error)) begin
          next = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, step_width,
                            step_bias, lfsr);
          index = version_add(key, pack_word0(next), pack_word1(next), cyc, -1);
        end
        reg_write(ADDR_REC_ADDR, tag);
        while (frame_cycle(origin, cyc) != 0)
          @(negedge vclk);
        cap_queue.push_back('{tag, error, 0, 1'b0});
        take_edge = cyc + 6;

        // reset late in the cycle that starts at take_edge + offset
        while (cyc < take_edge + offset)
          @(negedge vclk);
        #($urandom_range(5, 40) / 100.0 * period_ns);
        assert_edge = cyc;
        next_tag = meas_count % 256;
        flight_tag.delete();
        flight_cycle.delete();
        for (int i = recent_tag.size() - 1; i >= 0 && flight_tag.size() < 6; i--)
          if (recent_tag[i] != tag) begin
            flight_tag.push_back(recent_tag[i]);
            flight_cycle.push_back(recent_cycle[i]);
          end
        vclk_reset_assert();
        traffic_around_release();

        // REC_LO presented in reset, taken in the first ready cycle
        fork
          begin
            axi_ar(ADDR_REC_LO, 200, ok);
            if (ok && axi_taken_cycle - release_at > 10)
              fail($sformatf("REC_LO read accepted %0d cycles after the vclk reset ended",
                             axi_taken_cycle - release_at));
            if (ok)
              axi_r(low, resp, ok);
            if (resp !== RESP_OKAY)
              fail($sformatf("first REC_LO read after the vclk reset: response %b", resp));
          end
          begin
            release_at = 32'h7fff_ffff;
            vwait($urandom_range(4, 8));
            vclk_reset_release($urandom_range(10, 90) / 100.0);
            release_at = cyc;
            traffic_switch_at(cyc + 3);
          end
        join
        origin = release_at + 3;
        reg_read(ADDR_REC_HI, high);
        value = {high, low};
        if (value[54:0] !== 55'(pack_record(rec)))
          fail($sformatf("record %0d read first after the vclk reset: %h, expected history %h", tag, value,
                         pack_record(rec)));
        if (value[63:55] !== 9'h0 && value[63:55] !== {1'b1, 8'(error)})
          fail($sformatf("record %0d read first after the vclk reset: error fields %h, expected 0 or %h", tag,
                         value[63:55], {1'b1, 8'(error)}));
        rec_model[tag].error_valid = value[63];
        rec_model[tag].error = value[63] ? error : 0;
        vwait(20);

        // the set changes whole or not at all, and never ahead of the error
        tap_check(pin, rec.tset, 1'b1, found);
        if (index >= 0 && found == index && !value[63])
          fail($sformatf("reset trial %0d: update of record %0d applied without its error", trial, tag));
        if (!value[63]) begin
          outcomes[0]++;
          outcome = "not taken or error not written";
        end else if (index < 0 || found != index) begin
          outcomes[1]++;
          outcome = "error written, set kept";
        end else begin
          outcomes[2]++;
          outcome = "update applied";
        end
        note($sformatf("frame reset trial %0d: reset in frame cycle %0d of the frame that %s the capture, %s", trial,
                       (offset + 6) % 6, (offset < 0) ? "takes" : (offset < 6) ? "handles" : "follows", outcome));

        // records of edges that came out before the reset, and the next tag
        foreach (flight_tag[i]) begin
          int t;
          t = flight_tag[i];
          rec_read(t, value);
          clamp_settle(t, value);
          if (!record_new_or_old(t, value, old[t], old_known[t], old_open[t], 1'b1, flight_cycle[i] >= assert_edge - 3))
            fail($sformatf("record %0d of an edge out at cycle %0d, reset in cycle %0d: %h, expected %h%s", t,
                           flight_cycle[i], assert_edge, value, pack_record(rec_model[t]),
                           (flight_cycle[i] >= assert_edge - 3) ? $sformatf(" or %h", pack_record(old[t])) : ""));
          else if (value !== pack_record(rec_model[t])) begin
            rec_model[t] = old[t];
            rec_known[t] = old_known[t];
            rec_clamp_open[t] = old_open[t];
            clamp_settle(t, value);
          end
        end
        rec_read(next_tag, value);
        if (!record_new_or_old(next_tag, value, old[next_tag], old_known[next_tag], old_open[next_tag], 1'b0, 1'b1))
          fail($sformatf("record %0d, the next tag at the vclk reset, was written: %h, expected %h", next_tag, value,
                         pack_record(old[next_tag])));

        // the first capture after the reset updates exactly
        traffic_all(2, 4);
        traffic(pin, 1, 2);
        set_ctrl(1'b1, 1'b1, pin);
        vwait(40);
        fresh_tags(1, tags, none);
        cap_queue.push_back('{tags[0], -error, 0, 1'b1});
        wait_captures_sent();
        vwait(lms_bound + 20);
        rec_check(tags[0]);
        counts_check();
        tap_check(pin, rec_model[tags[0]].tset, 1'b1, found);
      end
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
        fail($sformatf("bench: frame reset trials missed an outcome: %0d not written, %0d kept, %0d applied",
                       outcomes[0], outcomes[1], outcomes[2]));
    endtask

    static task automatic test_reset_vclk();
      int index, pin, tset, found, release_edge;
      bit ok;
      logic [1:0] resp;
      logic [31:0] data;
      reset_all();
      load_taps(16'hffff, 2);
      set_lanes(16'hffff);
      set_step(32'h0000_0208);
      set_ctrl(1'b1, 1'b1, 2);
      traffic_all(2, 4);
      vwait(40);
      captures_for(300, 12);
      script[cyc + 6] = 16'h2000;
      script[cyc + 7] = 16'h2000;
      vwait(20);
      counts_check();

      // vclk reset while a tap write is outstanding, before the vclk logic can take it
      pin = 9;
      tset = chan_tsets[9][0];
      fork
        begin
          tap_write_start(pin, tset, random_word0(), random_word1(), index, ok);
          if (ok)
            tap_write_finish(pin, tset, index, int'(RESP_SLVERR), resp);
        end
        begin
          int start;
          start = tap_cmds_taken;
          wait (tap_cmds_taken > start);
          #($urandom_range(5, 80) / 100.0 * (period_ns - drive_ns));
          vclk_reset_assert();
        end
      join
      traffic_around_release();

      // a read presented in reset completes in the first cycle ready is high
      fork
        begin
          axi_ar(ADDR_ID, 200, ok);
          if (ok && axi_taken_cycle - release_edge > 10)
            fail($sformatf("read accepted %0d cycles after the vclk reset ended", axi_taken_cycle - release_edge));
          if (ok)
            axi_r(data, resp, ok);
          if (data !== ID_VALUE || resp !== RESP_OKAY)
            fail($sformatf("first read after the vclk reset: %h response %b", data, resp));
        end
        begin
          release_edge = 32'h7fff_ffff;
          vwait($urandom_range(4, 10));
          vclk_reset_release($urandom_range(10, 90) / 100.0);
          release_edge = cyc;
          traffic_switch_at(cyc + 3);
        end
      join
      vwait(30);
      regs_after_vclk_reset();
      tap_check(pin, tset, 1'b1, found);
      if (found == index)
        fail("tap write that ended with SLVERR was carried out after the vclk reset");

      // measurement restarts from tag 0 with the dither at 1
      traffic_all(2, 4);
      set_ctrl(1'b1, 1'b1, 2);
      captures_for(200, 12);
      for (int t = 0; t < 4; t++)
        rec_check(t);
      counts_check();

      // vclk reset while a record read is outstanding
      reg_write(ADDR_REC_ADDR, 1);
      fork
        begin
          axi_read(ADDR_REC_LO, data, resp);
          if (resp !== RESP_SLVERR)
            fail($sformatf("record read outstanding at the vclk reset: response %b, expected SLVERR", resp));
          if (axi_latency > 12)
            fail($sformatf("record read answered %0d aclk cycles after it was taken", axi_latency));
        end
        begin
          int start;
          start = axi_reads_taken;
          wait (axi_reads_taken > start);
          #($urandom_range(5, 80) / 100.0 * (period_ns - drive_ns));
          vclk_reset_assert();
        end
      join
      traffic_around_release();

      // a write presented in reset completes in the first cycle ready is high
      fork
        begin
          reg_write(ADDR_LANE_EN, 32'h0000_ffff);
          if (axi_taken_cycle - release_edge > 10)
            fail($sformatf("write accepted %0d cycles after the vclk reset ended", axi_taken_cycle - release_edge));
        end
        begin
          release_edge = 32'h7fff_ffff;
          vwait($urandom_range(4, 10));
          vclk_reset_release($urandom_range(10, 90) / 100.0);
          release_edge = cyc;
          traffic_switch_at(cyc + 3);
        end
      join
      vwait(30);
      regs_after_vclk_reset();
      reset_frame_trials();
      traffic_all(0, 2);
      vwait(20);
      verify_taps(1'b1);
    endtask

    static task automatic test_reset_aclk();
      int index, pin, tset, found, release_edge;
      bit ok;
      logic [1:0] resp;
      logic [31:0] data;
      reset_all();
      load_taps(16'hffff, 2);
      set_lanes(16'hffff);
      set_step(32'h0000_0208);
      set_ctrl(1'b1, 1'b1, 2);
      traffic_all(2, 4);
      vwait(40);
      captures_for(250, 12);
      script[cyc + 5] = 16'h2000;
      script[cyc + 6] = 16'h2000;
      vwait(20);
      counts_check();
      chan_mode[2] = 0;
      while (!traffic_quiet(2, 20))
        vwait(1);

      // aclk reset shortly after a tap command: the response is lost, the set changes whole or not at all
      pin = 11;
      tset = chan_tsets[11][1];
      fork
        begin
          tap_write_start(pin, tset, random_word0(), random_word1(), index, ok);
          if (ok)
            tap_write_finish(pin, tset, index, int'(RESP_OKAY), resp);
        end
        begin
          int start;
          start = tap_cmds_taken;
          wait (tap_cmds_taken > start);
          #($urandom_range(5, 300) / 100.0 * period_ns);
          aclk_reset_assert();
          repeat (3) @(posedge aclk_out);
          axi_abort = 1'b0;
        end
      join
      fork
        begin
          axi_ar(ADDR_ID, 200, ok);
          if (ok && axi_taken_cycle - release_edge > 8)
            fail($sformatf("read accepted %0d cycles after the aclk reset ended", axi_taken_cycle - release_edge));
          if (ok)
            axi_r(data, resp, ok);
          if (data !== ID_VALUE || resp !== RESP_OKAY)
            fail($sformatf("first read after the aclk reset: %h response %b", data, resp));
        end
        begin
          release_edge = 32'h7fff_ffff;
          vwait($urandom_range(8, 16));
          aclk_reset_release($urandom_range(10, 90) / 100.0);
          release_edge = cyc;
        end
      join

      // registers of the aclk logic are at reset, those of the vclk logic kept
      reg_expect(ADDR_CTRL, 32'h0, "CTRL");
      reg_expect(ADDR_LANE_EN, 32'h0, "LANE_EN");
      reg_expect(ADDR_STEP, STEP_RESET, "STEP");
      reg_expect(ADDR_TAP_WORD0, 32'h0, "TAP_WORD0");
      reg_expect(ADDR_TAP_WORD1, 32'h0, "TAP_WORD1");
      reg_expect(ADDR_REC_ADDR, 32'h0, "REC_ADDR");
      reg_expect(ADDR_REC_HI, 32'h0, "REC_HI");
      reg_expect(ADDR_RULE_FLAGS, 32'(flags_expected), "RULE_FLAGS");
      counts_check();
      vwait(30);
      tap_check(pin, tset, 1'b1, found);
      note($sformatf("tap write cut by the aclk reset: %s", (found == index) ? "carried out" : "not carried out"));

      // lanes come back from the idle state, the dither continues
      set_lanes(16'hffff);
      set_step(32'h0000_0208);
      traffic(2, 2, 4);
      set_ctrl(1'b1, 1'b1, 2);
      captures_for(150, 12);
      counts_check();
      traffic_all(0, 2);
      vwait(20);
      verify_taps(1'b1);
    endtask

    static task automatic test_reset_mclk();
      capture_t burst[$], last[$];
      int tags[$], none[$], late[$], taken, burst_edge, reset_edge;
      logic [31:0] drops, data;
      reset_all();
      load_taps(16'hffff, 2);
      set_lanes(16'hffff);
      set_step(32'h0000_0208);
      set_ctrl(1'b1, 1'b1, 2);
      traffic_all(2, 4);
      traffic(2, 1, 2);
      vwait(40);
      captures_for(200, 12);
      chan_mode[2] = 0;
      while (!traffic_quiet(2, 20))
        vwait(1);

      // a burst at every mclk edge fills the FIFO
      fresh_tags(36, tags, none);
      foreach (tags[i]) begin
        capture_t c;
        c.tag = tags[i];
        c.error = (i % 2) ? -(1 + i % 13) : (1 + i % 13);
        c.gap = 0;
        c.sure = 1'b0;
        burst.push_back(c);
      end
      burst_edge = cyc;
      foreach (burst[i])
        cap_queue.push_back(burst[i]);
      wait_captures_sent();
      reg_read(ADDR_CAP_DROPS, drops);
      if (drops == 0)
        fail("no capture dropped by a burst at every mclk edge");

      // mclk reset with captures still queued: they are never taken
      @(posedge mclk);
      #($urandom_range(10, 700) / 100.0);
      rst_mclk_n = 1'b0;
      ->inputs_changed;
      reset_edge = cyc;
      reg_expect(ADDR_ID, ID_VALUE, "ID during the mclk reset");
      repeat (2) @(posedge mclk);

      // the release falls between mclk edges m - 1 and m; of captures at m, m + 1 and m + 2 the last is taken
      fresh_tags(3, late, tags);
      @(posedge mclk);
      #(2.0);
      foreach (late[i]) begin
        capture_t c;
        c.tag = late[i];
        c.error = 5 + i;
        c.gap = 0;
        c.sure = 1'b0;
        cap_queue.push_back(c);
        last.push_back(c);
      end
      @(posedge mclk);
      #(3.0);
      rst_mclk_n = 1'b1;
      ->inputs_changed;
      wait_captures_sent();
      vwait(60);
      reg_expect(ADDR_CAP_DROPS, 32'h0, "CAP_DROPS after the mclk reset");
      resolve_captures(burst, taken);
      if (taken > (reset_edge - burst_edge) / 6 + 3)
        fail($sformatf("%0d captures of the burst taken, more than the LMS could take before the mclk reset", taken));
      note($sformatf("%0d of %0d burst captures taken before the mclk reset", taken, burst.size()));
      resolve_captures(last, taken);
      for (int i = 0; i < 2; i++)
        if (rec_model[late[i]].error_valid)
          fail($sformatf("capture at mclk edge m + %0d after the mclk reset was taken", i));
      if (!rec_model[late[2]].error_valid)
        fail("capture at mclk edge m + 2 after the mclk reset was not taken");
      counts_check();
      traffic_all(0, 2);
      vwait(20);
      verify_taps(1'b1);
    endtask

    static task automatic test_joint_reset();
      int index, pin, tset, found, kind;
      realtime handshake_time, cut_offset;
      bit ok, early;
      logic [1:0] resp;
      logic [31:0] data;
      reset_all();
      load_taps(16'hffff, 2);
      set_lanes(16'hffff);
      set_ctrl(1'b1, 1'b1, 2);

      // sets never loaded are read first, so that a stray write to them shows
      for (int c = 0; c < 4; c++) begin
        tap_check(c, chan_tsets[c][0] ^ 1, 1'b1, found);
        tap_check(c, chan_tsets[c][0] ^ 64, 1'b1, found);
      end
      traffic_all(2, 4);

      // zero errors keep the LMS writing back every set it reads without changing it
      cap_auto_zero = 1;
      cap_auto_sure = 1'b0;
      cap_auto_next = mcyc;
      cap_auto_period = 7;
      for (int trial = 0; trial < 15; trial++) begin
        kind = trial % 3;                        // 0 both, 1 vclk alone, 2 aclk alone
        early = trial < 3;
        pin = (3 + 5 * trial) % 16;
        tset = chan_tsets[pin][trial % 2];
        vwait(40);
        note($sformatf("reset trial %0d: %s, %s the vclk logic can take the tap write to pin %0d set %0d", trial,
                       (kind == 0) ? "both resets" : (kind == 1) ? "vclk reset" : "aclk reset",
                       early ? "before" : "after", pin, tset));
        fork
          begin
            tap_write_start(pin, tset, random_word0(), random_word1(), index, ok);
            if (ok)
              tap_write_finish(pin, tset, index, (kind == 1 && early) ? int'(RESP_SLVERR) : -1, resp);
          end
          begin
            int start;
            start = tap_cmds_taken;
            wait (tap_cmds_taken > start);
            handshake_time = $realtime - drive_ns;
            if (early)
              #($urandom_range(5, 80) / 100.0 * (period_ns - drive_ns));
            else
              #((1.2 + ((trial - 3) / 3) * 1.3 + ((trial - 3) % 3) * 0.15 + $urandom_range(0, 10) / 100.0) * period_ns);
            cut_offset = $realtime - handshake_time;
            if (kind != 2)
              vclk_reset_assert();
            if (kind != 1)
              aclk_reset_assert();
            if (kind != 2)
              traffic_all(0, 2);

            // both resets: aclk_out stops, so the release happens here, before the cut write can end
            if (kind == 0) begin
              aclk_hold_until = 32'h7fff_ffff;
              joint_from = cyc + 2;
              vwait($urandom_range(3, 10));
              @(posedge vclk);
              #($urandom_range(10, 90) / 100.0 * period_ns);
              joint_from = 32'h7fff_ffff;
              if (trial == 3) begin
                rst_aclk_n = 1'b1;
                ->inputs_changed;
                vwait(2);
                @(posedge vclk);
                #($urandom_range(10, 90) / 100.0 * period_ns);
              end else
                ready_low_until = cyc + 8;
              rst_vclk_n = 1'b1;
              rst_aclk_n = 1'b1;
              ->inputs_changed;
              release_edge = cyc;
              vblock_until = cyc + 20;
              aclk_hold_until = cyc + 4;
                    end
          end
        join
        axi_abort = 1'b0;
        fork
          begin
            axi_ar(ADDR_ID, 400, ok);
            if (ok && kind == 0 && trial != 3 && axi_taken_cycle - release_edge < 8)
              fail($sformatf("read accepted %0d cycles after a joint reset, before the 8-cycle divider start",
                             axi_taken_cycle - release_edge));
            if (ok && axi_taken_cycle - release_edge > 24)
              fail($sformatf("read accepted %0d cycles after the reset ended", axi_taken_cycle - release_edge));
            if (ok)
              axi_r(data, resp, ok);
            if (data !== ID_VALUE || resp !== RESP_OKAY)
              fail($sformatf("first read after reset trial %0d: %h response %b", trial, data, resp));
          end
          begin
            if (kind != 0) begin
              release_edge = 32'h7fff_ffff;
              vwait($urandom_range(3, 10));
              @(posedge vclk);
              #($urandom_range(10, 90) / 100.0 * period_ns);
              if (kind == 1)
                rst_vclk_n = 1'b1;
              else
                rst_aclk_n = 1'b1;
              ->inputs_changed;
              release_edge = cyc;
              if (kind == 1) begin
                vblock_until = cyc + 2;
                        end
            end
          end
        join
        vwait(24);
        set_step(32'h0000_0612);
        set_lanes(16'hffff);
        traffic_all(2, 4);
        set_ctrl(1'b1, 1'b1, 2);
        tap_check(pin, tset, 1'b1, found);
        note($sformatf("reset trial %0d: reset %0.2f cycles after the command, set %s", trial, cut_offset / period_ns,
                       (found == index) ? "written" : (found == index - 1) ? "kept" : "torn"));
        // an aclk reset alone clears the request only after its synchronizer, so the write may still land
        if (early && kind != 2 && found == index)
          fail($sformatf("reset trial %0d: tap write cut before the vclk logic could take it was carried out", trial));
      end
      cap_auto_period = 0;
      cap_auto_zero = 0;
      vwait(60);
      traffic_all(0, 2);
      vwait(20);
      verify_taps(1'b1);
    endtask

    // ENABLE FALLING UNDER AN ACCEPTED EDGE
    // Two busy pins on opposite phases accept an edge in every cycle until one LANE_EN write clears their enables
    // and that of an idle pin, so their last accepted edge marks the last cycle with the enables at 1. The idle
    // pin's single edge must come out, exact, when sampled up to that cycle, and must not come out after it.
    static task automatic enable_fall_trials(int busy_even, int busy_odd, int idle_pin, int first_offset,
                                             int last_offset);
      logic [15:0] trio;
      int offset, start, sample, last_on, first_off, idle_cycle, at_last, after_last;
      bit idle_out;
      trio = 16'(1 << busy_even) | 16'(1 << busy_odd) | 16'(1 << idle_pin);
      at_last = 0;
      after_last = 0;
      set_lanes(shadow_lanes[15:0] & ~trio);
      vwait(16);

      // every offset twice, with the write on either phase of aclk_out
      for (int trial = 0; trial < 2 * (last_offset - first_offset + 1); trial++) begin
        offset = first_offset + trial / 2;
        set_lanes(shadow_lanes[15:0] | trio);
        traffic(busy_even, 1, 2);
        traffic(busy_odd, 1, 2);
        vwait(12 + trial % 2);
        @(negedge vclk);
        fates.delete();
        fate_on = 1'b1;
        start = cyc;
        sample = start + offset;
        script[sample] = (script.exists(sample) ? script[sample] : 16'h0) | 16'(1 << idle_pin);
        set_lanes(shadow_lanes[15:0] & ~trio);
        vwait(4);
        chan_mode[busy_even] = 0;
        chan_mode[busy_odd] = 0;
        vwait(16);
        fate_on = 1'b0;
        script.delete(sample);

        last_on = -1;
        first_off = 32'h7fff_ffff;
        idle_cycle = -1;
        idle_out = 1'b0;
        foreach (fates[i])
          if (fates[i].pin == busy_even || fates[i].pin == busy_odd) begin
            if (fates[i].out && fates[i].cyc > last_on)
              last_on = fates[i].cyc;
            if (!fates[i].out && fates[i].cyc < first_off)
              first_off = fates[i].cyc;
          end else if (fates[i].pin == idle_pin) begin
            idle_cycle = fates[i].cyc;
            idle_out = fates[i].out;
          end

        if (last_on < 0 || first_off != last_on + 1)
          fail($sformatf("pins %0d and %0d: last edge accepted at %0d, first dropped at %0d, expected the next cycle",
                         busy_even, busy_odd, last_on, first_off));
        else if (idle_cycle != sample)
          fail($sformatf("pin %0d: edge sampled at %0d was never checked", idle_pin, sample));
        else if (sample <= last_on && !idle_out)
          fail($sformatf("pin %0d: edge sampled at %0d dropped, while pins %0d and %0d accepted edges up to %0d",
                         idle_pin, sample, busy_even, busy_odd, last_on));
        else if (sample > last_on && idle_out)
          fail($sformatf("pin %0d: edge sampled at %0d came out, while pins %0d and %0d accepted edges up to %0d",
                         idle_pin, sample, busy_even, busy_odd, last_on));
        if (sample == last_on)
          at_last++;
        if (sample == last_on + 1)
          after_last++;
      end

      note($sformatf("pin %0d: %0d of %0d edges sampled in the last cycle with the enables at 1, %0d in the next",
                     idle_pin, at_last, 2 * (last_offset - first_offset + 1), after_last));
      if (at_last == 0 || after_last == 0)
        fail($sformatf("pin %0d: %0d edges in the last cycle with the enables at 1 and %0d in the next, expected both",
                       idle_pin, at_last, after_last));
      set_lanes(shadow_lanes[15:0] | trio);
    endtask

    // ENABLES
    static task automatic test_enables();
      capture_t stale[$], fresh[$], burst[$];
      int tags[$], none[$], taken;
      logic [31:0] count_off, count_on;
      reset_all();
      load_taps(16'hffff, 2);
      set_lanes(16'hffff);
      set_step(32'h0000_0208);
      set_ctrl(1'b1, 1'b1, 6);
      traffic_all(2, 3);
      vwait(40);

      // lane enables off and on in mid-traffic, also under a pin at full rate
      set_lanes(16'hffff & ~16'h0208);
      vwait(40);
      set_lanes(16'hffff);
      vwait(40);
      traffic(12, 1, 2);
      set_lanes(16'hffff & ~16'h1000);
      vwait(30);
      set_lanes(16'hffff);
      vwait(30);
      traffic(12, 2, 3);

      // every lane off until its pipeline drains, so that each comes back from the idle state
      set_lanes(16'h0000);
      vwait(30);
      set_lanes(16'hffff);
      vwait(30);

      // LMS running
      captures_for(200, 10);
      counts_check();

      // captures while the LMS is off are never applied
      set_ctrl(1'b1, 1'b0, 6);
      fresh_tags(10, tags, none);
      foreach (tags[i]) begin
        capture_t c;
        c.tag = tags[i];
        c.error = 3 + i;
        c.gap = 3;
        c.sure = 1'b0;
        stale.push_back(c);
        cap_queue.push_back(c);
      end
      wait_captures_sent();
      vwait(40);

      // captures inside the flush after the LMS is enabled are discarded as well
      reg_write(ADDR_CTRL, {20'h0, 4'd6, 6'h0, 1'b1, 1'b1});
      shadow_ctrl = {20'h0, 4'd6, 6'h0, 1'b1, 1'b1};
      sb_lms_on = 1'b1;
      fresh_tags(2, tags, none);
      foreach (tags[i]) begin
        capture_t c;
        c.tag = tags[i];
        c.error = -4 - i;
        c.gap = 0;
        c.sure = 1'b0;
        stale.push_back(c);
        cap_queue.push_back(c);
      end
      vwait(40);
      fresh_tags(6, tags, none);
      foreach (tags[i]) begin
        capture_t c;
        c.tag = tags[i];
        c.error = 7 - 2 * i;
        c.gap = 8;
        c.sure = 1'b1;
        fresh.push_back(c);
        cap_queue.push_back(c);
      end
      wait_captures_sent();
      vwait(60);
      counts_check();
      foreach (stale[i])
        rec_check(stale[i].tag);
      foreach (fresh[i])
        rec_check(fresh[i].tag);

      // captures queued when the LMS turns off are flushed, not applied once it is back
      chan_mode[6] = 0;
      while (!traffic_quiet(6, 20))
        vwait(1);
      fresh_tags(24, tags, none);
      foreach (tags[i]) begin
        capture_t c;
        c.tag = tags[i];
        c.error = (i % 2) ? 9 : -9;
        c.gap = 0;
        c.sure = 1'b0;
        burst.push_back(c);
        cap_queue.push_back(c);
      end
      wait_captures_sent();
      reg_write(ADDR_CTRL, {20'h0, 4'd6, 6'h0, 1'b0, 1'b1});
      vwait(60);
      reg_read(ADDR_LMS_COUNT, count_off);
      reg_write(ADDR_CTRL, {20'h0, 4'd6, 6'h0, 1'b1, 1'b1});
      vwait(80);
      reg_read(ADDR_LMS_COUNT, count_on);
      if (count_on !== count_off)
        fail($sformatf("LMS_COUNT moved from %h to %h after re-enabling: queued captures were kept", count_off,
                       count_on));
      resolve_captures(burst, taken);
      note($sformatf("%0d of %0d queued captures taken before the LMS was disabled", taken, burst.size()));
      counts_check();

      // measurement off and on: the first edge afterwards has tag 0
      set_ctrl(1'b0, 1'b1, 6);
      set_ctrl(1'b1, 1'b1, 6);
      traffic(6, 2, 3);
      vwait(80);
      for (int t = 0; t < 3; t++)
        rec_check(t);
      counts_check();

      // another measured pin: tags restart and its taps adapt
      set_ctrl(1'b1, 1'b1, 12);
      vwait(40);
      captures_for(200, 10);
      for (int t = 0; t < 3; t++)
        rec_check(t);
      counts_check();
      traffic_all(0, 2);
      vwait(20);

      // an idle lane's edge in the last cycle before its enable falls, on lanes 2, 0 and 3 of a partition
      enable_fall_trials(4, 9, 14, 3, 7);
      enable_fall_trials(4, 9, 12, 3, 7);
      enable_fall_trials(4, 9, 15, 3, 7);
      verify_taps(1'b1);
    endtask

    // RULES, FIFO AND AXI
    static task automatic test_rules_fifo();
      capture_t burst[$];
      int tags[$], none[$], taken, base, result[$], seen_set;
      logic [31:0] count, drops, data, saved[$], high_a;
      logic [1:0] resp;
      logic [63:0] value;
      logic [15:0] unmapped[$], read_only[$], read_write[$];
      bit ok;
      reset_all();
      load_taps(16'hffff, 1);
      set_lanes(16'hffff);

      // two-cycle rule: samples every cycle are taken and dropped in turn
      traffic_all(2, 4);
      for (int c = 0; c < 6; c++)
        traffic(c, 3, 1);
      vwait(30);
      for (int c = 0; c < 6; c++)
        traffic(c, 2, 4);
      vwait(20);
      reg_expect(ADDR_RULE_FLAGS, 32'(flags_expected), "RULE_FLAGS");
      if (flags_expected[5:0] != 6'h3f)
        fail("bench: rule violations were not generated");
      reg_write(ADDR_RULE_FLAGS, 32'h0000_0015);
      flags_expected &= ~16'h0015;
      reg_expect(ADDR_RULE_FLAGS, 32'(flags_expected), "RULE_FLAGS after a clear");
      reg_write(ADDR_RULE_FLAGS, 32'h0);
      reg_expect(ADDR_RULE_FLAGS, 32'(flags_expected), "RULE_FLAGS after writing 0");

      // a violation near the clear of its own flag, at offsets from the write handshake
      chan_mode[8] = 0;
      vwait(10);
      reg_write(ADDR_RULE_FLAGS, 32'h0000_0100);
      for (int d = -2; d <= 5; d++) begin
        @(posedge aclk_out);
        base = cyc;
        script[base + 4 + d - 1] = 16'h0100;
        script[base + 4 + d] = 16'h0100;
        reg_write(ADDR_RULE_FLAGS, 32'h0000_0100);
        if (axi_taken_cycle != base + 4)
          note($sformatf("clear taken at edge %0d, planned %0d", axi_taken_cycle, base + 4));
        vwait(8);
        reg_read(ADDR_RULE_FLAGS, data);
        result.push_back(int'(data[8]));
        reg_write(ADDR_RULE_FLAGS, 32'h0000_0100);
      end
      flags_expected[8] = 1'b0;
      note($sformatf("flag after a clear with the violation at offsets -2..5: %p", result));
      seen_set = 0;
      foreach (result[i]) begin
        if (seen_set && !result[i])
          fail($sformatf("RULE_FLAGS: a violation %0d cycles after the clear was lost", i - 2));
        if (result[i])
          seen_set = 1;
      end
      if (result[0] != 0 || result[result.size() - 1] != 1)
        fail($sformatf("RULE_FLAGS clear against a violation: %p, expected 0 first and 1 last", result));
      reg_expect(ADDR_RULE_FLAGS, 32'(flags_expected), "RULE_FLAGS");
      traffic(8, 2, 4);

      // a full capture FIFO drops and counts
      set_ctrl(1'b1, 1'b1, 3);
      traffic(3, 1, 2);
      vwait(120);
      chan_mode[3] = 0;
      while (!traffic_quiet(3, 20))
        vwait(1);
      fresh_tags(48, tags, none);
      foreach (tags[i]) begin
        capture_t c;
        c.tag = tags[i];
        c.error = (i % 2) ? (1 + i % 11) : -(1 + i % 11);
        c.gap = 0;
        c.sure = 1'b0;
        burst.push_back(c);
        cap_queue.push_back(c);
      end
      base = cyc;
      wait_captures_sent();
      vwait(150);
      reg_read(ADDR_LMS_COUNT, count);
      reg_read(ADDR_CAP_DROPS, drops);
      taken = int'(count[15:0] + count[31:16]) - (lms_applied + lms_skipped);
      if ((taken + int'(drops)) % 256 != 48)
        fail($sformatf("%0d taken and %0d dropped of 48 captures", taken, drops));
      if (drops == 0 || taken < 16 || taken > 16 + (48 * 8) / 45 + 4)
        fail($sformatf("%0d of 48 captures at every mclk edge taken: the FIFO does not hold 16", taken));
      resolve_captures(burst, taken);
      counts_check();
      traffic(3, 2, 4);

      // AXI: unmapped addresses, read-only registers, strobes
      traffic_all(0, 2);
      vwait(20);
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      read_write = '{ADDR_CTRL, ADDR_LANE_EN, ADDR_STEP, ADDR_TAP_WORD0, ADDR_TAP_WORD1, ADDR_REC_ADDR,
                     ADDR_RULE_FLAGS, ADDR_CAP_DROPS, ADDR_LMS_COUNT, ADDR_MEAS_COUNT, ADDR_REC_HI};
      foreach (read_write[i]) begin
        reg_read(read_write[i], data);
        saved.push_back(data);
      end
      unmapped = '{16'h002C, 16'h003C, 16'h0040, 16'h0044, 16'h0100, 16'h1004, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], data, resp);
        if (resp !== RESP_SLVERR || data !== 32'h0)
          fail($sformatf("read of unmapped %h: %h response %b, expected 0 and SLVERR", unmapped[i], data, resp));
        axi_write(unmapped[i], 32'hffff_ffff, 4'hf, resp);
        if (resp !== RESP_SLVERR)
          fail($sformatf("write to unmapped %h: response %b, expected SLVERR", unmapped[i], resp));
      end
      read_only = '{ADDR_ID, ADDR_CAP_DROPS, ADDR_LMS_COUNT, ADDR_MEAS_COUNT, ADDR_REC_LO, ADDR_REC_HI};
      foreach (read_only[i])
        reg_write(read_only[i], 32'h5a5a_a5a5);
      foreach (read_write[i])
        reg_expect(read_write[i], saved[i], "register after writes to unmapped and read-only addresses");
      reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
      axi_read(ADDR_TAP_CMD, data, resp);
      if (resp !== RESP_OKAY || data !== 32'h0)
        fail($sformatf("read of TAP_CMD: %h response %b, expected 0 and OKAY", data, resp));

      reg_write(ADDR_STEP, 32'h0000_1f1f, 4'b0001);
      reg_expect(ADDR_STEP, (shadow_step & 32'h0000_1f00) | 32'h1f, "STEP after a byte-0 write");
      reg_write(ADDR_STEP, 32'h0000_0a00, 4'b0010);
      reg_expect(ADDR_STEP, 32'h0000_0a1f, "STEP after a byte-1 write");
      set_step(32'h0000_0612);
      reg_write(ADDR_TAP_WORD0, 32'h1122_3344);
      reg_write(ADDR_TAP_WORD0, 32'haabb_ccdd, 4'b1010);
      reg_expect(ADDR_TAP_WORD0, 32'haa22_cc44, "TAP_WORD0 after a strobed write");
      reg_write(ADDR_TAP_WORD1, 32'h1122_3344);
      reg_write(ADDR_TAP_WORD1, 32'haabb_ccdd, 4'b0101);
      reg_expect(ADDR_TAP_WORD1, 32'h11bb_33dd, "TAP_WORD1 after a strobed write");
      reg_write(ADDR_REC_ADDR, 32'h12);
      reg_write(ADDR_REC_ADDR, 32'h34, 4'b0000);
      reg_expect(ADDR_REC_ADDR, 32'h12, "REC_ADDR after a write without strobes");
      set_ctrl(1'b0, 1'b0, 3);
      reg_write(ADDR_CTRL, 32'h0000_0f03, 4'b0010);
      reg_expect(ADDR_CTRL, 32'h0000_0f00, "CTRL after a byte-1 write");
      reg_write(ADDR_CTRL, 32'h0000_0300);
      shadow_ctrl = 32'h0000_0300;
      sb_meas_pin = 3;
      sb_en[8] = 2;
      reg_write(ADDR_LANE_EN, 32'h0000_0000, 4'b0010);
      for (int c = 8; c < 16; c++)
        sb_en[c] = 0;
      shadow_lanes = 32'h0000_00ff;
      reg_expect(ADDR_LANE_EN, 32'h0000_00ff, "LANE_EN after a byte-1 write");
      set_lanes(16'hffff);

      // each strobe alone changes its own byte of every read-write register; meas_en is left at 0
      begin
        logic [15:0] rw_addr[$];
        logic [31:0] rw_bits[$], restore[$], current, written, want, got;
        rw_addr = '{ADDR_CTRL, ADDR_LANE_EN, ADDR_STEP, ADDR_TAP_WORD0, ADDR_TAP_WORD1, ADDR_REC_ADDR};
        rw_bits = '{32'h0000_0f02, 32'h0000_ffff, 32'h0000_1f1f, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_00ff};
        foreach (rw_addr[i]) begin
          reg_read(rw_addr[i], current);
          restore.push_back(current);
          for (int b = 0; b < 4; b++) begin
            logic [31:0] byte_mask;
            byte_mask = 32'hff << (8 * b);
            written = ~current & rw_bits[i];
            want = (current & ~byte_mask) | (written & byte_mask);
            for (int c = 0; c < 16; c++)
              sb_en[c] = 2;
            reg_write(rw_addr[i], written, 4'(1 << b));
            reg_read(rw_addr[i], got);
            if (got !== want)
              fail($sformatf("register %h after a write of %h with strobe %b: %h, expected %h", rw_addr[i], written,
                             4'(1 << b), got, want));
            vwait(3);
            for (int c = 0; c < 16; c++)
              sb_en[c] = (rw_addr[i] == ADDR_LANE_EN) ? int'(got[c]) : shadow_lanes[c];
            current = got;
          end
          if (rw_addr[i] == ADDR_LANE_EN)
            shadow_lanes = {16'h0, current[15:0]};
        end
        foreach (rw_addr[i])
          if (rw_addr[i] != ADDR_LANE_EN)
            reg_write(rw_addr[i], restore[i]);
        set_lanes(16'hffff);
      end

      // TAP_CMD takes its fields from the whole word; bits 31:30 of a tap word are written as 0
      begin
        logic [31:0] word0, word1, got0, got1;
        int index, tset;
        tset = chan_tsets[7][0];
        word0 = random_word0();
        word1 = random_word1();
        reg_write(ADDR_TAP_WORD0, word0 | 32'hc000_0000);
        reg_write(ADDR_TAP_WORD1, word1 | 32'h4000_0000);
        index = version_add(tap_key(7, tset), word0, word1, cyc, -1);
        axi_write(ADDR_TAP_CMD, {15'h0, 1'b0, 4'h0, 4'd7, 1'b0, 7'(tset)}, 4'b0000, resp);
        if (resp !== RESP_OKAY)
          fail($sformatf("TAP_CMD write without strobes: response %b", resp));
        versions[tap_key(7, tset)][index].deadline = cyc;
        tap_read_raw(7, tset, 4'b0000, got0, got1);
        if (got0 !== word0 || got1 !== word1)
          fail($sformatf("tap set written and read with TAP_CMD strobes off: %h %h, expected %h %h", got1, got0,
                         word1, word0));
      end

      // write and read presented together: the write goes first
      axi_edge();
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_awaddr = ADDR_REC_ADDR;
      s_axi_wdata = 32'h5a;
      s_axi_wstrb = 4'hf;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDR_REC_ADDR;
      ->inputs_changed;
      begin
        bit write_taken, read_taken;
        write_taken = 1'b0;
        read_taken = 1'b0;
        for (int n = 0; n < 40 && !write_taken; n++) begin
          axi_sample();
          write_taken = s_axi_awready === 1'b1;
          if (s_axi_arready === 1'b1) begin
            fail("write and read presented together: the read was taken first");
            read_taken = 1'b1;
            break;
          end
          axi_edge();
        end
        if (write_taken) begin
          axi_edge();
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          ->inputs_changed;
        end else
          fail("write presented together with a read was never taken");
        for (int n = 0; n < 40 && !read_taken; n++) begin
          axi_sample();
          read_taken = s_axi_arready === 1'b1;
          axi_edge();
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        ->inputs_changed;
        if (!read_taken)
          fail("read waiting behind a write was never taken");
        else begin
          axi_r(data, resp, ok);
          if (data !== 32'h5a || resp !== RESP_OKAY)
            fail($sformatf("read after a write in the same cycle: %h response %b, expected 5a", data, resp));
        end
      end

      // a write address waiting for its data holds up no read and writes nothing
      begin
        bit read_taken, write_taken;
        logic [31:0] step_before;
        step_before = shadow_step;
        axi_edge();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = ADDR_STEP;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'h0000_0b0d;
        s_axi_wstrb = 4'hf;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = ADDR_STEP;
        ->inputs_changed;
        read_taken = 1'b0;
        for (int n = 0; n < 12 && !read_taken; n++) begin
          axi_sample();
          read_taken = s_axi_arready === 1'b1;
          axi_edge();
        end
        s_axi_arvalid = 1'b0;
        ->inputs_changed;
        if (!read_taken)
          fail("read held up by a write address whose data has not come");
        else begin
          axi_r(data, resp, ok);
          if (data !== step_before || resp !== RESP_OKAY)
            fail($sformatf("STEP read beside a write address alone: %h response %b, expected %h", data, resp,
                           step_before));
        end
        for (int n = 0; n < 10; n++) begin
          axi_sample();
          if (s_axi_awready === 1'b1)
            fail("write address taken without its data");
          axi_edge();
        end
        reg_expect(ADDR_ID, ID_VALUE, "ID read beside a write address alone");
        axi_edge();
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h0000_0713;
        ->inputs_changed;
        write_taken = 1'b0;
        for (int n = 0; n < 12 && !write_taken; n++) begin
          axi_sample();
          write_taken = s_axi_awready === 1'b1;
          axi_edge();
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        ->inputs_changed;
        if (!write_taken)
          fail("write never taken once its data came");
        else begin
          axi_b(resp, ok);
          if (resp !== RESP_OKAY)
            fail($sformatf("write of STEP after its data came: response %b", resp));
        end
        model_step(32'h0000_0713);
        reg_expect(ADDR_STEP, 32'h0000_0713, "STEP after a write whose data came late");
        set_step(STEP_RESET);
      end

      // responses hold until the master takes them
      axi_edge();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      ->inputs_changed;
      fork
        begin
          axi_write(ADDR_REC_ADDR, 32'h33, 4'hf, resp);
        end
        begin
          repeat (8) @(posedge aclk_out);
          #(drive_ns);
          s_axi_bready = 1'b1;
          ->inputs_changed;
        end
      join
      fork
        begin
          axi_read(ADDR_REC_ADDR, data, resp);
          if (data !== 32'h33)
            fail($sformatf("REC_ADDR reads %h, expected 33", data));
        end
        begin
          repeat (8) @(posedge aclk_out);
          #(drive_ns);
          s_axi_rready = 1'b1;
          ->inputs_changed;
        end
      join

      // REC_HI belongs to the last REC_LO read
      rec_read(tags[0], value);
      high_a = value[63:32];
      reg_write(ADDR_REC_ADDR, tags[1]);
      reg_expect(ADDR_REC_HI, high_a, "REC_HI after REC_ADDR moved");
      traffic_all(2, 4);
      vwait(60);
      test_mode_stretch();
    endtask

    // COLLISIONS
    static task automatic test_collisions();
      int tag, key, tset, index_v, index_w, index_uw, found, count_w, count_uw, trial_tags[$];
      int set_a, set_b, probes, reads, chan_tsets_saved[16];
      logic [31:0] word0, word1;
      logic [31:0] count;
      logic [1:0] resp;
      bit ok;
      record_t rec;
      reset_all();
      load_taps(16'hffff, 1);
      for (int c = 0; c < 16; c++)
        chan_tsets_saved[c] = chan_tsets[c][0];
      set_lanes(16'hffff);
      traffic_all(1, 2);
      vwait(30);

      // register writes against reads at the full edge rate
      for (int i = 0; i < 32; i++) begin
        int pin;
        pin = (i * 7) % 16;
        tap_write(pin, chan_tsets[pin][0], random_word0(), random_word1());
        vwait($urandom_range(0, 9));
      end
      vwait(30);
      note($sformatf("%0d edges told old and new tap sets apart", edges_discriminated));
      if (edges_discriminated < 10)
        fail($sformatf("bench: only %0d edges told old and new tap sets apart", edges_discriminated));

      // two tap sets shared by every pin, so that the lanes of a partition read the address that port B writes
      set_a = 127;
      while (tset_in_use(set_a))
        set_a--;
      set_b = 0;
      while (tset_in_use(set_b) || set_b == set_a)
        set_b++;
      for (int c = 0; c < 16; c++) begin
        tap_write(c, set_a, probe_word0(), probe_word1(-100));
        tap_write(c, set_b, probe_word0(), probe_word1(100));
      end

      // register writes timed against the frame, on half the pins of each partition at a time
      probes = 0;
      for (int phase = 0; phase < 2; phase++) begin
        traffic_all(0, 2);
        vwait(3);
        for (int c = 0; c < 16; c++) begin
          chan_tsets[c] = '{set_a};
          chan_code_low[c] = 300;
          chan_code_high[c] = 700;
          traffic_phase(c, ((c % 4) < 2) ? phase : 1 - phase);
        end
        vwait(16);
        for (int i = 0; i < 16; i++) begin
          int pin;
          pin = 4 * (i % 4) + (i / 4) % 2 + 2 * phase;
          vwait($urandom_range(0, 7));
          probe_write(pin, set_a, probes);
        end
      end
      note($sformatf("%0d register writes seen at their frame slot", probes));
      traffic_all(0, 2);
      vwait(3);
      for (int c = 0; c < 16; c++) begin
        chan_tsets[c] = '{chan_tsets_saved[c]};
        chan_code_low[c] = 0;
        chan_code_high[c] = 1023;
      end
      traffic_all(1, 2);
      vwait(20);

      // LMS write-backs against reads of the measured pin at the full rate, while records are read
      set_step(32'h0000_0106);
      set_ctrl(1'b1, 1'b1, 4);
      reads = 0;
      fork
        captures_for(400, 6);
        rec_watch(400, reads);
      join
      traffic(4, 2, 3);
      fork
        captures_for(400, 6);
        rec_watch(400, reads);
      join
      traffic(4, 1, 2);
      note($sformatf("%0d records read during traffic", reads));
      counts_check();

      // register writes to the set the LMS is updating, at a sweep of offsets: the register write wins
      tset = chan_tsets[4][0];
      key = tap_key(4, tset);
      count_w = 0;
      count_uw = 0;
      for (int trial = 0; trial < 12; trial++) begin
        int none[$], tags[$], error;
        taps_t v;
        fresh_tags(1, tags, none);
        tag = tags[0];
        trial_tags.push_back(tag);
        rec = rec_model[tag];
        error = (trial % 2) ? 5 : -5;
        begin
          capture_t c;
          c.tag = tag;
          c.error = error;
          c.gap = 0;
          c.sure = 1'b0;
          cap_queue.push_back(c);
        end
        wait_captures_sent();
        index_v = versions[key].size() - 1;
        if (!lms_skips(rec, error)) begin
          v = lms_update(unpack_taps(versions[key][$].word0, versions[key][$].word1), rec, error, step_width,
                         step_bias, lfsr);
          void'(version_add(key, pack_word0(v), pack_word1(v), cyc, -1));
        end
        vwait(trial);
        #($urandom_range(0, 99) / 100.0 * period_ns);
        word0 = random_word0();
        word1 = random_word1();
        tap_write_start(4, tset, word0, word1, index_w, ok);
        if (ok)
          tap_write_finish(4, tset, index_w, int'(RESP_OKAY), resp);
        index_uw = -1;
        if (!lms_skips(rec, error)) begin
          v = lms_update(unpack_taps(word0, word1), rec, error, step_width, step_bias, lfsr);
          index_uw = version_add(key, pack_word0(v), pack_word1(v), cyc, -1);
        end
        if (lms_skips(rec, error))
          lms_skipped++;
        else
          lms_applied++;
        lfsr = lfsr_next(lfsr);
        rec_model[tag].error = error;
        rec_model[tag].error_valid = 1;
        vwait(40);
        tap_check(4, tset, 1'b1, found);
        if (found == index_w)
          count_w++;
        else if (found == index_uw)
          count_uw++;
        else
          fail($sformatf("R4 trial %0d: register write to a set under LMS update was lost (version %0d, write %0d)",
                         trial, found, index_w));
      end
      note($sformatf("register write final in %0d trials, LMS update on top of it in %0d", count_w, count_uw));
      foreach (trial_tags[i])
        rec_check(trial_tags[i]);
      counts_check();

      // every pin measured in turn on the shared sets, so that each tset bit is recorded as 0 and as 1
      for (int pin = 0; pin < 16; pin++) begin
        chan_tsets[pin] = '{set_a, set_b};
        set_ctrl(1'b1, 1'b0, pin);
        vwait(30);
        for (int t = 0; t < 4; t++)
          rec_check(t);
        chan_tsets[pin] = '{chan_tsets_saved[pin]};
      end
      counts_check();
      traffic_all(0, 2);
      vwait(20);
      verify_taps(1'b1);
    endtask

  endclass

  // AXI TRANSFER PROCESS
  initial forever begin
    wait (axi_pending);
    case (axi_step)
      AXI_AW: sequencer::axi_aw_body(axi_req_addr, axi_req_data, axi_req_strb, axi_req_timeout, axi_res_ok);
      AXI_B:  sequencer::axi_b_body(axi_res_resp, axi_res_ok);
      AXI_AR: sequencer::axi_ar_body(axi_req_addr, axi_req_timeout, axi_res_ok);
      default: sequencer::axi_r_body(axi_res_data, axi_res_resp, axi_res_ok);
    endcase
    axi_pending = 1'b0;
  end

  // TESTS
  initial begin
    #(0.1);
    case (test_name)
      "workload":      sequencer::test_workload();
      "lanes":         sequencer::test_vectors_run();
      "lms_basic":     sequencer::test_vectors_run();
      "lms_zero_mean": sequencer::test_vectors_run();
      "lms_clamp":     sequencer::test_vectors_run();
      "vectors":       sequencer::test_vectors_run();
      "reset_vclk":    sequencer::test_reset_vclk();
      "reset_aclk":    sequencer::test_reset_aclk();
      "reset_mclk":    sequencer::test_reset_mclk();
      "joint_reset":   sequencer::test_joint_reset();
      "enables":       sequencer::test_enables();
      "rules_fifo":    sequencer::test_rules_fifo();
      "overflow":      sequencer::test_rules_fifo();
      "collisions":    sequencer::test_collisions();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sequencer::finish_run();
  end

endmodule
