// Measurement control, capture tags and the record memory slots.
module epd_record_ctrl
  import epd_pkg::*;
(
  input  logic                  vclk_root,
  input  logic                  vclk_srst_n,
  input  logic                  test_mode,
  input  logic [2:0]            frame,

  // LMS ACCESSES
  input  logic                  lms_rec_rd,       // frame cycle 5, read in cycle 0
  input  logic [REC_ADDR_W-1:0] lms_rec_addr,
  input  logic                  lms_err_wr,       // frame cycle 2, write in cycle 3
  input  logic [REC_ADDR_W-1:0] lms_err_addr,
  input  logic [ERR_W-1:0]      lms_err_data,
  output logic [REC_DATA_W-ERR_W-2:0] rec_rdata,  // record bits 54:0, from cycle 2 to the next read

  // MEASURED-LANE HISTORY
  input  logic [QUADS-1:0]      hist_valid,
  input  logic [HIST_W-1:0]     hist_data0,
  input  logic [HIST_W-1:0]     hist_data1,
  input  logic [HIST_W-1:0]     hist_data2,
  input  logic [HIST_W-1:0]     hist_data3,

  // MEASUREMENT CONTROL
  input  logic                  meas_en,
  input  logic                  lms_en,
  input  logic [3:0]            meas_pin,
  output logic [QUADS-1:0]      quad_meas_en,
  output logic [1:0]            meas_lane,
  output logic                  cap_accept,
  output logic [15:0]           meas_count,

  // REGISTER READS
  input  logic                  aclk_phase,
  input  logic                  recr_req,
  input  logic [REC_ADDR_W-1:0] recr_addr,
  output logic                  recr_done,
  output logic [REC_DATA_W-1:0] recr_data
);

  localparam int FLUSH_CYCLES = 16;
  localparam int REC_FIELDS_W = REC_DATA_W - ERR_W - 1;   // record bits 54:0 below the error field

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_BUSY,
    READ_DONE
  } read_state_t;

  logic                  meas_en_q;
  logic                  lms_en_q;
  logic [3:0]            pin_q;
  logic [3:0]            report_pin_q;          // the pin whose lane the partitions report now
  logic                  restart;
  logic                  flush_start;
  logic [4:0]            flush_count_q;
  logic [4:0]            flush_count_next;

  logic                  hist_in;
  logic                  hist_accept;         // an edge of the old measurement is dropped at a restart
  logic [HIST_W-1:0]     hist_selected;
  logic                  hold_valid_q;
  logic                  hold_waited_q;
  logic [REC_FIELDS_W-1:0]     hold_data_q;
  logic [REC_ADDR_W-1:0] hold_tag_q;

  read_state_t           read_state_q;
  logic                  read_take;
  logic [REC_ADDR_W-1:0] read_addr_q;

  logic                  lms_slot;
  logic                  issue_lms_read;
  logic                  issue_lms_write;
  logic                  issue_history;
  logic                  issue_register;
  logic                  issue_any;

  logic                  mem_enable_q;
  logic                  mem_write_q;
  logic                  mem_read_q;
  logic                  mem_error_only_q;
  logic [REC_ADDR_W-1:0] mem_addr_q;
  logic [ERR_W:0]        mem_error_q;         // error valid and error
  logic [REC_FIELDS_W-1:0]     mem_record_q;
  logic [REC_DATA_W-1:0] mem_mask;
  logic [REC_DATA_W-1:0] mem_rdata;

  logic                  lms_read_q;          // macro reads for the LMS in this cycle
  logic                  register_read_q;
  logic                  lms_dout_q;          // macro output holds that read in this cycle
  logic                  register_dout_q;

  logic [REC_FIELDS_W-1:0] rec_rdata_q;
  logic [REC_DATA_W-1:0] recr_data_q;

  // MEASUREMENT ROUTING
  // Measurement restarts when it is enabled and when the pin changes under it.
  assign restart = meas_en & (~meas_en_q | (meas_pin != pin_q));
  assign flush_start = restart | (lms_en & ~lms_en_q);

  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      meas_en_q    <= 1'b0;
      lms_en_q     <= 1'b0;
      pin_q        <= '0;
      report_pin_q <= '0;
      quad_meas_en <= '0;
      meas_lane    <= '0;
    end else begin
      meas_en_q    <= meas_en;
      lms_en_q     <= lms_en;
      pin_q        <= meas_pin;
      report_pin_q <= pin_q;
      for (int q = 0; q < QUADS; q++) begin
        quad_meas_en[q] <= meas_en & (meas_pin[3:2] == q[1:0]);
      end
      meas_lane <= meas_pin[1:0];
    end
  end

  // FLUSH AND CAPTURE ACCEPT
  always_comb begin
    if (flush_start) begin
      flush_count_next = 5'(FLUSH_CYCLES);
    end else if (flush_count_q != '0) begin
      flush_count_next = flush_count_q - 5'd1;
    end else begin
      flush_count_next = '0;
    end
  end

  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      flush_count_q <= '0;
      cap_accept    <= 1'b0;
    end else begin
      flush_count_q <= flush_count_next;
      cap_accept    <= meas_en & lms_en & (flush_count_next == '0);
    end
  end

  // TAG COUNT AND HISTORY HOLDING REGISTER
  assign hist_in     = |hist_valid;
  assign hist_accept = hist_in & ~restart;

  always_comb begin
    hist_selected = '0;
    if (hist_valid[0]) hist_selected = hist_selected | hist_data0;
    if (hist_valid[1]) hist_selected = hist_selected | hist_data1;
    if (hist_valid[2]) hist_selected = hist_selected | hist_data2;
    if (hist_valid[3]) hist_selected = hist_selected | hist_data3;
  end

  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      meas_count    <= '0;
      hold_valid_q  <= 1'b0;
      hold_waited_q <= 1'b0;
    end else begin
      if (restart) begin
        meas_count <= '0;
      end else if (hist_in) begin
        meas_count <= meas_count + 16'd1;
      end
      hold_valid_q  <= hist_accept | (hold_valid_q & ~issue_history);
      hold_waited_q <= hold_valid_q & ~issue_history;
    end
  end

  // The pin goes in between tset and the corrected code. A partition registers its lane choice with stage 9, so
  // the report of this cycle was chosen by the pin of one cycle earlier.
  always_ff @(posedge vclk_root) begin
    if (hist_accept) begin
      hold_data_q <= {hist_selected[HIST_W-1:40], report_pin_q, hist_selected[39:0]};
      hold_tag_q  <= meas_count[TAG_W-1:0];
    end
  end

  // REGISTER READ HANDSHAKE
  assign read_take = recr_req & aclk_phase & (read_state_q == READ_IDLE);

  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      read_state_q <= READ_IDLE;
    end else begin
      case (read_state_q)
        READ_IDLE: if (read_take) read_state_q <= READ_WAIT;
        READ_WAIT: if (issue_register) read_state_q <= READ_BUSY;
        READ_BUSY: if (register_dout_q) read_state_q <= READ_DONE;
        READ_DONE: if (!recr_req) read_state_q <= READ_IDLE;
        default:   read_state_q <= READ_IDLE;
      endcase
    end
  end

  always_ff @(posedge vclk_root) begin
    if (read_take) begin
      read_addr_q <= recr_addr;
    end
  end

  assign recr_done = (read_state_q == READ_DONE);

  // SLOT CHOICE FOR THE NEXT CYCLE
  // Frame cycles 0 and 3 belong to the LMS engine whether or not it uses them.
  assign lms_slot        = (frame == 3'd5) | (frame == 3'd2);
  assign issue_lms_read  = (frame == 3'd5) & lms_rec_rd;
  assign issue_lms_write = (frame == 3'd2) & lms_err_wr;
  assign issue_history   = ~lms_slot & hold_valid_q;
  assign issue_register  = ~lms_slot & ~hold_valid_q & (read_state_q == READ_WAIT);
  assign issue_any       = issue_lms_read | issue_lms_write | issue_history | issue_register;

  // MEMORY REQUEST REGISTERS
  always_ff @(posedge vclk_root) begin
    if (!vclk_srst_n) begin
      mem_enable_q    <= 1'b0;
      mem_write_q     <= 1'b0;
      mem_read_q      <= 1'b0;
      lms_read_q      <= 1'b0;
      register_read_q <= 1'b0;
      lms_dout_q      <= 1'b0;
      register_dout_q <= 1'b0;
    end else begin
      mem_enable_q    <= issue_any;
      mem_write_q     <= issue_lms_write | issue_history;
      mem_read_q      <= issue_lms_read | issue_register;
      lms_read_q      <= issue_lms_read;
      register_read_q <= issue_register;
      lms_dout_q      <= lms_read_q;
      register_dout_q <= register_read_q;
    end
  end

  always_ff @(posedge vclk_root) begin
    if (issue_lms_read) begin
      mem_addr_q <= lms_rec_addr;
    end else if (issue_lms_write) begin
      mem_addr_q <= lms_err_addr;
    end else if (issue_history) begin
      mem_addr_q <= hold_tag_q;
    end else if (issue_register) begin
      mem_addr_q <= read_addr_q;
    end
  end

  // A history write clears the error field, the LMS writes the error field alone.
  always_ff @(posedge vclk_root) begin
    if (issue_lms_write) begin
      mem_error_q      <= {1'b1, lms_err_data};
      mem_error_only_q <= 1'b1;
    end else if (issue_history) begin
      mem_error_q      <= '0;
      mem_error_only_q <= 1'b0;
    end
  end

  always_ff @(posedge vclk_root) begin
    if (issue_history) begin
      mem_record_q <= hold_data_q;
    end
  end

  assign mem_mask = {{(REC_DATA_W - REC_FIELDS_W){1'b1}}, {REC_FIELDS_W{~mem_error_only_q}}};

  epd_record_mem u_mem (
    .clk          (vclk_root),
    .test_mode    (test_mode),
    .enable       (mem_enable_q),
    .write_enable (mem_write_q),
    .read_enable  (mem_read_q),
    .address      (mem_addr_q),
    .write_data   ({mem_error_q, mem_record_q}),
    .bit_mask     (mem_mask),
    .read_data    (mem_rdata)
  );

  // READ DATA REGISTERS
  always_ff @(posedge vclk_root) begin
    if (lms_dout_q) begin
      rec_rdata_q <= mem_rdata[REC_FIELDS_W-1:0];
    end
  end

  always_ff @(posedge vclk_root) begin
    if (register_dout_q) begin
      recr_data_q <= mem_rdata;
    end
  end

  assign rec_rdata = rec_rdata_q;
  assign recr_data = recr_data_q;

  // SLOT RULES
  // Each check starts one cycle after the reset is sampled released, so a random power-up state is never judged.
  hist_one_quad: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> ($onehot0(hist_valid)));

  hist_no_overrun: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> (hist_in |-> (!hold_valid_q || issue_history)));

  hist_wait_one: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> ((hold_valid_q && hold_waited_q) |-> issue_history));

  lms_read_slot: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> (lms_rec_rd |-> (frame == 3'd5)));

  lms_write_slot: assert property (@(posedge vclk_root) disable iff (vclk_srst_n !== 1'b1)
    1'b1 |=> (lms_err_wr |-> (frame == 3'd2)));

endmodule
