// Sizes and field widths shared by every unit
package tce_pkg;

  // Search lanes
  localparam int LANES = 8;
  localparam int PIXEL_EVAL_LATENCY = 3;

  // Block and result fields
  localparam int TAG_W = 20;
  localparam int PIX_W = 24;
  localparam int BLOCK_RGB_W = 384;
  localparam int BEAT_W = 192;
  localparam int EP_W = 48;
  localparam int IDX_W = 32;
  localparam int ERR_W = 22;
  localparam int ERR16_W = 16;
  localparam int RESULT_W = 116;
  localparam int PAL_W = 96;
  localparam int RECORD_W = 64;
  localparam int ENTRY_W = TAG_W + BLOCK_RGB_W;

  // Frame settings
  localparam int THRESH_W = 22;
  localparam int COEF_W = 13;
  localparam int COEFS_W = 9 * COEF_W;

  // Buffers and credits
  localparam int QUEUE_DEPTH = 128;
  localparam int REUSE_CREDITS = 4;
  localparam int SEARCH_CREDITS = 2;
  localparam int ACCEPT_SPACING = 8;
  localparam int HIST_BANKS = 4;
  localparam int HIST_BANK_DEPTH = 256;
  localparam int HIST_DEPTH = HIST_BANKS * HIST_BANK_DEPTH;
  localparam int FRAME_ENDS = 4;

  // Sideband and test ports
  localparam int FRAME_W = 16;
  localparam int SCAN_CHAINS = 16;

endpackage
