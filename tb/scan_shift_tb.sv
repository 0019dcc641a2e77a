// Scan shift through the chains of one clock domain of a stitched tce netlist, from an unknown start
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_NS = 2.5;

  // Patterns run past the longest chain by this many cycles
  localparam int PATTERN_MARGIN = 64;

  wire          clk;
  logic         rst_n = 1'b1;
  logic [191:0] pix_tdata = 'x;
  logic [19:0]  pix_tuser = 'x;
  logic         pix_tlast = 1'bx;
  logic         pix_tvalid = 1'bx;
  wire          pix_tready;
  logic [63:0]  hist_tdata = 'x;
  logic         hist_tlast = 1'bx;
  logic         hist_tvalid = 1'bx;
  wire          hist_tready;
  wire  [191:0] enc_tdata;
  wire  [19:0]  enc_tuser;
  wire          enc_tlast;
  wire          enc_tvalid;
  logic         enc_tready = 1'bx;
  logic [15:0]  frame_in = 'x;
  wire  [15:0]  frame_out;
  wire          apb_pclk;
  logic         apb_presetn = 1'b1;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'bx;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  tce dut (.*);

  // Shift mode at 200 MHz on the clock named by +clock=, with the other clock held low. A flop of
  // the held domain then keeps its unknown start, and a chain that contains one never shifts
  // through. The shift clock starts high, so that the first bit is applied before the first
  // rising edge.
  logic shift_clock = 1'b1;
  logic clk_runs = 1'b0;
  logic pclk_runs = 1'b0;
  assign clk = shift_clock & clk_runs;
  assign apb_pclk = shift_clock & pclk_runs;
  always #(HALF_NS) shift_clock = ~shift_clock;

  // Expected chains: bit 31 the inversion seen at scan_out, bits 30:0 the length
  logic [31:0] expected [CHAINS];
  logic [CHAINS-1:0] judged;
  int          lengths [CHAINS];
  logic        inverted [CHAINS];

  // Walking ones, then walking zeros. Each chain has its own spacing, so that two crossed chains
  // differ at their outputs.
  function automatic logic pattern_bit(int chain, int cycle, int half);
    int spacing = chain + 5;
    logic walking_one = (cycle % spacing) == 0;
    return (cycle < half) ? walking_one : !walking_one;
  endfunction

  int measured [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string expected_file;
    string clock_name;
    int longest;
    int pattern_cycles;
    int cycles;
    int failed;
    logic [CHAINS-1:0] applied [$];

    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +expected=FILE");
    end
    if (!$value$plusargs("clock=%s", clock_name)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +clock=NAME");
    end
    if (!$value$plusargs("chains=%h", judged) || judged == '0 || $isunknown(judged)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=MASK");
    end
    case (clock_name)
      "clk": clk_runs = 1'b1;
      "apb_pclk": pclk_runs = 1'b1;
      default: $fatal(1, "SCAN SHIFT FAIL: no clock port %s", clock_name);
    endcase

    $readmemh(expected_file, expected);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(expected[c])) $fatal(1, "SCAN SHIFT FAIL: chain %0d missing from %s", c, expected_file);
      lengths[c] = int'(expected[c][30:0]);
      inverted[c] = expected[c][31];
      if (judged[c] && lengths[c] > longest) longest = lengths[c];
      measured[c] = -1;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    pattern_cycles = longest + PATTERN_MARGIN;
    cycles = longest + pattern_cycles;

    // Shift: new bits at the falling edge, outputs read before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      @(negedge shift_clock);
      if (cycle > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (measured[c] < 0 && !$isunknown(scan_out[c])) measured[c] = cycle;
          if (cycle >= lengths[c] && cycle - lengths[c] < pattern_cycles) begin
            automatic logic want = applied[cycle - lengths[c]][c] ^ inverted[c];
            if (scan_out[c] !== want) begin
              if (mismatches[c] == 0) first_mismatch[c] = cycle;
              mismatches[c]++;
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = (cycle < pattern_cycles) ? pattern_bit(c, cycle, pattern_cycles / 2) : 1'b0;
      end
      applied.push_back(bits);
      scan_in = bits;
    end

    // One line a judged chain for the check script
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      automatic logic passed = measured[c] == lengths[c] && mismatches[c] == 0;
      if (!judged[c]) continue;
      if (!passed) failed++;
      $display("SCAN CHAIN %0d clock %s expected %0d measured %0d inversion %0d mismatches %0d first %0d %s",
               c, clock_name, lengths[c], measured[c], inverted[c], mismatches[c], first_mismatch[c],
               passed ? "pass" : "FAIL");
    end
    $display("SCAN SHIFT %0d cycles on %s, %0d pattern bits a chain", cycles, clock_name, pattern_cycles);
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains on %s", failed, $countones(judged), clock_name);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
