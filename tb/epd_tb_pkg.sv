`timescale 1ns/1ps

package epd_tb_pkg;

  // Follows HISTORY_DEPTH of the design package; with 3 the width w3 and tap t3 drop out.
  localparam int HISTORY_DEPTH = 4;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_LANE_EN    = 16'h0008;
  localparam logic [15:0] ADDR_STEP       = 16'h000C;
  localparam logic [15:0] ADDR_RULE_FLAGS = 16'h0010;
  localparam logic [15:0] ADDR_CAP_DROPS  = 16'h0014;
  localparam logic [15:0] ADDR_LMS_COUNT  = 16'h0018;
  localparam logic [15:0] ADDR_MEAS_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_TAP_WORD0  = 16'h0020;
  localparam logic [15:0] ADDR_TAP_WORD1  = 16'h0024;
  localparam logic [15:0] ADDR_TAP_CMD    = 16'h0028;
  localparam logic [15:0] ADDR_REC_ADDR   = 16'h0030;
  localparam logic [15:0] ADDR_REC_LO     = 16'h0034;
  localparam logic [15:0] ADDR_REC_HI     = 16'h0038;

  localparam logic [31:0] ID_VALUE   = 32'h4550_4401;
  localparam logic [31:0] STEP_RESET = 32'h0000_0612;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // TAP WORDS
  typedef struct {
    int t0, t1, t2, t3, tl, tb;
  } taps_t;

  function automatic int sext10(logic [9:0] value);
    return int'(signed'(value));
  endfunction

  function automatic taps_t unpack_taps(logic [31:0] word0, logic [31:0] word1);
    taps_t taps;
    taps.t0 = sext10(word0[9:0]);
    taps.t1 = sext10(word0[19:10]);
    taps.t2 = sext10(word0[29:20]);
    taps.t3 = sext10(word1[9:0]);
    taps.tl = sext10(word1[19:10]);
    taps.tb = sext10(word1[29:20]);
    return taps;
  endfunction

  function automatic logic [31:0] pack_word0(taps_t taps);
    return {2'b00, 10'(taps.t2), 10'(taps.t1), 10'(taps.t0)};
  endfunction

  function automatic logic [31:0] pack_word1(taps_t taps);
    return {2'b00, 10'(taps.tb), 10'(taps.tl), 10'(taps.t3)};
  endfunction

  // LANE ARITHMETIC
  typedef struct {
    int corrected;
    int clamp;
    int w0;
  } lane_result_t;

  function automatic lane_result_t lane_correct(int gap, int code, int level, int last, int h1, int h2, int h3,
                                                logic [31:0] word0, logic [31:0] word1);
    lane_result_t result;
    taps_t taps;
    int x, acc, v;
    taps = unpack_taps(word0, word1);
    x = gap * 1024 + code - last;
    result.w0 = (x >= 4096) ? 255 : (x >> 4);
    acc = taps.t0 * result.w0 + taps.t1 * h1 + taps.t2 * h2 + taps.tl * level;
    if (HISTORY_DEPTH == 4)
      acc += taps.t3 * h3;
    v = ((acc + 32) >>> 6) + taps.tb + code;
    result.clamp = (v < 0 || v > 1023) ? 1 : 0;
    result.corrected = (v < 0) ? 0 : (v > 1023) ? 1023 : v;
    return result;
  endfunction

  // CAPTURE RECORDS
  typedef struct {
    int w0, w1, w2, w3;
    int level;
    int tset;
    int pin;
    int corrected;
    int clamp;
    int error;          // signed
    int error_valid;
  } record_t;

  function automatic logic [63:0] pack_record(record_t rec);
    return {1'(rec.error_valid), 8'(rec.error), 1'(rec.clamp), 10'(rec.corrected), 4'(rec.pin), 7'(rec.tset),
            1'(rec.level), 8'(rec.w3), 8'(rec.w2), 8'(rec.w1), 8'(rec.w0)};
  endfunction

  // LMS UPDATE
  function automatic logic [31:0] lfsr_next(logic [31:0] d);
    return {d[30:0], d[31] ^ d[21] ^ d[1] ^ d[0]};
  endfunction

  function automatic int lms_tap(int tap, int error, int x, int shift, logic [31:0] dither);
    longint d, delta, t;
    d = longint'(dither) & ((longint'(1) << shift) - 1);
    delta = (longint'(error) * longint'(x) + d) >>> shift;
    t = longint'(tap) - delta;
    if (t > 511) t = 511;
    if (t < -512) t = -512;
    return int'(t);
  endfunction

  function automatic taps_t lms_update(taps_t taps, record_t rec, int error, int step_width, int step_bias,
                                       logic [31:0] dither);
    taps_t next;
    next.t0 = lms_tap(taps.t0, error, rec.w0, step_width, dither);
    next.t1 = lms_tap(taps.t1, error, rec.w1, step_width, dither);
    next.t2 = lms_tap(taps.t2, error, rec.w2, step_width, dither);
    next.t3 = lms_tap(taps.t3, error, rec.w3, step_width, dither);
    next.tl = lms_tap(taps.tl, error, rec.level, step_bias, dither);
    next.tb = lms_tap(taps.tb, error, 1, step_bias, dither);
    return next;
  endfunction

  function automatic bit lms_skips(record_t rec, int error);
    return rec.clamp != 0 && ((rec.corrected == 0 && error > 0) || (rec.corrected == 1023 && error < 0));
  endfunction

  // POWER COUNTS
  // The bench sets power_window over the workload's power window and predicts the counts there from its stimulus.
  // The power checks, where a build adds them, count what the partitions did and set power_checks_on.
  bit     power_window = 1'b0;
  bit     power_checks_on = 1'b0;
  int     power_errors = 0;
  longint power_cycles = 0;                    // vclk cycles in the window
  longint power_gated_due = 0;                 // lane clock pulses the rules give, all lanes
  longint power_gated_seen = 0;
  longint power_reads_a_due = 0;               // port-A reads in the window, all tap memories
  longint power_reads_a_seen = 0;
  longint power_reads_b_seen = 0;              // port-B reads since the first vclk reset, all tap memories

endpackage
