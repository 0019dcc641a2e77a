// Simulation model of the 256 x 64 single-port RAM, with the pins of its LEF view.
// Read data changes after the rising edge of clk when ce_in is high. A write replaces
// the word, and rd_out then shows the word as it was before the write (read-first).
// With ce_in low the RAM does nothing and rd_out keeps its value.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
