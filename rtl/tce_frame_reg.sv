// Frame sideband register, without reset so that abutted instances chain it through a reset
module tce_frame_reg
  import tce_pkg::*;
(
  input  logic               clk,
  input  logic [FRAME_W-1:0] frame_in,
  output logic [FRAME_W-1:0] frame_out
);

  always_ff @(posedge clk) begin
    frame_out <= frame_in;
  end

endmodule
