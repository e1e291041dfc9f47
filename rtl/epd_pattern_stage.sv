// Pattern port register with the two-cycle rule and the lane enables.
module epd_pattern_stage
  import epd_pkg::*;
(
  input  logic                       vclk_root,
  input  logic                       vclk_rst_n,
  input  logic                       aclk_phase,

  input  logic [CHANNELS-1:0]        pat_valid,
  input  logic [CHANNELS*CODE_W-1:0] pat_code,
  input  logic [CHANNELS-1:0]        pat_level,
  input  logic [CHANNELS*TSET_W-1:0] pat_tset,

  input  logic [CHANNELS-1:0]        lane_en,
  input  logic [CHANNELS-1:0]        rule_clear,      // held for one aclk cycle

  output logic [CHANNELS-1:0]        acc_valid,
  output logic [CHANNELS*CODE_W-1:0] acc_code,
  output logic [CHANNELS-1:0]        acc_level,
  output logic [CHANNELS*TSET_W-1:0] acc_tset,
  output logic [CHANNELS-1:0]        rule_flags
);

  logic [CHANNELS-1:0] sample_valid;
  logic [CHANNELS-1:0] accepted_last;
  logic [CHANNELS-1:0] violation;

  // STAGE 0 REGISTER
  always_ff @(posedge vclk_root or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      sample_valid <= '0;
      acc_code     <= '0;
      acc_level    <= '0;
      acc_tset     <= '0;
    end else begin
      sample_valid <= pat_valid;
      acc_code     <= pat_code;
      acc_level    <= pat_level;
      acc_tset     <= pat_tset;
    end
  end

  // TWO-CYCLE RULE
  assign acc_valid = sample_valid & lane_en & ~accepted_last;
  assign violation = sample_valid & lane_en & accepted_last;

  always_ff @(posedge vclk_root or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      accepted_last <= '0;
    end else begin
      accepted_last <= acc_valid;
    end
  end

  // RULE FLAGS
  // A clear is taken once, in the first vclk cycle of its aclk cycle, and a new violation wins.
  always_ff @(posedge vclk_root or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      rule_flags <= '0;
    end else begin
      rule_flags <= (rule_flags & ~(rule_clear & {CHANNELS{aclk_phase}})) | violation;
    end
  end

endmodule
