// We score the eight candidates of the current block in LANES lanes and keep the best one.
// The lanes take the evaluations k = 16c + p in order, LANES of them a cycle, and each
// candidate's errors and indices are summed as they come back. A best-so-far register takes
// a finished candidate only on a strictly lower error, so ties go to the earlier candidate.
// The window advances in a block's last cycle when the next block's candidates are ready and
// a search buffer entry is free, so back-to-back blocks leave no idle lane cycle.
module tce_search
  import tce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,
  input  logic                codec,
  input  logic [ENTRY_W-1:0]  win_cur,
  input  logic                win_next_valid,
  input  logic [ENTRY_W-1:0]  win_next,
  output logic                win_advance,
  input  logic                search_release,
  output logic                srch_valid,
  output logic [RESULT_W-1:0] srch_result
);

  localparam bit WHOLE = (128 % LANES) == 0;
  localparam int SOURCES = WHOLE ? 1 : 2;
  localparam int POSITION_W = WHOLE ? 5 : 7;
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int GROUP_W = 20;
  localparam int OUTPUT_STAGE = 2 + PIXEL_EVAL_LATENCY;
  localparam int SUM_STAGE = OUTPUT_STAGE + 1;
  localparam int TOTAL_STAGE = SUM_STAGE + 1;
  localparam int CREDIT_W = $clog2(SEARCH_CREDITS + 1);

  logic                           cand_ready;
  logic [8*EP_W-1:0]              cand_endpoints;
  logic [16*PAL_W-1:0]            cand_palettes;
  logic                           bank_clk;
  logic [8*EP_W-1:0]              bank_endpoints;
  logic [16*PAL_W-1:0]            bank_palettes;
  logic [CREDIT_W-1:0]            credits;
  logic                           can_start;
  logic                           busy;
  logic [POSITION_W-1:0]          lane_position;
  logic [LANES-1:0]               lane_enable;
  logic [SOURCES*2*PAL_W-1:0]     lane_palettes;
  logic [SOURCES*BLOCK_RGB_W-1:0] window_pixels;
  logic [TAG_W-1:0]               window_tag;
  logic [17:0]                    lane_error [LANES];
  logic [1:0]                     lane_index [LANES];
  logic [EP_W-1:0]                stage_endpoints [1:TOTAL_STAGE];
  logic                           candidate_done;
  logic [2:0]                     candidate_number;
  logic [ERR_W-1:0]               candidate_sum;
  logic [IDX_W-1:0]               candidate_indices;
  logic                           better;
  logic [ERR_W-1:0]               best_error;
  logic [IDX_W-1:0]               best_indices;
  logic [EP_W-1:0]                best_endpoints;
  logic [TAG_W-1:0]               result_tag;

  // candidates of the next block
  tce_cand u_cand (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .codec      (codec),
    .next_valid (win_next_valid),
    .next_pixels(win_next[BLOCK_RGB_W-1:0]),
    .advance    (win_advance),
    .ready      (cand_ready),
    .endpoints  (cand_endpoints),
    .palettes   (cand_palettes)
  );

  // The candidate bank is written only when the window advances, so its clock is gated
  // by the advance instead of a load enable on every bit.
  tce_clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (win_advance || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_endpoints <= cand_endpoints;
    bank_palettes <= cand_palettes;
  end

  // search buffer credits
  assign can_start = cand_ready && win_next_valid && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credits <= CREDIT_W'(SEARCH_CREDITS);
    end else if (win_advance && !search_release) begin
      credits <= credits - 1'b1;
    end else if (search_release && !win_advance) begin
      credits <= credits + 1'b1;
    end
  end

  // window stage toward the lanes
  always_ff @(posedge clk) begin
    window_pixels[BLOCK_RGB_W-1:0] <= win_cur[BLOCK_RGB_W-1:0];
    window_tag <= win_cur[ENTRY_W-1:BLOCK_RGB_W];
  end

  if (WHOLE) begin : g_whole
    localparam int CYCLES = 128 / LANES;
    localparam int COUNT_W = $clog2(CYCLES);
    localparam int PART_W = $clog2(16 / LANES);

    logic [COUNT_W-1:0]   count;
    logic                 last_cycle;
    logic [2:0]           issue_candidate;
    logic [COUNT_W-1:0]   stage_count [1:SUM_STAGE];
    logic                 stage_valid [1:SUM_STAGE];
    logic [PART_W-1:0]    part;
    logic [GROUP_W-1:0]   group_sum [GROUPS];
    logic [GROUP_W-1:0]   stage_sum [GROUPS];
    logic [ERR_W-1:0]     lanes_total;
    logic [2*LANES-1:0]   lane_indices;

    // block sequencer
    assign last_cycle = &count;
    assign win_advance = can_start && (!busy || last_cycle);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        busy <= 1'b0;
        count <= '0;
      end else begin
        busy <= win_advance || (busy && !last_cycle);
        if (busy) begin
          count <= count + 1'b1;
        end
      end
    end

    // issue to the lanes
    assign issue_candidate = 3'(count >> PART_W);

    always_ff @(posedge clk) begin
      lane_palettes <= bank_palettes[2*PAL_W*issue_candidate +: 2*PAL_W];
      stage_endpoints[1] <= bank_endpoints[EP_W*issue_candidate +: EP_W];
      stage_count[1] <= count;
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        stage_valid[1] <= 1'b0;
      end else begin
        stage_valid[1] <= busy;
      end
    end

    for (genvar s = 2; s <= SUM_STAGE; s++) begin : g_stage
      always_ff @(posedge clk) begin
        stage_count[s] <= stage_count[s-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          stage_valid[s] <= 1'b0;
        end else begin
          stage_valid[s] <= stage_valid[s-1];
        end
      end
    end

    assign lane_position = POSITION_W'(stage_count[1] * LANES);

    always_comb begin
      lane_enable = '0;
      for (int s = 1; s <= 1 + PIXEL_EVAL_LATENCY; s++) begin
        lane_enable = lane_enable | {LANES{stage_valid[s]}};
      end
    end

    // lane error groups
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_comb begin
        group_sum[g] = '0;
        for (int l = 4 * g; l < 4 * g + 4 && l < LANES; l++) begin
          group_sum[g] = group_sum[g] + GROUP_W'(lane_error[l]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        lane_indices[2*l +: 2] <= lane_index[l];
      end
    end

    // candidate sums
    always_ff @(posedge clk) begin
      stage_sum <= group_sum;
    end

    assign part = stage_count[SUM_STAGE][PART_W-1:0];

    always_comb begin
      lanes_total = '0;
      for (int g = 0; g < GROUPS; g++) begin
        lanes_total = lanes_total + ERR_W'(stage_sum[g]);
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[SUM_STAGE]) begin
        candidate_sum <= (part == '0 ? '0 : candidate_sum) + lanes_total;
        for (int slice = 0; slice < 16 / LANES; slice++) begin
          if (part == PART_W'(slice)) begin
            candidate_indices[2*LANES*slice +: 2*LANES] <= lane_indices;
          end
        end
      end
      candidate_number <= 3'(stage_count[SUM_STAGE] >> PART_W);
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        candidate_done <= 1'b0;
      end else begin
        candidate_done <= stage_valid[SUM_STAGE] && &part;
      end
    end
  end else begin : g_spanning
    logic [6:0]         base;
    logic               last_cycle;
    logic [LANES-1:0]   issue_lanes;
    logic [2:0]         first_candidate;
    logic [2:0]         second_candidate;
    logic [2*PAL_W-1:0] second_pair;
    logic [6:0]         stage_base [1:SUM_STAGE];
    logic [LANES-1:0]   stage_lanes [1:SUM_STAGE];
    logic               stage_done [1:SUM_STAGE];
    logic [GROUP_W-1:0] group_sum [2][GROUPS];
    logic [GROUP_W-1:0] stage_sum [2][GROUPS];
    logic [1:0]         lane_index_stage [LANES];
    logic [ERR_W-1:0]   slot_sum [2];
    logic [IDX_W-1:0]   slot_indices [2];
    logic [ERR_W-1:0]   slot_sum_next [2];
    logic [IDX_W-1:0]   slot_indices_next [2];
    logic               done_slot;

    // block sequencer
    assign last_cycle = base >= 7'(128 - LANES);
    assign win_advance = can_start && (!busy || last_cycle);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        busy <= 1'b0;
        base <= '0;
      end else begin
        busy <= win_advance || (busy && !last_cycle);
        base <= busy ? base + 7'(LANES) : '0;
      end
    end

    // In the last cycle of a block the lanes past evaluation 127 take the start of the
    // next block, but only if the window advances in that cycle.
    for (genvar l = 0; l < LANES; l++) begin : g_issue
      assign issue_lanes[l] = busy && ({1'b0, base} + 8'(l) < 8'd128 || win_advance);
    end

    assign first_candidate = base[6:4];
    assign second_candidate = first_candidate + 3'd1;
    assign second_pair = first_candidate == 3'd7 ? cand_palettes[2*PAL_W-1:0] : bank_palettes[2*PAL_W*second_candidate +: 2*PAL_W];

    always_ff @(posedge clk) begin
      lane_palettes <= {second_pair, bank_palettes[2*PAL_W*first_candidate +: 2*PAL_W]};
      stage_endpoints[1] <= bank_endpoints[EP_W*first_candidate +: EP_W];
      stage_base[1] <= base;
      window_pixels[2*BLOCK_RGB_W-1:BLOCK_RGB_W] <= win_next[BLOCK_RGB_W-1:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        stage_lanes[1] <= '0;
        stage_done[1] <= 1'b0;
      end else begin
        stage_lanes[1] <= issue_lanes;
        stage_done[1] <= busy && base[3:0] >= 4'(16 - LANES);
      end
    end

    for (genvar s = 2; s <= SUM_STAGE; s++) begin : g_stage
      always_ff @(posedge clk) begin
        stage_base[s] <= stage_base[s-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          stage_lanes[s] <= '0;
          stage_done[s] <= 1'b0;
        end else begin
          stage_lanes[s] <= stage_lanes[s-1];
          stage_done[s] <= stage_done[s-1];
        end
      end
    end

    assign lane_position = stage_base[1];

    always_comb begin
      lane_enable = '0;
      for (int s = 1; s <= 1 + PIXEL_EVAL_LATENCY; s++) begin
        lane_enable = lane_enable | stage_lanes[s];
      end
    end

    // lane errors by candidate parity
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_sum[slot][g] = '0;
          for (int l = 4 * g; l < 4 * g + 4 && l < LANES; l++) begin
            logic parity;

            parity = stage_base[OUTPUT_STAGE][4:0] + 5'(l) >= 5'd16;
            if (stage_lanes[OUTPUT_STAGE][l] && parity == 1'(slot)) begin
              group_sum[slot][g] = group_sum[slot][g] + GROUP_W'(lane_error[l]);
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_sum <= group_sum;
      lane_index_stage <= lane_index;
    end

    // Two candidates can share a cycle, so each parity keeps its own running sum and
    // indices, and the one that finishes moves on to the compare.
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        logic starts;

        starts = 1'b0;
        slot_indices_next[slot] = slot_indices[slot];
        for (int l = 0; l < LANES; l++) begin
          logic [4:0] evaluation;

          evaluation = stage_base[SUM_STAGE][4:0] + 5'(l);
          if (stage_lanes[SUM_STAGE][l] && evaluation[4] == 1'(slot)) begin
            slot_indices_next[slot][2*evaluation[3:0] +: 2] = lane_index_stage[l];
            if (evaluation[3:0] == 4'd0) begin
              starts = 1'b1;
            end
          end
        end
        slot_sum_next[slot] = starts ? '0 : slot_sum[slot];
        for (int g = 0; g < GROUPS; g++) begin
          slot_sum_next[slot] = slot_sum_next[slot] + ERR_W'(stage_sum[slot][g]);
        end
      end
    end

    assign done_slot = stage_base[SUM_STAGE][4];

    always_ff @(posedge clk) begin
      slot_sum <= slot_sum_next;
      slot_indices <= slot_indices_next;
      if (stage_done[SUM_STAGE]) begin
        candidate_sum <= slot_sum_next[done_slot];
        candidate_indices <= slot_indices_next[done_slot];
      end
      candidate_number <= stage_base[SUM_STAGE][6:4];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        candidate_done <= 1'b0;
      end else begin
        candidate_done <= stage_done[SUM_STAGE];
      end
    end
  end

  // The bank is rewritten at the next advance, before the last candidates of a block reach
  // the compare, so each evaluation carries its candidate's endpoints along.
  for (genvar s = 2; s <= TOTAL_STAGE; s++) begin : g_endpoint_stage
    always_ff @(posedge clk) begin
      stage_endpoints[s] <= stage_endpoints[s-1];
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tce_lane #(
      .LANE(l)
    ) u_lane (
      .clk       (clk),
      .rst_sync_n(rst_sync_n),
      .scan_en   (scan_en),
      .enable    (lane_enable[l]),
      .position  (lane_position),
      .pixels    (window_pixels),
      .palettes  (lane_palettes),
      .error     (lane_error[l]),
      .index     (lane_index[l])
    );
  end

  // best so far
  assign better = candidate_number == 3'd0 || candidate_sum < best_error;

  always_ff @(posedge clk) begin
    if (candidate_done && better) begin
      best_error <= candidate_sum;
      best_indices <= candidate_indices;
      best_endpoints <= stage_endpoints[TOTAL_STAGE];
    end

    // The window still holds this block when its first candidate finishes.
    if (candidate_done && candidate_number == 3'd0) begin
      result_tag <= window_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      srch_valid <= 1'b0;
    end else begin
      srch_valid <= candidate_done && candidate_number == 3'd7;
    end
  end

  assign srch_result = {result_tag, best_endpoints, best_indices, best_error[ERR_W-1:ERR16_W] != '0 ? 16'hFFFF : best_error[ERR16_W-1:0]};

endmodule
