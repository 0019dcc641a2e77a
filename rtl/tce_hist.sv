// History stream: four banks written and read in rotation, and the head register.
// Records are written to bank (position mod 4) and read back in the same order, and
// the next record always waits in the head register, so a block never waits for a RAM
// read. A 64-bit record has no spare bit, so each hist_tlast is kept as a position in
// a short list beside the banks. When a frame's records end early its remaining blocks
// take none, and when they run late the surplus is dropped up to the next frame end.
module tce_hist
  import tce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  input  logic [RECORD_W-1:0] hist_tdata,
  input  logic                hist_tlast,
  input  logic                hist_tvalid,
  output logic                hist_tready,

  input  logic                history_present,
  input  logic                blk_start,
  input  logic                blk_last,
  input  logic                blk_has_record,
  output logic                record_ready,
  output logic                record_wanted,
  output logic [RECORD_W-1:0] head_record,
  output logic                hist_short_set,
  output logic                hist_long_set
);

  localparam int POSITION_W = $clog2(HIST_DEPTH);
  localparam int ADDRESS_W = $clog2(HIST_BANK_DEPTH);
  localparam int BANK_W = $clog2(HIST_BANKS);
  localparam int END_W = $clog2(FRAME_ENDS);

  // Port register
  logic                ready_q;
  logic                hist_accept;
  logic                incoming_valid;
  logic [RECORD_W-1:0] incoming_data;
  logic                incoming_last;
  logic                write_go;

  assign hist_tready = ready_q & rst_sync_n;
  assign hist_accept = hist_tvalid & hist_tready;

  always_ff @(posedge clk) begin
    if (hist_accept) begin
      incoming_data <= hist_tdata;
      incoming_last <= hist_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      incoming_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      incoming_valid <= hist_accept | (incoming_valid & ~write_go);
      ready_q <= ~(hist_accept | (incoming_valid & ~write_go));
    end
  end

  // Gated state
  logic                  unit_clk;
  logic                  unit_busy;
  logic [POSITION_W-1:0] write_position;
  logic [POSITION_W-1:0] read_position;
  logic [POSITION_W:0]   stored;
  logic                  write_pending;
  logic [2:0]            read_stage;
  logic [BANK_W-1:0]     read_bank [3];
  logic [2:0]            read_stage_last;
  logic                  head_valid;
  logic                  head_last;
  logic                  records_ended;
  logic                  discarding;
  logic [POSITION_W-1:0] frame_end [FRAME_ENDS];
  logic [END_W-1:0]      end_first;
  logic [END_W-1:0]      end_next;
  logic [END_W:0]        end_count;

  // Bank requests
  logic                read_go;
  logic                read_last;
  logic                consume;
  logic                head_pop;
  logic [BANK_W-1:0]   write_bank;
  logic [BANK_W-1:0]   read_bank_now;
  logic                read_in_flight;
  logic                stored_full;
  logic                ends_full;
  logic [RECORD_W-1:0] bank_data [HIST_BANKS];

  assign write_bank = write_position[BANK_W-1:0];
  assign read_bank_now = read_position[BANK_W-1:0];
  assign read_in_flight = |read_stage;
  assign stored_full = stored == (POSITION_W+1)'(HIST_DEPTH);
  assign ends_full = end_count == (END_W+1)'(FRAME_ENDS);
  assign consume = blk_start & blk_has_record;
  assign head_pop = consume | (discarding & head_valid);
  assign read_go = (stored != 0) & ~read_in_flight & (~head_valid | head_pop);
  assign read_last = (end_count != 0) & (frame_end[end_first] == read_position);

  // The head refill wins a bank that the write also wants; the record waits in the
  // port register and hist_tready stays low meanwhile.
  assign write_go = incoming_valid & ~stored_full & ~(incoming_last & ends_full)
                    & ~(read_go & (read_bank_now == write_bank));

  assign unit_busy = ~rst_sync_n | incoming_valid | write_pending | read_in_flight
                     | ((stored != 0) & ~head_valid) | blk_start | (discarding & head_valid)
                     | hist_short_set | hist_long_set;

  tce_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_busy),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  for (genvar bank = 0; bank < HIST_BANKS; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_go & (write_bank == BANK_W'(bank));
    assign bank_read = read_go & (read_bank_now == BANK_W'(bank));

    tce_sram_1p u_bank (
      .clk       (unit_clk),
      .enable    (bank_write | bank_read),
      .write     (bank_write),
      .address   (bank_write ? write_position[POSITION_W-1:BANK_W] : read_position[POSITION_W-1:BANK_W]),
      .write_data(incoming_data),
      .read_data (bank_data[bank])
    );
  end

  // Pointers and frame-end list
  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      write_position <= '0;
      read_position <= '0;
      stored <= '0;
      write_pending <= 1'b0;
      end_first <= '0;
      end_next <= '0;
      end_count <= '0;
    end else begin
      write_pending <= write_go;

      if (write_go) begin
        write_position <= write_position + 1'b1;
      end
      if (read_go) begin
        read_position <= read_position + 1'b1;
      end
      stored <= stored + (POSITION_W+1)'(write_go) - (POSITION_W+1)'(read_go);

      if (write_go && incoming_last) begin
        frame_end[end_next] <= write_position;
        end_next <= end_next + 1'b1;
      end
      if (read_go && read_last) begin
        end_first <= end_first + 1'b1;
      end
      end_count <= end_count + (END_W+1)'(write_go & incoming_last) - (END_W+1)'(read_go & read_last);
    end
  end

  // Read pipeline and head
  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      read_stage <= '0;
      head_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_go};
      if (read_stage[2]) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    read_bank[0] <= read_bank_now;
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
    read_stage_last <= {read_stage_last[1:0], read_last};
    if (read_stage[2]) begin
      head_record <= bank_data[read_bank[2]];
      head_last <= read_stage_last[2];
    end
  end

  // Early and late frame ends
  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      records_ended <= 1'b0;
      discarding <= 1'b0;
      hist_short_set <= 1'b0;
      hist_long_set <= 1'b0;
    end else begin
      hist_short_set <= consume & head_last & ~blk_last;
      hist_long_set <= consume & ~head_last & blk_last;

      if (blk_start && blk_last) begin
        records_ended <= 1'b0;
      end else if (consume && head_last) begin
        records_ended <= 1'b1;
      end

      if (consume && !head_last && blk_last) begin
        discarding <= 1'b1;
      end else if (discarding && head_valid && head_last) begin
        discarding <= 1'b0;
      end
    end
  end

  assign record_wanted = history_present & ~records_ended;
  assign record_ready = ~record_wanted | (head_valid & ~discarding);

endmodule
