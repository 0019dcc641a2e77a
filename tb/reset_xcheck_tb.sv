// Four-state reset check of tce: no control output is X or Z once reset has acted
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Clocks
  localparam real CLK_HALF_NS = 0.3367;
  localparam real APB_HALF_NS = 2.5;

  // Cycles of each phase
  localparam int RESET_CYCLES = 40;
  localparam int ACTED_CYCLES = 6;
  localparam int RUN_CYCLES = 300;
  localparam int APB_RESET_CYCLES = 6;
  localparam int APB_ACTED_CYCLES = 3;
  localparam int APB_WAIT_LIMIT = 100;

  localparam int OUTPUTS = 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [191:0] pix_tdata = 'x;
  logic [19:0]  pix_tuser = 'x;
  logic         pix_tlast = 1'bx;
  logic         pix_tvalid = 1'b0;
  wire          pix_tready;
  logic [63:0]  hist_tdata = 'x;
  logic         hist_tlast = 1'bx;
  logic         hist_tvalid = 1'b0;
  wire          hist_tready;
  wire  [191:0] enc_tdata;
  wire  [19:0]  enc_tuser;
  wire          enc_tlast;
  wire          enc_tvalid;
  logic         enc_tready = 1'b1;
  logic [15:0]  frame_in = 'x;
  wire  [15:0]  frame_out;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  tce dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  // Watched outputs: the core side on clk, the APB side on apb_pclk
  string names [OUTPUTS] = '{"pix_tready", "hist_tready", "enc_tvalid", "enc_tlast", "scan_out",
                             "apb_pready", "apb_pslverr"};
  int    unknown_samples [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  int    samples [OUTPUTS];

  // Checking starts once each reset has reached its registers
  logic core_watch = 1'b0;
  logic apb_watch = 1'b0;

  task automatic sample(int index, logic [15:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) first_unknown_ns[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      sample(0, {15'b0, pix_tready});
      sample(1, {15'b0, hist_tready});
      sample(2, {15'b0, enc_tvalid});
      sample(3, {15'b0, enc_tlast});
      sample(4, scan_out);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      sample(5, {15'b0, apb_pready});
      sample(6, {15'b0, apb_pslverr});
    end
  end

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < APB_WAIT_LIMIT; wait_cycles++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    apb_pwrite <= 1'bx;
  endtask

  initial begin
    int failed;

    // Both resets from the start, with every register unknown
    fork
      begin
        repeat (ACTED_CYCLES) @(posedge clk);
        core_watch = 1'b1;
      end
      begin
        repeat (APB_ACTED_CYCLES) @(posedge apb_pclk);
        apb_watch = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h044);

    // Core reset alone
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    apb_read(12'h044);
    repeat (RUN_CYCLES) @(posedge clk);

    // APB reset alone
    @(posedge apb_pclk);
    apb_presetn <= 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    apb_read(12'h000);
    repeat (RUN_CYCLES) @(posedge clk);

    failed = 0;
    $display("%12s %8s %8s %14s", "output", "samples", "unknown", "first at (ns)");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0) begin
        failed++;
        $display("%12s %8d %8d %14.3f", names[i], samples[i], unknown_samples[i], first_unknown_ns[i]);
      end else begin
        $display("%12s %8d %8d %14s", names[i], samples[i], 0, "-");
      end
    end
    if (failed != 0 || samples[0] == 0 || samples[5] == 0) begin
      $error("RESET XCHECK FAIL: %0d control outputs unknown after reset", failed);
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
