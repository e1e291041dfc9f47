// Partition of four filter lanes and their tap memories.
module epd_quad
  import epd_pkg::*;
(
  input  logic         vclk,
  input  logic         rst_n,                 // asynchronous assertion, synchronous release
  input  logic         srst_n,                // synchronous assertion and release

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // LANE INPUTS
  input  logic [3:0]   in_valid,
  input  logic [39:0]  in_code,
  input  logic [3:0]   in_level,
  input  logic [27:0]  in_tset,

  // LANE OUTPUTS
  output logic [3:0]   out_valid,
  output logic [39:0]  out_code,
  output logic [3:0]   out_level,

  input  logic [3:0]   lane_en,

  // TAP PORT
  input  logic         tap_req,
  input  logic         tap_we,
  input  logic [1:0]   tap_lane,
  input  logic [7:0]   tap_addr,
  input  logic [31:0]  tap_wdata,
  output logic [31:0]  tap_rdata,
  output logic         tap_ack,

  // MEASURED-LANE HISTORY
  input  logic         meas_en,
  input  logic [1:0]   meas_lane,
  output logic         hist_valid,
  output logic [50:0]  hist_data
);


  logic [LANES-1:0]                  lane_read;
  logic [LANES-1:0][TAP_ADDR_W-1:0]  lane_addr;
  logic [LANES-1:0][TAP_DATA_W-1:0]  lane_rdata;
  logic [LANES-1:0]                  lane_clamp;
  logic [LANES-1:0]                  loop_valid;
  logic [LANES-1:0][TSET_W-1:0]      loop_tset;
  logic [LANES-1:0][4*WIDTH_W-1:0]   loop_widths;

  logic [LANES-1:0]                  port_select;
  logic                              port_write;
  logic [TAP_ADDR_W-1:0]             port_addr;
  logic [TAP_DATA_W-1:0]             port_wdata;
  logic [TAP_DATA_W-1:0]             port_wdata_q;
  logic [LANES-1:0][TAP_DATA_W-1:0]  port_rdata;

  logic [LANES-1:0]                  choice;
  logic [LANES-1:0]                  measured;
  logic [LANES-1:0]                  reported;
  logic [TSET_W+4*WIDTH_W-1:0]       choice_fields;
  logic [TSET_W+4*WIDTH_W-1:0]       hist_fields;
  logic [CODE_W:0]                   hist_result;
  logic                              hist_level;
  logic [1:0]                        unused_scan_in;

  // LANES
  epd_lane u_lane0 (
    .clk         (vclk),
    .rst_n       (rst_n),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .lane_en     (lane_en[0]),
    .in_valid    (in_valid[0]),
    .in_code     (in_code[9:0]),
    .in_level    (in_level[0]),
    .in_tset     (in_tset[6:0]),
    .mem_read    (lane_read[0]),
    .mem_addr    (lane_addr[0]),
    .mem_rdata   (lane_rdata[0]),
    .out_valid   (out_valid[0]),
    .out_code    (out_code[9:0]),
    .out_level   (out_level[0]),
    .out_clamp   (lane_clamp[0]),
    .loop_valid  (loop_valid[0]),
    .loop_tset   (loop_tset[0]),
    .loop_widths (loop_widths[0])
  );

  epd_lane u_lane1 (
    .clk         (vclk),
    .rst_n       (rst_n),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .lane_en     (lane_en[1]),
    .in_valid    (in_valid[1]),
    .in_code     (in_code[19:10]),
    .in_level    (in_level[1]),
    .in_tset     (in_tset[13:7]),
    .mem_read    (lane_read[1]),
    .mem_addr    (lane_addr[1]),
    .mem_rdata   (lane_rdata[1]),
    .out_valid   (out_valid[1]),
    .out_code    (out_code[19:10]),
    .out_level   (out_level[1]),
    .out_clamp   (lane_clamp[1]),
    .loop_valid  (loop_valid[1]),
    .loop_tset   (loop_tset[1]),
    .loop_widths (loop_widths[1])
  );

  epd_lane u_lane2 (
    .clk         (vclk),
    .rst_n       (rst_n),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .lane_en     (lane_en[2]),
    .in_valid    (in_valid[2]),
    .in_code     (in_code[29:20]),
    .in_level    (in_level[2]),
    .in_tset     (in_tset[20:14]),
    .mem_read    (lane_read[2]),
    .mem_addr    (lane_addr[2]),
    .mem_rdata   (lane_rdata[2]),
    .out_valid   (out_valid[2]),
    .out_code    (out_code[29:20]),
    .out_level   (out_level[2]),
    .out_clamp   (lane_clamp[2]),
    .loop_valid  (loop_valid[2]),
    .loop_tset   (loop_tset[2]),
    .loop_widths (loop_widths[2])
  );

  epd_lane u_lane3 (
    .clk         (vclk),
    .rst_n       (rst_n),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .lane_en     (lane_en[3]),
    .in_valid    (in_valid[3]),
    .in_code     (in_code[39:30]),
    .in_level    (in_level[3]),
    .in_tset     (in_tset[27:21]),
    .mem_read    (lane_read[3]),
    .mem_addr    (lane_addr[3]),
    .mem_rdata   (lane_rdata[3]),
    .out_valid   (out_valid[3]),
    .out_code    (out_code[39:30]),
    .out_level   (out_level[3]),
    .out_clamp   (lane_clamp[3]),
    .loop_valid  (loop_valid[3]),
    .loop_tset   (loop_tset[3]),
    .loop_widths (loop_widths[3])
  );

  // TAP MEMORIES
  epd_tap_mem u_mem0 (
    .clk       (vclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_read    (lane_read[0]),
    .a_addr    (lane_addr[0]),
    .a_rdata   (lane_rdata[0]),
    .b_select  (port_select[0]),
    .b_write   (port_write),
    .b_addr    (port_addr),
    .b_wdata   (port_wdata),
    .b_wdata_q (port_wdata_q),
    .b_rdata   (port_rdata[0])
  );

  epd_tap_mem u_mem1 (
    .clk       (vclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_read    (lane_read[1]),
    .a_addr    (lane_addr[1]),
    .a_rdata   (lane_rdata[1]),
    .b_select  (port_select[1]),
    .b_write   (port_write),
    .b_addr    (port_addr),
    .b_wdata   (port_wdata),
    .b_wdata_q (port_wdata_q),
    .b_rdata   (port_rdata[1])
  );

  epd_tap_mem u_mem2 (
    .clk       (vclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_read    (lane_read[2]),
    .a_addr    (lane_addr[2]),
    .a_rdata   (lane_rdata[2]),
    .b_select  (port_select[2]),
    .b_write   (port_write),
    .b_addr    (port_addr),
    .b_wdata   (port_wdata),
    .b_wdata_q (port_wdata_q),
    .b_rdata   (port_rdata[2])
  );

  epd_tap_mem u_mem3 (
    .clk       (vclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_read    (lane_read[3]),
    .a_addr    (lane_addr[3]),
    .a_rdata   (lane_rdata[3]),
    .b_select  (port_select[3]),
    .b_write   (port_write),
    .b_addr    (port_addr),
    .b_wdata   (port_wdata),
    .b_wdata_q (port_wdata_q),
    .b_rdata   (port_rdata[3])
  );

  // TAP PORT
  epd_tap_port u_tap_port (
    .clk         (vclk),
    .rst_n       (srst_n),
    .tap_req     (tap_req),
    .tap_we      (tap_we),
    .tap_lane    (tap_lane),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_rdata   (tap_rdata),
    .tap_ack     (tap_ack),
    .mem_select  (port_select),
    .mem_write   (port_write),
    .mem_addr    (port_addr),
    .mem_wdata   (port_wdata),
    .mem_wdata_q (port_wdata_q),
    .mem_rdata   (port_rdata)
  );

  // MEASURED-LANE HISTORY
  // The lane choice is registered with stage 9, so no path runs from meas_en or meas_lane to the outputs. The
  // fields known in loop stage B are taken into one register here. Code, level and clamp come from the lanes.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      choice[lane] = meas_en && meas_lane == 2'(lane);
    end
  end

  always_comb begin
    choice_fields = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (choice[lane] && loop_valid[lane]) begin
        choice_fields = choice_fields | {loop_tset[lane], loop_widths[lane]};
      end
    end
  end

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      measured    <= '0;
      hist_fields <= '0;
    end else begin
      measured    <= choice;
      hist_fields <= choice_fields;
    end
  end

  assign reported   = measured & out_valid;
  assign hist_valid = |reported;

  always_comb begin
    hist_result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (reported[lane]) begin
        hist_result = hist_result | {lane_clamp[lane], out_code[lane*CODE_W +: CODE_W]};
      end
    end
  end

  assign hist_level = |(reported & out_level);
  assign hist_data  = {hist_result, hist_fields[TSET_W+4*WIDTH_W-1:4*WIDTH_W], hist_level,
                       hist_fields[4*WIDTH_W-1:0]};

  // SCAN
  // Chains are stitched after synthesis, so scan_in has no reader yet.
  assign scan_out       = '0;
  assign unused_scan_in = scan_in;

endmodule
