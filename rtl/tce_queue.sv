// Search queue: 128 entries of {tag, pixels} across seven RAM slices, and the read window.
// A block that fails the reuse test is written in the cycle after its decision. Entries
// are read in order into a prefetch stage (the RAM output registers), from which the
// window's next block is refilled, so the window holds the current and the next block
// and a third waits behind them. Each entry read out returns its slot to the ingress.
module tce_queue
  import tce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  input  logic                   dec_valid,
  input  logic                   dec_pass,
  input  logic [BLOCK_RGB_W-1:0] dec_pixels,
  input  logic [TAG_W-1:0]       dec_tag,

  output logic [ENTRY_W-1:0]     win_cur,
  output logic                   win_next_valid,
  output logic [ENTRY_W-1:0]     win_next,
  input  logic                   win_advance,
  output logic                   slot_return
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int SLICES = (ENTRY_W + 63) / 64;
  localparam int LAST_SLICE_W = ENTRY_W - 64 * (SLICES - 1);

  logic                 unit_clk;
  logic                 unit_busy;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic                 write_go;
  logic                 write_pending;
  logic                 read_go;
  logic [1:0]           read_stage;
  logic                 prefetch_valid;
  logic                 refill;
  logic [ENTRY_W-1:0]   entry_in;
  logic [ENTRY_W-1:0]   entry_out;

  assign entry_in = {dec_tag, dec_pixels};
  assign write_go = dec_valid & ~dec_pass;
  assign refill = prefetch_valid & (~win_next_valid | win_advance);
  assign read_go = (count != 0) & ~(|read_stage) & (~prefetch_valid | refill);

  assign unit_busy = ~rst_sync_n | write_go | write_pending | read_go | (|read_stage)
                     | refill | win_advance | slot_return;

  tce_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_busy),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // RAM slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int WIDTH = (slice == SLICES - 1) ? LAST_SLICE_W : 64;

    tce_sram_2p #(.WIDTH(WIDTH)) u_ram (
      .clk          (unit_clk),
      .write        (write_go),
      .write_address(write_pointer),
      .write_data   (entry_in[64*slice +: WIDTH]),
      .read         (read_go),
      .read_address (read_pointer),
      .read_data    (entry_out[64*slice +: WIDTH])
    );
  end

  // Pointers
  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      write_pending <= 1'b0;
      read_stage <= '0;
      prefetch_valid <= 1'b0;
      slot_return <= 1'b0;
    end else begin
      write_pending <= write_go;
      slot_return <= read_go;
      read_stage <= {read_stage[0], read_go};

      if (write_go) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_go) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(write_go) - (POINTER_W+1)'(read_go);

      if (read_stage[1]) begin
        prefetch_valid <= 1'b1;
      end else if (refill) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  // Read window
  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      win_next_valid <= 1'b0;
    end else begin
      if (refill) begin
        win_next_valid <= 1'b1;
      end else if (win_advance) begin
        win_next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (win_advance) begin
      win_cur <= win_next;
    end
    if (refill) begin
      win_next <= entry_out;
    end
  end

endmodule
