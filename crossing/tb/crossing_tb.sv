// Reset crossing tests of tce_regs, with APB resets beside a running core and core resets in a STATUS handshake
`timescale 1ns/1ps

module crossing_tb;

  import tce_pkg::*;

  // Clock settings, each run with every test
  localparam int CONFIGS = 6;
  localparam real CLK_PERIODS_NS [CONFIGS] = '{0.6734, 0.6734, 0.6734, 0.6122, 0.6122, 0.6122};
  localparam real APB_OFFSETS_NS [CONFIGS] = '{4.268, 1.94, 0.37, 4.268, 1.94, 0.37};
  localparam real APB_PERIOD_NS = 5.0;

  // Register map
  localparam logic [11:0] ADDR_STATUS = 12'h044;
  localparam logic [11:0] ADDR_FRAME_REUSED = 12'h048;
  localparam logic [11:0] ADDR_FRAME_SEARCHED = 12'h04C;

  // Frame 43, which the core holds before every access
  localparam logic [7:0]  FRAME_NUMBER = 8'd43;
  localparam logic [20:0] FRAME_REUSED_COUNT = 21'h07_5300;
  localparam logic [20:0] FRAME_SEARCHED_COUNT = 21'h02_4E21;
  localparam logic        FRAME_STALLED = 1'b1;
  localparam logic [31:0] FRAME_REUSED_WORD = 32'h2B07_5300;
  localparam logic [31:0] FRAME_SEARCHED_WORD = 32'h2B22_4E21;

  // APB reset points: release as a fraction of the cycle after an edge, and
  // the setup phase in cycles after the first edge that follows the release
  localparam int RELEASES = 3;
  localparam real RELEASE_FRACTIONS [RELEASES] = '{0.1, 0.5, 0.9};
  localparam int SETUP_PHASES = 5;
  localparam int APB_RESET_CYCLES = 3;

  // Core reset points: pulse length in clk edges, and fall after the answer
  localparam int PULSES = 5;
  localparam int PULSE_EDGES [PULSES] = '{1, 2, 3, 8, 40};
  localparam int DELAY_STEPS = 201;
  localparam real DELAY_STEP_NS = 0.1;

  // Limits
  localparam int APB_WAIT_LIMIT = 64;
  localparam int SETTLE_LIMIT = 100;
  localparam real ANSWER_LIMIT_NS = 100.0;
  localparam int ERRORS_SHOWN_DEFAULT = 5;

  // Ports of tce that reach tce_regs
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [31:0] apb_pwdata = 'x;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  // Internal nets of tce
  logic                rst_sync_n;
  logic                apb_rst_sync_n;
  logic                copy_start;
  logic                copy_busy;
  logic                settings_valid;
  logic                apply_pending;
  logic                codec;
  logic                history_present;
  logic                reuse_enable;
  logic [THRESH_W-1:0] threshold;
  logic [COEFS_W-1:0]  coef;
  logic                hist_short_set = 1'b0;
  logic                hist_long_set = 1'b0;
  logic                frame_open;
  logic [20:0]         held_reused;
  logic [20:0]         held_searched;
  logic [7:0]          frame_number;
  logic                stall_held;

  tce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  tce_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n     (apb_presetn),
    .scan_mode (scan_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  // tce_regs takes the core reset port as well, as in tce
  tce_regs u_regs (
    .apb_pclk       (apb_pclk),
    .apb_rst_sync_n (apb_rst_sync_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .copy_start     (copy_start),
    .copy_busy      (copy_busy),
    .settings_valid (settings_valid),
    .apply_pending  (apply_pending),
    .codec          (codec),
    .history_present(history_present),
    .reuse_enable   (reuse_enable),
    .threshold      (threshold),
    .coef           (coef),
    .hist_short_set (hist_short_set),
    .hist_long_set  (hist_long_set),
    .frame_open     (frame_open),
    .held_reused    (held_reused),
    .held_searched  (held_searched),
    .frame_number   (frame_number),
    .stall_held     (stall_held)
  );

  // Settings copy as ingress starts it, with no beat taken and no frame open
  assign copy_start = rst_sync_n & ~copy_busy & (~settings_valid | apply_pending);

  // Frame statistics and the frame flag, cleared by the core reset as in the core
  logic frame_begin = 1'b0;
  logic frame_close = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      frame_open <= 1'b0;
      held_reused <= '0;
      held_searched <= '0;
      frame_number <= '0;
      stall_held <= 1'b0;
    end else begin
      if (frame_begin) begin
        frame_open <= 1'b1;
      end
      if (frame_close) begin
        frame_open <= 1'b0;
        held_reused <= FRAME_REUSED_COUNT;
        held_searched <= FRAME_SEARCHED_COUNT;
        frame_number <= FRAME_NUMBER;
        stall_held <= FRAME_STALLED;
      end
    end
  end

  // Clocks
  real    clk_period_ns;
  real    apb_offset_ns;
  bit     clocks_running = 0;
  process clk_process;
  process apb_process;

  // Both clocks stop low with the crossing idle and start again from the same
  // phases, so every point of a sweep sees the same edges.
  task automatic restart_clocks();
    if (clocks_running) begin
      @(negedge apb_pclk);
      if (clk) @(negedge clk);
      clk_process.kill();
      apb_process.kill();
    end
    fork
      begin
        clk_process = process::self();
        forever begin
          #(clk_period_ns / 2.0) clk = 1'b1;
          #(clk_period_ns / 2.0) clk = 1'b0;
        end
      end
      begin
        apb_process = process::self();
        #(apb_offset_ns);
        forever begin
          apb_pclk = 1'b1;
          #(APB_PERIOD_NS / 2.0) apb_pclk = 1'b0;
          #(APB_PERIOD_NS / 2.0);
        end
      end
    join_none
    #0;
    clocks_running = 1;
  endtask

  // Handshake checks on tce_regs by name, which both versions of its RTL share
  bit  monitor_on = 0;
  int  violations = 0;
  int  answers = 0;
  real first_answer_ns = 0.0;
  bit  answer_open = 0;
  real answer_open_ns = 0.0;

  always @(posedge u_regs.status_req) begin
    answers = 0;
  end

  always @(posedge u_regs.status_ack) begin
    if (monitor_on) begin
      answers++;
      if (answers == 1) begin
        first_answer_ns = $realtime;
      end else begin
        violations++;
        $display("ERROR at %0.3f ns: answer %0d to one STATUS request, the first at %0.3f ns",
                 $realtime, answers, first_answer_ns);
      end
      if (!answer_open) begin
        answer_open = 1;
        answer_open_ns = $realtime;
      end
    end
  end

  // The APB side takes status_data at the edge at which it drops the request.
  always @(negedge u_regs.status_req) begin
    answer_open = 0;
  end

  always @(u_regs.status_data) begin
    if (monitor_on && answer_open && $realtime != answer_open_ns) begin
      violations++;
      $display("ERROR at %0.3f ns: status_data changed to %h after the answer at %0.3f ns",
               $realtime, u_regs.status_data, answer_open_ns);
    end
  end

  // Core side drives
  task automatic set_history();
    @(negedge clk);
    hist_short_set = 1'b1;
    hist_long_set = 1'b1;
    @(negedge clk);
    hist_short_set = 1'b0;
    hist_long_set = 1'b0;
  endtask

  task automatic close_frame();
    @(negedge clk);
    frame_close = 1'b1;
    @(negedge clk);
    frame_close = 1'b0;
  endtask

  task automatic open_frame();
    @(negedge clk);
    frame_begin = 1'b1;
    @(negedge clk);
    frame_begin = 1'b0;
  endtask

  // APB master: inputs change and outputs are taken at the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit ended);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    ended = 0;
    rdata = 'x;
    error = 1'bx;
    for (int cycles = 0; cycles < APB_WAIT_LIMIT; cycles++) begin
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        ended = 1;
        break;
      end
      @(negedge apb_pclk);
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_STATUS: return "STATUS";
      ADDR_FRAME_REUSED: return "FRAME_REUSED";
      default: return "FRAME_SEARCHED";
    endcase
  endfunction

  // Values the core holds now
  function automatic logic [31:0] held_word(input logic [11:0] address);
    case (address)
      ADDR_STATUS: return {23'd0, frame_open, 8'd0};
      ADDR_FRAME_REUSED: return {frame_number, 3'd0, held_reused};
      default: return {frame_number, 2'd0, stall_held, held_searched};
    endcase
  endfunction

  // Results
  string test_name;
  string point_name;
  int    test_points;
  int    test_failures;
  int    test_refusals;
  bit    point_ok;
  int    point_violations;
  int    tests_run = 0;
  int    tests_failed = 0;
  int    errors_shown = ERRORS_SHOWN_DEFAULT;

  task automatic point_fail(input string message);
    if (point_ok) test_failures++;
    point_ok = 0;
    if (test_failures <= errors_shown) begin
      $display("ERROR at %0.3f ns: %s, clk %0.4f ns, apb offset %0.3f ns, %s: %s",
               $realtime, test_name, clk_period_ns, apb_offset_ns, point_name, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_points = 0;
    test_failures = 0;
    test_refusals = 0;
  endtask

  task automatic end_test();
    tests_run++;
    if (test_failures != 0) tests_failed++;
    $display("%s %s, clk %0.4f ns, apb offset %0.3f ns: %0d of %0d points failed, %0d ended with pslverr",
             test_failures == 0 ? "PASS" : "FAIL", test_name, clk_period_ns, apb_offset_ns,
             test_failures, test_points, test_refusals);
  endtask

  task automatic begin_point(input string name);
    point_name = name;
    point_ok = 1;
    point_violations = violations;
    test_points++;
    restart_clocks();
  endtask

  // Both resets over, the settings copied and the STATUS handshake at rest
  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (!(rst_sync_n === 1'b1 && apb_rst_sync_n === 1'b1 && settings_valid === 1'b1
             && copy_busy === 1'b0 && u_regs.status_req === 1'b0 && u_regs.status_ack === 1'b0)
           && cycles < SETTLE_LIMIT) begin
      @(negedge apb_pclk);
      cycles++;
    end
    if (cycles == SETTLE_LIMIT) point_fail("the crossing did not come to rest");
    repeat (4) @(negedge apb_pclk);
  endtask

  task automatic end_point();
    wait_idle();
    if (violations != point_violations) begin
      point_fail($sformatf("%0d handshake violations", violations - point_violations));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] data;
    logic        error;
    bit          ended;
    apb_access(1'b0, address, 32'h0, data, error, ended);
    if (!ended) begin
      point_fail($sformatf("%s read of %s timed out", when, register_name(address)));
    end else if (error !== 1'b0 || data !== expected) begin
      point_fail($sformatf("%s read of %s gave %h with pslverr %b, expected %h", when,
                           register_name(address), data, error, expected));
    end
  endtask

  // Both resets from the start, then frame 43 closed
  task automatic power_up();
    monitor_on = 0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    begin_test("power_up");
    point_name = "both resets";
    point_ok = 1;
    test_points++;
    restart_clocks();
    repeat (8) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    wait_idle();
    close_frame();
    monitor_on = 1;
  endtask

  // APB reset with the core running
  task automatic apb_reset_point(input int release_index, input int phase, input int kind);
    logic [11:0] addresses [3] = '{ADDR_STATUS, ADDR_FRAME_REUSED, ADDR_FRAME_SEARCHED};
    logic [31:0] expected [3] = '{32'h0000_0103, FRAME_REUSED_WORD, FRAME_SEARCHED_WORD};
    logic [31:0] data;
    logic        error;
    bit          ended;

    begin_point($sformatf("release at %0.1f of a cycle, setup phase %0d, %s", RELEASE_FRACTIONS[release_index],
                          phase, kind == 3 ? "STATUS write" : register_name(addresses[kind])));
    set_history();

    @(posedge apb_pclk);
    #(RELEASE_FRACTIONS[release_index] * APB_PERIOD_NS);
    apb_presetn = 1'b0;
    #(APB_RESET_CYCLES * APB_PERIOD_NS);
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    repeat (phase) @(posedge apb_pclk);

    if (kind == 3) begin
      apb_access(1'b1, ADDR_STATUS, 32'h3, data, error, ended);
    end else begin
      apb_access(1'b0, addresses[kind], 32'h0, data, error, ended);
    end
    if (error === 1'b1) test_refusals++;
    if (!ended) begin
      point_fail("the access timed out");
    end else if (error !== 1'b0 || kind != 3 && data !== expected[kind]) begin
      point_fail($sformatf("the access ended with %h and pslverr %b", data, error));
    end

    if (kind == 3) expect_read(ADDR_STATUS, 32'h0000_0100, "after the write,");
    end_point();
  endtask

  // Core reset a set time after the core answers the access under way
  task automatic reset_after_answer(input real delay_ns, input int edges, output bit answered);
    answered = 0;
    fork
      begin
        @(posedge u_regs.status_ack);
        answered = 1;
      end
      #(ANSWER_LIMIT_NS);
    join_any
    disable fork;
    if (answered) begin
      #(delay_ns);
      rst_n = 1'b0;
      repeat (edges) @(posedge clk);
      #(clk_period_ns / 2.0);
      rst_n = 1'b1;
    end
  endtask

  // A read or a STATUS clear, then a check that the registers still answer
  task automatic core_reset_point(input bit clear, input int pulse, input int step);
    real         delay_ns;
    logic [31:0] data;
    logic        error;
    bit          ended;
    bit          answered;

    delay_ns = step * DELAY_STEP_NS;
    begin_point($sformatf("%0d clk edges of reset %0.1f ns after the answer", PULSE_EDGES[pulse], delay_ns));
    if (clear) begin
      set_history();
      expect_read(ADDR_STATUS, 32'h0000_0003, "before the write,");
    end

    fork
      apb_access(clear, clear ? ADDR_STATUS : ADDR_FRAME_REUSED, 32'h3, data, error, ended);
      reset_after_answer(delay_ns, PULSE_EDGES[pulse], answered);
    join

    if (error === 1'b1) test_refusals++;
    if (!answered) begin
      point_fail("the core did not answer");
    end else if (!ended) begin
      point_fail("the access timed out");
    end else if (clear ? $isunknown(error)
                       : !(error === 1'b0 && data === FRAME_REUSED_WORD || error === 1'b1 && data === 32'h0)) begin
      point_fail($sformatf("%s %s ended with %h and pslverr %b", register_name(clear ? ADDR_STATUS : ADDR_FRAME_REUSED),
                           clear ? "write" : "read", data, error));
    end

    // The core reset cleared the statistics and the STATUS bits
    wait_idle();
    expect_read(ADDR_STATUS, held_word(ADDR_STATUS), "next");
    expect_read(ADDR_FRAME_REUSED, held_word(ADDR_FRAME_REUSED), "next");
    expect_read(ADDR_FRAME_SEARCHED, held_word(ADDR_FRAME_SEARCHED), "next");
    close_frame();
    expect_read(ADDR_FRAME_REUSED, FRAME_REUSED_WORD, "reloaded");
    expect_read(ADDR_FRAME_SEARCHED, FRAME_SEARCHED_WORD, "reloaded");
    end_point();
  endtask

  initial begin
    void'($value$plusargs("errors_shown=%d", errors_shown));
    for (int config_index = 0; config_index < CONFIGS; config_index++) begin
      clk_period_ns = CLK_PERIODS_NS[config_index];
      apb_offset_ns = APB_OFFSETS_NS[config_index];
      power_up();
      if (!point_ok) begin
        end_test();
        continue;
      end

      begin_test("apb_reset_access");
      open_frame();
      for (int release_index = 0; release_index < RELEASES; release_index++) begin
        for (int phase = 0; phase < SETUP_PHASES; phase++) begin
          for (int kind = 0; kind < 4; kind++) apb_reset_point(release_index, phase, kind);
        end
      end
      end_test();

      begin_test("core_reset_read");
      close_frame();
      for (int pulse = 0; pulse < PULSES; pulse++) begin
        for (int step = 0; step < DELAY_STEPS; step++) core_reset_point(0, pulse, step);
      end
      end_test();

      begin_test("core_reset_clear");
      for (int pulse = 0; pulse < PULSES; pulse++) begin
        for (int step = 0; step < DELAY_STEPS; step++) core_reset_point(1, pulse, step);
      end
      end_test();
    end

    if (tests_failed != 0) begin
      $error("%0d of %0d tests failed", tests_failed, tests_run);
      $display("CROSSING FAIL");
    end else begin
      $display("CROSSING PASS");
    end
    $finish;
  end

endmodule
