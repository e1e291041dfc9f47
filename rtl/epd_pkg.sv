// Shared sizes and field positions of Esraj-EPD.
package epd_pkg;

  // SIZES
  localparam int HISTORY_DEPTH = 4;            // pulse widths per lane filter, 3 or 4
  localparam int CHANNELS      = 16;
  localparam int QUADS         = 4;
  localparam int LANES         = 4;            // lanes per partition
  localparam int CODE_W        = 10;
  localparam int TSET_W        = 7;
  localparam int TAP_W         = 10;
  localparam int WIDTH_W       = 8;
  localparam int GAP_W         = 3;

  // TAP WORDS
  localparam int TAP_ADDR_W    = 8;            // {tset, word}
  localparam int TAP_DATA_W    = 32;           // word 0 {2'b0, t2, t1, t0}, word 1 {2'b0, tb, tl, t3}

  // MEASURED-LANE HISTORY
  localparam int HIST_W        = 51;           // {clamp, corrected, tset, level, w3, w2, w1, w0}

  // CAPTURE RECORDS
  localparam int REC_ADDR_W    = 8;
  localparam int REC_DATA_W    = 64;
  localparam int TAG_W         = 8;
  localparam int ERR_W         = 8;

endpackage
