// A search lane picks the pixel and the sub-block palette of the evaluation it owns this
// cycle and scores them in a pixel evaluator. Lane l takes evaluation k = position + l of the
// order k = 16c + p, so its pixel is k mod 16 and its candidate's flip bit is bit 4 of k.
// Where the lane count does not divide 128, k may run into the next candidate or the next
// block, and the lane then reads the second palette pair or the next block's pixels.
module tce_lane
  import tce_pkg::*;
#(
  parameter int  LANE = 0,
  localparam int SOURCES = (128 % LANES == 0) ? 1 : 2,
  localparam int POSITION_W = (SOURCES == 1) ? 5 : 7
) (
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            scan_en,
  input  logic                            enable,
  input  logic [POSITION_W-1:0]           position,
  input  logic [SOURCES*BLOCK_RGB_W-1:0]  pixels,
  input  logic [SOURCES*2*PAL_W-1:0]      palettes,
  output logic [17:0]                     error,
  output logic [1:0]                      index
);

  logic             lane_clk;
  logic [4:0]       evaluation;
  logic [3:0]       pixel_number;
  logic             sub_block;
  logic [PIX_W-1:0] pixel_select;
  logic [PAL_W-1:0] palette_select;
  logic [PIX_W-1:0] pixel;
  logic [PAL_W-1:0] palette;

  tce_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // evaluation of this lane
  if (SOURCES == 1) begin : g_whole
    assign evaluation = position + 5'(LANE);
    assign pixel_select = pixels[PIX_W*pixel_number +: PIX_W];
    assign palette_select = palettes[PAL_W*sub_block +: PAL_W];
  end else begin : g_spanning
    logic next_block;
    logic next_candidate;

    assign evaluation = position[4:0] + 5'(LANE);
    assign next_block = {1'b0, position} >= 8'(128 - LANE);
    assign next_candidate = evaluation[4] ^ position[4];
    assign pixel_select = pixels[BLOCK_RGB_W*next_block + PIX_W*pixel_number +: PIX_W];
    assign palette_select = palettes[2*PAL_W*next_candidate + PAL_W*sub_block +: PAL_W];
  end

  assign pixel_number = evaluation[3:0];
  assign sub_block = evaluation[4] ? pixel_number[3] : pixel_number[1];

  // lane input registers
  always_ff @(posedge lane_clk) begin
    pixel <= pixel_select;
    palette <= palette_select;
  end

  tce_pixel_eval u_pixel_eval (
    .clk    (lane_clk),
    .pixel  (pixel),
    .palette(palette),
    .error  (error),
    .index  (index)
  );

endmodule
