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

endmodule
