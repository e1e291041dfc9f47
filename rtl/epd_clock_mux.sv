// Clock multiplexer on a kit cell, selecting the scan clock in test mode.
module epd_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_in),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
