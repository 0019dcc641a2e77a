// Simulation model of the 128 x 64 register-file RAM, with the pins of its LEF view.
// The write port stores the bits that wmask_in selects on the rising edge of wclk.
// The read port loads rdata_out on the rising edge of rclk when ren_in is high. A read
// and a write of one address on the same edge (both clocks tied together) return the
// word as it was before the write.

// Reads of every instance, which the testbench compares with the specification's figure
package fakeregfile_128x64_counts;
  longint unsigned reads = 0;
endpackage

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
  logic        read_before;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is good only in the cycle after the read: the kit's own model makes it
  // unknown at every edge with ren_in low. A two-state simulator would turn that into
  // a constant, which can equal the word read, so the word is inverted instead, once,
  // at the second edge. A design that takes rdata_out later than the cycle after its
  // read then sees every bit wrong.
  always_ff @(posedge rclk) begin
    read_before <= ren_in;
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else if (read_before) begin
      rdata_out <= ~rdata_out;
    end
  end

  // Blocking, so that instances reading at the same edge all count
  always @(posedge rclk) begin
    if (ren_in === 1'b1) fakeregfile_128x64_counts::reads++;
  end

endmodule
