// We build the eight candidate endpoint sets of the block in the next window slot, and the
// palettes of every candidate, while the lanes still work on the current block. The block
// statistics take one row of four pixels per cycle, and four palette units then go through
// the candidates two at a time. Ready rises eleven cycles after the slot becomes valid and
// holds until the search advances the window.
module tce_cand
  import tce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,
  input  logic                   codec,
  input  logic                   next_valid,
  input  logic [BLOCK_RGB_W-1:0] next_pixels,
  input  logic                   advance,
  output logic                   ready,
  output logic [8*EP_W-1:0]      endpoints,
  output logic [16*PAL_W-1:0]    palettes
);

  localparam logic [3:0] STEP_FIRST_PAIR = 4'd6;
  localparam logic [3:0] STEP_READY = 4'd11;

  logic                  cand_clk;
  logic [3:0]            step;
  logic [3:0]            row_select;
  logic [4*PIX_W-1:0]    row_pixels;
  logic                  row_valid;
  logic                  row_first;
  logic                  row_upper;
  logic                  row_lower_first;
  logic [7:0]            row_minimum [3];
  logic [7:0]            row_maximum [3];
  logic [8:0]            row_left [3];
  logic [8:0]            row_right [3];
  logic [9:0]            row_total [3];
  logic [7:0]            minimum [3];
  logic [7:0]            maximum [3];
  logic [10:0]           left_sum [3];
  logic [10:0]           right_sum [3];
  logic [10:0]           top_sum [3];
  logic [10:0]           bottom_sum [3];
  logic [7:0]            channel_range [3];
  logic [7:0]            red_green_spread;
  logic [7:0]            range [3];
  logic [7:0]            spread;
  logic [7:0]            mean [3];
  logic [2:0]            table_base;
  logic [23:0]           etc2_colours [2];
  logic [1:0]            etc2_differential;
  logic [2:0]            astc_keep_order;
  logic [8*EP_W-1:0]     candidates;
  logic [1:0]            pair;
  logic [2*EP_W-1:0]     staged_endpoints;
  logic [4*PAL_W-1:0]    pair_palettes;

  // Palettes and statistics hold while the gate is shut, and the palette register below
  // shifts on every gated edge, so the gate must close once ready is set.
  tce_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance || (next_valid && !ready) || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (cand_clk)
  );

  // step counter
  assign ready = step == STEP_READY;

  // The row select is kept one-hot beside the step, which saves the decode in front of
  // the wide row multiplexer.
  always_ff @(posedge cand_clk) begin
    if (!rst_sync_n || advance) begin
      step <= 4'd0;
      row_select <= 4'b0001;
    end else if (!ready && (step != 4'd0 || next_valid)) begin
      step <= step + 4'd1;
      row_select <= {row_select[2:0], row_select[3]};
    end
  end

  // row reduction
  always_comb begin
    row_pixels = '0;
    for (int r = 0; r < 4; r++) begin
      row_pixels = row_pixels | (next_pixels[4*PIX_W*r +: 4*PIX_W] & {4*PIX_W{row_select[r]}});
    end
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_row
    logic [7:0] value [4];
    logic [7:0] low_left;
    logic [7:0] low_right;
    logic [7:0] high_left;
    logic [7:0] high_right;

    for (genvar x = 0; x < 4; x++) begin : g_pixel
      assign value[x] = row_pixels[PIX_W*x + 8*ch +: 8];
    end

    assign low_left = value[1] < value[0] ? value[1] : value[0];
    assign low_right = value[3] < value[2] ? value[3] : value[2];
    assign high_left = value[1] > value[0] ? value[1] : value[0];
    assign high_right = value[3] > value[2] ? value[3] : value[2];

    always_ff @(posedge cand_clk) begin
      row_minimum[ch] <= low_right < low_left ? low_right : low_left;
      row_maximum[ch] <= high_right > high_left ? high_right : high_left;
      row_left[ch] <= {1'b0, value[0]} + {1'b0, value[1]};
      row_right[ch] <= {1'b0, value[2]} + {1'b0, value[3]};
      row_total[ch] <= {2'b00, value[0]} + {2'b00, value[1]} + {2'b00, value[2]} + {2'b00, value[3]};
    end
  end

  // The row flags travel with the row values, so the statistics stage needs no decode.
  always_ff @(posedge cand_clk) begin
    if (!rst_sync_n || advance) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= step < 4'd4 && (step != 4'd0 || next_valid);
    end
  end

  always_ff @(posedge cand_clk) begin
    row_first <= row_select[0];
    row_upper <= row_select[0] || row_select[1];
    row_lower_first <= row_select[2];
  end

  // block statistics
  for (genvar ch = 0; ch < 3; ch++) begin : g_statistics
    // Each half sum starts at 4 and the two that make the block sum add 8, so the
    // rounded means are plain shifts of the sums.
    always_ff @(posedge cand_clk) begin
      if (row_valid) begin
        minimum[ch] <= row_first || row_minimum[ch] < minimum[ch] ? row_minimum[ch] : minimum[ch];
        maximum[ch] <= row_first || row_maximum[ch] > maximum[ch] ? row_maximum[ch] : maximum[ch];
        left_sum[ch] <= (row_first ? 11'd4 : left_sum[ch]) + {2'b00, row_left[ch]};
        right_sum[ch] <= (row_first ? 11'd4 : right_sum[ch]) + {2'b00, row_right[ch]};
        if (row_upper) begin
          top_sum[ch] <= (row_first ? 11'd4 : top_sum[ch]) + {1'b0, row_total[ch]};
        end else begin
          bottom_sum[ch] <= (row_lower_first ? 11'd4 : bottom_sum[ch]) + {1'b0, row_total[ch]};
        end
      end
    end
  end

  // ranges, spread and means
  for (genvar ch = 0; ch < 3; ch++) begin : g_derive
    assign channel_range[ch] = maximum[ch] - minimum[ch];

    always_ff @(posedge cand_clk) begin
      range[ch] <= channel_range[ch];
      mean[ch] <= 8'(({1'b0, left_sum[ch]} + {1'b0, right_sum[ch]}) >> 4);
    end
  end

  assign red_green_spread = channel_range[1] > channel_range[0] ? channel_range[1] : channel_range[0];

  always_ff @(posedge cand_clk) begin
    spread <= channel_range[2] > red_green_spread ? channel_range[2] : red_green_spread;
  end

  // ETC2 colours of each flip
  for (genvar flip = 0; flip < 2; flip++) begin : g_flip
    logic [2:0] delta_fits;
    logic [23:0] differential_colours;
    logic [23:0] individual_colours;

    for (genvar ch = 0; ch < 3; ch++) begin : g_channel
      logic [7:0] first_mean;
      logic [7:0] second_mean;
      logic [5:0] first_5bit;
      logic [5:0] second_5bit;
      logic [4:0] first_base;
      logic [4:0] second_base;
      logic [5:0] delta;
      logic [4:0] first_4bit;
      logic [4:0] second_4bit;
      logic [3:0] first_nibble;
      logic [3:0] second_nibble;

      assign first_mean = flip == 0 ? left_sum[ch][10:3] : top_sum[ch][10:3];
      assign second_mean = flip == 0 ? right_sum[ch][10:3] : bottom_sum[ch][10:3];
      assign first_5bit = 6'(({1'b0, first_mean} + 9'd4) >> 3);
      assign second_5bit = 6'(({1'b0, second_mean} + 9'd4) >> 3);
      assign first_base = first_5bit[5] ? 5'd31 : first_5bit[4:0];
      assign second_base = second_5bit[5] ? 5'd31 : second_5bit[4:0];
      assign delta = {1'b0, second_base} - {1'b0, first_base};
      assign delta_fits[ch] = delta[5:2] == 4'b0000 || delta[5:2] == 4'b1111;
      assign differential_colours[23-8*ch -: 8] = {first_base, delta[2:0]};

      assign first_4bit = 5'(({1'b0, first_mean} + 9'd8) >> 4);
      assign second_4bit = 5'(({1'b0, second_mean} + 9'd8) >> 4);
      assign first_nibble = first_4bit[4] ? 4'd15 : first_4bit[3:0];
      assign second_nibble = second_4bit[4] ? 4'd15 : second_4bit[3:0];
      assign individual_colours[23-8*ch -: 8] = {first_nibble, second_nibble};
    end

    always_ff @(posedge cand_clk) begin
      etc2_differential[flip] <= &delta_fits;
      etc2_colours[flip] <= &delta_fits ? differential_colours : individual_colours;
    end
  end

  // Candidates 1 to 3 have Q >= P in every channel, so only 4 to 6 can need their
  // endpoints swapped, which happens when the swapped range exceeds the sum of the other two.
  always_ff @(posedge cand_clk) begin
    astc_keep_order[0] <= {1'b0, channel_range[1]} + {1'b0, channel_range[2]} >= {1'b0, channel_range[0]};
    astc_keep_order[1] <= {1'b0, channel_range[0]} + {1'b0, channel_range[2]} >= {1'b0, channel_range[1]};
    astc_keep_order[2] <= {1'b0, channel_range[0]} + {1'b0, channel_range[1]} >= {1'b0, channel_range[2]};
  end

  // table choice
  always_comb begin
    if (spread < 8'd24) begin
      table_base = 3'd0;
    end else if (spread < 8'd64) begin
      table_base = 3'd2;
    end else begin
      table_base = 3'd4;
    end
  end

  // endpoint sets
  for (genvar c = 0; c < 8; c++) begin : g_candidate
    logic [2:0]      table_number;
    logic [EP_W-1:0] etc2_endpoints;
    logic [EP_W-1:0] astc_endpoints;

    assign table_number = table_base + 3'(c >> 1);
    assign etc2_endpoints = {etc2_colours[c % 2], table_number, table_number, etc2_differential[c % 2], 1'(c % 2), 16'h0000};

    for (genvar ch = 0; ch < 3; ch++) begin : g_channel
      logic [7:0] low;
      logic [7:0] high;

      if (c == 0) begin : g_extremes
        assign low = minimum[ch];
        assign high = maximum[ch];
      end else if (c <= 3) begin : g_inset
        logic [7:0] inset;

        assign inset = range[ch] >> (5 - c);
        assign low = minimum[ch] + inset;
        assign high = maximum[ch] - inset;
      end else if (c <= 6) begin : g_swapped
        logic reversed;

        assign reversed = (ch == c - 4) ? astc_keep_order[c-4] : !astc_keep_order[c-4];
        assign low = reversed ? maximum[ch] : minimum[ch];
        assign high = reversed ? minimum[ch] : maximum[ch];
      end else begin : g_mean
        assign low = mean[ch];
        assign high = mean[ch];
      end

      assign astc_endpoints[47-16*ch -: 8] = low;
      assign astc_endpoints[39-16*ch -: 8] = high;
    end

    assign candidates[EP_W*c +: EP_W] = codec ? astc_endpoints : etc2_endpoints;
  end

  always_ff @(posedge cand_clk) begin
    endpoints <= candidates;
  end

  // palettes of candidate pairs
  assign pair = 2'(step - STEP_FIRST_PAIR);

  always_ff @(posedge cand_clk) begin
    staged_endpoints <= candidates[2*EP_W*pair +: 2*EP_W];
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_palette
    tce_palette u_palette (
      .codec    (codec),
      .endpoints(staged_endpoints[EP_W*(unit/2) +: EP_W]),
      .sub_block(1'(unit % 2)),
      .palette  (pair_palettes[PAL_W*unit +: PAL_W])
    );
  end

  // The last four shifts before ready leave candidate pair 0 at the bottom.
  always_ff @(posedge cand_clk) begin
    palettes <= {pair_palettes, palettes[16*PAL_W-1:4*PAL_W]};
  end

endmodule
