// Self-checking top-level testbench of tce
`timescale 1ns/1ps

module tce_tb;

  // Vector limits
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_BLOCKS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_BEATS = 65536;

  // Run limits
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 10;
  localparam int POLL_LIMIT = 20000;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int LEAD_RECORDS = 6;
  localparam int LEAD_DELAY = 7;

  // Blocks that can sit inside the macro at once: queue slots, the read
  // window, both result buffers, the egress register and a few stages in
  // flight. Only a gross loss of flow control goes past it.
  localparam int HELD_LIMIT = 160;

  // Queue RAM reads of a block that goes to full search, one in each of the
  // seven slices. A reused block costs none.
  localparam int QUEUE_READS_PER_BLOCK = 7;

  // Clocks
  localparam real CLK_PERIOD_DEFAULT_NS = 0.6734;
  localparam real APB_HALF_NS = 2.5;
  localparam real APB_PHASE_NS = 1.37;
  localparam real APB_SAMPLE_NS = 1.0;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_COEF = 12'h010;
  localparam logic [11:0] ADDR_APPLY = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h044;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h5443_4501;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0007;
  localparam logic [31:0] THRESHOLD_MASK = 32'h003F_FFFF;
  localparam logic [31:0] COEF_MASK = 32'h0000_1FFF;

  typedef struct packed {
    logic         reuse;
    logic         history;
    logic         codec;
    logic [21:0]  threshold;
    logic [116:0] coefs;
  } settings_t;

  // kBV down to kRY, 13 bits each
  localparam logic [116:0] COEF_RESET = {13'h0000, 13'h0873, 13'h04A8, 13'h1DDE, 13'h1F26,
                                         13'h04A8, 13'h072C, 13'h0000, 13'h04A8};

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [191:0] pix_tdata = '0;
  logic [19:0]  pix_tuser = '0;
  logic         pix_tlast = 1'b0;
  logic         pix_tvalid = 1'b0;
  wire          pix_tready;
  logic [63:0]  hist_tdata = '0;
  logic         hist_tlast = 1'b0;
  logic         hist_tvalid = 1'b0;
  wire          hist_tready;
  wire [191:0]  enc_tdata;
  wire [19:0]   enc_tuser;
  wire          enc_tlast;
  wire          enc_tvalid;
  logic         enc_tready = 1'b0;
  logic [15:0]  frame_in = '0;
  wire [15:0]   frame_out;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  tce dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .hist_tdata  (hist_tdata),
    .hist_tlast  (hist_tlast),
    .hist_tvalid (hist_tvalid),
    .hist_tready (hist_tready),
    .enc_tdata   (enc_tdata),
    .enc_tuser   (enc_tuser),
    .enc_tlast   (enc_tlast),
    .enc_tvalid  (enc_tvalid),
    .enc_tready  (enc_tready),
    .frame_in    (frame_in),
    .frame_out   (frame_out),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run selection
  string test_name = "workload";
  string case_name = "workload";
  int    seed = 0;
  real   clk_period_ns = CLK_PERIOD_DEFAULT_NS;
  real   clk_high_ns;
  real   clk_low_ns;

  bit    random_timing = 0;

  function automatic bit is_test(input string name);
    return test_name == name;
  endfunction

  // Random streams, one for each process so that the order in which the
  // simulator runs them does not change the draws
  localparam int STREAM_PIX = 0;
  localparam int STREAM_HIST = 1;
  localparam int STREAM_READY = 2;
  localparam int STREAM_APB = 3;
  localparam int STREAM_SEQUENCE = 4;
  localparam int STREAM_FRAME = 5;

  int unsigned random_state [6];

  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned state;
    state = value;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned draw(input int stream);
    random_state[stream] = xorshift(random_state[stream]);
    return random_state[stream];
  endfunction

  function automatic int pick(input int stream, input int low, input int high);
    return low + int'(draw(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic int unsigned seed_stream(input int unsigned stream);
    int unsigned state;
    state = 32'h9E37_79B9 ^ (unsigned'(seed) * 32'h85EB_CA6B) ^ (stream * 32'hC2B2_AE35);
    if (state == 0) state = 32'h1234_5678;
    repeat (4) state = xorshift(state);
    return state;
  endfunction

  // Vectors
  logic [31:0]  meta_mem [4];
  logic [255:0] frame_mem [MAX_FRAMES];
  logic [255:0] pix_mem [MAX_BLOCKS];
  logic [127:0] hist_mem [MAX_RECORDS];
  logic [255:0] exp_mem [MAX_BEATS];

  int frame_count;
  int block_total;
  int record_total;
  int beat_total;
  int first_block [MAX_FRAMES];
  int first_record [MAX_FRAMES];
  int first_beat [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int block_frame [MAX_BLOCKS];

  function automatic int frame_blocks(input int f);
    return int'(frame_mem[f][19:0]);
  endfunction

  function automatic int frame_records(input int f);
    return int'(frame_mem[f][39:20]);
  endfunction

  function automatic bit frame_program(input int f);
    return frame_mem[f][43];
  endfunction

  function automatic bit frame_core_reset(input int f);
    return frame_mem[f][44];
  endfunction

  function automatic bit frame_apb_reset(input int f);
    return frame_mem[f][45];
  endfunction

  function automatic int frame_abort(input int f);
    return int'(frame_mem[f][65:46]);
  endfunction

  function automatic bit frame_aborted(input int f);
    return f >= 0 && f < frame_count && frame_abort(f) != 0;
  endfunction

  function automatic settings_t frame_settings(input int f);
    settings_t s;
    s.codec = frame_mem[f][40];
    s.history = frame_mem[f][41];
    s.reuse = frame_mem[f][42];
    s.threshold = frame_mem[f][87:66];
    s.coefs = frame_mem[f][204:88];
    return s;
  endfunction

  function automatic settings_t reset_settings();
    settings_t s;
    s.codec = 1'b0;
    s.history = 1'b0;
    s.reuse = 1'b0;
    s.threshold = '0;
    s.coefs = COEF_RESET;
    return s;
  endfunction

  // Settings that differ from s in every field
  function automatic settings_t settings_apart(input settings_t s);
    settings_t a;
    a.codec = ~s.codec;
    a.history = ~s.history;
    a.reuse = ~s.reuse;
    a.threshold = ~s.threshold;
    a.coefs = ~s.coefs;
    return a;
  endfunction

  function automatic bit settings_share_field(input settings_t a, input settings_t b);
    if (a.codec == b.codec || a.history == b.history || a.reuse == b.reuse || a.threshold == b.threshold)
      return 1;
    for (int k = 0; k < 9; k++)
      if (a.coefs[13 * k +: 13] == b.coefs[13 * k +: 13]) return 1;
    return 0;
  endfunction

  function automatic string settings_text(input settings_t s);
    return $sformatf("codec %0d history %0d reuse %0d threshold %0d coefs %h",
                     s.codec, s.history, s.reuse, s.threshold, s.coefs);
  endfunction

  // Errors and the end of a run
  int    error_count = 0;
  string stage = "power-on reset";

  task automatic finish_failed(input string reason);
    $display("%t BENCH FAIL test=%s: %s", $realtime, test_name, reason);
    $error("BENCH FAIL");
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("%t ERROR [%s] %s", $realtime, stage, message);
    if (error_count >= ERROR_LIMIT) finish_failed($sformatf("%0d errors", error_count));
  endtask

  // Bench state shared by the sources, the monitor and the sequencer
  longint cycle = 0;
  longint apb_cycle = 0;
  logic [3:0] reset_samples = 4'hF;
  logic [3:0] apb_reset_samples = 4'hF;
  bit     power_on_done = 0;
  bit     watchdog_kick = 0;
  bit     hold_egress = 0;
  int     program_count = 0;
  bit     programmed_in_reset = 0;

  // Pixel source
  int  pix_frame = 0;
  int  pix_next = 0;
  bit  pix_active = 0;
  bit  pix_start_request = 0;
  int  pix_start_frame = 0;
  int  pix_start_delay = 0;
  int  pix_gap = 0;
  int  pix_finished_frame = -1;
  int  pix_block_index = 0;

  // History source
  int  hist_frame = 0;
  int  hist_next = 0;
  bit  hist_open = 0;
  int  hist_gate = -1;
  int  hist_gap = 0;

  int  source_reset_edges = 0;
  longint source_cycle = 0;
  longint lead_release = 0;

  // Egress sink
  bit  backpressure_low = 0;
  int  backpressure_count = 0;
  int  backpressure_stalled = 0;
  int  backpressure_full_events = 0;
  int  ready_burst = 0;
  bit  ready_level = 1;

  // Scoreboard
  int     egress_frame = 0;
  int     egress_received = 0;
  int     tag_to_beat [int];
  bit     beat_seen [MAX_BEATS];
  longint beat_cycle [MAX_BEATS];
  longint beat_valid_cycle [MAX_BEATS];
  longint block_cycle [MAX_BLOCKS];
  int     beats_checked = 0;
  int     beats_reused = 0;
  longint accepted_since_reset = 0;
  longint emitted_since_reset = 0;
  int     held_most = 0;

  // Timing of the sources
  function automatic int pix_gap_draw();
    int r;
    if (!random_timing) return 0;
    r = pick(STREAM_PIX, 0, 99);
    if (r < 65) return 0;
    if (r < 90) return pick(STREAM_PIX, 1, 8);
    return pick(STREAM_PIX, 9, 60);
  endfunction

  function automatic int hist_gap_draw();
    int r;
    if (is_test("hist_timing")) begin
      r = pick(STREAM_HIST, 0, 99);
      if (r < 30) return 0;
      if (r < 85) return pick(STREAM_HIST, 1, 12);
      return pick(STREAM_HIST, 13, 90);
    end
    if (random_timing) begin
      r = pick(STREAM_HIST, 0, 99);
      if (r < 70) return 0;
      if (r < 92) return pick(STREAM_HIST, 1, 6);
      return pick(STREAM_HIST, 7, 40);
    end
    return 0;
  endfunction

  function automatic int hist_start_draw();
    if (is_test("hist_timing")) return pick(STREAM_HIST, 0, 80);
    if (random_timing) return pick(STREAM_HIST, 0, 20);
    return 0;
  endfunction

  // The history of the next frame may go ahead of its pixels, as a media
  // engine sends it, but never across a core reset.
  function automatic bit hist_may_run_ahead(input int f);
    if (is_test("hist_timing")) return 0;
    if (f >= frame_count) return 0;
    if (frame_core_reset(f)) return 0;
    if (f > 0 && frame_aborted(f - 1)) return 0;
    return 1;
  endfunction

  // History kept just ahead of the pixels. Around an abort this keeps
  // hist_tvalid high when the reset is asserted. In the runs that share the
  // workload's timing, each record is offered seven cycles after a pixel
  // handshake, one cycle before the next block can be taken, and six records
  // ahead of it. Its write then lands on the bank that the head refill of
  // that block reads, which is the conflict the history banks must resolve.
  function automatic int hist_lead();
    if (is_test("reset_core") && frame_aborted(hist_frame)) return 2;
    if (is_test("codec_switch") || is_test("reuse_onoff") || is_test("ties")) return LEAD_RECORDS;
    return 0;
  endfunction

  function automatic bit hist_lead_allows();
    int lead;
    lead = hist_lead();
    if (lead == 0 || hist_frame < pix_frame) return 1;
    if (hist_frame > pix_frame) return hist_next < lead;
    if (lead == LEAD_RECORDS && source_cycle < lead_release) return hist_next < pix_next + lead - 1;
    return hist_next < pix_next + lead;
  endfunction

  // Stream sources and egress sink
  always @(posedge clk) begin : sources
    bit pix_transfer;
    bit hist_transfer;
    bit stalled;
    int b;
    int r;

    pix_transfer = pix_tvalid && pix_tready === 1'b1;
    hist_transfer = hist_tvalid && hist_tready === 1'b1;

    source_cycle++;
    if (pix_transfer) begin
      lead_release = source_cycle + LEAD_DELAY;
      pix_next++;
      if (pix_next >= frame_blocks(pix_frame)) begin
        pix_active = 0;
        pix_finished_frame = pix_frame;
      end
    end
    if (hist_transfer) hist_next++;

    frame_in <= 16'(draw(STREAM_FRAME));

    // The media engine sees rst_n through two flops of its own, as the
    // macro does. It offers nothing new once rst_n is low and drops its
    // valids at the edge where its logic is reset, so a beat is still
    // offered at the edge where the macro's logic is cleared.
    source_reset_edges = rst_n === 1'b1 ? 0 : source_reset_edges + 1;
    if (source_reset_edges >= 3) begin
      pix_tvalid <= 1'b0;
      hist_tvalid <= 1'b0;
      enc_tready <= 1'b0;
      pix_active = 0;
      pix_gap = 0;
      hist_gap = 0;
    end else if (source_reset_edges > 0) begin
      if (pix_transfer) pix_tvalid <= 1'b0;
      if (hist_transfer) hist_tvalid <= 1'b0;
    end else begin

      // pixels
      if (pix_start_request) begin
        pix_frame = pix_start_frame;
        pix_next = 0;
        pix_active = frame_blocks(pix_frame) > 0;
        pix_gap = pix_start_delay;
        pix_start_request = 0;
        if (!pix_active) pix_finished_frame = pix_frame;
      end
      if (!pix_tvalid || pix_transfer) begin
        if (pix_active && pix_gap == 0) begin
          b = first_block[pix_frame] + pix_next;
          pix_tdata <= pix_mem[b][191:0];
          pix_tuser <= pix_mem[b][211:192];
          pix_tlast <= pix_mem[b][212];
          pix_tvalid <= 1'b1;
          pix_block_index <= b;
          pix_gap = pix_gap_draw();
        end else begin
          pix_tvalid <= 1'b0;
          if (pix_gap > 0) pix_gap--;
        end
      end

      // history
      if (!hist_open && hist_gate >= hist_frame) begin
        hist_open = 1;
        hist_gap = hist_start_draw();
      end
      if (hist_open && hist_next >= frame_records(hist_frame) && hist_frame + 1 < frame_count) begin
        hist_frame++;
        hist_next = 0;
        if (!hist_may_run_ahead(hist_frame)) begin
          hist_open = hist_gate >= hist_frame;
          if (hist_open) hist_gap = hist_start_draw();
        end
      end
      if (!hist_tvalid || hist_transfer) begin
        if (hist_open && hist_frame < frame_count && hist_next < frame_records(hist_frame)
            && hist_gap == 0 && hist_lead_allows()) begin
          r = first_record[hist_frame] + hist_next;
          hist_tdata <= hist_mem[r][63:0];
          hist_tlast <= hist_mem[r][64];
          hist_tvalid <= 1'b1;
          hist_gap = hist_gap_draw();
        end else begin
          hist_tvalid <= 1'b0;
          if (hist_gap > 0) hist_gap--;
        end
      end

      // egress ready
      if (is_test("backpressure")) begin
        if (backpressure_low) begin
          backpressure_count++;
          stalled = pix_tvalid && !pix_transfer && pix_next > 0;
          backpressure_stalled = stalled ? backpressure_stalled + 1 : 0;
          if (backpressure_stalled >= 400 || backpressure_count >= 8000
              || (!pix_active && backpressure_count >= 400)) begin
            if (backpressure_stalled >= 400) backpressure_full_events++;
            backpressure_low = 0;
            backpressure_count = pick(STREAM_READY, 20, 300);
          end
        end else if (backpressure_count == 0) begin
          backpressure_low = 1;
          backpressure_stalled = 0;
        end else begin
          backpressure_count--;
        end
        ready_level = !backpressure_low;
      end else if (random_timing) begin
        if (ready_burst == 0) begin
          ready_level = !ready_level;
          r = pick(STREAM_READY, 0, 99);
          if (ready_level) ready_burst = pick(STREAM_READY, 1, 60);
          else if (r < 90) ready_burst = pick(STREAM_READY, 1, 30);
          else ready_burst = pick(STREAM_READY, 200, 900);
        end else begin
          ready_burst--;
        end
      end else begin
        ready_level = 1;
      end
      enc_tready <= ready_level && !hold_egress;
    end
  end

  // Scoreboard helpers
  function automatic int beat_frame(input int i);
    return int'(exp_mem[i][233:214]);
  endfunction

  function automatic bit beat_reused(input int i);
    return exp_mem[i][212];
  endfunction

  task automatic open_egress_frame();
    while (egress_frame < frame_count && frame_beats[egress_frame] == 0 && frame_blocks(egress_frame) == 0)
      egress_frame++;
    egress_received = 0;
    tag_to_beat.delete();
    if (egress_frame < frame_count) begin
      for (int i = first_beat[egress_frame]; i < first_beat[egress_frame] + frame_beats[egress_frame]; i++)
        tag_to_beat[int'(exp_mem[i][211:192])] = i;
    end
  endtask

  task automatic close_egress_frame();
    egress_frame++;
    open_egress_frame();
  endtask

  task automatic check_beat(input logic [191:0] data, input logic [19:0] tag, input logic last,
                            input longint first_valid);
    int i;
    bit expect_last;
    if (egress_frame >= frame_count) begin
      report_error($sformatf("beat with tag %h after the last frame had drained", tag));
      return;
    end
    if (!tag_to_beat.exists(int'(tag))) begin
      report_error($sformatf("frame %0d: beat with tag %h, which the frame does not hold (%0d of %0d beats in)",
                             egress_frame, tag, egress_received, frame_beats[egress_frame]));
      return;
    end
    i = tag_to_beat[int'(tag)];
    if (beat_seen[i]) begin
      report_error($sformatf("frame %0d: second beat with tag %h", egress_frame, tag));
      return;
    end
    beat_seen[i] = 1;
    beat_cycle[i] = cycle;
    beat_valid_cycle[i] = first_valid;
    beats_checked++;
    if (beat_reused(i)) beats_reused++;
    egress_received++;
    if (data[127:0] !== exp_mem[i][127:0])
      report_error($sformatf("frame %0d tag %h: block %h, expected %h", egress_frame, tag,
                             data[127:0], exp_mem[i][127:0]));
    if (data[191:128] !== exp_mem[i][191:128])
      report_error($sformatf("frame %0d tag %h: record %h, expected %h", egress_frame, tag,
                             data[191:128], exp_mem[i][191:128]));
    expect_last = egress_received == frame_blocks(egress_frame);
    if (last !== expect_last)
      report_error($sformatf("frame %0d tag %h: enc_tlast %b on beat %0d of %0d", egress_frame, tag,
                             last, egress_received, frame_blocks(egress_frame)));
    if (egress_received == frame_beats[egress_frame]) close_egress_frame();
  endtask

  // Monitor of the core clock domain
  logic         enc_valid_before = 1'b0;
  logic         enc_ready_before = 1'b0;
  logic [191:0] enc_data_before;
  logic [19:0]  enc_user_before;
  logic         enc_last_before;
  logic [15:0]  frame_in_before;
  longint       enc_valid_since = 0;
  longint       last_pix_cycle = -1000;
  int           idle_cycles = 0;

  always @(posedge clk) begin : monitor
    bit ready_blocked;
    bit valid_blocked;
    bit progress;
    bit settled;
    int b;
    int f;
    int held;

    cycle++;
    reset_samples = {reset_samples[2:0], rst_n};
    progress = watchdog_kick;
    watchdog_kick = 0;

    // sideband register
    if (cycle > 2 && frame_out !== frame_in_before)
      report_error($sformatf("frame_out %h, expected frame_in of the cycle before %h", frame_out, frame_in_before));
    frame_in_before = frame_in;

    // reset reaches the ports through two flops
    ready_blocked = !reset_samples[2];
    valid_blocked = !reset_samples[3];
    if (ready_blocked && (pix_tready !== 1'b0 || hist_tready !== 1'b0))
      report_error($sformatf("pix_tready %b hist_tready %b during core reset", pix_tready, hist_tready));
    if (valid_blocked && enc_tvalid !== 1'b0)
      report_error($sformatf("enc_tvalid %b during core reset", enc_tvalid));
    settled = power_on_done && reset_samples == 4'hF;
    if (settled && ($isunknown(pix_tready) || $isunknown(hist_tready) || $isunknown(enc_tvalid)))
      report_error($sformatf("unknown control output: pix_tready %b hist_tready %b enc_tvalid %b",
                             pix_tready, hist_tready, enc_tvalid));
    if (!reset_samples[2]) begin
      accepted_since_reset = 0;
      emitted_since_reset = 0;
    end

    // pixel handshake
    if (pix_tvalid && pix_tready === 1'b1) begin
      progress = 1;
      b = pix_block_index;
      f = block_frame[b];
      if (cycle - last_pix_cycle < 8)
        report_error($sformatf("pixel handshakes %0d cycles apart", cycle - last_pix_cycle));
      last_pix_cycle = cycle;
      block_cycle[b] = cycle;
      accepted_since_reset++;
      if (b == first_block[f] && egress_frame < f)
        report_error($sformatf("frame %0d took its first block with %0d of %0d beats of frame %0d still out",
                               f, frame_beats[egress_frame] - egress_received, frame_beats[egress_frame],
                               egress_frame));
    end
    if (hist_tvalid && hist_tready === 1'b1) progress = 1;

    // egress stream rules
    if (enc_valid_before === 1'b1 && enc_ready_before !== 1'b1 && reset_samples == 4'hF) begin
      if (enc_tvalid !== 1'b1)
        report_error("enc_tvalid dropped before its transfer");
      else if (enc_tdata !== enc_data_before || enc_tuser !== enc_user_before || enc_tlast !== enc_last_before)
        report_error($sformatf("egress beat changed while it waited (tag %h to %h)", enc_user_before, enc_tuser));
    end
    if (enc_tvalid === 1'b1 && !(enc_valid_before === 1'b1 && enc_ready_before !== 1'b1))
      enc_valid_since = cycle;
    if (enc_tvalid === 1'b1 && settled && ($isunknown(enc_tdata) || $isunknown(enc_tuser) || $isunknown(enc_tlast)))
      report_error($sformatf("unknown bits on a valid egress beat: tag %h", enc_tuser));
    if (enc_tvalid === 1'b1 && enc_tready === 1'b1) begin
      progress = 1;
      emitted_since_reset++;
      check_beat(enc_tdata, enc_tuser, enc_tlast, enc_valid_since);
    end
    enc_valid_before = enc_tvalid;
    enc_ready_before = enc_tready;
    enc_data_before = enc_tdata;
    enc_user_before = enc_tuser;
    enc_last_before = enc_tlast;

    held = int'(accepted_since_reset - emitted_since_reset);
    if (held > held_most) held_most = held;
    if (held > HELD_LIMIT)
      report_error($sformatf("%0d blocks accepted and not yet out, more than the macro can hold", held));

    // watchdog
    idle_cycles = progress ? 0 : idle_cycles + 1;
    if (idle_cycles > WATCHDOG_CYCLES)
      finish_failed($sformatf("no progress for %0d cycles while in '%s' (frame %0d on egress, %0d of %0d beats in)",
                              WATCHDOG_CYCLES, stage, egress_frame, egress_received,
                              egress_frame < frame_count ? frame_beats[egress_frame] : 0));
  end

  // Monitor of the APB clock domain
  always @(posedge apb_pclk) begin : apb_monitor
    apb_cycle++;
    apb_reset_samples = {apb_reset_samples[2:0], apb_presetn};
    if (!apb_reset_samples[2] && apb_pready !== 1'b0)
      report_error($sformatf("apb_pready %b during APB reset", apb_pready));
    if (power_on_done && apb_reset_samples == 4'hF && $isunknown(apb_pready))
      report_error("apb_pready unknown");
  end

  // Ready outputs move only at their clock's edge, also when a reset is
  // asserted between edges.
  realtime clk_edge_time = -1.0;
  realtime apb_edge_time = -1.0;
  realtime apb_drive_time = -1.0;
  bit      edge_checks = 0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge apb_pclk) apb_edge_time = $realtime;

  always @(pix_tready or hist_tready or enc_tvalid) begin
    if (edge_checks && $realtime != clk_edge_time)
      report_error($sformatf("pix_tready %b hist_tready %b enc_tvalid %b changed between clk edges",
                             pix_tready, hist_tready, enc_tvalid));
  end

  always @(apb_pready) begin
    if (edge_checks && $realtime != apb_edge_time && $realtime != apb_drive_time)
      report_error($sformatf("apb_pready %b changed between apb_pclk edges", apb_pready));
  end

  // Clocks
  function automatic real period_plusarg();
    real p;
    if (!$value$plusargs("period_ns=%f", p)) p = CLK_PERIOD_DEFAULT_NS;
    return p;
  endfunction

  initial begin : core_clock
    int period_ps;
    clk_period_ns = period_plusarg();
    period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // The phase offset is no multiple of the core period, so the two clocks
  // drift through every relative phase.
  initial begin : apb_clock
    apb_pclk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_NS);
      apb_pclk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  // A point between two edges, away from both
  function automatic real between_edges(input real period);
    return period * real'(pick(STREAM_SEQUENCE, 20, 80)) / 100.0;
  endfunction

  // APB master
  int apb_accesses = 0;

  function automatic int apb_gap_draw();
    int r;
    if (!random_timing) return 0;
    r = pick(STREAM_APB, 0, 99);
    if (r < 50) return 0;
    if (r < 90) return pick(STREAM_APB, 1, 3);
    return pick(STREAM_APB, 4, 12);
  endfunction

  // Inputs change and outputs are taken between edges, so the order in which
  // a simulator runs processes at an edge makes no difference.
  task automatic apb_drive(input logic select, input logic enable, input logic write,
                           input logic [11:0] address, input logic [31:0] wdata);
    apb_psel = select;
    apb_penable = enable;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_drive_time = $realtime;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit first_cycle);
    int waits;
    logic ready;
    if (!first_cycle) begin
      repeat (apb_gap_draw()) @(posedge apb_pclk);
      @(negedge apb_pclk);
    end
    apb_drive(1'b1, 1'b0, write, address, write ? wdata : 32'h0);
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_drive(1'b1, 1'b1, write, address, write ? wdata : 32'h0);
    waits = 0;
    forever begin
      #(APB_SAMPLE_NS);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_pclk);
      if (ready === 1'b1) break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        finish_failed($sformatf("APB %s of %h never ended", write ? "write" : "read", address));
      @(negedge apb_pclk);
    end
    @(negedge apb_pclk);
    apb_drive(1'b0, 1'b0, 1'b0, address, 32'h0);
    apb_accesses++;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      report_error($sformatf("APB %s of %h ended with unknown bits: prdata %h pslverr %b",
                             write ? "write" : "read", address, rdata, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input bit first_cycle = 0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, rdata, error, first_cycle);
    if (error !== expect_error)
      report_error($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    watchdog_kick = 1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error,
                          input bit first_cycle = 0);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error, first_cycle);
    if (error !== expect_error)
      report_error($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input bit expect_error,
                            input string what, input bit first_cycle = 0);
    logic [31:0] data;
    apb_read(address, data, expect_error, first_cycle);
    if (data !== value)
      report_error($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
    watchdog_kick = 1;
  endtask

  // Register model
  settings_t registers;
  settings_t active;
  bit        active_known = 1;

  function automatic logic [31:0] register_value(input settings_t s, input int index);
    if (index == 0) return {29'b0, s.reuse, s.history, s.codec};
    if (index == 1) return {10'b0, s.threshold};
    return {19'b0, s.coefs[13 * (index - 2) +: 13]};
  endfunction

  function automatic logic [11:0] register_address(input int index);
    if (index == 0) return ADDR_CTRL;
    if (index == 1) return ADDR_THRESHOLD;
    return ADDR_COEF + 12'(4 * (index - 2));
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    if (index == 0) return CTRL_MASK;
    if (index == 1) return THRESHOLD_MASK;
    return COEF_MASK;
  endfunction

  task automatic check_registers(input string what, input bit first_cycle = 0);
    for (int i = 0; i < 11; i++)
      apb_expect(register_address(i), register_value(registers, i), 0, what, first_cycle && i == 0);
    apb_expect(ADDR_APPLY, 32'h0, 0, what);
  endtask

  task automatic write_settings(input settings_t s);
    for (int i = 0; i < 11; i++) apb_write(register_address(i), register_value(s, i), 0);
    registers = s;
  endtask

  task automatic poll_apply();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_APPLY, data, 0);
      polls++;
      if (polls > POLL_LIMIT) finish_failed("APPLY never returned to 0");
    end while (data[0] !== 1'b0);
    if (data !== 32'h0) report_error($sformatf("APPLY reads %h", data));
  endtask

  task automatic program_frame(input int f, input bit refuse_checks);
    settings_t s;
    logic [31:0] data;
    s = frame_settings(f);
    stage = $sformatf("programming frame %0d", f);
    poll_apply();
    write_settings(s);
    if (is_test("apply") || random_timing || is_test("reset_apb")) check_registers("settings read back");
    apb_write(ADDR_APPLY, 32'h1, 0);
    if (refuse_checks) begin
      apb_expect(ADDR_APPLY, 32'h1, 0, "APPLY while the frame before is open");
      for (int i = 0; i < 11; i++)
        apb_write(register_address(i), ~register_value(s, i) & register_mask(i), 1);
      for (int i = 0; i < 11; i++)
        apb_expect(register_address(i), register_value(s, i), 0, "settings after refused writes");
      apb_expect(ADDR_APPLY, 32'h1, 0, "APPLY after refused writes");
    end
    hold_egress = 0;
    stage = $sformatf("apply of frame %0d", f);
    poll_apply();
    active = s;
    active_known = 1;
  endtask

  // Resets
  int core_resets = 0;
  int aborts = 0;
  int apb_resets = 0;
  int apb_commit_resets = 0;
  bit status_known = 1;
  logic [1:0] status_expected = 2'b00;

  task automatic drain(input int f);
    if (f < 0 || frame_aborted(f)) return;
    stage = $sformatf("drain of frame %0d", f);
    wait (egress_frame > f);
  endtask

  // The media engine drops its valids at the first edge of a reset and
  // starts again at a frame boundary after it.
  // With in_copy the reset fell in a copy, so APPLY may still read 1 and the
  // registers are left alone until the copy at release has run.
  task automatic core_reset_hold(input int next, input bit in_copy = 0);
    stage = $sformatf("core reset before frame %0d", next);
    core_resets++;
    repeat (4) @(posedge clk);
    while (egress_frame < next && egress_frame < frame_count) close_egress_frame();
    hist_frame = next;
    hist_next = 0;
    hist_open = 0;
    hist_gate = next - 1;
    pix_finished_frame = next - 1;
    status_expected = 2'b00;
    repeat (4) @(posedge apb_pclk);
    if (is_test("reset_core")) begin
      apb_expect(ADDR_STATUS, 32'h0, 1, "STATUS during core reset");
      apb_write(ADDR_STATUS, 32'h3, 1);
      if (!in_copy) check_registers("registers during core reset");
      if (!in_copy && next < frame_count && frame_program(next)) begin
        write_settings(frame_settings(next));
        programmed_in_reset = 1;
      end
    end else begin
      repeat (pick(STREAM_SEQUENCE, 4, 40)) @(posedge clk);
    end
    @(posedge clk);
    #(between_edges(clk_period_ns));
    rst_n = 1'b1;
    active = registers;
    active_known = 1;
    watchdog_kick = 1;

    // The copy at release refuses settings writes while it runs, so wait
    // for it unless the next frame is to be offered at once.
    if (!programmed_in_reset) begin
      repeat (8) @(posedge apb_pclk);
      poll_apply();
    end
  endtask

  // Assert the core reset in a cycle in which pix_tready is high, so that a
  // ready output that follows rst_n without its synchronizer moves between
  // edges and is caught.
  int resets_with_ready = 0;

  task automatic core_reset_while_ready();
    real settle;
    int cycles;
    settle = 0.1 * clk_period_ns;
    cycles = 0;
    do begin
      @(posedge clk);
      #(settle);
      cycles++;
    end while (pix_tready !== 1'b1 && cycles < 200);
    if (pix_tready === 1'b1) resets_with_ready++;
    #(between_edges(clk_period_ns) - settle);
    rst_n = 1'b0;
  endtask

  // In reset_core the next frame is already offered when the reset falls.
  // A block taken then is lost with the reset, and the frame is offered
  // again from its first block afterwards.
  // A STATUS read that waits for the core when the core reset falls may
  // end either way, but it must end, and with pslverr it reads 0.
  task automatic status_across_reset();
    logic [31:0] data;
    logic error;
    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, 0);
    if (error === 1'b1 ? data !== 32'h0 : (data & 32'hFFFF_FEFC) !== 32'h0)
      report_error($sformatf("STATUS read across a core reset: %h with pslverr %b", data, error));
    watchdog_kick = 1;
  endtask

  task automatic core_reset_between(input int next);
    if (is_test("reset_core")) begin
      pix_start_frame = next;
      pix_start_delay = 0;
      pix_start_request = 1;
      if (hist_gate < next) hist_gate = next;
      fork
        status_across_reset();
        begin
          repeat (3) @(posedge apb_pclk);
          core_reset_while_ready();
        end
      join
    end else begin
      @(posedge clk);
      #(between_edges(clk_period_ns));
      rst_n = 1'b0;
    end
    core_reset_hold(next);
  endtask

  // A core reset right after an apply between frames, while its copy runs.
  // Whether the copy completes first or is abandoned and runs again at
  // release, the registers still hold the frame's settings, so the frame runs
  // on them with no apply after the reset.
  task automatic core_reset_in_commit(input int f);
    settings_t s;
    s = frame_settings(f);
    stage = $sformatf("core reset in the commit of frame %0d", f);
    if (settings_share_field(s, active))
      report_error($sformatf("frame %0d: its settings share a field with the frame before", f));
    write_settings(s);
    apb_write(ADDR_APPLY, 32'h1, 0);
    @(posedge clk);
    #(between_edges(clk_period_ns));
    rst_n = 1'b0;
    core_reset_hold(f, 1);
    check_registers("registers after a core reset in a copy");
  endtask

  // With during_access the reset falls in the enable phase of a read, while
  // apb_pready is high. With at_once it falls before the next edge.
  task automatic apb_reset_pulse(input bit during_access, input bit at_once = 0);
    if (at_once) begin
      #(between_edges(APB_HALF_NS));
    end else if (during_access) begin
      @(negedge apb_pclk);
      apb_drive(1'b1, 1'b0, 1'b0, ADDR_CTRL, 32'h0);
      @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_drive(1'b1, 1'b1, 1'b0, ADDR_CTRL, 32'h0);
      #(between_edges(APB_HALF_NS));
    end else begin
      @(posedge apb_pclk);
      #(between_edges(2.0 * APB_HALF_NS));
    end
    apb_presetn = 1'b0;
    apb_resets++;
    @(negedge apb_pclk);
    apb_drive(1'b0, 1'b0, 1'b0, ADDR_CTRL, 32'h0);
    repeat (pick(STREAM_SEQUENCE, 3, 8)) @(posedge apb_pclk);
    #(between_edges(2.0 * APB_HALF_NS));
    apb_presetn = 1'b1;
    registers = reset_settings();
    status_known = 0;
    watchdog_kick = 1;
  endtask

  // An APB reset while a settings copy may be under way. Which of the two
  // legal outcomes the copy took is not visible, so the frame is applied
  // again afterwards and must then run on exactly its own settings.
  task automatic apb_reset_in_commit(input int f);
    settings_t s;
    s = frame_settings(f);
    if (apb_commit_resets % 2 == 1) drain(f - 1);
    stage = $sformatf("APB reset in the commit of frame %0d", f);
    write_settings(s);
    apb_write(ADDR_APPLY, 32'h1, 0);
    repeat (apb_commit_resets % 5) @(posedge apb_pclk);
    apb_commit_resets++;
    active_known = 0;
    apb_reset_pulse(0);
    apb_expect(ADDR_CTRL, 32'h0, 0, "CTRL in the first cycle after APB reset", 1);
    check_registers("registers after APB reset");
    program_frame(f, 0);
  endtask

  // An APB reset in the copy of a frame whose settings are the reset values.
  // Both outcomes allowed (the copy completes with the snapshot taken before
  // the reset, or is taken again after it) then give the reset values, so the
  // frame runs on what the copy left, with no apply after the reset. The
  // settings in use before differ in every field, so a lost, mixed or cleared
  // copy shows in the frame's blocks. The first such reset falls in the
  // apb_pclk cycle after the APPLY write and reaches the APB logic before the
  // grant can rise. The second falls a cycle later, and the core copies
  // while the reset passes through its synchronizer.
  int apb_copy_resets = 0;

  task automatic apb_reset_in_copy(input int f);
    settings_t s;
    s = frame_settings(f);
    drain(f - 1);
    stage = $sformatf("APB reset in the copy of frame %0d", f);
    if (settings_share_field(s, active))
      report_error($sformatf("frame %0d: the settings before share a field with the reset values", f));
    write_settings(s);
    apb_write(ADDR_APPLY, 32'h1, 0);
    active_known = 0;
    apb_reset_pulse(0, apb_copy_resets % 2 == 0);
    apb_copy_resets++;
    apb_expect(ADDR_CTRL, 32'h0, 0, "CTRL in the first cycle after APB reset", 1);
    check_registers("registers after APB reset in a copy");
    poll_apply();
    active = s;
    active_known = 1;
  endtask

  // An APB reset in mid-frame, while an apply waits for the frame to drain.
  // The reset drops the apply, so the core keeps the frame's settings. Egress
  // is held meanwhile, so the frame cannot drain before the reset.
  task automatic apb_reset_in_traffic(input int f);
    int half;
    stage = $sformatf("APB reset in frame %0d", f);
    half = frame_blocks(f) / 2;
    wait (pix_frame == f && !pix_start_request && (pix_next >= half || pix_finished_frame == f));
    hold_egress = 1;
    write_settings(settings_apart(active));
    apb_write(ADDR_APPLY, 32'h1, 0);
    apb_expect(ADDR_APPLY, 32'h1, 0, "APPLY while the frame is open");
    apb_reset_pulse(1);
    hold_egress = 0;
    apb_expect(ADDR_ID, ID_VALUE, 0, "ID in the first cycle after APB reset", 1);
    check_registers("registers after APB reset");
    apb_reset_in_status_read(f);
  endtask

  // An APB reset in the first enable cycle of a STATUS read, while the
  // handshake still waits for the core. The reset must drop the handshake,
  // or its late answer ends one of the accesses after the release.
  task automatic apb_reset_in_status_read(input int f);
    stage = $sformatf("APB reset in a STATUS read of frame %0d", f);
    @(negedge apb_pclk);
    apb_drive(1'b1, 1'b0, 1'b0, ADDR_STATUS, 32'h0);
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_drive(1'b1, 1'b1, 1'b0, ADDR_STATUS, 32'h0);
    apb_reset_pulse(0, 1);
    apb_expect(ADDR_ID, ID_VALUE, 0, "ID in the first cycle after APB reset", 1);
    check_registers("registers after APB reset in a STATUS read");
  endtask

  // STATUS
  task automatic check_status(input int f);
    logic [1:0] bits;
    settings_t settings;
    if (f < 0) return;
    stage = $sformatf("STATUS after frame %0d", f);
    if (frame_aborted(f) || !status_known) begin
      apb_write(ADDR_STATUS, 32'h3, 0);
      status_known = 1;
      status_expected = 2'b00;
      return;
    end
    settings = frame_settings(f);
    bits[0] = settings.history && frame_records(f) < frame_blocks(f);
    bits[1] = settings.history && frame_records(f) > frame_blocks(f);
    status_expected |= bits;
    apb_expect(ADDR_STATUS, {30'b0, status_expected}, 0, $sformatf("STATUS after frame %0d", f));
    apb_write(ADDR_STATUS, 32'h3, 0);
    apb_expect(ADDR_STATUS, 32'h0, 0, "STATUS after write 1 to clear");
    status_expected = 2'b00;
  endtask

  task automatic check_frame_open(input int f);
    logic [31:0] data;
    wait (pix_frame == f && !pix_start_request && pix_next >= 1);
    hold_egress = 1;
    apb_read(ADDR_STATUS, data, 0);
    if (data[31:2] !== 30'h40)
      report_error($sformatf("STATUS inside frame %0d reads %h, expected bit 8 set", f, data));
    hold_egress = 0;
  endtask

  // Frames
  task automatic prepare_frame(input int f);
    bit after_abort;
    bit refuse;
    int r;
    after_abort = f > 0 && frame_aborted(f - 1);

    if (f > 0 && !after_abort) begin
      if (frame_core_reset(f) || is_test("hist_tlast")) drain(f - 1);
      else if (is_test("apply") && frame_program(f) && program_count % 2 == 1) drain(f - 1);
      else if (random_timing && pick(STREAM_SEQUENCE, 0, 1) == 1) drain(f - 1);
    end
    if (is_test("hist_tlast")) check_status(f - 1);

    if (frame_apb_reset(f)) begin
      if (is_test("reset_apb") && frame_program(f)) begin
        if (frame_settings(f) === reset_settings()) apb_reset_in_copy(f);
        else apb_reset_in_commit(f);
        programmed_in_reset = 1;
      end else if (!is_test("reset_apb") || f == 0) begin
        apb_reset_pulse(0);
        check_registers("registers after APB reset", 1);
      end
    end

    if (frame_core_reset(f) && !after_abort) begin
      if (is_test("reset_core") && frame_program(f)) begin
        core_reset_in_commit(f);
        programmed_in_reset = 1;
      end else begin
        core_reset_between(f);
      end
    end

    if (frame_program(f) && !programmed_in_reset) begin
      refuse = 0;
      if (is_test("apply") && f > 0 && !after_abort && !frame_core_reset(f) && program_count % 2 == 0) begin
        hold_egress = 1;
        refuse = 1;
      end else if (is_test("apply") && f > 0) begin
        stage = $sformatf("idle before the apply of frame %0d", f);
        r = 0;
        while (pix_tready !== 1'b1 && r < 200) begin
          @(posedge clk);
          r++;
        end
      end
      program_frame(f, refuse);
      program_count++;
    end
    programmed_in_reset = 0;

    if (!active_known)
      report_error($sformatf("frame %0d: the settings the core holds are not known", f));
    else if (active !== frame_settings(f))
      report_error($sformatf("frame %0d: the vectors give %s, the core was given %s", f,
                             settings_text(frame_settings(f)), settings_text(active)));
  endtask

  task automatic run_frame(input int f);
    int accepted;
    stage = $sformatf("frame %0d", f);
    pix_start_delay = random_timing ? pick(STREAM_SEQUENCE, 0, 120) : 0;
    pix_start_frame = f;
    pix_start_request = 1;
    if (hist_gate < f) hist_gate = f;
    watchdog_kick = 1;

    if (frame_aborted(f)) begin
      stage = $sformatf("frame %0d up to its abort", f);
      accepted = frame_abort(f);
      wait (pix_frame == f && !pix_start_request && pix_next >= accepted);

      // Both sources hold a beat when the reset falls, right after a
      // handshake. The second kind waits for a cycle with pix_tready high,
      // and the block taken at the next edge is lost with the reset. The
      // third lets the reset reach the logic just as pix_tready may rise
      // again, eight cycles after the handshake.
      if (aborts % 3 == 1 && accepted < frame_blocks(f)) begin
        core_reset_while_ready();
      end else begin
        if (aborts % 3 == 2) repeat (5) @(posedge clk);
        #(between_edges(clk_period_ns));
        rst_n = 1'b0;
      end
      aborts++;
      core_reset_hold(f + 1);
      return;
    end

    if (is_test("reset_apb") && frame_apb_reset(f) && !frame_program(f) && f > 0) apb_reset_in_traffic(f);
    if (is_test("hist_tlast")) check_frame_open(f);
    stage = $sformatf("pixels of frame %0d", f);
    wait (pix_finished_frame == f);
  endtask

  // Vector loading
  task automatic load_vectors();
    string folder;
    int blocks;
    int records;
    int beats;
    int f;
    folder = {"tb/vectors/", case_name, "/"};
    for (int i = 0; i < 4; i++) meta_mem[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta_mem);
    if (meta_mem[3] === 32'hFFFF_FFFF || $isunknown(meta_mem[3]))
      finish_failed({"no vectors in ", folder});
    frame_count = int'(meta_mem[0]);
    block_total = int'(meta_mem[1]);
    record_total = int'(meta_mem[2]);
    beat_total = int'(meta_mem[3]);
    if (frame_count > MAX_FRAMES || block_total > MAX_BLOCKS || record_total > MAX_RECORDS
        || beat_total > MAX_BEATS || frame_count == 0)
      finish_failed($sformatf("case %s is outside the bench's limits: %0d frames %0d blocks %0d records %0d beats",
                              case_name, frame_count, block_total, record_total, beat_total));
    $readmemh({folder, "frames.hex"}, frame_mem, 0, frame_count - 1);
    if (block_total > 0) $readmemh({folder, "pix.hex"}, pix_mem, 0, block_total - 1);
    if (record_total > 0) $readmemh({folder, "hist.hex"}, hist_mem, 0, record_total - 1);
    if (beat_total > 0) $readmemh({folder, "exp.hex"}, exp_mem, 0, beat_total - 1);

    blocks = 0;
    records = 0;
    for (f = 0; f < frame_count; f++) begin
      if ($isunknown(frame_mem[f])) finish_failed($sformatf("frame word %0d is missing", f));
      first_block[f] = blocks;
      first_record[f] = records;
      for (int b = blocks; b < blocks + frame_blocks(f) && b < MAX_BLOCKS; b++) block_frame[b] = f;
      blocks += frame_blocks(f);
      records += frame_records(f);
      frame_beats[f] = 0;
      first_beat[f] = 0;
    end
    if (blocks != block_total || records != record_total)
      finish_failed($sformatf("frames.hex gives %0d blocks and %0d records, meta.hex %0d and %0d",
                              blocks, records, block_total, record_total));

    beats = 0;
    for (int i = 0; i < beat_total; i++) begin
      if ($isunknown(exp_mem[i])) finish_failed($sformatf("expected beat %0d is missing", i));
      f = beat_frame(i);
      if (f >= frame_count || (i > 0 && f < beat_frame(i - 1)))
        finish_failed($sformatf("expected beat %0d names frame %0d out of order", i, f));
      if (frame_beats[f] == 0) first_beat[f] = i;
      frame_beats[f]++;
      if (exp_mem[i][213] != frame_aborted(f))
        finish_failed($sformatf("expected beat %0d: abort mark %b, frame %0d abort count %0d", i,
                                exp_mem[i][213], f, frame_abort(f)));
      if (exp_mem[i][211:192] !== pix_mem[first_block[f] + frame_beats[f] - 1][211:192])
        finish_failed($sformatf("expected beat %0d: tag %h is not the tag of block %0d of frame %0d", i,
                                exp_mem[i][211:192], frame_beats[f] - 1, f));
    end
    for (f = 0; f < frame_count; f++) begin
      if (!frame_aborted(f) && frame_beats[f] != frame_blocks(f))
        finish_failed($sformatf("frame %0d has %0d blocks and %0d expected beats", f, frame_blocks(f),
                                frame_beats[f]));
      if (frame_aborted(f) && (frame_abort(f) > frame_blocks(f) || frame_beats[f] > frame_blocks(f)))
        finish_failed($sformatf("frame %0d: abort after %0d of %0d blocks with %0d beats", f, frame_abort(f),
                                frame_blocks(f), frame_beats[f]));
    end
    for (int b = 0; b < block_total; b++) block_cycle[b] = -1;
    for (int i = 0; i < beat_total; i++) beat_seen[i] = 0;
    $display("case %s: %0d frames, %0d blocks, %0d records, %0d expected beats", case_name, frame_count,
             block_total, record_total, beat_total);
  endtask

  // Figures of the workload run
  task automatic steady_spacing(input int f, output real spacing, output int used);
    longint times [$];
    int n;
    int k;
    for (int i = first_beat[f]; i < first_beat[f] + frame_beats[f]; i++) times.push_back(beat_cycle[i]);
    times.sort();
    n = times.size();
    k = n / 8 > 2 ? n / 8 : 2;
    used = n - k;
    spacing = used > 1 ? real'(times[n - 1] - times[k]) / real'(n - 1 - k) : 0.0;
  endtask

  task automatic report_figures();
    int reuse_frame;
    int search_frame;
    bit all_reused;
    bit none_reused;
    real spacing;
    int used;
    longint latency;
    longint first_out;
    longint last_out;
    longint barrier;
    longint barrier_most;
    longint barrier_apply_most;

    reuse_frame = -1;
    search_frame = -1;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_aborted(f) || frame_beats[f] < 16) continue;
      all_reused = 1;
      none_reused = 1;
      for (int i = first_beat[f]; i < first_beat[f] + frame_beats[f]; i++) begin
        if (beat_reused(i)) none_reused = 0;
        else all_reused = 0;
      end
      if (all_reused && (reuse_frame < 0 || frame_beats[f] > frame_beats[reuse_frame])) reuse_frame = f;
      if (none_reused && (search_frame < 0 || frame_beats[f] > frame_beats[search_frame])) search_frame = f;
    end
    if (reuse_frame < 0) finish_failed("the workload has no all-reuse frame of 16 blocks or more");
    if (search_frame < 0) finish_failed("the workload has no all-search frame of 16 blocks or more");

    steady_spacing(reuse_frame, spacing, used);
    $display("all-reuse frame %0d: %0d blocks, spacing over the last %0d beats", reuse_frame,
             frame_beats[reuse_frame], used);
    $display("FIGURE reuse_cycles_per_block %0.3f", spacing);
    steady_spacing(search_frame, spacing, used);
    $display("all-search frame %0d: %0d blocks, spacing over the last %0d beats", search_frame,
             frame_beats[search_frame], used);
    $display("FIGURE search_cycles_per_block %0.3f", spacing);
    $display("FIGURE lanes %0d", tce_pkg::LANES);

    latency = 0;
    for (int f = 0; f < frame_count; f++) begin
      all_reused = !frame_aborted(f) && frame_beats[f] > 0;
      for (int i = first_beat[f]; i < first_beat[f] + frame_beats[f]; i++)
        if (!beat_reused(i)) all_reused = 0;
      if (!all_reused) continue;
      for (int i = first_beat[f]; i < first_beat[f] + frame_beats[f]; i++)
        if (beat_valid_cycle[i] - block_cycle[first_block[f] + i - first_beat[f]] > latency)
          latency = beat_valid_cycle[i] - block_cycle[first_block[f] + i - first_beat[f]];
    end
    $display("FIGURE reuse_latency_cycles %0d", latency);

    // fill: first handshake of a frame to its first beat out
    first_out = beat_cycle[first_beat[reuse_frame]];
    for (int i = first_beat[reuse_frame]; i < first_beat[reuse_frame] + frame_beats[reuse_frame]; i++)
      if (beat_cycle[i] < first_out) first_out = beat_cycle[i];
    $display("FIGURE reuse_fill_cycles %0d", first_out - block_cycle[first_block[reuse_frame]]);
    first_out = beat_cycle[first_beat[search_frame]];
    for (int i = first_beat[search_frame]; i < first_beat[search_frame] + frame_beats[search_frame]; i++)
      if (beat_cycle[i] < first_out) first_out = beat_cycle[i];
    $display("FIGURE search_fill_cycles %0d", first_out - block_cycle[first_block[search_frame]]);

    // barrier: last beat of a frame to the first handshake of the next
    barrier_most = -1;
    barrier_apply_most = -1;
    for (int f = 1; f < frame_count; f++) begin
      if (frame_core_reset(f) || frame_aborted(f - 1) || frame_beats[f - 1] == 0 || frame_blocks(f) == 0) continue;
      last_out = 0;
      for (int i = first_beat[f - 1]; i < first_beat[f - 1] + frame_beats[f - 1]; i++)
        if (beat_cycle[i] > last_out) last_out = beat_cycle[i];
      barrier = block_cycle[first_block[f]] - last_out;
      if (frame_program(f)) begin
        if (barrier > barrier_apply_most) barrier_apply_most = barrier;
      end else if (barrier > barrier_most) begin
        barrier_most = barrier;
      end
    end
    if (barrier_most >= 0) $display("FIGURE frame_barrier_cycles %0d", barrier_most);
    if (barrier_apply_most >= 0) $display("FIGURE frame_barrier_apply_cycles %0d", barrier_apply_most);
  endtask

  // Queue RAM reads, counted by the RAM model from the end of the power-on
  // reset. A block lost in an abort was written and never read, so runs with
  // an abort are left out.
  longint unsigned queue_reads_start = 0;

  task automatic check_queue_reads();
    longint unsigned reads;
    longint unsigned searched;
    for (int f = 0; f < frame_count; f++)
      if (frame_aborted(f)) return;
    reads = fakeregfile_128x64_counts::reads - queue_reads_start;
    searched = longint'(beats_checked - beats_reused);
    $display("queue RAM reads: %0d for %0d searched blocks", reads, searched);
    if (reads != QUEUE_READS_PER_BLOCK * searched)
      report_error($sformatf("%0d queue RAM reads for %0d searched blocks, expected %0d a block", reads,
                             searched, QUEUE_READS_PER_BLOCK));
  endtask

  // Sequencer
  initial begin : sequencer
    int polls;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    random_timing = test_name.substr(0, 5) == "random";
    clk_period_ns = period_plusarg();
    for (int i = 0; i < 6; i++) random_state[i] = seed_stream(i + 1);
    registers = reset_settings();
    active = reset_settings();
    $display("test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, clk_period_ns);
    load_vectors();
    open_egress_frame();
    if (draw(STREAM_SEQUENCE) == draw(STREAM_SEQUENCE)) finish_failed("the random streams do not advance");

    // power-on reset, in either order in the random runs
    repeat (8) @(posedge apb_pclk);
    edge_checks = 1;
    if (random_timing && seed % 2 == 0) begin
      @(posedge clk);
      #(between_edges(clk_period_ns));
      rst_n = 1'b1;
      repeat (pick(STREAM_SEQUENCE, 1, 30)) @(posedge clk);
      @(posedge apb_pclk);
      #(between_edges(2.0 * APB_HALF_NS));
      apb_presetn = 1'b1;
    end else begin
      @(posedge apb_pclk);
      #(between_edges(2.0 * APB_HALF_NS));
      apb_presetn = 1'b1;
      repeat (pick(STREAM_SEQUENCE, 2, 10)) @(posedge clk);
      @(posedge clk);
      #(between_edges(clk_period_ns));
      rst_n = 1'b1;
    end
    power_on_done = 1;
    queue_reads_start = fakeregfile_128x64_counts::reads;

    // reset values
    stage = "registers after power-on";
    apb_expect(ADDR_ID, ID_VALUE, 0, "ID", 1);
    check_registers("reset values");
    repeat (4) @(posedge apb_pclk);
    apb_expect(ADDR_STATUS, 32'h0, 0, "STATUS after power-on");

    // refused accesses and unused bits
    if (is_test("apply")) begin
      stage = "refused accesses";
      apb_write(ADDR_ID, 32'hFFFF_FFFF, 1);
      apb_expect(ADDR_ID, ID_VALUE, 0, "ID after a write");
      apb_write(ADDR_UNMAPPED, 32'hFFFF_FFFF, 1);
      apb_expect(ADDR_UNMAPPED, 32'h0, 1, "offset outside the map");
      apb_expect(12'h00C, 32'h0, 1, "offset outside the map");
      apb_expect(12'h034, 32'h0, 1, "offset outside the map");
      for (int i = 0; i < 11; i++) begin
        apb_write(register_address(i), 32'hFFFF_FFFF, 0);
        apb_expect(register_address(i), register_mask(i), 0, "unused bits");
      end
      write_settings(reset_settings());
      check_registers("settings restored");
    end

    for (int f = 0; f < frame_count; f++) begin
      prepare_frame(f);
      run_frame(f);
    end

    // last frame out
    drain(frame_count - 1);
    if (is_test("hist_tlast")) check_status(frame_count - 1);
    stage = "quiet after the last frame";
    repeat (200) @(posedge clk);
    if (egress_frame < frame_count)
      report_error($sformatf("frame %0d is still open at the end", egress_frame));
    if (!frame_aborted(frame_count - 1) && (hist_frame != frame_count - 1 || hist_next < frame_records(hist_frame)))
      report_error($sformatf("history stream stopped at record %0d of frame %0d", hist_next, hist_frame));

    $display("%0d beats checked (%0d reused), %0d core resets, %0d APB resets, %0d APB accesses",
             beats_checked, beats_reused, core_resets, apb_resets, apb_accesses);
    $display("most blocks held inside at once: %0d", held_most);
    $display("%0d aborts, %0d core resets asserted while pix_tready was high", aborts, resets_with_ready);
    if (is_test("backpressure")) begin
      $display("ingress stopped under back-pressure %0d times", backpressure_full_events);
      if (backpressure_full_events == 0) report_error("back-pressure never stopped the ingress");
    end
    if (is_test("reset_core") && resets_with_ready == 0)
      report_error("no core reset fell in a cycle with pix_tready high");
    check_queue_reads();
    if (is_test("workload")) report_figures();
    $display("simulated %0d core cycles", cycle);
    if (error_count > 0) finish_failed($sformatf("%0d errors", error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
