// Chalcedony-TCE texture encoder: top level, wiring only
module tce
  import tce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [BEAT_W-1:0]      pix_tdata,
  input  logic [TAG_W-1:0]       pix_tuser,
  input  logic                   pix_tlast,
  input  logic                   pix_tvalid,
  output logic                   pix_tready,

  input  logic [RECORD_W-1:0]    hist_tdata,
  input  logic                   hist_tlast,
  input  logic                   hist_tvalid,
  output logic                   hist_tready,

  output logic [BEAT_W-1:0]      enc_tdata,
  output logic [TAG_W-1:0]       enc_tuser,
  output logic                   enc_tlast,
  output logic                   enc_tvalid,
  input  logic                   enc_tready,

  input  logic [FRAME_W-1:0]     frame_in,
  output logic [FRAME_W-1:0]     frame_out,

  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic rst_sync_n;
  logic apb_rst_sync_n;

  // Frame settings
  logic                copy_start;
  logic                copy_busy;
  logic                settings_valid;
  logic                apply_pending;
  logic                codec;
  logic                history_present;
  logic                reuse_enable;
  logic [THRESH_W-1:0] threshold;
  logic [COEFS_W-1:0]  coef;
  logic                frame_open;

  // Block context
  logic                blk_start;
  logic [BEAT_W-1:0]   blk_ycbcr;
  logic [TAG_W-1:0]    blk_tag;
  logic                blk_last;
  logic                blk_has_record;
  logic [RECORD_W-1:0] blk_record;
  logic                blk_reuse_active;

  // History head
  logic                record_ready;
  logic                record_wanted;
  logic [RECORD_W-1:0] head_record;
  logic                hist_short_set;
  logic                hist_long_set;

  // Converted pixels
  logic                pair_valid;
  logic [2:0]          pair_index;
  logic [2*PIX_W-1:0]  pair_rgb;

  // Reuse decision
  logic                   dec_valid;
  logic                   dec_pass;
  logic [BLOCK_RGB_W-1:0] dec_pixels;
  logic [TAG_W-1:0]       dec_tag;
  logic [RESULT_W-1:0]    dec_result;

  // Queue and search
  logic                win_next_valid;
  logic [ENTRY_W-1:0]  win_cur;
  logic [ENTRY_W-1:0]  win_next;
  logic                win_advance;
  logic                slot_return;
  logic                srch_valid;
  logic [RESULT_W-1:0] srch_result;

  // Egress returns
  logic reuse_release;
  logic search_release;
  logic last_sent;

  tce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  tce_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n     (apb_presetn),
    .scan_mode (scan_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  tce_ingress u_ingress (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .pix_tdata       (pix_tdata),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .blk_start       (blk_start),
    .blk_ycbcr       (blk_ycbcr),
    .blk_tag         (blk_tag),
    .blk_last        (blk_last),
    .blk_has_record  (blk_has_record),
    .blk_record      (blk_record),
    .blk_reuse_active(blk_reuse_active),
    .record_ready    (record_ready),
    .record_wanted   (record_wanted),
    .head_record     (head_record),
    .dec_valid       (dec_valid),
    .dec_pass        (dec_pass),
    .slot_return     (slot_return),
    .reuse_release   (reuse_release),
    .last_sent       (last_sent),
    .settings_valid  (settings_valid),
    .copy_busy       (copy_busy),
    .apply_pending   (apply_pending),
    .codec           (codec),
    .history_present (history_present),
    .reuse_enable    (reuse_enable),
    .copy_start      (copy_start),
    .frame_open      (frame_open)
  );

  tce_csc u_csc (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .coef      (coef),
    .blk_start (blk_start),
    .blk_ycbcr (blk_ycbcr),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_rgb  (pair_rgb)
  );

  tce_hist u_hist (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .hist_tdata     (hist_tdata),
    .hist_tlast     (hist_tlast),
    .hist_tvalid    (hist_tvalid),
    .hist_tready    (hist_tready),
    .history_present(history_present),
    .blk_start      (blk_start),
    .blk_last       (blk_last),
    .blk_has_record (blk_has_record),
    .record_ready   (record_ready),
    .record_wanted  (record_wanted),
    .head_record    (head_record),
    .hist_short_set (hist_short_set),
    .hist_long_set  (hist_long_set)
  );

  tce_reuse u_reuse (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .codec           (codec),
    .threshold       (threshold),
    .blk_start       (blk_start),
    .blk_tag         (blk_tag),
    .blk_last        (blk_last),
    .blk_has_record  (blk_has_record),
    .blk_record      (blk_record),
    .blk_reuse_active(blk_reuse_active),
    .pair_valid      (pair_valid),
    .pair_index      (pair_index),
    .pair_rgb        (pair_rgb),
    .dec_valid       (dec_valid),
    .dec_pass        (dec_pass),
    .dec_pixels      (dec_pixels),
    .dec_tag         (dec_tag),
    .dec_last        (),
    .dec_result      (dec_result)
  );

  tce_queue u_queue (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_pass      (dec_pass),
    .dec_pixels    (dec_pixels),
    .dec_tag       (dec_tag),
    .win_cur       (win_cur),
    .win_next_valid(win_next_valid),
    .win_next      (win_next),
    .win_advance   (win_advance),
    .slot_return   (slot_return)
  );

  tce_search u_search (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .codec         (codec),
    .win_cur       (win_cur),
    .win_next_valid(win_next_valid),
    .win_next      (win_next),
    .win_advance   (win_advance),
    .search_release(search_release),
    .srch_valid    (srch_valid),
    .srch_result   (srch_result)
  );

  tce_egress u_egress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .codec         (codec),
    .blk_start     (blk_start),
    .blk_last      (blk_last),
    .dec_valid     (dec_valid),
    .dec_pass      (dec_pass),
    .dec_result    (dec_result),
    .srch_valid    (srch_valid),
    .srch_result   (srch_result),
    .enc_tdata     (enc_tdata),
    .enc_tuser     (enc_tuser),
    .enc_tlast     (enc_tlast),
    .enc_tvalid    (enc_tvalid),
    .enc_tready    (enc_tready),
    .reuse_release (reuse_release),
    .search_release(search_release),
    .beat_sent     (),
    .last_sent     (last_sent)
  );

  tce_regs u_regs (
    .apb_pclk       (apb_pclk),
    .apb_rst_sync_n (apb_rst_sync_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .copy_start     (copy_start),
    .copy_busy      (copy_busy),
    .settings_valid (settings_valid),
    .apply_pending  (apply_pending),
    .codec          (codec),
    .history_present(history_present),
    .reuse_enable   (reuse_enable),
    .threshold      (threshold),
    .coef           (coef),
    .hist_short_set (hist_short_set),
    .hist_long_set  (hist_long_set),
    .frame_open     (frame_open)
  );

  tce_frame_reg u_frame (
    .clk      (clk),
    .frame_in (frame_in),
    .frame_out(frame_out)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
