// We score one pixel against the four colours of a palette and keep the nearest, lower
// position first on equal errors. The three stages take the channel distances, the sums of
// their squares, and the least of the four sums. It has no enable or reset, so its owner
// gates the clock while it is idle.
module tce_pixel_eval
  import tce_pkg::*;
(
  input  logic             clk,
  input  logic [PIX_W-1:0] pixel,
  input  logic [PAL_W-1:0] palette,
  output logic [17:0]      error,
  output logic [1:0]       index
);

  logic [7:0]  distance [4][3];
  logic [17:0] colour_error [4];
  logic        low_wins_01;
  logic        low_wins_02;
  logic        low_wins_03;
  logic        low_wins_12;
  logic        low_wins_13;
  logic        low_wins_23;
  logic        select_1;
  logic        select_2;
  logic        select_3;

  // channel distances
  for (genvar i = 0; i < 4; i++) begin : g_colour
    for (genvar ch = 0; ch < 3; ch++) begin : g_channel
      logic [7:0] pixel_value;
      logic [7:0] colour_value;
      logic [8:0] difference;

      assign pixel_value = pixel[8*ch +: 8];
      assign colour_value = palette[24*i+8*ch +: 8];
      assign difference = {1'b0, pixel_value} - {1'b0, colour_value};

      always_ff @(posedge clk) begin
        distance[i][ch] <= difference[8] ? colour_value - pixel_value : difference[7:0];
      end
    end

    // squared error per colour
    logic [15:0] square [3];

    for (genvar ch = 0; ch < 3; ch++) begin : g_square
      assign square[ch] = distance[i][ch] * distance[i][ch];
    end

    always_ff @(posedge clk) begin
      colour_error[i] <= {2'b00, square[0]} + {2'b00, square[1]} + {2'b00, square[2]};
    end
  end

  // least error and its index
  assign low_wins_01 = colour_error[0] <= colour_error[1];
  assign low_wins_02 = colour_error[0] <= colour_error[2];
  assign low_wins_03 = colour_error[0] <= colour_error[3];
  assign low_wins_12 = colour_error[1] <= colour_error[2];
  assign low_wins_13 = colour_error[1] <= colour_error[3];
  assign low_wins_23 = colour_error[2] <= colour_error[3];
  assign select_1 = !low_wins_01 && low_wins_12 && low_wins_13;
  assign select_2 = !low_wins_02 && !low_wins_12 && low_wins_23;
  assign select_3 = !low_wins_03 && !low_wins_13 && !low_wins_23;

  always_ff @(posedge clk) begin
    index <= {select_2 || select_3, select_1 || select_3};
    error <= select_3 ? colour_error[3] : select_2 ? colour_error[2] : select_1 ? colour_error[1] : colour_error[0];
  end

endmodule
