// AXI4-Lite slave and control registers on aclk.
module epd_regs (
  input  logic         aclk_root,
  input  logic         aclk_rst_n,
  input  logic         aclk_srst_n,     // assertion synchronized as well
  input  logic         vclk_rst_n,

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
  output logic [1:0]   s_axi_rresp,

  // STATUS FROM VCLK LOGIC
  input  logic [15:0]  rule_flags,
  input  logic [7:0]   cap_drops,
  input  logic [15:0]  lms_applied,
  input  logic [15:0]  lms_skipped,
  input  logic [15:0]  meas_count,

  // CONTROL
  output logic [15:0]  lane_en,
  output logic         meas_en,
  output logic         lms_en,
  output logic [3:0]   meas_pin,
  output logic [4:0]   step_w,
  output logic [4:0]   step_b,
  output logic [15:0]  rule_clear,      // held for one aclk cycle

  // TAP COMMAND
  output logic         tapc_req,        // held until tapc_done is seen
  output logic         tapc_read,
  output logic [3:0]   tapc_pin,
  output logic [6:0]   tapc_tset,
  output logic [31:0]  tapc_word0,
  output logic [31:0]  tapc_word1,
  input  logic         tapc_done,
  input  logic [31:0]  tapc_rdata0,
  input  logic [31:0]  tapc_rdata1,

  // RECORD READ
  output logic         recr_req,        // held until recr_done is seen
  output logic [7:0]   recr_addr,
  input  logic         recr_done,
  input  logic [63:0]  recr_data
);

  // REGISTER MAP
  localparam logic [13:0] ID_ADDR         = 14'h0000;
  localparam logic [13:0] CTRL_ADDR       = 14'h0001;
  localparam logic [13:0] LANE_EN_ADDR    = 14'h0002;
  localparam logic [13:0] STEP_ADDR       = 14'h0003;
  localparam logic [13:0] RULE_FLAGS_ADDR = 14'h0004;
  localparam logic [13:0] CAP_DROPS_ADDR  = 14'h0005;
  localparam logic [13:0] LMS_COUNT_ADDR  = 14'h0006;
  localparam logic [13:0] MEAS_COUNT_ADDR = 14'h0007;
  localparam logic [13:0] TAP_WORD0_ADDR  = 14'h0008;
  localparam logic [13:0] TAP_WORD1_ADDR  = 14'h0009;
  localparam logic [13:0] TAP_CMD_ADDR    = 14'h000A;
  localparam logic [13:0] REC_ADDR_ADDR   = 14'h000C;
  localparam logic [13:0] REC_LO_ADDR     = 14'h000D;
  localparam logic [13:0] REC_HI_ADDR     = 14'h000E;

  localparam logic [31:0] ID_VALUE = 32'h4550_4401;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  logic        port_rst_n;
  logic        vclk_in_reset;
  logic        write_ready;
  logic        read_ready;
  logic        idle;
  logic        write_fire;
  logic        read_fire;
  logic [13:0] write_index;
  logic [13:0] read_index;
  logic [31:0] write_mask;
  logic        write_decoded;
  logic        read_decoded;
  logic [31:0] read_value;
  logic        tap_finish;
  logic        tap_abort;
  logic        record_finish;
  logic        record_abort;
  logic [31:0] record_high;
  logic [3:0]  unused_byte_offset;

  // HANDSHAKE
  // The ready flops clear as soon as either domain enters reset, so no transfer is taken while
  // the logic behind the port is in reset.
  assign port_rst_n = aclk_rst_n & vclk_rst_n;

  assign idle = ~(write_ready | read_ready | tapc_req | recr_req | s_axi_bvalid | s_axi_rvalid);

  always_ff @(posedge aclk_root or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= idle & s_axi_awvalid & s_axi_wvalid;
      read_ready  <= idle & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire  = read_ready & s_axi_arvalid;

  // Registers are whole words, so the byte offset within a word is ignored.
  assign unused_byte_offset = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};
  assign write_index        = s_axi_awaddr[15:2];
  assign read_index         = s_axi_araddr[15:2];
  assign write_mask         = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  // DECODE
  always_comb begin
    case (write_index)
      ID_ADDR, CTRL_ADDR, LANE_EN_ADDR, STEP_ADDR, RULE_FLAGS_ADDR, CAP_DROPS_ADDR, LMS_COUNT_ADDR,
      MEAS_COUNT_ADDR, TAP_WORD0_ADDR, TAP_WORD1_ADDR, TAP_CMD_ADDR, REC_ADDR_ADDR, REC_LO_ADDR,
      REC_HI_ADDR: write_decoded = 1'b1;
      default:     write_decoded = 1'b0;
    endcase
  end

  always_comb begin
    read_decoded = 1'b1;
    case (read_index)
      ID_ADDR:         read_value = ID_VALUE;
      CTRL_ADDR:       read_value = {20'd0, meas_pin, 6'd0, lms_en, meas_en};
      LANE_EN_ADDR:    read_value = {16'd0, lane_en};
      STEP_ADDR:       read_value = {19'd0, step_b, 3'd0, step_w};
      RULE_FLAGS_ADDR: read_value = {16'd0, rule_flags};
      CAP_DROPS_ADDR:  read_value = {24'd0, cap_drops};
      LMS_COUNT_ADDR:  read_value = {lms_skipped, lms_applied};
      MEAS_COUNT_ADDR: read_value = {16'd0, meas_count};
      TAP_WORD0_ADDR:  read_value = tapc_word0;
      TAP_WORD1_ADDR:  read_value = tapc_word1;
      TAP_CMD_ADDR:    read_value = 32'd0;
      REC_ADDR_ADDR:   read_value = {24'd0, recr_addr};
      REC_LO_ADDR:     read_value = 32'd0;
      REC_HI_ADDR:     read_value = record_high;
      default: begin
        read_value   = 32'd0;
        read_decoded = 1'b0;
      end
    endcase
  end

  // VCLK RESET SEEN FROM ACLK
  always_ff @(posedge aclk_root or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      vclk_in_reset <= 1'b1;
    end else begin
      vclk_in_reset <= 1'b0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
    if (!aclk_srst_n) begin
      lms_en   <= 1'b0;
      meas_pin <= 4'd0;
      lane_en  <= 16'd0;
      step_w   <= 5'd18;
      step_b   <= 5'd6;
    end else if (write_fire) begin
      if (write_index == CTRL_ADDR && s_axi_wstrb[0]) begin
        lms_en <= s_axi_wdata[1];
      end
      if (write_index == CTRL_ADDR && s_axi_wstrb[1]) begin
        meas_pin <= s_axi_wdata[11:8];
      end
      if (write_index == LANE_EN_ADDR) begin
        lane_en <= (lane_en & ~write_mask[15:0]) | (s_axi_wdata[15:0] & write_mask[15:0]);
      end
      if (write_index == STEP_ADDR && s_axi_wstrb[0]) begin
        step_w <= s_axi_wdata[4:0];
      end
      if (write_index == STEP_ADDR && s_axi_wstrb[1]) begin
        step_b <= s_axi_wdata[12:8];
      end
    end
  end

  // The vclk reset stops measurement until software enables it again.
  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
    if (!aclk_srst_n) begin
      meas_en <= 1'b0;
    end else if (vclk_in_reset) begin
      meas_en <= 1'b0;
    end else if (write_fire && write_index == CTRL_ADDR && s_axi_wstrb[0]) begin
      meas_en <= s_axi_wdata[0];
    end
  end

  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
    if (!aclk_srst_n) begin
      rule_clear <= 16'd0;
    end else if (write_fire && write_index == RULE_FLAGS_ADDR) begin
      rule_clear <= s_axi_wdata[15:0] & write_mask[15:0];
    end else begin
      rule_clear <= 16'd0;
    end
  end

  // TAP COMMAND
  // A command outstanding when the vclk logic enters reset never gets its done, so it ends there.
  assign tap_finish = tapc_req & tapc_done;
  assign tap_abort  = tapc_req & ~tapc_done & vclk_in_reset;

  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
    if (!aclk_srst_n) begin
      tapc_word0 <= 32'd0;
      tapc_word1 <= 32'd0;
    end else if (tap_finish && tapc_read) begin
      tapc_word0 <= tapc_rdata0;
      tapc_word1 <= tapc_rdata1;
    end else if (write_fire && write_index == TAP_WORD0_ADDR) begin
      tapc_word0 <= (tapc_word0 & ~write_mask) | (s_axi_wdata & write_mask);
    end else if (write_fire && write_index == TAP_WORD1_ADDR) begin
      tapc_word1 <= (tapc_word1 & ~write_mask) | (s_axi_wdata & write_mask);
    end
  end

  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
    if (!aclk_srst_n) begin
      tapc_req  <= 1'b0;
      tapc_read <= 1'b0;
      tapc_pin  <= 4'd0;
      tapc_tset <= 7'd0;
    end else if (write_fire && write_index == TAP_CMD_ADDR) begin
      tapc_req  <= 1'b1;
      tapc_read <= s_axi_wdata[16];
      tapc_pin  <= s_axi_wdata[11:8];
      tapc_tset <= s_axi_wdata[6:0];
    end else if (tap_finish || tap_abort) begin
      tapc_req  <= 1'b0;
    end
  end

  // RECORD READ
  assign record_finish = recr_req & recr_done;
  assign record_abort  = recr_req & ~recr_done & vclk_in_reset;

  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
    if (!aclk_srst_n) begin
      recr_addr <= 8'd0;
    end else if (write_fire && write_index == REC_ADDR_ADDR && s_axi_wstrb[0]) begin
      recr_addr <= s_axi_wdata[7:0];
    end
  end

  always_ff @(posedge aclk_root or negedge aclk_srst_n) begin
    if (!aclk_srst_n) begin
      recr_req <= 1'b0;
    end else if (read_fire && read_index == REC_LO_ADDR) begin
      recr_req <= 1'b1;
    end else if (record_finish || record_abort) begin
      recr_req <= 1'b0;
    end
  end

  always_ff @(posedge aclk_root or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      record_high <= 32'd0;
    end else if (record_finish) begin
      record_high <= recr_data[63:32];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge aclk_root or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else if (write_fire && write_index != TAP_CMD_ADDR) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= write_decoded ? OKAY : SLVERR;
    end else if (tap_finish || tap_abort) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= tap_abort ? SLVERR : OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // READ RESPONSE
  always_ff @(posedge aclk_root or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= 32'd0;
    end else if (read_fire && read_index != REC_LO_ADDR) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= read_decoded ? OKAY : SLVERR;
      s_axi_rdata  <= read_value;
    end else if (record_finish || record_abort) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= record_abort ? SLVERR : OKAY;
      s_axi_rdata  <= record_abort ? 32'd0 : recr_data[31:0];
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
