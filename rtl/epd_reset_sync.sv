// Reset synchronizer with asynchronous assertion, release on the second clock edge, and a copy
// whose assertion is synchronized as well.
module epd_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  input  logic ready,            // release waits while low
  output logic rst_n,
  output logic srst_n            // one clock edge after rst_n, assertion included
);

  logic [1:0] chain;
  logic       delayed;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      chain <= 2'b00;
    end else begin
      chain <= {chain[0], ready};
    end
  end

  always_ff @(posedge clk) begin
    delayed <= chain[1];
  end

  // Scan shift clocks these flops, so the reset input is passed straight through in test mode.
  assign rst_n  = test_mode ? rst_in_n : chain[1];
  assign srst_n = test_mode ? rst_in_n : delayed;

endmodule
