// Queue slice: a 128 x 64 register-file RAM between its input and output registers
module tce_sram_2p #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             write,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic             write_q;
  logic [6:0]       write_address_q;
  logic [WIDTH-1:0] write_data_q;
  logic             read_q;
  logic [6:0]       read_address_q;
  logic             read_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Input registers
  always_ff @(posedge clk) begin
    write_q <= write;
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_q <= read;
    read_address_q <= read_address;
  end

  // Bits above WIDTH are written as zero and never read
  fakeregfile_128x64 u_macro (
    .wclk     (clk),
    .wen_in   (write_q),
    .waddr_in (write_address_q),
    .wdata_in (64'(write_data_q)),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_q),
    .raddr_in (read_address_q),
    .rdata_out(macro_data)
  );

  // Output register
  always_ff @(posedge clk) begin
    read_done <= read_q;
    if (read_done) begin
      read_data <= macro_data[WIDTH-1:0];
    end
  end

endmodule
