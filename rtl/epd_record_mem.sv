// Record memory wrapper around the 256 x 64 single-port SRAM with a write bit mask.
module epd_record_mem
  import epd_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  enable,
  input  logic                  write_enable,
  input  logic                  read_enable,
  input  logic [REC_ADDR_W-1:0] address,
  input  logic [REC_DATA_W-1:0] write_data,
  input  logic [REC_DATA_W-1:0] bit_mask,
  output logic [REC_DATA_W-1:0] read_data
);

  logic memory_enable;

  // The memory stays idle through scan shift.
  assign memory_enable = enable & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
