// ============================================================================
// l2c_journal.sv : write-through forwarding and dirty-page journal
// ============================================================================

module l2c_journal
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Write-throughs of the four banks
  input  logic [3:0]           wt_valid,
  input  logic [3:0][1:0]      wt_kind,
  input  logic [3:0][23:0]     wt_line,
  input  logic [3:0][35:0]     wt_addr,
  input  logic [3:0][127:0]    wt_data,
  output logic [3:0]           wt_credit,

  // Write requests toward the walk
  output logic                 wr_valid,
  output logic [1:0]           wr_kind,
  output logic [23:0]          wr_line,
  output logic [35:0]          wr_addr,
  output logic [127:0]         wr_data,
  output logic                 wr_last,
  input  logic                 wr_credit,

  // Burst completions
  input  logic                 wdone_valid,
  input  logic [1:0]           wdone_kind,

  // Control and status
  input  logic [27:0]          journal_base,
  input  logic                 journal_flush,
  output logic [1:0]           batch_busy,
  output logic                 batch_written
);

  localparam int ENTRY_W  = 1 + LINE_W + 36 + 128;
  localparam int RECORD_W = 64;

  // Write-through queues
  logic [3:0]               head_valid;
  logic [3:0][ENTRY_W-1:0]  head_data;
  logic [3:0]               pop;
  logic                     grant_valid;
  logic [1:0]               grant_index;
  logic [3:0]               grant;
  logic [ENTRY_W-1:0]       granted_data;
  logic                     head_is_line;
  logic [23:0]              head_line;
  logic [35:0]              head_addr;
  logic [127:0]             head_payload;
  logic                     forward;
  logic                     forward_line;

  // Write credits toward the walk
  logic [3:0]               wr_count;
  logic                     wr_available;
  logic                     wr_spend;

  // Batches
  logic                     fill_batch;
  logic [8:0]               batch_count [2];
  logic [1:0]               batch_add;
  logic [1:0]               batch_clear;
  logic [1:0]               batch_queued;
  logic [8:0]               fill_count;
  logic                     close_batch;

  // Record write
  logic                     write_valid;
  logic                     write_batch;
  logic [7:0]               write_index;
  logic [RECORD_W-1:0]      write_record;

  // Sender
  logic                     send_batch;
  logic [8:0]               read_record;
  logic [6:0]               send_beat;
  logic                     burst_open;
  logic                     read_allowed;
  logic                     read_issue;
  logic                     read_pad;
  logic                     low_pending;
  logic                     high_pending;
  logic                     pending_pad;
  logic                     forward_wanted;
  logic [RECORD_W-1:0]      low_record;
  logic [RECORD_W-1:0]      read_data;
  logic [RECORD_W-1:0]      macro_rdata [2];
  logic                     beat_send;
  logic                     last_beat;
  logic                     low_clock;
  logic                     request_clock;

  // Completions
  logic                     done_batch;
  logic [2:0]               done_bursts;
  logic                     burst_done;

  // --------------------------------------------------------------------------
  // Write-through queues
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    l2c_steer_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (WT_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (wt_valid[bank]),
      .push_data  ({wt_kind[bank] == WR_LINE,
                    wt_line[bank],
                    wt_addr[bank],
                    wt_data[bank]}),
      .pop        (pop[bank]),
      .head_valid (head_valid[bank]),
      .head_data  (head_data[bank])
    );

    assign pop[bank] = forward && grant[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_credit <= '0;
    end else begin
      wt_credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------
  // Forwarding stops while the batch being filled is still busy, which
  // withholds the banks' write-through credits until a batch frees.
  l2c_steer_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (forward),
    .grant_valid (grant_valid),
    .grant_index (grant_index),
    .grant       (grant)
  );

  always_comb begin
    granted_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_data = granted_data | ({ENTRY_W{grant[bank]}} & head_data[bank]);
    end
  end

  assign {head_is_line, head_line, head_addr, head_payload} = granted_data;

  assign forward      = grant_valid && wr_available && !burst_open && !batch_busy[fill_batch];
  assign forward_line = forward && head_is_line;

  // --------------------------------------------------------------------------
  // Write credits
  // --------------------------------------------------------------------------
  assign wr_spend     = forward || beat_send;
  assign wr_available = wr_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= 4'(WR_CREDITS);
    end else begin
      wr_count <= wr_count + 4'(wr_credit) - 4'(wr_spend);
    end
  end

  // --------------------------------------------------------------------------
  // Batch filling
  // --------------------------------------------------------------------------
  assign fill_count  = batch_count[fill_batch];
  assign close_batch = (forward_line && fill_count == 9'd255)
                    || (journal_flush && !batch_busy[fill_batch] && (fill_count != '0 || forward_line));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_batch   <= 1'b0;
      batch_busy   <= '0;
      batch_queued <= '0;
    end else begin
      if (close_batch) begin
        batch_busy[fill_batch]   <= 1'b1;
        batch_queued[fill_batch] <= 1'b1;
        fill_batch               <= !fill_batch;
      end

      if (beat_send && last_beat) begin
        batch_queued[send_batch] <= 1'b0;
      end

      if (burst_done && done_bursts == 3'd7) begin
        batch_busy[done_batch] <= 1'b0;
      end
    end
  end

  // Record counts
  for (genvar batch = 0; batch < 2; batch++) begin : g_batch
    logic [8:0] count;

    assign batch_add[batch]   = forward_line && (fill_batch == 1'(batch));
    assign batch_clear[batch] = burst_done && (done_bursts == 3'd7) && (done_batch == 1'(batch));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (batch_clear[batch]) begin
        count <= '0;
      end else if (batch_add[batch]) begin
        count <= count + 9'd1;
      end
    end

    assign batch_count[batch] = count;
  end

  // --------------------------------------------------------------------------
  // Record write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= forward_line;
    end
  end

  // The record is the line and address that the write request register
  // took at the same edge, so it is not held a second time.
  always_ff @(posedge clk) begin
    if (forward_line) begin
      write_batch <= fill_batch;
      write_index <= fill_count[7:0];
    end
  end

  assign write_record = {wr_line, wr_addr, 4'b0000};

  // --------------------------------------------------------------------------
  // Batch memories
  // --------------------------------------------------------------------------
  // Each macro holds one batch, and a closed batch is never written again,
  // so reads and writes only meet on the last record right after a close.
  assign read_allowed = batch_queued[send_batch]
                     && !read_record[8]
                     && !(write_valid && write_batch == send_batch);

  // A burst holds the write port for its 16 beats, so it opens only when no
  // write-through is waiting; write-throughs stop by themselves once both
  // batches are busy, which bounds how long a batch can wait here.
  assign forward_wanted = grant_valid && !batch_busy[fill_batch];

  always_comb begin
    read_issue = 1'b0;
    if (read_allowed) begin
      if (read_record[0]) begin
        read_issue = wr_available;
      end else if (read_record[4:0] != 5'd0) begin
        read_issue = 1'b1;
      end else begin
        read_issue = !burst_open && !forward_wanted;
      end
    end
  end

  assign read_pad = 9'(read_record[7:0]) >= batch_count[send_batch];

  l2c_sram_256x64 u_journal0 (
    .clk   (clk),
    .ce    ((write_valid && !write_batch) || (read_issue && !send_batch)),
    .we    (write_valid && !write_batch),
    .addr  ((write_valid && !write_batch) ? write_index : read_record[7:0]),
    .wdata (write_record),
    .rdata (macro_rdata[0])
  );

  l2c_sram_256x64 u_journal1 (
    .clk   (clk),
    .ce    ((write_valid && write_batch) || (read_issue && send_batch)),
    .we    (write_valid && write_batch),
    .addr  ((write_valid && write_batch) ? write_index : read_record[7:0]),
    .wdata (write_record),
    .rdata (macro_rdata[1])
  );

  assign read_data = macro_rdata[send_batch];

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------
  assign beat_send = high_pending;
  assign last_beat = send_beat == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_batch   <= 1'b0;
      read_record  <= '0;
      send_beat    <= '0;
      burst_open   <= 1'b0;
      low_pending  <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      low_pending  <= read_issue && !read_record[0];
      high_pending <= read_issue && read_record[0];

      if (read_issue) begin
        read_record <= read_record + 9'd1;
      end

      if (read_issue && read_record[4:0] == 5'd0) begin
        burst_open <= 1'b1;
      end else if (beat_send && send_beat[3:0] == 4'd15) begin
        burst_open <= 1'b0;
      end

      if (beat_send) begin
        send_beat <= send_beat + 7'd1;
        if (last_beat) begin
          send_batch  <= !send_batch;
          read_record <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_pad <= read_pad;
    end
  end

  l2c_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_pending),
    .test_enable (scan_en),
    .gclk        (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_record <= pending_pad ? '0 : read_data;
  end

  // --------------------------------------------------------------------------
  // Write request register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= wr_spend;
    end
  end

  l2c_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (wr_spend),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (beat_send) begin
      wr_kind <= WR_JOURNAL;
      wr_line <= '0;
      wr_addr <= {journal_base, send_batch, send_beat};
      wr_data <= {pending_pad ? 64'd0 : read_data, low_record};
      wr_last <= send_beat[3:0] == 4'd15;
    end else begin
      wr_kind <= head_is_line ? WR_LINE : WR_NONE;
      wr_line <= head_line;
      wr_addr <= head_addr;
      wr_data <= head_payload;
      wr_last <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------
  // Bursts complete in issue order on one AXI ID, and batches are sent in
  // closing order, so completions always belong to the oldest busy batch.
  assign burst_done = wdone_valid && wdone_kind == WR_JOURNAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_batch    <= 1'b0;
      done_bursts   <= '0;
      batch_written <= 1'b0;
    end else begin
      batch_written <= burst_done && done_bursts == 3'd7;
      if (burst_done) begin
        done_bursts <= done_bursts + 3'd1;
        if (done_bursts == 3'd7) begin
          done_batch <= !done_batch;
        end
      end
    end
  end

endmodule
