// LMS tap update engine with the frame counter and the tap port-B requests.
module epd_lms
  import epd_pkg::*;
(
  input  logic                  vclk_root,
  input  logic                  vclk_srst_n,
  input  logic                  scan_en,

  // SETTINGS
  input  logic                  lms_en,
  input  logic [4:0]            step_w,
  input  logic [4:0]            step_b,

  // CAPTURE FIFO HEAD
  input  logic                  rd_valid,
  input  logic [TAG_W-1:0]      rd_tag,
  input  logic [ERR_W-1:0]      rd_error,
  output logic                  pop,

  // RECORD MEMORY SLOTS
  output logic [2:0]            frame,
  output logic                  lms_rec_rd,       // frame cycle 5, read in cycle 0
  output logic [REC_ADDR_W-1:0] lms_rec_addr,
  output logic                  lms_err_wr,       // frame cycle 2, write in cycle 3
  output logic [REC_ADDR_W-1:0] lms_err_addr,
  output logic [ERR_W-1:0]      lms_err_data,
  input  logic [REC_DATA_W-ERR_W-2:0] rec_rdata,  // record bits 54:0, from cycle 2 to the next read

  // TAP PORT B OF THE QUADS
  output logic [QUADS-1:0]      tap_req,
  output logic                  tap_we,
  output logic [1:0]            tap_lane,
  output logic [TAP_ADDR_W-1:0] tap_addr,
  output logic [TAP_DATA_W-1:0] tap_wdata,
  input  logic [TAP_DATA_W-1:0] tap_rdata0,
  input  logic [TAP_DATA_W-1:0] tap_rdata1,
  input  logic [TAP_DATA_W-1:0] tap_rdata2,
  input  logic [TAP_DATA_W-1:0] tap_rdata3,
  input  logic [QUADS-1:0]      tap_ack,

  // REGISTER TAP COMMANDS
  input  logic                  aclk_phase,
  input  logic                  tapc_req,
  input  logic                  tapc_read,
  input  logic [3:0]            tapc_pin,
  input  logic [TSET_W-1:0]     tapc_tset,
  // Bits 31:30 of a written word are always zero in the memory.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAP_DATA_W-1:0] tapc_word0,
  input  logic [TAP_DATA_W-1:0] tapc_word1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  tapc_done,
  output logic [TAP_DATA_W-1:0] tapc_rdata0,
  output logic [TAP_DATA_W-1:0] tapc_rdata1,

  // COUNTS
  output logic [15:0]           lms_applied,
  output logic [15:0]           lms_skipped
);

  localparam int WIDTH_TAPS = 4;
  localparam int SUM_W      = 33;               // 16-bit product plus up to 31 dither bits
  localparam int DELTA_W    = 11;               // deltas beyond +-1023 saturate any tap
  localparam int PRODUCT_W  = 16;
  localparam int TAPS_W     = 3 * TAP_W;       // three taps of a word, bits 29:0

  localparam logic signed [SUM_W-1:0] DELTA_MAX = 1023;
  localparam logic signed [SUM_W-1:0] DELTA_MIN = -1024;

  typedef enum logic [2:0] {
    TAP_IDLE,
    TAP_WAIT,
    TAP_SECOND,
    TAP_DATA,
    TAP_DONE
  } tap_state_t;

  // FRAME CONTROL (ungated)
  logic [2:0]             frame_q;
  logic                   take_now;
  logic                   take_q;               // a capture was taken at the start of this frame
  logic                   skip_q;
  logic                   cancel_q;
  logic                   writeback_q;          // write back the previous frame's set in cycles 1 and 2
  logic [31:0]            dither_q;

  // REGISTER TAP COMMAND (ungated)
  tap_state_t             tap_state_q;
  logic                   tap_take;
  logic                   command_read_q;
  logic [3:0]             command_pin_q;
  logic [TSET_W-1:0]      command_tset_q;
  logic [TAPS_W-1:0]      command_word0_q;
  logic [TAPS_W-1:0]      command_word1_q;

  // PORT-B REQUEST CHOICE
  logic                   issue_write0;
  logic                   issue_write1;
  logic                   issue_read0;
  logic                   issue_read1;
  logic                   issue_register0;
  logic                   issue_register1;
  logic                   issue_any;
  logic [3:0]             request_pin;
  logic [TSET_W-1:0]      request_tset;
  logic                   request_word;
  logic                   request_write;
  logic [TAPS_W-1:0]      request_data;
  logic [TAPS_W-1:0]      tap_wdata_q;
  logic                   issue_second;
  logic [TAP_DATA_W-1:0]  rdata_selected;

  // DATAPATH (gated)
  logic                   datapath_enable;
  logic                   datapath_clk;
  logic [REC_ADDR_W-1:0]  tag_q;
  logic signed [ERR_W-1:0] error_q;
  logic [4:0]             step_w_q;
  logic [4:0]             step_b_q;
  logic [3:0]             frame_pin_q;
  logic [TSET_W-1:0]      frame_tset_q;
  logic                   level_q;
  logic [31:0]            mask_w;
  logic [31:0]            mask_b;
  logic signed [SUM_W-1:0] dither_w;
  logic signed [SUM_W-1:0] dither_b;
  logic [WIDTH_W-1:0]     record_width [WIDTH_TAPS];
  logic [WIDTH_W-1:0]     lane_width [2];
  logic signed [PRODUCT_W-1:0] product_q [2];
  logic signed [SUM_W-1:0] sum_q [2];
  logic [4:0]             bias_pass_shift_q;
  logic signed [DELTA_W-1:0] lane_delta [2];
  logic signed [DELTA_W-1:0] width_delta_q [WIDTH_TAPS];
  logic signed [DELTA_W-1:0] bias_delta_q;
  logic signed [DELTA_W-1:0] level_delta;
  logic [TAPS_W-1:0]      word0_q;
  logic [TAPS_W-1:0]      word1_q;
  logic [TAPS_W-1:0]      word0_new;
  logic [TAPS_W-1:0]      word1_new;

  logic                   record_clamp;
  logic [CODE_W-1:0]      record_corrected;
  logic                   skip;
  logic                   error_positive;
  logic                   error_negative;

  // DELTA AND TAP SATURATION
  function automatic logic signed [DELTA_W-1:0] limit_delta(input logic signed [SUM_W-1:0] value);
    if (value > DELTA_MAX) begin
      return DELTA_MAX[DELTA_W-1:0];
    end else if (value < DELTA_MIN) begin
      return DELTA_MIN[DELTA_W-1:0];
    end else begin
      return value[DELTA_W-1:0];
    end
  endfunction

  function automatic logic [TAP_W-1:0] update_tap(input logic [TAP_W-1:0] tap,
                                                  input logic signed [DELTA_W-1:0] delta);
    logic signed [TAP_W+1:0] difference;
    difference = $signed({{2{tap[TAP_W-1]}}, tap}) - $signed({delta[DELTA_W-1], delta});
    if (difference > 12'sd511) begin
      return 10'h1FF;
    end else if (difference < -12'sd512) begin
      return 10'h200;
    end else begin
      return difference[TAP_W-1:0];
    end
  endfunction

  // FRAME COUNTER
  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      frame_q <= '0;
    end else if (frame_q == 3'd5) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_q + 3'd1;
    end
  end

  assign frame = frame_q;

  // CAPTURE TAKE
  // The head is taken in cycle 5, so that the record read leaves a flop in cycle 0.
  assign take_now     = (frame_q == 3'd5) & lms_en & rd_valid;
  assign pop          = take_now;
  assign lms_rec_rd   = take_now;
  assign lms_rec_addr = rd_tag;

  assign lms_err_wr   = (frame_q == 3'd2) & take_q;
  assign lms_err_addr = tag_q;
  assign lms_err_data = error_q;

  // SKIP RULE
  assign record_clamp     = rec_rdata[54];
  assign record_corrected = rec_rdata[53:44];
  assign error_positive   = ~error_q[ERR_W-1] & (error_q != '0);
  assign error_negative   = error_q[ERR_W-1];
  assign skip = record_clamp & (((record_corrected == '0) & error_positive)
                              | ((record_corrected == '1) & error_negative));

  // FRAME STATE
  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      take_q      <= 1'b0;
      skip_q      <= 1'b0;
      cancel_q    <= 1'b0;
      writeback_q <= 1'b0;
      lms_applied <= '0;
      lms_skipped <= '0;
    end else begin
      if (frame_q == 3'd5) begin
        take_q      <= take_now;
        writeback_q <= take_q & ~skip_q & ~cancel_q;
      end
      if (frame_q == 3'd2) begin
        skip_q <= skip;
      end
      if (frame_q == 3'd4) begin
        cancel_q <= issue_register0 & ~command_read_q
                  & (command_pin_q == frame_pin_q) & (command_tset_q == frame_tset_q);
      end
      if ((frame_q == 3'd2) && take_q && skip) begin
        lms_skipped <= lms_skipped + 16'd1;
      end
      if ((frame_q == 3'd2) && take_q && !skip) begin
        lms_applied <= lms_applied + 16'd1;
      end
    end
  end

  // DITHER REGISTER
  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      dither_q <= 32'd1;
    end else if ((frame_q == 3'd5) && take_q) begin
      dither_q <= {dither_q[30:0], dither_q[31] ^ dither_q[21] ^ dither_q[1] ^ dither_q[0]};
    end
  end

  // DATAPATH CLOCK GATE
  assign datapath_enable = lms_en | take_q | writeback_q;

  epd_clock_gate u_gate (
    .clk         (vclk_root),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // TAKEN CAPTURE
  always_ff @(posedge datapath_clk) begin
    if (take_now) begin
      tag_q    <= rd_tag;
      error_q  <= rd_error;
      step_w_q <= step_w;
      step_b_q <= step_b;
    end
  end

  // RECORD FIELDS
  always_ff @(posedge datapath_clk) begin
    if (frame_q == 3'd2) begin
      frame_pin_q  <= rec_rdata[43:40];
      frame_tset_q <= rec_rdata[39:33];
      level_q      <= rec_rdata[32];
    end
  end

  // UPDATE LANES
  // Two lanes multiply, add the dither and shift, one stage a cycle. Lane 0 takes w0 and w1, lane 1 takes
  // w2, w3 and the bias, so the word-0 deltas are ready for cycle 6 and the word-1 deltas for cycle 7.
  for (genvar i = 0; i < WIDTH_TAPS; i++) begin : g_width
    if (i < HISTORY_DEPTH) begin : g_used
      assign record_width[i] = rec_rdata[WIDTH_W*i +: WIDTH_W];
    end else begin : g_absent
      assign record_width[i] = '0;
    end
  end

  assign mask_w   = ~(32'hFFFF_FFFF << step_w_q);
  assign mask_b   = ~(32'hFFFF_FFFF << step_b_q);
  assign dither_w = {1'b0, dither_q & mask_w};
  assign dither_b = {1'b0, dither_q & mask_b};

  always_comb begin
    lane_width[0] = record_width[1];
    lane_width[1] = record_width[3];
    if (frame_q == 3'd2) begin
      lane_width[0] = record_width[0];
      lane_width[1] = record_width[2];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if ((frame_q == 3'd2) || (frame_q == 3'd3)) begin
      for (int lane = 0; lane < 2; lane++) begin
        product_q[lane] <= error_q * $signed({1'b0, lane_width[lane]});
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if ((frame_q == 3'd3) || (frame_q == 3'd4)) begin
      for (int lane = 0; lane < 2; lane++) begin
        sum_q[lane] <= SUM_W'(product_q[lane]) + dither_w;
      end
      bias_pass_shift_q <= step_w_q;
    end
    if (frame_q == 3'd5) begin
      sum_q[1]          <= SUM_W'(error_q) + dither_b;
      bias_pass_shift_q <= step_b_q;
    end
  end

  // The step registers take the next capture at the end of cycle 5, so lane 1 keeps its own shift.
  assign lane_delta[0] = limit_delta(sum_q[0] >>> step_w_q);
  assign lane_delta[1] = limit_delta(sum_q[1] >>> bias_pass_shift_q);

  always_ff @(posedge datapath_clk) begin
    if (frame_q == 3'd4) begin
      width_delta_q[0] <= lane_delta[0];
      width_delta_q[2] <= lane_delta[1];
    end
    if (frame_q == 3'd5) begin
      width_delta_q[1] <= lane_delta[0];
      width_delta_q[3] <= lane_delta[1];
    end
    if (frame_q == 3'd0) begin
      bias_delta_q <= lane_delta[1];
    end
  end

  // With level 0 the dither alone never reaches 2**s, so the level delta is the bias delta or 0.
  assign level_delta = level_q ? bias_delta_q : '0;

  // TAP WORDS READ FOR THE UPDATE
  always_comb begin
    rdata_selected = '0;
    if (tap_ack[0]) rdata_selected = rdata_selected | tap_rdata0;
    if (tap_ack[1]) rdata_selected = rdata_selected | tap_rdata1;
    if (tap_ack[2]) rdata_selected = rdata_selected | tap_rdata2;
    if (tap_ack[3]) rdata_selected = rdata_selected | tap_rdata3;
  end

  always_ff @(posedge datapath_clk) begin
    if (frame_q == 3'd5) begin
      word0_q <= rdata_selected[TAPS_W-1:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (frame_q == 3'd0) begin
      word1_q <= rdata_selected[TAPS_W-1:0];
    end
  end

  assign word0_new = {update_tap(word0_q[29:20], width_delta_q[2]),
                      update_tap(word0_q[19:10], width_delta_q[1]),
                      update_tap(word0_q[9:0],   width_delta_q[0])};

  assign word1_new = {update_tap(word1_q[29:20], bias_delta_q),
                      update_tap(word1_q[19:10], level_delta),
                      update_tap(word1_q[9:0],   width_delta_q[3])};

  // REGISTER TAP COMMANDS
  // A command is copied when it is taken, so that it completes even if the aclk side resets.
  assign tap_take = tapc_req & aclk_phase & (tap_state_q == TAP_IDLE);

  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      tap_state_q <= TAP_IDLE;
    end else begin
      case (tap_state_q)
        TAP_IDLE:   if (tap_take) tap_state_q <= TAP_WAIT;
        TAP_WAIT:   if (frame_q == 3'd4) tap_state_q <= TAP_SECOND;
        TAP_SECOND: tap_state_q <= TAP_DATA;
        TAP_DATA:   if (frame_q == 3'd2) tap_state_q <= TAP_DONE;
        TAP_DONE:   if (!tapc_req) tap_state_q <= TAP_IDLE;
        default:    tap_state_q <= TAP_IDLE;
      endcase
    end
  end

  always_ff @(posedge vclk_root) begin
    if (tap_take) begin
      command_read_q  <= tapc_read;
      command_pin_q   <= tapc_pin;
      command_tset_q  <= tapc_tset;
      command_word0_q <= tapc_word0[TAPS_W-1:0];
      command_word1_q <= tapc_word1[TAPS_W-1:0];
    end
  end

  always_ff @(posedge vclk_root) begin
    if ((tap_state_q == TAP_DATA) && command_read_q && (frame_q == 3'd1)) begin
      tapc_rdata0 <= rdata_selected;
    end
  end

  always_ff @(posedge vclk_root) begin
    if ((tap_state_q == TAP_DATA) && command_read_q && (frame_q == 3'd2)) begin
      tapc_rdata1 <= rdata_selected;
    end
  end

  assign tapc_done = (tap_state_q == TAP_DONE);

  // PORT-B SLOTS FOR THE NEXT CYCLE
  assign issue_write0    = (frame_q == 3'd0) & writeback_q;
  assign issue_write1    = (frame_q == 3'd1) & writeback_q;
  assign issue_read0     = (frame_q == 3'd2) & take_q;
  assign issue_read1     = (frame_q == 3'd3) & take_q;
  assign issue_register0 = (frame_q == 3'd4) & (tap_state_q == TAP_WAIT);
  assign issue_register1 = (tap_state_q == TAP_SECOND);
  assign issue_any       = issue_write0 | issue_write1 | issue_read0 | issue_read1
                         | issue_register0 | issue_register1;

  always_comb begin
    request_pin   = frame_pin_q;
    request_tset  = frame_tset_q;
    request_word  = issue_write1 | issue_read1 | issue_register1;
    request_write = issue_write0 | issue_write1;
    request_data  = word0_new;
    if (issue_read0) begin
      request_pin  = rec_rdata[43:40];
      request_tset = rec_rdata[39:33];
    end
    if (issue_register0 | issue_register1) begin
      request_pin   = command_pin_q;
      request_tset  = command_tset_q;
      request_write = ~command_read_q;
    end
    if (issue_write1) begin
      request_data = word1_new;
    end
    if (issue_register0) begin
      request_data = command_word0_q;
    end
    if (issue_register1) begin
      request_data = command_word1_q;
    end
  end

  // PORT-B REQUEST REGISTERS (ungated)
  // A reset that asserts while word 0 of a set is at port B still lets word 1 follow, so a tap set is never left
  // half written. The slot state that selects word 1 is cleared only at the same edge.
  assign issue_second = (issue_write1 | issue_register1) & request_write;

  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      for (int q = 0; q < QUADS; q++) begin
        tap_req[q] <= issue_second & (request_pin[3:2] == q[1:0]);
      end
      tap_we <= issue_second;
    end else begin
      for (int q = 0; q < QUADS; q++) begin
        tap_req[q] <= issue_any & (request_pin[3:2] == q[1:0]);
      end
      tap_we <= issue_any & request_write;
    end
  end

  always_ff @(posedge vclk_root) begin
    if (issue_any) begin
      tap_lane <= request_pin[1:0];
      tap_addr <= {request_tset, request_word};
    end
  end

  always_ff @(posedge vclk_root) begin
    if (issue_any & request_write) begin
      tap_wdata_q <= request_data;
    end
  end

  assign tap_wdata = {2'b00, tap_wdata_q};

  // SLOT RULES
  // Each check starts one cycle after the reset is sampled released, so a random power-up state is never judged.
  port_b_single: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> $onehot0({issue_write0, issue_write1, issue_read0, issue_read1, issue_register0, issue_register1}));

  port_b_ack: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> (tap_ack == $past(tap_req, 2) || $past(vclk_srst_n, 2) !== 1'b1));

  register_slots: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> (issue_register1 |-> (frame_q == 3'd5)));

endmodule
