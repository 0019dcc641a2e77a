// Result buffers, arbitration, packing and the enc_ stream at the east edge.
// Reuse results come from the west through two transport stages into a four-entry buffer, and
// search results enter a two-entry buffer, both reserved upstream so that nothing here stalls them.
// Reuse results win arbitration, and the winner is packed on its way into the egress register.
// enc_tlast marks the beat that leaves once the frame's last block is accepted and no other block is outstanding.
module tce_egress
  import tce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,
  input  logic                codec,
  input  logic                blk_start,
  input  logic                blk_last,
  input  logic                dec_valid,
  input  logic                dec_pass,
  input  logic [RESULT_W-1:0] dec_result,
  input  logic                srch_valid,
  input  logic [RESULT_W-1:0] srch_result,
  output logic [BEAT_W-1:0]   enc_tdata,
  output logic [TAG_W-1:0]    enc_tuser,
  output logic                enc_tlast,
  output logic                enc_tvalid,
  input  logic                enc_tready,
  output logic                reuse_release,
  output logic                search_release,
  output logic                beat_sent,
  output logic                last_sent
);

  logic gated_clk;
  logic [1:0] carry_valid;
  logic [1:0] carry_start;
  logic [1:0] carry_last;
  logic [2:0] reuse_write;
  logic [2:0] reuse_read;
  logic [1:0] search_write;
  logic [1:0] search_read;
  logic select_valid;
  logic skid_valid;
  logic out_valid;

  wire reuse_waiting = reuse_write != reuse_read;
  wire search_waiting = search_write != search_read;

  tce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_sync_n | (dec_valid & dec_pass) | (|carry_valid) | blk_start | (|carry_start) | srch_valid
                  | reuse_waiting | search_waiting | select_valid | skid_valid | out_valid | beat_sent),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Transport east
  logic [RESULT_W-1:0] carry_result [2];

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      carry_valid <= 2'b00;
      carry_start <= 2'b00;
      carry_last <= 2'b00;
    end else begin
      carry_valid <= {carry_valid[0], dec_valid & dec_pass};
      carry_start <= {carry_start[0], blk_start};
      carry_last <= {carry_last[0], blk_start & blk_last};
    end
  end

  always_ff @(posedge gated_clk) begin
    carry_result[0] <= dec_result;
    carry_result[1] <= carry_result[0];
  end

  // Reuse buffer
  logic [RESULT_W-1:0] reuse_entry [4];

  always_ff @(posedge gated_clk) begin
    if (carry_valid[1]) reuse_entry[reuse_write[1:0]] <= carry_result[1];
  end

  // Search buffer
  logic [RESULT_W-1:0] search_entry [2];

  always_ff @(posedge gated_clk) begin
    if (srch_valid) search_entry[search_write[0]] <= srch_result;
  end

  // Arbitration, reuse first
  logic [RESULT_W-1:0] select_result;
  logic select_reuse;

  wire select_open = !select_valid | !skid_valid;
  wire take_reuse = select_open & reuse_waiting;
  wire take_search = select_open & !reuse_waiting & search_waiting;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      reuse_write <= 3'd0;
      reuse_read <= 3'd0;
      search_write <= 2'd0;
      search_read <= 2'd0;
      select_valid <= 1'b0;
    end else begin
      if (carry_valid[1]) reuse_write <= reuse_write + 3'd1;
      if (take_reuse) reuse_read <= reuse_read + 3'd1;
      if (srch_valid) search_write <= search_write + 2'd1;
      if (take_search) search_read <= search_read + 2'd1;
      if (select_open) select_valid <= reuse_waiting | search_waiting;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (select_open) begin
      select_reuse <= reuse_waiting;
      select_result <= reuse_waiting ? reuse_entry[reuse_read[1:0]] : search_entry[search_read[0]];
    end
  end

  // Skid register
  // enc_tready reaches only the egress and skid registers, so the arbitration sees a registered ready.
  logic [RESULT_W-1:0] skid_result;
  logic skid_reuse;

  wire handshake = enc_tvalid & enc_tready;
  wire egress_open = !out_valid | enc_tready;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) skid_valid <= 1'b0;
    else skid_valid <= !egress_open & (skid_valid | select_valid);
  end

  always_ff @(posedge gated_clk) begin
    if (!skid_valid) begin
      skid_result <= select_result;
      skid_reuse <= select_reuse;
    end
  end

  // Frame end
  // The count takes a sent beat from the registered beat_sent, so enc_tready, which arrives late from its
  // pin, only selects between two ready compares.
  logic [7:0] outstanding;
  logic last_accepted;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      outstanding <= 8'd0;
      last_accepted <= 1'b0;
    end else begin
      outstanding <= outstanding + 8'(carry_start[1]) - 8'(beat_sent);
      if (carry_last[1]) last_accepted <= 1'b1;
      else if (last_sent) last_accepted <= 1'b0;
    end
  end

  wire [7:0] unsent = outstanding - 8'(beat_sent);
  wire last_if_sent = last_accepted & (unsent == 8'd2);
  wire last_if_kept = last_accepted & (unsent == 8'd1);
  wire next_last = handshake ? last_if_sent : last_if_kept;

  // Packing and egress register
  wire [RESULT_W-1:0] next_result = skid_valid ? skid_result : select_result;
  logic [127:0] next_block;
  logic [RECORD_W-1:0] next_record;
  logic out_reuse;

  tce_pack u_pack (
    .codec  (codec),
    .result (next_result),
    .block  (next_block),
    .record (next_record)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) out_valid <= 1'b0;
    else if (egress_open) out_valid <= skid_valid | select_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (egress_open) begin
      enc_tdata <= {next_record, next_block};
      enc_tuser <= next_result[RESULT_W-1:RESULT_W-TAG_W];
      enc_tlast <= next_last;
      out_reuse <= skid_valid ? skid_reuse : select_reuse;
    end
  end

  // The synchronous reset acts only at the next edge, so the reset itself holds enc_tvalid low.
  assign enc_tvalid = out_valid & rst_sync_n;

  // Returns to the ingress and the search
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      beat_sent <= 1'b0;
      last_sent <= 1'b0;
      reuse_release <= 1'b0;
      search_release <= 1'b0;
    end else begin
      beat_sent <= handshake;
      last_sent <= handshake & enc_tlast;
      reuse_release <= handshake & out_reuse;
      search_release <= handshake & !out_reuse;
    end
  end

endmodule
