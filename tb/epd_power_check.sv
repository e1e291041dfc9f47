`timescale 1ns/1ps

// Lane clock gates and tap memory read enables of one partition, checked against their rules in every cycle.
module epd_power_check
  import epd_pkg::*;
  import epd_tb_pkg::*;
(
  input logic             vclk,
  input logic             rst_n,
  input logic             srst_n,
  input logic             test_mode,
  input logic             scan_en,
  input logic [LANES-1:0] lane_en,
  input logic [LANES-1:0] in_valid,
  input logic             tap_req,
  input logic             tap_we,
  input logic [1:0]       tap_lane,
  input logic [LANES-1:0] gated_clk,              // lane clock behind each gate
  input logic [LANES-1:0] a_enable,               // macro pins A_MEN, A_REN, B_MEN and B_REN
  input logic [LANES-1:0] a_read,
  input logic [LANES-1:0] b_enable,
  input logic [LANES-1:0] b_read
);

  // The model starts once the synchronized reset has been seen, because the valid bits of stage 1 and the read
  // request take that reset and not the asynchronous one.
  bit armed = 1'b0;

  initial power_checks_on = 1'b1;

  always @(posedge vclk)
    if (srst_n === 1'b0)
      armed = 1'b1;

  function automatic void power_fail(string message);
    power_errors++;
    if (power_errors <= 40)
      $display("BENCH FAIL %m at %0.1f ns: %s", $realtime, message);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:1] stage;                            // an edge in stages 1 to 8
    logic       idle;
    logic       read_due;                         // port A reads in this cycle
    logic       pulse_due;
    bit         pulse_seen = 1'b0;

    // LANE MODEL
    always @(posedge vclk or negedge srst_n) begin
      if (!srst_n) begin
        stage[1] <= 1'b0;
        read_due <= 1'b0;
      end else begin
        stage[1] <= in_valid[lane];
        read_due <= in_valid[lane] | stage[1];
      end
    end

    always @(posedge vclk or negedge rst_n) begin
      if (!rst_n) begin
        stage[8:2] <= '0;
        idle       <= 1'b1;
      end else begin
        stage[8:2] <= stage[7:1];
        if (in_valid[lane])
          idle <= 1'b0;
        else if (!lane_en[lane] && stage == '0)
          idle <= 1'b1;
      end
    end

    // GATED CLOCK
    // The gate decides on the values that stand before the rising edge, as its latch does. An unknown lane enable
    // before the aclk reset has acted leaves the cycle unjudged.
    always @(posedge vclk)
      pulse_due = scan_en | lane_en[lane] | in_valid[lane] | (|stage) | ~idle;

    always @(posedge gated_clk[lane])
      pulse_seen = 1'b1;

    // Both are judged half a cycle after the rising edge, when every input of the cycle has settled.
    always @(negedge vclk) begin
      if (armed) begin
        if (!$isunknown(pulse_due) && pulse_seen != pulse_due)
          if (pulse_due)
            power_fail($sformatf("lane %0d clock stopped, expected to run", lane));
          else
            power_fail($sformatf("lane %0d clock ran, expected to be stopped", lane));
        if (a_read[lane] !== read_due || a_enable[lane] !== (read_due & ~test_mode))
          power_fail($sformatf("lane %0d port A: enable %b read %b, expected read %b with test mode %b", lane,
                               a_enable[lane], a_read[lane], read_due, test_mode));
        if (b_enable[lane] !== (tap_req && tap_lane == 2'(lane) && !test_mode)
            || b_read[lane] !== (tap_req && tap_lane == 2'(lane) && !tap_we))
          power_fail($sformatf("lane %0d port B: enable %b read %b for request %b write %b lane %0d", lane,
                               b_enable[lane], b_read[lane], tap_req, tap_we, tap_lane));
        if (power_window) begin
          power_gated_seen += longint'(pulse_seen);
          power_reads_a_seen += longint'(a_enable[lane] & a_read[lane]);
        end
        power_reads_b_seen += longint'(b_enable[lane] & b_read[lane]);
      end
      pulse_seen = 1'b0;
    end
  end

endmodule

bind epd_quad epd_power_check u_power_check (
  .vclk      (vclk),
  .rst_n     (rst_n),
  .srst_n    (srst_n),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .lane_en   (lane_en),
  .in_valid  (in_valid),
  .tap_req   (tap_req),
  .tap_we    (tap_we),
  .tap_lane  (tap_lane),
  .gated_clk ({u_lane3.lane_clk, u_lane2.lane_clk, u_lane1.lane_clk, u_lane0.lane_clk}),
  .a_enable  ({u_mem3.u_macro.A_MEN, u_mem2.u_macro.A_MEN, u_mem1.u_macro.A_MEN, u_mem0.u_macro.A_MEN}),
  .a_read    ({u_mem3.u_macro.A_REN, u_mem2.u_macro.A_REN, u_mem1.u_macro.A_REN, u_mem0.u_macro.A_REN}),
  .b_enable  ({u_mem3.u_macro.B_MEN, u_mem2.u_macro.B_MEN, u_mem1.u_macro.B_MEN, u_mem0.u_macro.B_MEN}),
  .b_read    ({u_mem3.u_macro.B_REN, u_mem2.u_macro.B_REN, u_mem1.u_macro.B_REN, u_mem0.u_macro.B_REN})
);
