// Filter lane: tap reads, width history and the two-cycle correction loop of one pin.
module epd_lane
  import epd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  srst_n,
  input  logic                  scan_en,
  input  logic                  lane_en,

  // EDGE IN
  input  logic                  in_valid,
  input  logic [CODE_W-1:0]     in_code,
  input  logic                  in_level,
  input  logic [TSET_W-1:0]     in_tset,

  // TAP MEMORY PORT A
  output logic                  mem_read,
  output logic [TAP_ADDR_W-1:0] mem_addr,
  input  logic [TAP_DATA_W-1:0] mem_rdata,

  // EDGE OUT
  output logic                  out_valid,
  output logic [CODE_W-1:0]     out_code,
  output logic                  out_level,
  output logic                  out_clamp,

  // EDGE IN LOOP STAGE B, FOR THE HISTORY
  output logic                  loop_valid,
  output logic [TSET_W-1:0]     loop_tset,
  output logic [4*WIDTH_W-1:0]  loop_widths         // {w3, w2, w1, w0}
);

  localparam int PRODUCT_W  = TAP_W + WIDTH_W;      // signed tap times unsigned width
  localparam int CONSTANT_W = CODE_W + 8;
  localparam int PARTIAL_W  = PRODUCT_W + 2;
  localparam int SUM_W      = PRODUCT_W + 3;
  localparam int SHIFT      = 6;
  localparam int ROUNDED_W  = SUM_W - SHIFT;

  localparam logic [GAP_W-1:0]   GAP_IDLE   = '1;
  localparam logic [WIDTH_W-1:0] WIDTH_IDLE = '1;
  localparam logic [CODE_W-1:0]  CODE_MAX   = '1;

  logic                     lane_clk;
  logic                     busy;
  logic                     idle;
  logic                     go_idle;
  logic [GAP_W-1:0]         since_edge;

  // STAGE REGISTERS
  logic                     stage1_valid;
  logic [CODE_W-1:0]        stage1_code;
  logic                     stage1_level;
  logic [TSET_W-1:0]        stage1_tset;
  logic [GAP_W-1:0]         stage1_gap;

  logic                     stage2_valid;
  logic [CODE_W-1:0]        stage2_code;
  logic                     stage2_level;
  logic [TSET_W-1:0]        stage2_tset;
  logic [GAP_W-1:0]         stage2_gap;

  logic                     stage3_valid;
  logic [CODE_W-1:0]        stage3_code;
  logic                     stage3_level;
  logic [TSET_W-1:0]        stage3_tset;
  logic [GAP_W-1:0]         stage3_gap;

  logic                     stage4_valid;
  logic [CODE_W-1:0]        stage4_code;
  logic                     stage4_level;
  logic [TSET_W-1:0]        stage4_tset;
  logic [GAP_W-1:0]         stage4_gap;
  logic signed [TAP_W-1:0]  stage4_tap0;
  logic signed [TAP_W-1:0]  stage4_tap1;
  logic signed [TAP_W-1:0]  stage4_tap2;

  logic                     stage5_valid;
  logic [CODE_W-1:0]        stage5_code;
  logic                     stage5_level;
  logic [TSET_W-1:0]        stage5_tset;
  logic [GAP_W-1:0]         stage5_gap;
  logic signed [TAP_W-1:0]  stage5_tap0;
  logic signed [TAP_W-1:0]  stage5_tap1;
  logic signed [TAP_W-1:0]  stage5_tap2;
  logic signed [CONSTANT_W-1:0] stage5_constant;

  logic                     stage6_valid;
  logic [CODE_W-1:0]        stage6_code;
  logic                     stage6_level;
  logic [TSET_W-1:0]        stage6_tset;
  logic [GAP_W-1:0]         stage6_gap;
  logic signed [TAP_W-1:0]  stage6_tap0;
  logic signed [TAP_W-1:0]  stage6_tap1;
  logic signed [TAP_W-1:0]  stage6_tap2;
  logic signed [CONSTANT_W-1:0] stage6_constant;

  logic                     stage7_valid;
  logic [CODE_W-1:0]        stage7_code;
  logic                     stage7_level;
  logic [TSET_W-1:0]        stage7_tset;
  logic [GAP_W-1:0]         stage7_gap;
  logic signed [TAP_W-1:0]  stage7_tap0;
  logic signed [TAP_W-1:0]  stage7_tap1;
  logic signed [PRODUCT_W-1:0] stage7_product2;
  logic signed [CONSTANT_W-1:0] stage7_constant;

  logic                     stage8_valid;
  logic                     stage8_level;
  logic [TSET_W-1:0]        stage8_tset;
  logic signed [TAP_W-1:0]  stage8_tap0;
  logic signed [PRODUCT_W-1:0] stage8_product1;
  logic signed [PARTIAL_W-1:0] stage8_partial;
  logic [WIDTH_W-1:0]       stage8_width1;
  logic [WIDTH_W-1:0]       stage8_width2;
  logic [WIDTH_W-1:0]       stage8_width3;

  // LOOP STATE
  logic [CODE_W-1:0]        last_code;
  logic [WIDTH_W-1:0]       history1;
  logic [WIDTH_W-1:0]       history2;

  // STAGE RESULTS
  logic signed [TAP_W-1:0]  word1_level_tap;
  logic signed [TAP_W-1:0]  word1_bias;
  logic signed [CODE_W+1:0] code_bias;
  logic signed [TAP_W-1:0]  level_term;
  logic signed [CONSTANT_W-1:0] constant_term;
  logic signed [PRODUCT_W-1:0] product2;
  logic signed [PRODUCT_W-1:0] stage7_product3;
  logic [CODE_W+GAP_W-1:0]  distance;
  logic [WIDTH_W-1:0]       width0;
  logic signed [PRODUCT_W-1:0] product1;
  logic signed [PARTIAL_W-1:0] partial;
  logic signed [PRODUCT_W-1:0] product0;
  logic signed [SUM_W-1:0]  sum;
  logic signed [ROUNDED_W-1:0] rounded;
  logic [SHIFT-1:0]         unused_fraction;
  logic                     below;
  logic                     above;
  logic [1:0]               unused_spare;
  logic                     clamp;
  logic [CODE_W-1:0]        corrected;

  // IDLE AND CLOCK GATE
  // An edge at the input holds the lane out of idle and opens the gate as well, so an edge accepted just before
  // its lane enable fell still completes with the lane's own state.
  assign busy = in_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid
              | stage5_valid | stage6_valid | stage7_valid | stage8_valid;

  assign go_idle = ~lane_en & ~busy;

  epd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_en | busy | ~idle),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // GAP COUNTER AND IDLE STATE
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_edge <= GAP_IDLE;
      idle       <= 1'b1;
    end else if (in_valid) begin
      since_edge <= GAP_W'(1);
      idle       <= 1'b0;
    end else if (go_idle) begin
      since_edge <= GAP_IDLE;
      idle       <= 1'b1;
    end else if (since_edge != GAP_IDLE) begin
      since_edge <= since_edge + GAP_W'(1);
    end
  end

  // STAGE 1, INPUT REGISTER AND WORD 0 READ
  // Valid bits that lead to the memory enables take the reset with synchronized assertion.
  always_ff @(posedge lane_clk or negedge srst_n) begin
    if (!srst_n) begin
      stage1_valid <= 1'b0;
      mem_read     <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      mem_read     <= in_valid | stage1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage1_code  <= in_code;
    stage1_level <= in_level;
    stage1_tset  <= in_tset;
    stage1_gap   <= since_edge;
    mem_addr     <= in_valid ? {in_tset, 1'b0} : {stage1_tset, 1'b1};
  end

  // VALID BITS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
    end
  end

  // STAGES 2 AND 3, WORD 1 READ AND MEMORY ACCESS
  always_ff @(posedge lane_clk) begin
    stage2_code  <= stage1_code;
    stage2_level <= stage1_level;
    stage2_tset  <= stage1_tset;
    stage2_gap   <= stage1_gap;

    stage3_code  <= stage2_code;
    stage3_level <= stage2_level;
    stage3_tset  <= stage2_tset;
    stage3_gap   <= stage2_gap;
  end

  // STAGE 4, WORD 0 TAKEN AND CONSTANT TERM
  always_ff @(posedge lane_clk) begin
    stage4_code  <= stage3_code;
    stage4_level <= stage3_level;
    stage4_tset  <= stage3_tset;
    stage4_gap   <= stage3_gap;
    stage4_tap0  <= mem_rdata[TAP_W-1:0];
    stage4_tap1  <= mem_rdata[2*TAP_W-1:TAP_W];
    stage4_tap2  <= mem_rdata[3*TAP_W-1:2*TAP_W];
  end

  assign unused_spare    = mem_rdata[TAP_DATA_W-1:3*TAP_W];
  assign word1_level_tap = mem_rdata[2*TAP_W-1:TAP_W];
  assign word1_bias      = mem_rdata[3*TAP_W-1:2*TAP_W];

  // The rounding offset of 32 fills the six zero bits below code plus bias.
  assign code_bias     = $signed({2'b00, stage4_code}) + (CODE_W + 2)'(word1_bias);
  assign level_term    = stage4_level ? word1_level_tap : '0;
  assign constant_term = $signed({code_bias, 6'b100000}) + CONSTANT_W'(level_term);

  // STAGE 5
  always_ff @(posedge lane_clk) begin
    stage5_code     <= stage4_code;
    stage5_level    <= stage4_level;
    stage5_tset     <= stage4_tset;
    stage5_gap      <= stage4_gap;
    stage5_tap0     <= stage4_tap0;
    stage5_tap1     <= stage4_tap1;
    stage5_tap2     <= stage4_tap2;
    stage5_constant <= constant_term;
  end

  // STAGE 6, OLDER WIDTH PRODUCTS
  always_ff @(posedge lane_clk) begin
    stage6_code     <= stage5_code;
    stage6_level    <= stage5_level;
    stage6_tset     <= stage5_tset;
    stage6_gap      <= stage5_gap;
    stage6_tap0     <= stage5_tap0;
    stage6_tap1     <= stage5_tap1;
    stage6_tap2     <= stage5_tap2;
    stage6_constant <= stage5_constant;
  end

  assign product2 = stage6_tap2 * $signed({1'b0, history2});

  // STAGE 7, LOOP STAGE A
  always_ff @(posedge lane_clk) begin
    stage7_code     <= stage6_code;
    stage7_level    <= stage6_level;
    stage7_tset     <= stage6_tset;
    stage7_gap      <= stage6_gap;
    stage7_tap0     <= stage6_tap0;
    stage7_tap1     <= stage6_tap1;
    stage7_product2 <= product2;
    stage7_constant <= stage6_constant;
  end

  assign distance = {stage7_gap, stage7_code} - {{GAP_W{1'b0}}, last_code};
  assign width0   = distance[CODE_W+GAP_W-1] ? WIDTH_IDLE : distance[CODE_W+GAP_W-2:4];
  assign product1 = stage7_tap1 * $signed({1'b0, history1});
  assign partial  = PARTIAL_W'(stage7_product2) + PARTIAL_W'(stage7_product3) + PARTIAL_W'(stage7_constant);

  // WIDTH HISTORY
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      history1 <= WIDTH_IDLE;
      history2 <= WIDTH_IDLE;
    end else if (stage7_valid) begin
      history1 <= width0;
      history2 <= history1;
    end else if (go_idle) begin
      history1 <= WIDTH_IDLE;
      history2 <= WIDTH_IDLE;
    end
  end

  // STAGE 8, LOOP STAGE B
  always_ff @(posedge lane_clk) begin
    stage8_level    <= stage7_level;
    stage8_tset     <= stage7_tset;
    stage8_tap0     <= stage7_tap0;
    stage8_product1 <= product1;
    stage8_partial  <= partial;
    stage8_width1   <= history1;
    stage8_width2   <= history2;
  end

  // history1 holds this edge's w0 from stage 7 until the next edge reaches stage 7.
  assign product0 = stage8_tap0 * $signed({1'b0, history1});
  assign sum      = SUM_W'(product0) + SUM_W'(stage8_product1) + stage8_partial;
  assign {rounded, unused_fraction} = sum;
  assign below    = rounded[ROUNDED_W-1];
  assign above    = ~rounded[ROUNDED_W-1] & |rounded[ROUNDED_W-2:CODE_W];
  assign clamp    = below | above;

  always_comb begin
    if (below) begin
      corrected = '0;
    end else if (above) begin
      corrected = CODE_MAX;
    end else begin
      corrected = rounded[CODE_W-1:0];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_code <= '0;
    end else if (stage8_valid) begin
      last_code <= corrected;
    end else if (go_idle) begin
      last_code <= '0;
    end
  end

  // STAGE 9, LANE OUTPUT REGISTER
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_code  <= '0;
      out_level <= 1'b0;
    end else begin
      out_valid <= stage8_valid;
      out_code  <= stage8_valid ? corrected : '0;
      out_level <= stage8_valid & stage8_level;
    end
  end

  always_ff @(posedge lane_clk) begin
    out_clamp <= clamp;
  end

  assign loop_valid  = stage8_valid;
  assign loop_tset   = stage8_tset;
  assign loop_widths = {stage8_width3, stage8_width2, stage8_width1, history1};

  // FOURTH WIDTH
  if (HISTORY_DEPTH > 3) begin : g_width3
    logic signed [TAP_W-1:0] stage5_tap3;
    logic signed [TAP_W-1:0] stage6_tap3;
    logic [WIDTH_W-1:0]      history3;
    logic signed [PRODUCT_W-1:0] product3;

    always_ff @(posedge lane_clk) begin
      stage5_tap3     <= mem_rdata[TAP_W-1:0];
      stage6_tap3     <= stage5_tap3;
      stage7_product3 <= product3;
      stage8_width3   <= history3;
    end

    assign product3 = stage6_tap3 * $signed({1'b0, history3});

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        history3 <= WIDTH_IDLE;
      end else if (stage7_valid) begin
        history3 <= history2;
      end else if (go_idle) begin
        history3 <= WIDTH_IDLE;
      end
    end
  end else begin : g_no_width3
    assign stage7_product3 = '0;
    assign stage8_width3   = '0;
  end

  // CHECKS
  spacing_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    1'b1 |=> (stage1_valid |-> !in_valid))
    else $error("edges closer than two cycles on one lane");

endmodule
