// APB registers and the crossing of the frame settings into the core clock.
// Software writes the settings registers on apb_pclk and sets APPLY. The core asks
// for a copy with copy_req, the APB side answers by loading the snapshot and raising
// copy_grant, and the core loads its active settings from the snapshot, so a copy is
// never torn by a write or by either reset. STATUS lives on clk and is read or cleared
// through a second four-phase handshake.
module tce_regs
  import tce_pkg::*;
(
  input  logic                apb_pclk,
  input  logic                apb_rst_sync_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                copy_start,
  output logic                copy_busy,
  output logic                settings_valid,
  output logic                apply_pending,
  output logic                codec,
  output logic                history_present,
  output logic                reuse_enable,
  output logic [THRESH_W-1:0] threshold,
  output logic [COEFS_W-1:0]  coef,
  input  logic                hist_short_set,
  input  logic                hist_long_set,
  input  logic                frame_open
);

  localparam logic [31:0] ID_VALUE = 32'h5443_4501;
  localparam logic [COEFS_W-1:0] COEF_RESET = {
    13'd0, 13'd2163, 13'd1192, 13'h1DDE, 13'h1F26, 13'd1192, 13'd1836, 13'd0, 13'd1192
  };
  localparam int SETTINGS_W = 3 + THRESH_W + COEFS_W;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD = 10'h002;
  localparam logic [9:0] WORD_COEF_FIRST = 10'h004;
  localparam logic [9:0] WORD_COEF_LAST = 10'h00C;
  localparam logic [9:0] WORD_APPLY = 10'h010;
  localparam logic [9:0] WORD_STATUS = 10'h011;

  // APB side registers
  logic [2:0]            ctrl_apb;
  logic [THRESH_W-1:0]   threshold_apb;
  logic [COEFS_W-1:0]    coef_apb;
  logic                  pending_apb;
  logic                  copy_grant;
  logic [SETTINGS_W-1:0] snapshot;

  // APB access state
  logic [9:0]            access_word;
  logic                  access_write;
  logic                  access_taken;
  logic                  response_ready;
  logic                  response_error;
  logic [31:0]           read_data;
  logic                  status_waiting;
  logic                  status_req;
  logic [1:0]            status_clear;

  // Core side registers
  logic                  copy_req;
  logic                  copy_wanted;
  logic                  copy_closing;
  logic                  status_ack;
  logic                  history_early;
  logic                  history_late;
  logic [2:0]            status_data;

  // Synchronized levels
  logic                  request_seen;
  logic                  core_running;
  logic                  status_ack_seen;
  logic                  grant_seen;
  logic                  status_req_seen;

  tce_sync u_request_sync (
    .clk       (apb_pclk),
    .rst_sync_n(apb_rst_sync_n),
    .async_in  (copy_req),
    .sync_out  (request_seen)
  );

  tce_sync u_core_running_sync (
    .clk       (apb_pclk),
    .rst_sync_n(apb_rst_sync_n),
    .async_in  (core_rst_n),
    .sync_out  (core_running)
  );

  tce_sync u_status_ack_sync (
    .clk       (apb_pclk),
    .rst_sync_n(apb_rst_sync_n),
    .async_in  (status_ack),
    .sync_out  (status_ack_seen)
  );

  // The grant synchronizer keeps sampling through a core reset. A reset one would read
  // low for two cycles after release while a stale grant is still high.
  tce_sync #(.RESETTABLE(1'b0)) u_grant_sync (
    .clk       (clk),
    .rst_sync_n(1'b1),
    .async_in  (copy_grant),
    .sync_out  (grant_seen)
  );

  tce_sync u_pending_sync (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .async_in  (pending_apb),
    .sync_out  (apply_pending)
  );

  tce_sync u_status_req_sync (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .async_in  (status_req),
    .sync_out  (status_req_seen)
  );

  // Address decode
  logic [9:0] word;
  logic       is_id;
  logic       is_ctrl;
  logic       is_threshold;
  logic       is_coef;
  logic       is_apply;
  logic       is_status;
  logic [3:0] coef_index;
  logic       is_known;
  logic [31:0] read_value;

  assign word = apb_paddr[11:2];
  assign is_id = word == WORD_ID;
  assign is_ctrl = word == WORD_CTRL;
  assign is_threshold = word == WORD_THRESHOLD;
  assign is_coef = word >= WORD_COEF_FIRST && word <= WORD_COEF_LAST;
  assign is_apply = word == WORD_APPLY;
  assign is_status = word == WORD_STATUS;
  assign is_known = is_id | is_ctrl | is_threshold | is_coef | is_apply | is_status;
  assign coef_index = 4'(word - WORD_COEF_FIRST);

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value[2:0] = ctrl_apb;
    end
    if (is_threshold) begin
      read_value[THRESH_W-1:0] = threshold_apb;
    end
    if (is_coef) begin
      read_value[COEF_W-1:0] = coef_apb[COEF_W*coef_index +: COEF_W];
    end
    if (is_apply) begin
      read_value[0] = pending_apb | copy_grant;
    end
  end

  // Access phase
  logic start;
  logic complete;
  logic access_setting;
  logic lock_error;
  logic accepted;
  logic apply_write;
  logic snapshot_load;

  // A transfer is taken in its setup phase, or in its access phase when its setup
  // phase fell in the last cycles of an APB reset.
  assign start = apb_psel & ~access_taken;
  assign complete = apb_psel & apb_penable & response_ready;
  assign access_setting = access_word == WORD_CTRL || access_word == WORD_THRESHOLD
                          || (access_word >= WORD_COEF_FIRST && access_word <= WORD_COEF_LAST);
  assign lock_error = access_write & access_setting & (pending_apb | copy_grant);
  assign accepted = complete & access_write & ~response_error & ~lock_error;
  assign apply_write = accepted & access_word == WORD_APPLY & apb_pwdata[0];
  assign snapshot_load = request_seen & ~copy_grant;

  assign apb_prdata = read_data;
  assign apb_pready = response_ready & apb_rst_sync_n;
  assign apb_pslverr = response_ready & (response_error | lock_error);

  // Transfers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_sync_n) begin
      access_word <= '0;
      access_write <= 1'b0;
      access_taken <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      read_data <= '0;
      status_waiting <= 1'b0;
      status_req <= 1'b0;
      status_clear <= '0;
    end else begin
      if (complete) begin
        access_taken <= 1'b0;
        response_ready <= 1'b0;
      end

      if (start) begin
        access_taken <= 1'b1;
        access_word <= word;
        access_write <= apb_pwrite;
        read_data <= read_value;
        if (!is_status) begin
          response_ready <= 1'b1;
          response_error <= ~is_known | (apb_pwrite & is_id);
        end else if (!core_running) begin
          response_ready <= 1'b1;
          response_error <= 1'b1;
        end else begin
          status_waiting <= 1'b1;
          status_clear <= apb_pwrite ? apb_pwdata[1:0] : 2'b00;
        end
      end

      // STATUS handshake
      if (status_waiting) begin
        if (!core_running) begin
          status_waiting <= 1'b0;
          status_req <= 1'b0;
          response_ready <= 1'b1;
          response_error <= 1'b1;
        end else if (!status_req && !status_ack_seen) begin
          status_req <= 1'b1;
        end else if (status_req && status_ack_seen) begin
          status_waiting <= 1'b0;
          status_req <= 1'b0;
          response_ready <= 1'b1;
          response_error <= 1'b0;
          read_data <= {23'd0, status_data[2], 6'd0, status_data[1:0]};
        end
      end
    end
  end

  // Settings registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_sync_n) begin
      ctrl_apb <= '0;
      threshold_apb <= '0;
      coef_apb <= COEF_RESET;
    end else if (accepted) begin
      if (access_word == WORD_CTRL) begin
        ctrl_apb <= apb_pwdata[2:0];
      end
      if (access_word == WORD_THRESHOLD) begin
        threshold_apb <= apb_pwdata[THRESH_W-1:0];
      end
      for (int i = 0; i < 9; i++) begin
        if (access_word == WORD_COEF_FIRST + 10'(i)) begin
          coef_apb[COEF_W*i +: COEF_W] <= apb_pwdata[COEF_W-1:0];
        end
      end
    end
  end

  // Apply and grant
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_sync_n) begin
      pending_apb <= 1'b0;
      copy_grant <= 1'b0;
    end else begin
      if (apply_write) begin
        pending_apb <= 1'b1;
      end else if (snapshot_load) begin
        pending_apb <= 1'b0;
      end

      if (snapshot_load) begin
        copy_grant <= 1'b1;
      end else if (!request_seen) begin
        copy_grant <= 1'b0;
      end
    end
  end

  // Snapshot
  // The snapshot has no reset, and its gate opens only to load it, so neither a
  // write nor an APB reset can change it while the core copies it.
  logic snapshot_clk;

  tce_clock_gate u_snapshot_gate (
    .clk        (apb_pclk),
    .enable     (snapshot_load),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {ctrl_apb, threshold_apb, coef_apb};
  end

  // Core copy handshake
  logic copy_raise;
  logic copy_load;

  assign copy_raise = copy_wanted & ~grant_seen;
  assign copy_load = copy_req & grant_seen;
  assign copy_busy = copy_wanted | copy_req | copy_closing;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      copy_wanted <= 1'b0;
      copy_req <= 1'b0;
      copy_closing <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_wanted <= 1'b1;
      end else if (copy_raise) begin
        copy_wanted <= 1'b0;
      end

      if (copy_raise) begin
        copy_req <= 1'b1;
      end else if (copy_load) begin
        copy_req <= 1'b0;
      end

      if (copy_load) begin
        copy_closing <= 1'b1;
      end else if (!grant_seen) begin
        copy_closing <= 1'b0;
      end

      if (copy_closing && !grant_seen) begin
        settings_valid <= 1'b1;
      end
    end
  end

  // Active settings
  // These registers have no reset either, so their gate opens only for a copy.
  logic settings_clk;

  tce_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (copy_load),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    {reuse_enable, history_present, codec, threshold, coef} <= snapshot;
  end

  // STATUS on the core side
  logic status_respond;

  assign status_respond = status_req_seen & ~status_ack;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_ack <= 1'b0;
      history_early <= 1'b0;
      history_late <= 1'b0;
    end else begin
      if (status_respond) begin
        status_ack <= 1'b1;
      end else if (!status_req_seen) begin
        status_ack <= 1'b0;
      end

      history_early <= (history_early & ~(status_respond & status_clear[0])) | hist_short_set;
      history_late <= (history_late & ~(status_respond & status_clear[1])) | hist_long_set;
    end
  end

  always_ff @(posedge clk) begin
    if (status_respond) begin
      status_data <= {frame_open, history_late, history_early};
    end
  end

endmodule
