// ============================================================================
// l2c_walk_sender.sv : fill sequences and close answers to the banks
// ============================================================================

module l2c_walk_sender
  import l2c_pkg::*;
#(
  parameter  int MISS_ENTRIES = 32,
  localparam int ENTRY_W      = $clog2(MISS_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Handoff from the miss table. A sequence handed over at a last beat is
  // held in a register of its own while the sender is busy.
  output logic                 idle,
  output logic                 head,
  output logic                 landed_room,
  output logic                 copy_room,
  output logic [MISS_ENTRIES-1:0] busy_entry,
  output logic [3:0]           bank_open,
  input  logic                 hand_valid,
  input  logic [ENTRY_W-1:0]   hand_entry,
  input  logic [1:0]           hand_bank,
  input  logic [2:0]           hand_kind,
  input  logic [2:0]           hand_status,
  input  logic [23:0]          hand_line,
  input  logic [35:0]          hand_addr,
  input  logic [4:0]           hand_slot,
  input  logic [6:0]           hand_first,
  input  logic [6:0]           hand_last,
  input  logic                 hand_landed,
  input  logic                 hand_copy,

  // Entry list walk, the link of the record read taken in the cycle after
  // its read
  output logic                 link_owner,
  input  logic [6:0]           cursor_link,
  output logic                 relink_valid,
  output logic [6:0]           relink_index,
  output logic [6:0]           relink_value,
  output logic                 relink_pending,
  input  logic                 link_append,
  output logic                 splice_valid,
  output logic                 splice_kept,
  output logic [6:0]           splice_head,
  output logic [6:0]           splice_tail,
  input  logic                 splice_hold,

  // Waiter records
  output logic                 record_window,
  output logic                 record_read_valid,
  output logic [6:0]           record_read_index,
  input  logic                 record_read_granted,
  input  logic [19:0]          record_data,
  output logic                 record_release,
  output logic [6:0]           record_release_index,

  // Leaf line from the fill buffer
  output logic                 line_read_valid,
  output logic [4:0]           line_read_slot,
  output logic [1:0]           line_read_beat,
  input  logic                 line_read_granted,
  output logic                 line_release,
  input  logic [127:0]         read_data,
  input  logic                 copy_ready,
  input  logic [127:0]         copy_data,

  // Pending writes of the group
  input  logic                 count_accept,
  output logic                 count_increment,
  output logic [21:0]          count_group,

  // Bank credits
  input  logic [3:0]           credit_return,

  // Fill port registers
  output logic [3:0]           fill_valid,
  output logic [2:0]           fill_kind,
  output logic                 fill_last,
  output logic [2:0]           fill_status,
  output logic [23:0]          fill_line,
  output logic [35:0]          fill_addr,
  output logic [127:0]         fill_data,
  output logic                 fill_op,
  output logic [7:0]           fill_tag,
  output logic [3:0]           fill_offset,
  output logic [3:0]           fill_len,
  output logic [3:0]           fill_slot
);

  // --------------------------------------------------------------------------
  // Sequence registers
  // --------------------------------------------------------------------------
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HEAD = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] LOOK = 3'd3;
  localparam logic [2:0] LAST = 3'd4;

  localparam int BANK_LSB = 9;
  localparam int OP_BIT   = 8;

  logic [2:0]          state;
  logic [MISS_ENTRIES-1:0] entry;
  logic [1:0]          bank;
  logic [2:0]          kind;
  logic [2:0]          status;
  logic [23:0]         line;
  logic [35:0]         address;
  logic [4:0]          slot;
  logic [6:0]          last;
  logic                copied;
  logic                owned;
  logic [3:0]          credits [4];
  logic                credit_available;

  // Waiter held back until the next one of the line, or the list end, shows
  // whether it is the last replay
  logic                held_valid;
  logic [6:0]          held_index;
  logic [19:0]         held;

  // Waiters of other lines, chained again where replays left a gap
  logic                kept_valid;
  logic                kept_gap;
  logic [6:0]          kept_head;
  logic [6:0]          kept_tail;

  // --------------------------------------------------------------------------
  // Sequence start, from the handoff or the held landed sequence
  // --------------------------------------------------------------------------
  logic                landed_valid;
  logic [1:0]          landed_bank;
  logic [2:0]          landed_kind;
  logic [2:0]          landed_status;
  logic [23:0]         landed_line;
  logic [35:0]         landed_addr;
  logic [6:0]          landed_first;
  logic [6:0]          landed_last;
  logic                landed_copy;
  logic [4:0]          landed_slot;
  logic                landed_clock;
  logic                state_idle;
  logic                start;
  logic                landed_store;

  assign state_idle   = (state == IDLE);
  assign start        = state_idle && (landed_valid || hand_valid);
  assign landed_store = hand_valid && hand_landed && !(state_idle && !landed_valid);

  // The line copy serves one landed sequence at a time. A sequence handed
  // over without it reads its line from its slot and frees the slot.
  assign landed_room = !landed_valid;
  assign copy_room   = !(landed_valid && landed_copy) && !((state == HEAD) && copied) && copy_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else if (landed_store) begin
      landed_valid <= 1'b1;
    end else if (state_idle) begin
      landed_valid <= 1'b0;
    end
  end

  l2c_clock_gate u_landed_gate (
    .clk         (clk),
    .enable      (landed_store),
    .test_enable (scan_en),
    .gclk        (landed_clock)
  );

  always_ff @(posedge landed_clock) begin
    landed_bank   <= hand_bank;
    landed_kind   <= hand_kind;
    landed_status <= hand_status;
    landed_line   <= hand_line;
    landed_addr   <= hand_addr;
    landed_first  <= hand_first;
    landed_last   <= hand_last;
    landed_copy   <= hand_copy;
    landed_slot   <= hand_slot;
  end

  assign idle             = state_idle && !landed_valid;
  assign head             = (state == HEAD);
  assign busy_entry       = entry;
  assign credit_available = (credits[bank] != 4'd0);

  for (genvar b = 0; b < 4; b++) begin : g_open
    assign bank_open[b] = (credits[b] != 4'd0);
  end

  // --------------------------------------------------------------------------
  // Walk of the taken list
  // --------------------------------------------------------------------------
  logic        head_send;
  logic        head_read;
  logic        credit_spare;
  logic        look_match;
  logic        look_end;
  logic        look_final;
  logic        splice_wait;
  logic        final_send;
  logic        replay_send;
  logic        send;
  logic        send_current;
  logic [19:0] send_record;

  // The first record is read together with the head when a second credit
  // is left for its replay.
  logic       pend_valid;
  assign credit_spare      = (credits[bank] > 4'd1);
  assign line_read_valid   = (state == HEAD) && (kind == FILL_LINE) && !copied && credit_available;
  assign line_read_slot    = slot;
  assign line_release      = head_send && owned;
  assign line_read_beat    = bank;
  assign head_send         = (state == HEAD) && credit_available
                           && (copied ? copy_ready : ((kind != FILL_LINE) || line_read_granted));
  assign head_read         = head_send && (kind != FILL_CLOSE) && credit_spare && count_accept
                           && !pend_valid;
  assign record_read_valid = ((state == READ) && credit_available && count_accept && !pend_valid)
                           || head_read;
  assign record_window     = (state == HEAD) || (state == READ);
  assign link_owner        = (state == LOOK);

  assign look_match   = (state == LOOK) && (record_data[BANK_LSB +: 2] == bank);
  assign look_end     = (record_read_index == last);
  // A last replay that puts kept waiters back waits while the miss table
  // writes list ends for another reason.
  assign splice_wait  = kept_valid && (splice_hold || pend_valid);
  assign look_final   = look_match && look_end && !held_valid && !splice_wait;
  assign final_send   = look_final
                     || ((state == LAST) && credit_available && count_accept && !splice_wait);
  assign replay_send  = (look_match && held_valid) || final_send;
  assign send         = head_send || replay_send;
  assign send_current = look_final;
  assign send_record  = send_current ? record_data : held;

  assign record_release       = replay_send;
  assign record_release_index = send_current ? record_read_index : held_index;

  // The waiter store has one link write a cycle and an arriving miss takes
  // it, so a relink of kept waiters in that cycle waits in a register, and
  // the sender reads no record and splices nothing until it is written.
  logic       look_relink;
  logic [6:0] pend_index;
  logic [6:0] pend_value;

  assign look_relink    = (state == LOOK) && !look_match && kept_valid && kept_gap;
  assign relink_valid   = (look_relink || pend_valid) && !link_append;
  assign relink_index   = pend_valid ? pend_index : kept_tail;
  assign relink_value   = pend_valid ? pend_value : record_read_index;
  assign relink_pending = pend_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (look_relink && link_append) begin
      pend_valid <= 1'b1;
    end else if (!link_append) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (look_relink && link_append) begin
      pend_index <= kept_tail;
      pend_value <= record_read_index;
    end
  end

  assign splice_valid = final_send;
  assign splice_kept  = kept_valid;
  assign splice_head  = kept_head;
  assign splice_tail  = kept_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEAD;
          end
        end
        HEAD: begin
          if (head_send) begin
            if (kind == FILL_CLOSE) begin
              state <= IDLE;
            end else begin
              state <= record_read_granted ? LOOK : READ;
            end
          end
        end
        READ: begin
          if (record_read_granted) begin
            state <= LOOK;
          end
        end
        LOOK: begin
          if (look_final) begin
            state <= IDLE;
          end else begin
            state <= look_end ? LAST : READ;
          end
        end
        default: begin
          if (final_send) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Sequence fields, on clocks gated by the handoff and by a matching
  // record
  logic hand_clock;
  logic held_clock;

  l2c_clock_gate u_hand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (hand_clock)
  );

  l2c_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (look_match),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge hand_clock) begin
    if (landed_valid) begin
      entry   <= '0;
      bank    <= landed_bank;
      kind    <= landed_kind;
      status  <= landed_status;
      line    <= landed_line;
      address <= landed_addr;
      last    <= landed_last;
      slot    <= landed_slot;
      copied  <= landed_copy;
      owned   <= !landed_copy;
    end else begin
      entry   <= hand_landed ? '0 : (MISS_ENTRIES'(1) << hand_entry);
      bank    <= hand_bank;
      kind    <= hand_kind;
      status  <= hand_status;
      line    <= hand_line;
      address <= hand_addr;
      last    <= hand_last;
      slot    <= hand_slot;
      copied  <= hand_copy;
      owned   <= hand_landed && !hand_copy;
    end
  end

  always_ff @(posedge held_clock) begin
    held_index <= record_read_index;
    held       <= record_data;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      record_read_index <= landed_valid ? landed_first : hand_first;
      held_valid        <= 1'b0;
      kept_valid        <= 1'b0;
      kept_gap          <= 1'b0;
    end

    if (state == LOOK) begin
      record_read_index <= cursor_link;
      if (look_match) begin
        held_valid <= 1'b1;
        kept_gap   <= kept_valid;
      end else begin
        kept_valid <= 1'b1;
        kept_tail  <= record_read_index;
        kept_gap   <= 1'b0;
        if (!kept_valid) begin
          kept_head <= record_read_index;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic [3:0] count_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= 4'(FILL_CREDITS);
      end else begin
        count_q <= count_q + {3'd0, credit_return[b]} - {3'd0, send && (bank == 2'(b))};
      end
    end

    assign credits[b] = count_q;
  end

  // --------------------------------------------------------------------------
  // Send stage
  // --------------------------------------------------------------------------
  logic        stage_valid;
  logic [1:0]  stage_bank;
  logic [2:0]  stage_kind;
  logic        stage_last;
  logic [19:0] stage_record;
  logic        stage_copy;
  logic        stage_clock;
  logic        replay_update;

  assign replay_update   = (send_record[OP_BIT] == OP_UPDATE);
  assign count_increment = replay_send && replay_update;
  assign count_group     = line[23:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      stage_bank   <= bank;
      stage_kind   <= replay_send ? FILL_REPLAY : kind;
      stage_last   <= final_send;
      stage_record <= replay_send ? send_record : '0;
      stage_copy   <= copied;
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic stage_lookup;
  logic stage_update;

  assign stage_lookup = (stage_kind == FILL_REPLAY) && (stage_record[OP_BIT] == OP_LOOKUP);
  assign stage_update = (stage_kind == FILL_REPLAY) && (stage_record[OP_BIT] == OP_UPDATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= stage_valid ? (4'd1 << stage_bank) : 4'd0;
    end
  end

  l2c_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    fill_kind   <= stage_kind;
    fill_last   <= stage_last;
    fill_status <= status;
    fill_line   <= line;
    fill_addr   <= address;
    fill_data   <= (stage_kind != FILL_LINE) ? '0 : stage_copy ? copy_data : read_data;
    fill_op     <= stage_update;
    fill_tag    <= stage_record[7:0];
    fill_offset <= stage_lookup ? stage_record[14:11] : '0;
    fill_len    <= stage_lookup ? stage_record[18:15] : '0;
    fill_slot   <= stage_update ? stage_record[14:11] : '0;
  end

endmodule
