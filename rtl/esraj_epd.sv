// Top level of the 16-channel edge-timing predistortion block.
module esraj_epd
  import epd_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         vclk,
  input  logic         mclk,
  input  logic         sclk,
  input  logic         rst_vclk_n,
  input  logic         rst_aclk_n,
  input  logic         rst_mclk_n,
  output logic         aclk_out,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // PATTERN IN
  input  logic [15:0]  pat_valid,
  input  logic [159:0] pat_code,
  input  logic [15:0]  pat_level,
  input  logic [111:0] pat_tset,

  // CORRECTED EDGES OUT
  output logic [15:0]  edge_valid,
  output logic [159:0] edge_code,
  output logic [15:0]  edge_level,

  // CAPTURE IN
  input  logic         cap_valid,
  input  logic [7:0]   cap_tag,
  input  logic [7:0]   cap_error,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // CLOCKS AND RESETS
  logic         vclk_root;
  logic         aclk_root;
  logic         mclk_root;
  logic         aclk_phase;
  logic         vclk_rst_n;
  logic         vclk_srst_n;
  logic         aclk_rst_n;
  logic         aclk_srst_n;
  logic         mclk_rst_n;

  // PATTERN AND LANES
  logic [15:0]  acc_valid;
  logic [159:0] acc_code;
  logic [15:0]  acc_level;
  logic [111:0] acc_tset;
  logic [15:0]  lane_valid;
  logic [159:0] lane_code;
  logic [15:0]  lane_level;
  logic [7:0]   unused_quad_scan_out;

  // REGISTERS
  logic [15:0]  lane_en;
  logic         meas_en;
  logic         lms_en;
  logic [3:0]   meas_pin;
  logic [4:0]   step_w;
  logic [4:0]   step_b;
  logic [15:0]  rule_clear;
  logic [15:0]  rule_flags;
  logic [7:0]   cap_drops;
  logic [15:0]  lms_applied;
  logic [15:0]  lms_skipped;
  logic [15:0]  meas_count;
  logic         tapc_req;
  logic         tapc_read;
  logic [3:0]   tapc_pin;
  logic [6:0]   tapc_tset;
  logic [31:0]  tapc_word0;
  logic [31:0]  tapc_word1;
  logic         tapc_done;
  logic [31:0]  tapc_rdata0;
  logic [31:0]  tapc_rdata1;
  logic         recr_req;
  logic [7:0]   recr_addr;
  logic         recr_done;
  logic [63:0]  recr_data;

  // CAPTURE AND LMS
  logic         cap_accept;
  logic         pop;
  logic         rd_valid;
  logic [7:0]   rd_tag;
  logic [7:0]   rd_error;
  logic [2:0]   frame;
  logic         lms_rec_rd;
  logic [7:0]   lms_rec_addr;
  logic         lms_err_wr;
  logic [7:0]   lms_err_addr;
  logic [7:0]   lms_err_data;
  logic [54:0]  rec_rdata;             // record bits 54:0

  // TAP PORT AND HISTORY
  logic [3:0]   tap_req;
  logic         tap_we;
  logic [1:0]   tap_lane;
  logic [7:0]   tap_addr;
  logic [31:0]  tap_wdata;
  logic [31:0]  tap_rdata0;
  logic [31:0]  tap_rdata1;
  logic [31:0]  tap_rdata2;
  logic [31:0]  tap_rdata3;
  logic [3:0]   tap_ack;
  logic [3:0]   quad_meas_en;
  logic [1:0]   meas_lane;
  logic [3:0]   hist_valid;
  logic [50:0]  hist_data0;
  logic [50:0]  hist_data1;
  logic [50:0]  hist_data2;
  logic [50:0]  hist_data3;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // CLOCK AND RESET GENERATION
  epd_crg u_crg (
    .vclk        (vclk),
    .mclk        (mclk),
    .sclk        (sclk),
    .test_mode   (test_mode),
    .rst_vclk_n  (rst_vclk_n),
    .rst_aclk_n  (rst_aclk_n),
    .rst_mclk_n  (rst_mclk_n),
    .vclk_root   (vclk_root),
    .aclk_root   (aclk_root),
    .mclk_root   (mclk_root),
    .aclk_out    (aclk_out),
    .aclk_phase  (aclk_phase),
    .vclk_rst_n  (vclk_rst_n),
    .vclk_srst_n (vclk_srst_n),
    .aclk_rst_n  (aclk_rst_n),
    .aclk_srst_n (aclk_srst_n),
    .mclk_rst_n  (mclk_rst_n)
  );

  // PATTERN STAGE
  epd_pattern_stage u_pattern (
    .vclk_root  (vclk_root),
    .vclk_rst_n (vclk_rst_n),
    .aclk_phase (aclk_phase),
    .pat_valid  (pat_valid),
    .pat_code   (pat_code),
    .pat_level  (pat_level),
    .pat_tset   (pat_tset),
    .lane_en    (lane_en),
    .rule_clear (rule_clear),
    .acc_valid  (acc_valid),
    .acc_code   (acc_code),
    .acc_level  (acc_level),
    .acc_tset   (acc_tset),
    .rule_flags (rule_flags)
  );

  // PARTITIONS
  epd_quad u_quad0 (
    .vclk       (vclk_root),
    .rst_n      (vclk_rst_n),
    .srst_n     (vclk_srst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (unused_quad_scan_out[1:0]),
    .in_valid   (acc_valid[3:0]),
    .in_code    (acc_code[39:0]),
    .in_level   (acc_level[3:0]),
    .in_tset    (acc_tset[27:0]),
    .out_valid  (lane_valid[3:0]),
    .out_code   (lane_code[39:0]),
    .out_level  (lane_level[3:0]),
    .lane_en    (lane_en[3:0]),
    .tap_req    (tap_req[0]),
    .tap_we     (tap_we),
    .tap_lane   (tap_lane),
    .tap_addr   (tap_addr),
    .tap_wdata  (tap_wdata),
    .tap_rdata  (tap_rdata0),
    .tap_ack    (tap_ack[0]),
    .meas_en    (quad_meas_en[0]),
    .meas_lane  (meas_lane),
    .hist_valid (hist_valid[0]),
    .hist_data  (hist_data0)
  );
  epd_quad u_quad1 (
    .vclk       (vclk_root),
    .rst_n      (vclk_rst_n),
    .srst_n     (vclk_srst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (unused_quad_scan_out[3:2]),
    .in_valid   (acc_valid[7:4]),
    .in_code    (acc_code[79:40]),
    .in_level   (acc_level[7:4]),
    .in_tset    (acc_tset[55:28]),
    .out_valid  (lane_valid[7:4]),
    .out_code   (lane_code[79:40]),
    .out_level  (lane_level[7:4]),
    .lane_en    (lane_en[7:4]),
    .tap_req    (tap_req[1]),
    .tap_we     (tap_we),
    .tap_lane   (tap_lane),
    .tap_addr   (tap_addr),
    .tap_wdata  (tap_wdata),
    .tap_rdata  (tap_rdata1),
    .tap_ack    (tap_ack[1]),
    .meas_en    (quad_meas_en[1]),
    .meas_lane  (meas_lane),
    .hist_valid (hist_valid[1]),
    .hist_data  (hist_data1)
  );
  epd_quad u_quad2 (
    .vclk       (vclk_root),
    .rst_n      (vclk_rst_n),
    .srst_n     (vclk_srst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (unused_quad_scan_out[5:4]),
    .in_valid   (acc_valid[11:8]),
    .in_code    (acc_code[119:80]),
    .in_level   (acc_level[11:8]),
    .in_tset    (acc_tset[83:56]),
    .out_valid  (lane_valid[11:8]),
    .out_code   (lane_code[119:80]),
    .out_level  (lane_level[11:8]),
    .lane_en    (lane_en[11:8]),
    .tap_req    (tap_req[2]),
    .tap_we     (tap_we),
    .tap_lane   (tap_lane),
    .tap_addr   (tap_addr),
    .tap_wdata  (tap_wdata),
    .tap_rdata  (tap_rdata2),
    .tap_ack    (tap_ack[2]),
    .meas_en    (quad_meas_en[2]),
    .meas_lane  (meas_lane),
    .hist_valid (hist_valid[2]),
    .hist_data  (hist_data2)
  );
  epd_quad u_quad3 (
    .vclk       (vclk_root),
    .rst_n      (vclk_rst_n),
    .srst_n     (vclk_srst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (unused_quad_scan_out[7:6]),
    .in_valid   (acc_valid[15:12]),
    .in_code    (acc_code[159:120]),
    .in_level   (acc_level[15:12]),
    .in_tset    (acc_tset[111:84]),
    .out_valid  (lane_valid[15:12]),
    .out_code   (lane_code[159:120]),
    .out_level  (lane_level[15:12]),
    .lane_en    (lane_en[15:12]),
    .tap_req    (tap_req[3]),
    .tap_we     (tap_we),
    .tap_lane   (tap_lane),
    .tap_addr   (tap_addr),
    .tap_wdata  (tap_wdata),
    .tap_rdata  (tap_rdata3),
    .tap_ack    (tap_ack[3]),
    .meas_en    (quad_meas_en[3]),
    .meas_lane  (meas_lane),
    .hist_valid (hist_valid[3]),
    .hist_data  (hist_data3)
  );
  // OUTPUT STAGE
  epd_output_stage u_output (
    .vclk_root  (vclk_root),
    .vclk_rst_n (vclk_rst_n),
    .lane_valid (lane_valid),
    .lane_code  (lane_code),
    .lane_level (lane_level),
    .edge_valid (edge_valid),
    .edge_code  (edge_code),
    .edge_level (edge_level)
  );

  // CAPTURE FIFO
  epd_capture_fifo u_capture (
    .mclk_root  (mclk_root),
    .mclk_rst_n (mclk_rst_n),
    .cap_valid  (cap_valid),
    .cap_tag    (cap_tag),
    .cap_error  (cap_error),
    .vclk_root  (vclk_root),
    .vclk_rst_n (vclk_rst_n),
    .test_mode  (test_mode),
    .cap_accept (cap_accept),
    .pop        (pop),
    .rd_valid   (rd_valid),
    .rd_tag     (rd_tag),
    .rd_error   (rd_error),
    .drops      (cap_drops)
  );

  // RECORD CONTROL
  epd_record_ctrl u_record (
    .vclk_root    (vclk_root),
    .vclk_srst_n  (vclk_srst_n),
    .frame        (frame),
    .lms_rec_rd   (lms_rec_rd),
    .lms_rec_addr (lms_rec_addr),
    .lms_err_wr   (lms_err_wr),
    .lms_err_addr (lms_err_addr),
    .lms_err_data (lms_err_data),
    .hist_valid   (hist_valid),
    .hist_data0   (hist_data0),
    .hist_data1   (hist_data1),
    .hist_data2   (hist_data2),
    .hist_data3   (hist_data3),
    .meas_en      (meas_en),
    .lms_en       (lms_en),
    .meas_pin     (meas_pin),
    .recr_req     (recr_req),
    .recr_addr    (recr_addr),
    .aclk_phase   (aclk_phase),
    .test_mode    (test_mode),
    .rec_rdata    (rec_rdata),
    .quad_meas_en (quad_meas_en),
    .meas_lane    (meas_lane),
    .cap_accept   (cap_accept),
    .meas_count   (meas_count),
    .recr_done    (recr_done),
    .recr_data    (recr_data)
  );

  // LMS ENGINE
  epd_lms u_lms (
    .vclk_root    (vclk_root),
    .vclk_srst_n  (vclk_srst_n),
    .scan_en      (scan_en),
    .lms_en       (lms_en),
    .step_w       (step_w),
    .step_b       (step_b),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_error     (rd_error),
    .pop          (pop),
    .rec_rdata    (rec_rdata),
    .tap_rdata0   (tap_rdata0),
    .tap_rdata1   (tap_rdata1),
    .tap_rdata2   (tap_rdata2),
    .tap_rdata3   (tap_rdata3),
    .tap_ack      (tap_ack),
    .tapc_req     (tapc_req),
    .tapc_read    (tapc_read),
    .tapc_pin     (tapc_pin),
    .tapc_tset    (tapc_tset),
    .tapc_word0   (tapc_word0),
    .tapc_word1   (tapc_word1),
    .aclk_phase   (aclk_phase),
    .frame        (frame),
    .lms_rec_rd   (lms_rec_rd),
    .lms_rec_addr (lms_rec_addr),
    .lms_err_wr   (lms_err_wr),
    .lms_err_addr (lms_err_addr),
    .lms_err_data (lms_err_data),
    .tap_req      (tap_req),
    .tap_we       (tap_we),
    .tap_lane     (tap_lane),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tapc_done    (tapc_done),
    .tapc_rdata0  (tapc_rdata0),
    .tapc_rdata1  (tapc_rdata1),
    .lms_applied  (lms_applied),
    .lms_skipped  (lms_skipped)
  );

  // REGISTERS
  epd_regs u_regs (
    .aclk_root     (aclk_root),
    .aclk_rst_n    (aclk_rst_n),
    .aclk_srst_n   (aclk_srst_n),
    .vclk_rst_n    (vclk_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .rule_flags    (rule_flags),
    .cap_drops     (cap_drops),
    .lms_applied   (lms_applied),
    .lms_skipped   (lms_skipped),
    .meas_count    (meas_count),
    .lane_en       (lane_en),
    .meas_en       (meas_en),
    .lms_en        (lms_en),
    .meas_pin      (meas_pin),
    .step_w        (step_w),
    .step_b        (step_b),
    .rule_clear    (rule_clear),
    .tapc_req      (tapc_req),
    .tapc_read     (tapc_read),
    .tapc_pin      (tapc_pin),
    .tapc_tset     (tapc_tset),
    .tapc_word0    (tapc_word0),
    .tapc_word1    (tapc_word1),
    .tapc_done     (tapc_done),
    .tapc_rdata0   (tapc_rdata0),
    .tapc_rdata1   (tapc_rdata1),
    .recr_req      (recr_req),
    .recr_addr     (recr_addr),
    .recr_done     (recr_done),
    .recr_data     (recr_data)
  );

endmodule
