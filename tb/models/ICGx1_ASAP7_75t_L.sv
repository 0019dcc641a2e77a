// Behavioural model of the library's clock gate cell, for the project's own simulations.
// The enable is held by a latch that is open while CLK is low, so GCLK never glitches.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
