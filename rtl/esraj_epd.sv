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

endmodule
