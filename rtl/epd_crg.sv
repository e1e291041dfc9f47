// Clock selection, the aclk divider and the reset synchronizers of the three domains.
module epd_crg (
  input  logic vclk,
  input  logic mclk,
  input  logic sclk,
  input  logic test_mode,
  input  logic rst_vclk_n,
  input  logic rst_aclk_n,
  input  logic rst_mclk_n,

  output logic vclk_root,
  output logic aclk_root,
  output logic mclk_root,
  output logic aclk_out,
  output logic aclk_phase,       // 1 in the vclk cycle after a rising aclk edge

  output logic vclk_rst_n,
  output logic vclk_srst_n,      // assertion synchronized as well
  output logic aclk_rst_n,
  output logic aclk_srst_n,
  output logic mclk_rst_n
);

  logic       div_rst_n;
  logic       div_q;
  logic       aclk_gated;
  logic [2:0] div_count;
  logic       div_ready;
  logic       unused_div_srst_n;
  logic       unused_mclk_srst_n;

  // CLOCK SELECTION
  epd_clock_mux u_vclk_mux (
    .clk_in    (vclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (vclk_root)
  );

  epd_clock_mux u_mclk_mux (
    .clk_in    (mclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (mclk_root)
  );

  // DIVIDER
  // The divider stops only while both the vclk and the aclk reset are asserted.
  epd_reset_sync u_div_reset (
    .clk       (vclk_root),
    .test_mode (test_mode),
    .rst_in_n  (rst_vclk_n | rst_aclk_n),
    .ready     (1'b1),
    .rst_n     (div_rst_n),
    .srst_n    (unused_div_srst_n)
  );

  // aclk is every second vclk pulse through a clock gate, not the divider output itself, so that aclk
  // flops take vclk data in simulation as the hardware does. The flop is set while held to close the gate.
  always_ff @(posedge vclk_root or negedge div_rst_n) begin
    if (!div_rst_n) begin
      div_q <= 1'b1;
    end else begin
      div_q <= ~div_q;
    end
  end

  assign aclk_phase = div_q;

  epd_clock_gate u_aclk_gate (
    .clk         (vclk_root),
    .enable      (~div_q),
    .test_enable (1'b0),
    .gated_clk   (aclk_gated)
  );

  epd_clock_mux u_aclk_mux (
    .clk_in    (aclk_gated),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (aclk_root)
  );

  assign aclk_out = aclk_root;

  // Both domains are held in reset for 8 vclk cycles after the divider starts, so the aclk
  // logic sees several aclk edges under reset and its synchronized clear takes effect.
  always_ff @(posedge vclk_root or negedge div_rst_n) begin
    if (!div_rst_n) begin
      div_count <= 3'd0;
      div_ready <= 1'b0;
    end else if (!div_ready) begin
      div_count <= div_count + 3'd1;
      div_ready <= div_count == 3'd7;
    end
  end

  // VCLK RESETS
  epd_reset_sync u_vclk_reset (
    .clk       (vclk_root),
    .test_mode (test_mode),
    .rst_in_n  (rst_vclk_n),
    .ready     (div_ready),
    .rst_n     (vclk_rst_n),
    .srst_n    (vclk_srst_n)
  );

  // ACLK RESETS
  epd_reset_sync u_aclk_reset (
    .clk       (aclk_root),
    .test_mode (test_mode),
    .rst_in_n  (rst_aclk_n),
    .ready     (div_ready),
    .rst_n     (aclk_rst_n),
    .srst_n    (aclk_srst_n)
  );

  // MCLK RESET
  epd_reset_sync u_mclk_reset (
    .clk       (mclk_root),
    .test_mode (test_mode),
    .rst_in_n  (rst_mclk_n),
    .ready     (1'b1),
    .rst_n     (mclk_rst_n),
    .srst_n    (unused_mclk_srst_n)
  );

endmodule
