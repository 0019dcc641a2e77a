// Colour conversion from BT.709 limited-range YCbCr to RGB8, two pixels per cycle.
// From blk_start the block goes through as eight pixel pairs in consecutive cycles, pair i
// holding pixels 2i and 2i+1, which share one chroma sample and so share its six products.
// Each pair takes three stages: the full 22-bit products, the 24-bit sums, then rounding half to
// even and saturation. The rounding stage ends in the input registers of the reuse test's pixel
// evaluators, so pair_rgb is combinational from the sum registers and pair_valid marks its cycle.
module tce_csc
  import tce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic [COEFS_W-1:0]   coef,
  input  logic                 blk_start,
  input  logic [BEAT_W-1:0]    blk_ycbcr,
  output logic                 pair_valid,
  output logic [2:0]           pair_index,
  output logic [2*PIX_W-1:0]   pair_rgb
);

  localparam int PRODUCT_W = COEF_W + 9;
  localparam int SUM_W = 24;

  function automatic logic [7:0] round_saturate(input logic [SUM_W-1:0] sum);
    logic [SUM_W-11:0] whole;
    logic              round_up;
    logic [SUM_W-10:0] rounded;
    whole = sum[SUM_W-1:10];
    round_up = sum[9] & ((|sum[8:0]) | whole[0]);
    rounded = {whole[SUM_W-11], whole} + {{(SUM_W-10){1'b0}}, round_up};
    if (rounded[SUM_W-10]) return 8'd0;
    if (|rounded[SUM_W-11:8]) return 8'hFF;
    return rounded[7:0];
  endfunction

  logic gated_clk;
  logic issue_busy;
  logic [2:0] issue_next;
  logic product_valid;
  logic [2:0] product_index;

  tce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_sync_n | blk_start | issue_busy | product_valid | pair_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pair issue
  wire issue_valid = blk_start | issue_busy;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      issue_busy <= 1'b0;
      issue_next <= 3'd0;
    end else if (issue_valid) begin
      issue_busy <= issue_next != 3'd7;
      issue_next <= issue_next + 3'd1;
    end
  end

  // Pair operands
  // Pair 0 takes its operands straight from the beat, and every later pair from registers loaded a
  // cycle ahead, so the pair select stays out of the multiplier stage.
  function automatic logic [31:0] operands(input logic [BEAT_W-1:0] ycbcr, input logic [2:0] pair);
    logic [1:0] chroma_sample;
    logic [15:0] luma_pair;
    chroma_sample = {pair[2], pair[0]};
    luma_pair = ycbcr[16*pair +: 16];
    return {ycbcr[160 + 8*chroma_sample +: 8], ycbcr[128 + 8*chroma_sample +: 8], luma_pair};
  endfunction

  logic [31:0] ahead_operands;

  always_ff @(posedge gated_clk) begin
    ahead_operands <= operands(blk_ycbcr, issue_next + 3'd1);
  end

  wire [31:0] issue_operands = blk_start ? operands(blk_ycbcr, 3'd0) : ahead_operands;

  logic signed [8:0] luma [2];
  assign luma[0] = $signed({1'b0, issue_operands[7:0]}) - 9'sd16;
  assign luma[1] = $signed({1'b0, issue_operands[15:8]}) - 9'sd16;
  wire signed [8:0] u = $signed({1'b0, issue_operands[23:16]}) - 9'sd128;
  wire signed [8:0] v = $signed({1'b0, issue_operands[31:24]}) - 9'sd128;

  // Products
  logic signed [PRODUCT_W-1:0] luma_product [2][3];
  logic signed [PRODUCT_W-1:0] u_product [3];
  logic signed [PRODUCT_W-1:0] v_product [3];

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 2; j++) begin
        luma_product[j][c] <= $signed(coef[(3*c)*COEF_W +: COEF_W]) * luma[j];
      end
      u_product[c] <= $signed(coef[(3*c+1)*COEF_W +: COEF_W]) * u;
      v_product[c] <= $signed(coef[(3*c+2)*COEF_W +: COEF_W]) * v;
    end
  end

  // Sums
  logic signed [SUM_W-1:0] sum [2][3];

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < 3; c++) begin
        sum[j][c] <= SUM_W'(luma_product[j][c]) + SUM_W'(u_product[c]) + SUM_W'(v_product[c]);
      end
    end
  end

  // Rounding and saturation
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < 3; c++) begin
        pair_rgb[PIX_W*j + 8*c +: 8] = round_saturate(sum[j][c]);
      end
    end
  end

  // Stage tracking
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      product_valid <= issue_valid;
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_index <= issue_next;
    pair_index <= product_index;
  end

endmodule
