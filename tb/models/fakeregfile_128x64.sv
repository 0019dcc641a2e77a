// Simulation model of the 128 x 64 register-file RAM, with the pins of its LEF view.
// The write port stores the bits that wmask_in selects on the rising edge of wclk.
// The read port loads rdata_out on the rising edge of rclk when ren_in is high, and
// holds it otherwise. A read and a write of one address on the same edge (both clocks
// tied together) return the word as it was before the write.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
