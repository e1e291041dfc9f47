// Tap memory of one lane, with registered read data and the port-A write bypass.
module epd_tap_mem
  import epd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // PORT A, LANE READS
  input  logic                  a_read,
  input  logic [TAP_ADDR_W-1:0] a_addr,
  output logic [TAP_DATA_W-1:0] a_rdata,

  // PORT B, TAP PORT
  input  logic                  b_select,
  input  logic                  b_write,
  input  logic [TAP_ADDR_W-1:0] b_addr,
  input  logic [TAP_DATA_W-1:0] b_wdata,
  input  logic [TAP_DATA_W-1:0] b_wdata_q,         // port-B write data of the cycle before
  output logic [TAP_DATA_W-1:0] b_rdata
);

  logic                  a_enable;
  logic                  b_enable;
  logic                  b_write_enable;
  logic                  b_read_enable;
  logic [TAP_DATA_W-1:0] a_macro_rdata;
  logic [TAP_DATA_W-1:0] b_macro_rdata;
  logic                  collision;
  logic                  collision_q;

  // ENABLES
  assign a_enable       = a_read & ~test_mode;
  assign b_enable       = b_select & ~test_mode;
  assign b_write_enable = b_select & b_write;
  assign b_read_enable  = b_select & ~b_write;

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_rdata),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_rdata),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // SAME-ADDRESS BYPASS
  // The macro leaves a read of the address that port B writes in the same cycle undefined, so the write data of
  // that cycle replaces the macro output at the read data register.
  assign collision = a_enable & b_enable & b_write & (a_addr == b_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_q <= 1'b0;
    end else begin
      collision_q <= collision;
    end
  end

  // READ DATA REGISTERS
  // Both load in every cycle. Read data is used only in the cycle after its read, and the macro outputs hold
  // between reads.
  always_ff @(posedge clk) begin
    a_rdata <= collision_q ? b_wdata_q : a_macro_rdata;
    b_rdata <= b_macro_rdata;
  end

endmodule
