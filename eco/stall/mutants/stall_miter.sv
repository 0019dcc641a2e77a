// Miter of the stall flag against a mutant of it. In the full RTL, late_wait is read only by
// tce_stall_flag, and late_wait and stall_open reach no flop but stall_open, stall_held and the APB
// snapshot of stall_held (status_data, read_data), so stall_held is the one signal to compare. The cone
// is the core reset synchronizer, the egress (for last_sent and reuse_release) and a copy each of the
// ingress and the flag for both sides. Every other input is left free, which covers whatever the rest
// of the macro can drive.
module stall_miter
  import tce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,

  // Pixel stream
  input  logic [BEAT_W-1:0]   pix_tdata,
  input  logic [TAG_W-1:0]    pix_tuser,
  input  logic                pix_tlast,
  input  logic                pix_tvalid,

  // Rest of the core, cut
  input  logic                record_ready,
  input  logic                record_wanted,
  input  logic [RECORD_W-1:0] head_record,
  input  logic                dec_valid,
  input  logic                dec_pass,
  input  logic [RESULT_W-1:0] dec_result,
  input  logic                slot_return,
  input  logic                settings_valid,
  input  logic                copy_busy,
  input  logic                apply_pending,
  input  logic                codec,
  input  logic                history_present,
  input  logic                reuse_enable,
  input  logic                cut_blk_start,
  input  logic                cut_blk_last,
  input  logic                srch_valid,
  input  logic [RESULT_W-1:0] srch_result,
  input  logic                enc_tready
);

  logic rst_sync_n;
  logic reuse_release;
  logic last_sent;
  logic blk_start;
  logic blk_last;
  logic blk_start_mutant;
  logic blk_last_mutant;

  tce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  // Egress block stream. A proof leaves it free. A trace or cover takes it from the ingress, as in the
  // macro, so that its frames end as the macro's do.
  logic egress_blk_start;
  logic egress_blk_last;

`ifdef FUNCTIONAL
  assign egress_blk_start = blk_start;
  assign egress_blk_last = blk_last;
`else
  assign egress_blk_start = cut_blk_start;
  assign egress_blk_last = cut_blk_last;
`endif

  tce_egress u_egress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .codec         (codec),
    .blk_start     (egress_blk_start),
    .blk_last      (egress_blk_last),
    .dec_valid     (dec_valid),
    .dec_pass      (dec_pass),
    .dec_result    (dec_result),
    .srch_valid    (srch_valid),
    .srch_result   (srch_result),
    .enc_tdata     (),
    .enc_tuser     (),
    .enc_tlast     (),
    .enc_tvalid    (),
    .enc_tready    (enc_tready),
    .reuse_release (reuse_release),
    .search_release(),
    .beat_sent     (),
    .last_sent     (last_sent)
  );

  // Design
  logic frame_open;
  logic late_wait;
  logic stall_held;

  tce_ingress u_ingress (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .pix_tdata       (pix_tdata),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (),
    .blk_start       (blk_start),
    .blk_ycbcr       (),
    .blk_tag         (),
    .blk_last        (blk_last),
    .blk_has_record  (),
    .blk_record      (),
    .blk_reuse_active(),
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
    .copy_start      (),
    .frame_open      (frame_open),
    .late_wait       (late_wait)
  );

  tce_stall_flag u_stall (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .late_wait (late_wait),
    .frame_open(frame_open),
    .last_sent (last_sent),
    .stall_held(stall_held)
  );

  // Mutant
  logic frame_open_mutant;
  logic late_wait_mutant;
  logic stall_held_mutant;

  tce_ingress_mutant u_ingress_mutant (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .pix_tdata       (pix_tdata),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (),
    .blk_start       (blk_start_mutant),
    .blk_ycbcr       (),
    .blk_tag         (),
    .blk_last        (blk_last_mutant),
    .blk_has_record  (),
    .blk_record      (),
    .blk_reuse_active(),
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
    .copy_start      (),
    .frame_open      (frame_open_mutant),
    .late_wait       (late_wait_mutant)
  );

  tce_stall_flag_mutant u_stall_mutant (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .late_wait (late_wait_mutant),
    .frame_open(frame_open_mutant),
    .last_sent (last_sent),
    .stall_held(stall_held_mutant)
  );

  // First core reset
  logic reset_seen;
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

`ifdef FUNCTIONAL
  // Functional mode. The shared egress stands for both sides only where their block streams agree.
  always_comb begin
    functional: assume (!scan_mode && !scan_en);
    same_blocks: assume (blk_start == blk_start_mutant && blk_last == blk_last_mutant);
  end
`endif

`ifdef COVER
  // A core reset of a single clk edge while a frame is open, after an earlier reset
  logic [1:0] reset_history;
  logic open_at_reset;
  logic reset_earlier;
  initial reset_earlier = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst_sync_n};
    open_at_reset <= frame_open;
    reset_earlier <= reset_seen;
  end

  always_comb begin
    short_reset: cover (reset_earlier && open_at_reset && reset_history == 2'b10 && rst_sync_n);
    if (reset_seen) begin
      held_set: cover (stall_held);
      mutant_differs: cover (rst_sync_n && (late_wait != late_wait_mutant
                                            || u_stall.stall_open != u_stall_mutant.stall_open));
    end
  end
`else
  always_comb begin
    if (reset_seen) begin
      held_equal: assert (stall_held == stall_held_mutant);
`ifdef STRENGTHEN
      // The ingress copies differ at most in late_wait, which no ingress flop reads, so their state
      // stays equal. The open frame's flags may differ only while frame_open and last_sent are both
      // low, which is what a reset of a single clk edge leaves when the flag itself has no reset.
      ingress_equal: assert ({u_ingress.ready_q, u_ingress.slots, u_ingress.credits, u_ingress.slot_return_q,
                              u_ingress.gap, u_ingress.frame_open, u_ingress.frame_closing}
                             == {u_ingress_mutant.ready_q, u_ingress_mutant.slots, u_ingress_mutant.credits,
                                 u_ingress_mutant.slot_return_q, u_ingress_mutant.gap, u_ingress_mutant.frame_open,
                                 u_ingress_mutant.frame_closing});
      open_equal: assert (u_stall.stall_open == u_stall_mutant.stall_open || (!frame_open && !last_sent));
`endif
    end
  end
`endif

endmodule
