// Port-B access to the partition's tap memories, with read data returned two cycles after the request.
module epd_tap_port
  import epd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // REQUEST AND RESPONSE
  input  logic                            tap_req,
  input  logic                            tap_we,
  input  logic [1:0]                      tap_lane,
  input  logic [TAP_ADDR_W-1:0]           tap_addr,
  input  logic [TAP_DATA_W-1:0]           tap_wdata,
  output logic [TAP_DATA_W-1:0]           tap_rdata,
  output logic                            tap_ack,

  // MEMORY PORT B
  output logic [LANES-1:0]                mem_select,
  output logic                            mem_write,
  output logic [TAP_ADDR_W-1:0]           mem_addr,
  output logic [TAP_DATA_W-1:0]           mem_wdata,
  output logic [TAP_DATA_W-1:0]           mem_wdata_q,
  input  logic [LANES-1:0][TAP_DATA_W-1:0] mem_rdata
);

  logic       request_q;
  logic       read_q;
  logic [1:0] lane_q;
  logic       read_ack;
  logic [1:0] lane_ack;

  // REQUEST
  // The request reaches port B in its own cycle, so the memory pins follow the partition inputs.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mem_select[lane] = tap_req && tap_lane == 2'(lane);
    end
  end

  assign mem_write = tap_we;
  assign mem_addr  = tap_addr;
  assign mem_wdata = tap_wdata;

  // RESPONSE AND WRITE BYPASS
  // Port B writes one memory in a cycle, so one copy of its write data serves the bypass of all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      read_q    <= 1'b0;
      tap_ack   <= 1'b0;
      read_ack  <= 1'b0;
    end else begin
      request_q <= tap_req;
      read_q    <= tap_req & ~tap_we;
      tap_ack   <= request_q;
      read_ack  <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_q      <= tap_lane;
    lane_ack    <= lane_q;
    mem_wdata_q <= tap_wdata;
  end

  assign tap_rdata = read_ack ? mem_rdata[lane_ack] : '0;

endmodule
