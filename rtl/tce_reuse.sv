// Reuse test: last frame's endpoints refitted to the converted pixels of the block.
// The record is captured at blk_start and its palettes are decoded into registers, one per ETC2
// sub-block. Each converted pair is scored by two pixel evaluators against its sub-block's palette,
// and the pair errors, indices and pixels are gathered. With the last pair the decision register
// is loaded, and it feeds the dispatch loop of the ingress, so dec_valid and dec_pass come from flops.
module tce_reuse
  import tce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,
  input  logic                   codec,
  input  logic [THRESH_W-1:0]    threshold,
  input  logic                   blk_start,
  input  logic [TAG_W-1:0]       blk_tag,
  input  logic                   blk_last,
  input  logic                   blk_has_record,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_W-1:0]    blk_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   blk_reuse_active,
  input  logic                   pair_valid,
  input  logic [2:0]             pair_index,
  input  logic [2*PIX_W-1:0]     pair_rgb,
  output logic                   dec_valid,
  output logic                   dec_pass,
  output logic [BLOCK_RGB_W-1:0] dec_pixels,
  output logic [TAG_W-1:0]       dec_tag,
  output logic                   dec_last,
  output logic [RESULT_W-1:0]    dec_result
);

  // The evaluator's latency counts its input register, so a pair's result comes
  // PIXEL_EVAL_LATENCY cycles after the pair is presented.
  localparam int DELAY = PIXEL_EVAL_LATENCY;

  logic gated_clk;
  logic start_delayed;
  logic [DELAY-1:0] track_valid;

  tce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_sync_n | blk_start | start_delayed | pair_valid | (|track_valid) | dec_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Block context at blk_start
  logic [TAG_W-1:0] front_tag;
  logic front_last;
  logic front_has_record;
  logic front_reuse_active;
  logic [EP_W-1:0] front_endpoints;

  always_ff @(posedge gated_clk) begin
    if (blk_start) begin
      front_tag <= blk_tag;
      front_last <= blk_last;
      front_has_record <= blk_has_record;
      front_reuse_active <= blk_reuse_active;
      front_endpoints <= blk_record[RECORD_W-1:ERR16_W];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) start_delayed <= 1'b0;
    else start_delayed <= blk_start;
  end

  // Reusable record
  function automatic logic second_base_outside(input logic [4:0] base, input logic [2:0] delta);
    return 6'({1'b0, base} + {{3{delta[2]}}, delta}) > 6'd31;
  endfunction

  wire etc2_overflow = second_base_outside(front_endpoints[47:43], front_endpoints[42:40])
                     | second_base_outside(front_endpoints[39:35], front_endpoints[34:32])
                     | second_base_outside(front_endpoints[31:27], front_endpoints[26:24]);
  wire etc2_reusable = !front_endpoints[17] | !etc2_overflow;

  wire [9:0] astc_sum_first = 10'(front_endpoints[47:40]) + 10'(front_endpoints[31:24]) + 10'(front_endpoints[15:8]);
  wire [9:0] astc_sum_second = 10'(front_endpoints[39:32]) + 10'(front_endpoints[23:16]) + 10'(front_endpoints[7:0]);
  wire astc_reusable = astc_sum_second >= astc_sum_first;

  wire reusable = codec ? astc_reusable : etc2_reusable;

  // Palettes of the record
  logic [PAL_W-1:0] palette_first;
  logic [PAL_W-1:0] palette_second;
  logic [PAL_W-1:0] decoded_first;
  logic [PAL_W-1:0] decoded_second;

  tce_palette u_palette_first (
    .codec     (codec),
    .endpoints (front_endpoints),
    .sub_block (1'b0),
    .palette   (decoded_first)
  );

  tce_palette u_palette_second (
    .codec     (codec),
    .endpoints (front_endpoints),
    .sub_block (1'b1),
    .palette   (decoded_second)
  );

  always_ff @(posedge gated_clk) begin
    if (start_delayed) begin
      palette_first <= decoded_first;
      palette_second <= decoded_second;
    end
  end

  // Sub-block of each pair
  // Bit i of the mask is the ETC2 sub-block of pair i, so the second sub-block is the odd pairs without flip and pairs 4 to 7 with flip.
  wire [7:0] second_mask = codec ? 8'h00 : (front_endpoints[16] ? 8'hF0 : 8'hAA);
  logic [7:0] select_second;

  always_ff @(posedge gated_clk) begin
    if (start_delayed) select_second <= second_mask;
    else select_second <= select_second >> 1;
  end

  wire [PAL_W-1:0] pair_palette = select_second[0] ? palette_second : palette_first;

  // Pixel evaluation
  logic [17:0] even_error;
  logic [17:0] odd_error;
  logic [1:0] even_index;
  logic [1:0] odd_index;

  tce_pixel_eval u_eval_even (
    .clk     (gated_clk),
    .pixel   (pair_rgb[PIX_W-1:0]),
    .palette (pair_palette),
    .error   (even_error),
    .index   (even_index)
  );

  tce_pixel_eval u_eval_odd (
    .clk     (gated_clk),
    .pixel   (pair_rgb[2*PIX_W-1:PIX_W]),
    .palette (pair_palette),
    .error   (odd_error),
    .index   (odd_index)
  );

  // Pair tracking beside the evaluators
  logic [2:0] track_index [DELAY];
  logic [2*PIX_W-1:0] track_rgb [DELAY];

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      track_valid <= '0;
    end else begin
      track_valid[0] <= pair_valid;
      for (int s = 1; s < DELAY; s++) begin
        track_valid[s] <= track_valid[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    track_index[0] <= pair_index;
    track_rgb[0] <= pair_rgb;
    for (int s = 1; s < DELAY; s++) begin
      track_index[s] <= track_index[s-1];
      track_rgb[s] <= track_rgb[s-1];
    end
  end

  wire scored = track_valid[DELAY-1];
  wire first_pair = scored && track_index[DELAY-1] == 3'd0;
  wire last_pair = scored && track_index[DELAY-1] == 3'd7;

  // Block context for the decision
  // The context moves on with the first scored pair, because the next blk_start can come before this block's decision.
  logic [TAG_W-1:0] back_tag;
  logic back_last;
  logic back_eligible;
  logic [EP_W-1:0] back_endpoints;

  always_ff @(posedge gated_clk) begin
    if (first_pair) begin
      back_tag <= front_tag;
      back_last <= front_last;
      back_eligible <= front_has_record & front_reuse_active & reusable;
      back_endpoints <= front_endpoints;
    end
  end

  // Block error, indices and pixels
  logic [ERR_W-1:0] error_sum;
  logic [IDX_W-5:0] index_gather;
  logic [BLOCK_RGB_W-2*PIX_W-1:0] rgb_gather;

  wire [ERR_W-1:0] block_error = error_sum + ERR_W'(even_error) + ERR_W'(odd_error);
  wire [ERR16_W-1:0] block_error16 = (|block_error[ERR_W-1:ERR16_W]) ? {ERR16_W{1'b1}} : block_error[ERR16_W-1:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) error_sum <= '0;
    else if (scored) error_sum <= last_pair ? '0 : block_error;
  end

  always_ff @(posedge gated_clk) begin
    if (scored) begin
      index_gather <= {odd_index, even_index, index_gather[IDX_W-5:4]};
      rgb_gather <= {track_rgb[DELAY-1], rgb_gather[BLOCK_RGB_W-2*PIX_W-1:2*PIX_W]};
    end
  end

  // Decision register
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      dec_valid <= 1'b0;
      dec_pass <= 1'b0;
    end else begin
      dec_valid <= last_pair;
      dec_pass <= last_pair & back_eligible & (block_error <= ERR_W'(threshold));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (last_pair) begin
      dec_last <= back_last;
      dec_pixels <= {track_rgb[DELAY-1], rgb_gather};
      dec_result <= {back_tag, back_endpoints, odd_index, even_index, index_gather, block_error16};
    end
  end

  assign dec_tag = dec_result[RESULT_W-1:RESULT_W-TAG_W];

endmodule
