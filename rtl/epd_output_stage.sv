// Output register of the corrected edges.
module epd_output_stage
  import epd_pkg::*;
(
  input  logic                       vclk_root,
  input  logic                       vclk_rst_n,

  input  logic [CHANNELS-1:0]        lane_valid,
  input  logic [CHANNELS*CODE_W-1:0] lane_code,
  input  logic [CHANNELS-1:0]        lane_level,

  output logic [CHANNELS-1:0]        edge_valid,
  output logic [CHANNELS*CODE_W-1:0] edge_code,
  output logic [CHANNELS-1:0]        edge_level
);

  always_ff @(posedge vclk_root or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      edge_valid <= '0;
      edge_code  <= '0;
      edge_level <= '0;
    end else begin
      edge_valid <= lane_valid;
      edge_code  <= lane_code;
      edge_level <= lane_level;
    end
  end

endmodule
