// Asynchronous FIFO that carries TMU captures from mclk into the vclk domain.
module epd_capture_fifo (
  // WRITE SIDE
  input  logic       mclk_root,
  input  logic       mclk_rst_n,
  input  logic       cap_valid,
  input  logic [7:0] cap_tag,
  input  logic [7:0] cap_error,

  // READ SIDE
  input  logic       vclk_root,
  input  logic       vclk_rst_n,
  input  logic       test_mode,
  input  logic       cap_accept,     // level; captures are taken only while high
  input  logic       pop,
  output logic       rd_valid,
  output logic [7:0] rd_tag,
  output logic [7:0] rd_error,
  output logic [7:0] drops
);

  localparam int DEPTH  = 16;
  localparam int ADDR_W = 4;

  logic              write_rst_n;
  logic              read_rst_n;
  logic              vclk_rst_in_mclk_n;
  logic              mclk_rst_in_vclk_n;
  logic              unused_write_srst_n;
  logic              unused_read_srst_n;

  logic              capture_valid;
  logic [7:0]        capture_tag;
  logic [7:0]        capture_error;
  logic              accept_sync;

  logic [15:0]       storage [DEPTH];
  logic [ADDR_W:0]   write_bin;
  logic [ADDR_W:0]   write_gray;
  logic [ADDR_W:0]   read_bin;
  logic [ADDR_W:0]   read_gray;
  logic [ADDR_W:0]   write_gray_sync;
  logic [ADDR_W:0]   read_gray_sync;
  logic [ADDR_W:0]   write_bin_next;
  logic [ADDR_W:0]   read_bin_next;
  logic              full;
  logic              empty;
  logic              write_enable;
  logic              read_advance;

  logic [7:0]        drop_bin;
  logic [7:0]        drop_bin_next;
  logic [7:0]        drop_gray;
  logic [7:0]        drop_gray_sync;
  logic [7:0]        drop_sync_bin;

  // RESETS
  // Each side also resets with the other, so a reset of either side empties the whole FIFO.
  epd_reset_sync u_write_reset (
    .clk       (mclk_root),
    .test_mode (test_mode),
    .rst_in_n  (vclk_rst_n),
    .ready     (1'b1),
    .rst_n     (vclk_rst_in_mclk_n),
    .srst_n    (unused_write_srst_n)
  );

  epd_reset_sync u_read_reset (
    .clk       (vclk_root),
    .test_mode (test_mode),
    .rst_in_n  (mclk_rst_n),
    .ready     (1'b1),
    .rst_n     (mclk_rst_in_vclk_n),
    .srst_n    (unused_read_srst_n)
  );

  assign write_rst_n = mclk_rst_n & vclk_rst_in_mclk_n;
  assign read_rst_n  = vclk_rst_n & mclk_rst_in_vclk_n;

  // CAPTURE REGISTERS
  always_ff @(posedge mclk_root or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_valid <= 1'b0;
      capture_tag   <= 8'd0;
      capture_error <= 8'd0;
    end else begin
      capture_valid <= cap_valid;
      capture_tag   <= cap_tag;
      capture_error <= cap_error;
    end
  end

  epd_sync u_accept_sync (
    .clk (mclk_root),
    .d   (cap_accept),
    .q   (accept_sync)
  );

  // WRITE POINTER
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_read_gray_sync
    epd_sync u_sync (
      .clk (mclk_root),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  assign full           = write_gray == {~read_gray_sync[ADDR_W:ADDR_W-1], read_gray_sync[ADDR_W-2:0]};
  assign write_enable   = capture_valid & accept_sync & ~full;
  assign write_bin_next = write_bin + (ADDR_W+1)'(write_enable);

  always_ff @(posedge mclk_root or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge mclk_root) begin
    if (write_enable) begin
      storage[write_bin[ADDR_W-1:0]] <= {capture_error, capture_tag};
    end
  end

  // DROP COUNT
  assign drop_bin_next = drop_bin + 8'd1;

  always_ff @(posedge mclk_root or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_bin  <= 8'd0;
      drop_gray <= 8'd0;
    end else if (capture_valid & accept_sync & full) begin
      drop_bin  <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_drop_sync
    epd_sync u_sync (
      .clk (vclk_root),
      .d   (drop_gray[i]),
      .q   (drop_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_drop_bin
    assign drop_sync_bin[i] = ^drop_gray_sync[7:i];
  end

  always_ff @(posedge vclk_root or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drops <= 8'd0;
    end else begin
      drops <= drop_sync_bin;
    end
  end

  // READ POINTER
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_write_gray_sync
    epd_sync u_sync (
      .clk (vclk_root),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  // While captures are not accepted the read side discards whatever the FIFO holds.
  assign empty         = read_gray == write_gray_sync;
  assign read_advance  = ~empty & (pop | ~cap_accept);
  assign read_bin_next = read_bin + (ADDR_W+1)'(read_advance);

  always_ff @(posedge vclk_root or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // The write pointer synchronizers hold stale values for two cycles after a reset asserts.
  assign rd_valid = ~empty & cap_accept & read_rst_n;
  assign {rd_error, rd_tag} = storage[read_bin[ADDR_W-1:0]];

endmodule
