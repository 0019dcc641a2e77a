// Pixel ingress and the dispatch loop.
// A beat is taken when pix_tvalid meets the registered pix_tready, and its block
// context is held for the conversion and reuse test until the next block starts.
// pix_tready is loaded from the next values of the free-slot counter and the reuse
// credits, so a decision returns its slot to the ready register in the same cycle.
// The unit also keeps the frame barrier and asks for a settings copy at reset release
// and between frames.
module tce_ingress
  import tce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic [BEAT_W-1:0]    pix_tdata,
  input  logic [TAG_W-1:0]     pix_tuser,
  input  logic                 pix_tlast,
  input  logic                 pix_tvalid,
  output logic                 pix_tready,

  output logic                 blk_start,
  output logic [BEAT_W-1:0]    blk_ycbcr,
  output logic [TAG_W-1:0]     blk_tag,
  output logic                 blk_last,
  output logic                 blk_has_record,
  output logic [RECORD_W-1:0]  blk_record,
  output logic                 blk_reuse_active,

  input  logic                 record_ready,
  input  logic                 record_wanted,
  input  logic [RECORD_W-1:0]  head_record,

  input  logic                 dec_valid,
  input  logic                 dec_pass,
  input  logic                 slot_return,
  input  logic                 reuse_release,
  input  logic                 last_sent,

  input  logic                 settings_valid,
  input  logic                 copy_busy,
  input  logic                 apply_pending,
  input  logic                 codec,
  input  logic                 history_present,
  input  logic                 reuse_enable,
  output logic                 copy_start,
  output logic                 frame_open
);

  logic       ready_q;
  logic       accept;
  logic [7:0] slots;
  logic [7:0] slots_returned;
  logic [2:0] credits;
  logic [2:0] credits_returned;
  logic [2:0] gap;
  logic       slot_return_q;
  logic       frame_closing;
  logic       first_frame;
  logic       previous_codec;
  logic       frame_begin;
  logic       frame_stays_open;
  logic       ready_next;
  logic       reuse_pass;
  logic       reuse_fail;

  assign pix_tready = ready_q & rst_sync_n;
  assign accept = pix_tvalid & pix_tready;
  assign frame_begin = accept & ~frame_open;
  assign frame_stays_open = frame_open & ~last_sent;

  // Beat register
  always_ff @(posedge clk) begin
    if (accept) begin
      blk_ycbcr <= pix_tdata;
      blk_tag <= pix_tuser;
      blk_last <= pix_tlast;
      blk_has_record <= record_wanted;
      blk_record <= head_record;
    end
  end

  // Slots and credits
  // The returns are added first, so that ready_next never waits for the
  // accept of this cycle, which only ever lowers it.
  assign reuse_pass = dec_valid & dec_pass;
  assign reuse_fail = dec_valid & ~dec_pass;
  assign slots_returned = slots + 8'(reuse_pass) + 8'(slot_return_q);
  assign credits_returned = credits + 3'(reuse_fail) + 3'(reuse_release);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slots <= 8'(QUEUE_DEPTH);
      credits <= 3'(REUSE_CREDITS);
      slot_return_q <= 1'b0;
      gap <= '0;
    end else begin
      slots <= slots_returned - 8'(accept);
      credits <= credits_returned - 3'(accept);
      slot_return_q <= slot_return;
      if (accept) begin
        gap <= 3'(ACCEPT_SPACING - 1);
      end else if (gap != 0) begin
        gap <= gap - 3'd1;
      end
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      blk_start <= 1'b0;
      frame_open <= 1'b0;
      frame_closing <= 1'b0;
      first_frame <= 1'b1;
      previous_codec <= 1'b0;
      blk_reuse_active <= 1'b0;
    end else begin
      blk_start <= accept;

      if (frame_begin) begin
        frame_open <= 1'b1;
      end else if (last_sent) begin
        frame_open <= 1'b0;
      end

      if (accept && pix_tlast) begin
        frame_closing <= 1'b1;
      end else if (last_sent) begin
        frame_closing <= 1'b0;
      end

      if (frame_begin) begin
        first_frame <= 1'b0;
        previous_codec <= codec;
        blk_reuse_active <= reuse_enable & history_present & ~first_frame & (codec == previous_codec);
      end
    end
  end

  // Settings copy
  // A copy runs at reset release, and between frames whenever an apply is pending.
  assign copy_start = rst_sync_n & ~copy_busy & ~accept
                      & (~settings_valid | (apply_pending & ~frame_stays_open));

  // Ready register
  assign ready_next = ~accept
                      & settings_valid & ~copy_busy & ~copy_start
                      & ~(apply_pending & ~frame_stays_open)
                      & (slots_returned != 0)
                      & (credits_returned != 0)
                      & record_ready
                      & ~(frame_closing & ~last_sent)
                      & (gap <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
