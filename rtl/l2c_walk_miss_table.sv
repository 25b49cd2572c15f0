// ============================================================================
// l2c_walk_miss_table.sv : miss entries, waiter lists and allocation list
// ============================================================================

module l2c_walk_miss_table
  import l2c_pkg::*;
#(
  parameter  int MISS_ENTRIES = 32,
  localparam int ENTRY_W      = $clog2(MISS_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Miss messages, registered at the port
  input  logic                 in_valid,
  input  logic                 in_kind,
  input  logic [1:0]           in_bank,
  input  logic                 in_hit,
  input  logic                 in_op,
  input  logic [7:0]           in_tag,
  input  logic [21:0]          in_group,
  input  logic                 port_valid,
  input  logic [21:0]          port_group,
  input  logic [3:0]           in_offset,
  input  logic [3:0]           in_len,
  input  logic [3:0]           in_slot,

  // Waiter records, keys and links
  input  logic [6:0]           record_index,
  output logic                 record_write,
  output logic [19:0]          record_data,
  output logic [21:0]          record_group,
  output logic                 link_valid,
  output logic [6:0]           link_index,
  output logic [6:0]           link_value,
  output logic [6:0]           cursor,
  input  logic [6:0]           cursor_link,
  input  logic                 link_busy,
  output logic                 key_read,
  output logic [6:0]           key_cursor,
  input  logic                 key_granted,
  input  logic [13:0]          cursor_group_high,
  input  logic [19:0]          word_record,
  input  logic [7:0]           word_group_low,

  // Sequencer
  output logic [MISS_ENTRIES-1:0] step_request,
  input  logic                 step_busy,
  input  logic                 step_load,
  input  logic [ENTRY_W-1:0]   step_index,
  output logic [21:0]          step_group,
  output logic [1:0]           step_state,
  output logic [1:0]           step_level,
  output logic [30:0]          step_node,
  output logic                 step_wanted,
  input  logic                 set_leaf,
  input  logic                 set_interior,
  input  logic                 set_failed,
  input  logic                 set_wait,
  input  logic                 set_fetch,
  input  logic                 set_hold,
  input  logic [1:0]           set_level,
  input  logic [30:0]          set_node,
  input  logic [2:0]           set_status,
  input  logic [4:0]           set_slot,
  input  logic                 step_deciding,

  // Fetch of the listed miss at the pass's cursor, with its leaf node address
  // and pending-write check looked up when its key arrives
  output logic [17:0]          prepare_key,
  output logic [21:0]          prepare_group,
  input  logic                 prepare_hit,
  input  logic [29:0]          prepare_leaf,
  input  logic                 prepare_busy,
  input  logic                 flush,
  input  logic                 alloc_valid,
  input  logic [4:0]           alloc_slot,
  input  logic                 ar_free,
  input  logic                 leaf_free,
  output logic                 pass_fetch,
  output logic [33:0]          pass_fetch_group,

  // Fill buffer
  input  logic                 land_valid,
  input  logic [4:0]           land_slot,
  input  logic [4:0]           land_slot_next,
  input  logic                 land_error,
  input  logic                 land_last,
  input  logic                 land_clean,
  output logic                 copy_valid,
  output logic [1:0]           copy_bank,
  output logic                 release_valid,
  output logic [4:0]           release_slot,

  // Sender
  input  logic                 send_idle,
  input  logic                 send_room,
  input  logic                 copy_room,
  input  logic                 send_head,
  input  logic [MISS_ENTRIES-1:0] send_entry,
  input  logic [3:0]           bank_open,
  output logic                 hand_valid,
  output logic [ENTRY_W-1:0]   hand_entry,
  output logic [1:0]           hand_bank,
  output logic [2:0]           hand_kind,
  output logic [2:0]           hand_status,
  output logic [23:0]          hand_line,
  output logic [35:0]          hand_addr,
  output logic [4:0]           hand_slot,
  output logic [6:0]           hand_first,
  output logic [6:0]           hand_last,
  output logic                 hand_landed,
  output logic                 hand_copy,
  input  logic                 send_relink_valid,
  input  logic [6:0]           send_relink_index,
  input  logic [6:0]           send_relink_value,
  input  logic                 send_relink_pending,
  output logic                 link_append,
  input  logic                 splice_valid,
  input  logic                 splice_kept,
  input  logic [6:0]           splice_head,
  input  logic [6:0]           splice_tail,
  output logic                 splice_hold,

  // Logged write error
  input  logic                 werr_valid,
  input  logic [23:0]          werr_line
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam logic [1:0] WALK_LOOKUP   = 2'd0;
  localparam logic [1:0] WALK_INTERIOR = 2'd1;
  localparam logic [1:0] WALK_LEAF     = 2'd2;
  localparam logic [1:0] WALK_FAILED   = 2'd3;

  localparam logic [1:0] DATA_NONE     = 2'd0;
  localparam logic [1:0] DATA_FETCH    = 2'd1;
  localparam logic [1:0] DATA_HELD     = 2'd2;

  localparam int N     = MISS_ENTRIES;
  localparam int ROWS  = 8;
  localparam int ROW_W = $clog2(ROWS);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [N-1:0]        entry_valid;
  logic [N-1:0]        collecting;
  logic [21:0]         entry_group [N];
  logic [1:0]          walk_state [N];
  logic [N-1:0]        slot_wait;
  logic [4:0]          slot [N];
  logic [1:0]          data_state [N];
  logic [3:0]          fresh [N];
  logic [3:0]          line_waiting [N];
  logic [3:0]          line_all_hit [N];
  logic [3:0]          line_open [N];
  logic [3:0]          line_close [N];
  logic [N-1:0]        list_valid;
  logic [6:0]          list_head [N];
  logic [6:0]          list_tail [N];

  // Walk fields read through one shared port
  logic [1:0]          walk_level [N];
  logic [30:0]         node_address [N];
  logic [N-1:0]        fail_error;
  logic [N-1:0]        failed;
  logic [N-1:0]        fetch_hold;
  logic [3:0]          line_listed [N];

  // Allocation list and its collecting walk
  logic                list_nonempty;
  logic [6:0]          alloc_head;
  logic [6:0]          alloc_tail;
  logic                collect_active;
  logic [6:0]          collect_cursor;
  logic                key_loaded;
  logic                key_arriving;
  logic [24:0]         cursor_key_q;
  logic                kept_valid;
  logic [6:0]          kept_head;
  logic [6:0]          kept_tail;
  logic                previous_moved;
  logic [ENTRY_W-1:0]  previous_entry;

  // Spare entry
  logic                spare_valid;
  logic [ENTRY_W-1:0]  spare_entry;
  logic                candidate_found;
  logic [ENTRY_W-1:0]  candidate_entry;

  // Handoff stage
  logic                hand_pending;
  logic [ENTRY_W-1:0]  pick_entry_q;
  logic [1:0]          pick_bank_q;
  logic                pick_close_q;
  logic                pick_row_q;
  logic [ROW_W-1:0]    pick_row_index_q;
  logic                take;

  // --------------------------------------------------------------------------
  // Match of the arriving message
  // --------------------------------------------------------------------------
  logic [N-1:0]        match;
  logic                match_any;
  logic                match_closed;
  logic                in_access;
  logic                in_marker;
  logic                join_entry;
  logic                to_list;
  logic                allocate;
  logic                collect_start;

  assign in_access = in_valid && (in_kind == MISS_ACCESS);
  assign in_marker = in_valid && (in_kind == MISS_MARKER);

  // The pass along the allocation list uses the same compare in cycles
  // without a message. The compared group has a register of its own,
  // loaded from the port or with the cursor key's next value, so that no
  // select sits in front of the compare.
  logic [21:0]         compare_group;
  logic [13:0]         cursor_next_high;
  logic [7:0]          cursor_next_low;

  assign cursor_next_high = key_granted ? cursor_group_high : cursor_key_q[24:11];
  assign cursor_next_low  = key_arriving ? word_group_low : cursor_key_q[10:3];

  always_ff @(posedge clk) begin
    compare_group <= port_valid ? port_group : {cursor_next_high, cursor_next_low};
  end

  // A miss joins the entry of its group unless that entry is collecting or
  // its walk has failed. A miss for a failed walk is listed, so that it
  // walks again once the failed entry has sent its waiters and is freed,
  // however long new misses of the group keep coming.
  always_comb begin
    match_closed = 1'b0;
    for (int e = 0; e < N; e++) begin
      match[e]     = entry_valid[e] && (entry_group[e] == compare_group);
      match_closed = match_closed | (match[e] && (collecting[e] || failed[e]));
    end
  end

  assign match_any     = |match;
  assign join_entry    = in_access && match_any && !match_closed;
  assign to_list       = in_access && !join_entry
                      && (list_nonempty || collect_active || !spare_valid || match_closed);
  assign allocate      = in_access && !join_entry && !to_list;
  assign collect_start = !collect_active && list_nonempty && spare_valid;

  assign record_write = in_access;
  assign record_data  = {in_hit,
                         (in_op == OP_UPDATE) ? 4'd0 : in_len,
                         (in_op == OP_UPDATE) ? in_slot : in_offset,
                         in_bank,
                         in_op,
                         in_tag};
  assign record_group = in_group;

  // --------------------------------------------------------------------------
  // Arrival list append
  // --------------------------------------------------------------------------
  // A joining waiter whose entry is taken in this cycle starts the entry's
  // new list. The sender splices kept waiters back only in cycles without a
  // message or a pass step, so that every list end written in a cycle takes
  // the same value.
  logic                target_taken;
  logic                target_list_valid;
  logic [6:0]          target_tail;
  logic [6:0]          head_value;
  logic [6:0]          tail_value;

  // The selects by target take its one-hot form, so that no encoded
  // index lies between the group compare and the selected entry's state:
  // match_sel marks the highest matching entry (entry 0 where none
  // matches), spare_sel the spare entry, pick_sel the picked entry, and
  // target_sel the target.
  logic [N-1:0]        match_sel;
  logic [N-1:0]        spare_sel;
  logic [N-1:0]        pick_sel;
  logic [N-1:0]        target_sel;

  logic                higher;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      higher = 1'b0;
      for (int h = e + 1; h < N; h++) begin
        higher = higher | match[h];
      end
      match_sel[e]  = (e == 0) ? !higher : (match[e] && !higher);
      spare_sel[e]  = (spare_entry == ENTRY_W'(e));
      pick_sel[e]   = (pick_entry_q == ENTRY_W'(e));
      target_sel[e] = allocate ? spare_sel[e] : match_sel[e];
    end
  end

  always_comb begin
    target_tail = '0;
    for (int e = 0; e < N; e++) begin
      target_tail = target_tail | (target_sel[e] ? list_tail[e] : 7'd0);
    end
  end

  assign target_taken      = take && !pick_close_q && ((target_sel & pick_sel) != '0);
  assign target_list_valid = join_entry && !target_taken && ((target_sel & list_valid) != '0);

  logic                collect_step;
  assign splice_hold = in_valid || (collect_active && key_loaded && !link_busy);
  assign head_value  = collect_step ? collect_cursor : in_access ? record_index : splice_head;
  assign tail_value  = collect_step ? collect_cursor : in_access ? record_index : splice_tail;


  // --------------------------------------------------------------------------
  // Collecting walk over the allocation list
  // --------------------------------------------------------------------------
  // One pass along the list takes every listed waiter of each group that it
  // allocates. The pass allocates a spare entry for every new group it
  // meets unless a waiter kept earlier in the pass may belong to that group.
  // Kept groups are marked in a filter of 64 bits by a hash of the group, so
  // an entry freed during the pass serves the next group that surely has no
  // waiter kept ahead of it. A false hit only keeps the waiter for the next
  // pass. Arrivals for a collecting group are listed behind until the pass
  // ends, so no access overtakes a listed one. Each step writes at most one
  // link: moved and kept waiters are chained again only after a gap. A step
  // waits while the sender reads or writes a link, and while a message takes
  // the group compare. Keys of listed waiters never change. A waiter whose
  // group still has a failed entry is kept, and marks the filter, until
  // that entry is freed.
  logic                collect_ready;
  logic                pass_ready;
  logic                pass_wait;
  logic                sender_write;
  logic [N-1:0]        cursor_owner;
  logic                cursor_owned;
  logic [ENTRY_W-1:0]  cursor_entry;
  logic [6:0]          owner_tail;
  logic                collect_new;
  logic                cursor_match;
  logic [ENTRY_W-1:0]  move_entry;
  logic                cursor_tail;
  logic [1:0]          cursor_bank;
  logic                cursor_hit;
  logic                collect_end;
  logic                kept_valid_next;
  logic [6:0]          kept_head_next;
  logic [6:0]          kept_tail_next;
  logic [5:0]          cursor_hash;
  logic [63:0]         kept_filter;
  logic                cursor_filtered;

  logic       next_link_valid;
  assign sender_write = send_relink_valid
                     || (splice_valid && splice_kept && ((list_valid & send_entry) != '0));
  // The sender writes a link only in its LOOK cycle, when it owns the link
  // port, or in a splice, which waits while the pass is ready to step.
  assign collect_ready = collect_active && key_loaded && next_link_valid && !in_valid
                      && !link_busy && !send_relink_pending;
  assign collect_step  = collect_ready && !pass_wait;

  // The owner's list tail is selected with the one-hot owner vector, not
  // through the encoded entry, to keep the relink path short.
  always_comb begin
    cursor_entry = '0;
    owner_tail   = '0;
    for (int e = 0; e < N; e++) begin
      cursor_owner[e] = collecting[e] && match[e] && !failed[e];
      if (cursor_owner[e]) begin
        cursor_entry = ENTRY_W'(e);
      end
      owner_tail = owner_tail | (cursor_owner[e] ? list_tail[e] : 7'd0);
    end
  end

  assign cursor_owned = |cursor_owner;
  assign cursor_hash     = cursor_key_q[8:3] ^ cursor_key_q[14:9] ^ cursor_key_q[20:15]
                         ^ {2'd0, cursor_key_q[24:21]};
  assign cursor_filtered = kept_filter[cursor_hash];
  assign collect_new     = collect_step && !match_any && !cursor_filtered && spare_valid;
  assign cursor_match = collect_step && (cursor_owned || collect_new);
  assign move_entry   = cursor_owned ? cursor_entry : spare_entry;
  assign cursor_bank  = cursor_key_q[2:1];
  assign cursor_hit   = cursor_key_q[0];
  assign cursor_tail  = (collect_cursor == alloc_tail);
  assign collect_end  = collect_step && cursor_tail;

  always_comb begin
    kept_valid_next = kept_valid;
    kept_head_next  = kept_head;
    kept_tail_next  = kept_tail;
    if (collect_step && !cursor_match) begin
      kept_valid_next = 1'b1;
      kept_tail_next  = collect_cursor;
      if (!kept_valid) begin
        kept_head_next = collect_cursor;
      end
    end
  end

  // Cursor key, its high group bits from flops at the read and the rest
  // from the record word in the next cycle. A step reads the key of the
  // next listed waiter, so a step takes two cycles. The cursor's link is
  // held in a register, written through by a link write to the cursor, so
  // that a step's key address passes one link multiplexer, not two.
  logic [6:0] next_link;
  logic       next_link_write;

  assign cursor          = collect_active ? collect_cursor : alloc_head;
  assign key_cursor      = key_loaded ? next_link : collect_cursor;
  assign next_link_write = link_valid && (link_index == collect_cursor);

  always_ff @(posedge clk) begin
    if (!rst_n || collect_start || collect_step) begin
      next_link_valid <= 1'b0;
    end else if (collect_active && (next_link_write || !link_busy)) begin
      next_link_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (next_link_write) begin
      next_link <= link_value;
    end else if (!link_busy) begin
      next_link <= cursor_link;
    end
  end
  assign key_read   = collect_active
                   && ((!key_loaded && !key_arriving) || (collect_step && !collect_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_loaded   <= 1'b0;
      key_arriving <= 1'b0;
    end else begin
      key_arriving <= key_granted;
      key_loaded   <= collect_active && !collect_end
                   && (key_arriving || (key_loaded && !collect_step));
    end
  end

  always_ff @(posedge clk) begin
    if (key_granted) begin
      cursor_key_q[24:11] <= cursor_group_high;
    end
    if (key_arriving) begin
      cursor_key_q[10:3] <= word_group_low;
      cursor_key_q[2:1]  <= word_record[10:9];
      cursor_key_q[0]    <= word_record[19];
    end
  end

  // Leaf node address and pending writes of the cursor's group, looked up
  // with the key's low bits as they leave the macro
  logic        prepared_hit;
  logic        prepared_busy;
  logic [29:0] prepared_leaf;

  assign prepare_key   = {cursor_key_q[24:11], word_group_low[7:4]};
  assign prepare_group = {cursor_key_q[24:11], word_group_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_hit <= 1'b0;
    end else if (key_arriving) begin
      prepared_hit <= prepare_hit && !flush;
    end else if (flush) begin
      prepared_hit <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (key_arriving) begin
      prepared_busy <= prepare_busy;
      prepared_leaf <= prepare_leaf;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_start) begin
      kept_filter <= '0;
    end else if (collect_step && !cursor_match) begin
      kept_filter[cursor_hash] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Link writes
  // --------------------------------------------------------------------------
  // An arrival's append, the sender's relink or splice, and the pass's
  // relink never fall in one cycle: the sender holds its writes in a cycle
  // with an arriving miss, and the pass steps only without a message or a
  // held sender write.
  logic       append_valid;
  logic [6:0] append_index;
  logic [6:0] append_value;
  logic       relink_valid;
  logic [6:0] relink_index;
  logic [6:0] relink_value;
  logic [6:0] splice_next;

  assign link_append = in_access;
  assign link_valid  = append_valid || relink_valid;
  assign link_index  = in_access ? append_index : relink_index;
  assign link_value  = in_access ? append_value : relink_value;

  always_comb begin
    splice_next = '0;
    for (int e = 0; e < N; e++) begin
      splice_next = splice_next | (send_entry[e] ? list_head[e] : 7'd0);
    end
  end

  always_comb begin
    append_valid = 1'b0;
    append_index = target_tail;
    append_value = record_index;
    if (to_list && list_nonempty) begin
      append_valid = 1'b1;
      append_index = alloc_tail;
    end else if (target_list_valid) begin
      append_valid = 1'b1;
    end

    relink_valid = sender_write;
    relink_index = send_relink_index;
    relink_value = send_relink_value;
    if (splice_valid && sender_write) begin
      relink_index = splice_tail;
      relink_value = splice_next;
    end else if (collect_step) begin
      relink_index = cursor_match ? owner_tail : kept_tail;
      relink_value = collect_cursor;
      relink_valid = cursor_match ? (cursor_owned && !(previous_moved
                                                    && (previous_entry == cursor_entry)))
                                  : (kept_valid && previous_moved);
    end
  end

  // --------------------------------------------------------------------------
  // Readiness of each line
  // --------------------------------------------------------------------------
  // An entry whose leaf fetch the group's pending write-throughs hold back
  // sends no sequence until the fetch is sent. Its UPDATE replays would
  // otherwise keep the count above zero for as long as they come.
  logic [3:0]          line_ready [N];
  logic [3:0]          close_ready [N];
  logic [N-1:0]        entry_ready;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      for (int b = 0; b < 4; b++) begin
        close_ready[e][b] = entry_valid[e] && line_close[e][b] && bank_open[b];
        line_ready[e][b]  = entry_valid[e] && !collecting[e] && line_waiting[e][b]
                         && !line_open[e][b] && !line_close[e][b] && bank_open[b]
                         && ((walk_state[e] == WALK_FAILED)
                          || ((walk_state[e] == WALK_LEAF) && !fetch_hold[e]
                           && (line_all_hit[e][b]
                            || ((data_state[e] == DATA_HELD) && fresh[e][b]))));
      end
      entry_ready[e] = |(line_ready[e] | close_ready[e])
                    && !(!send_idle && send_entry[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Close rows
  // --------------------------------------------------------------------------
  // An entry whose only state is open sequences and owed closes moves that
  // state to a row keyed by its group and is freed, so that it does not wait
  // for the marker's round trip. A row holds its lines' open and close bits
  // and answers their markers. A miss for the group that goes to the
  // allocation list marks its line as listed, so the marker is not closed
  // ahead of it. The entry allocated for the group next takes the row's bits
  // back, and a group never has both an entry and a row.
  logic [ROWS-1:0]     row_valid;
  logic [21:0]         row_group [ROWS];
  logic [3:0]          row_open [ROWS];
  logic [3:0]          row_close [ROWS];
  logic [3:0]          row_listed [ROWS];
  logic [3:0]          row_hit [ROWS];
  logic [ROWS-1:0]     row_match;
  logic [3:0]          row_close_ready [ROWS];
  logic                row_found;
  logic [ROW_W-1:0]    row_pick_index;
  logic [1:0]          row_pick_bank;
  logic                row_free_found;
  logic [ROW_W-1:0]    row_free_index;
  logic [N-1:0]        retirable;
  logic                release_found;
  logic [ENTRY_W-1:0]  release_entry;
  logic [N-1:0]        retire_onehot;
  logic                retire;
  logic [21:0]         retire_group;
  logic [3:0]          retire_open;
  logic [3:0]          retire_close;
  logic [3:0]          retire_listed;
  logic                inherit;
  logic [3:0]          inherit_open;
  logic [3:0]          inherit_close;
  logic [3:0]          inherit_listed;
  logic [3:0]          inherit_hit;
  logic                entry_take;
  logic                row_take;

  assign row_take = take && pick_row_q;
  assign inherit  = allocate || collect_new;

  // A group that the pass allocates fetches in the same cycle when its line
  // needs the leaf data and a slot and the read channel are free. The
  // sequencer writes entries and takes slots only in its decision and
  // decode cycles.
  // The pass waits at such a waiter while the read channel, the leaf
  // spacing or the sequencer's decision holds the fetch for a cycle or
  // a few, rather than give the entry to the sequencer.
  assign pass_ready       = prepared_hit && !prepared_busy
                         && !inherit_open[cursor_bank]
                         && !(cursor_hit && inherit_hit[cursor_bank])
                         && alloc_valid;
  assign pass_wait        = collect_ready && !match_any && !cursor_filtered && spare_valid
                         && pass_ready && !(ar_free && leaf_free && !step_deciding);
  assign pass_fetch       = collect_new && pass_ready && ar_free && leaf_free && !step_deciding;
  assign pass_fetch_group = {prepared_leaf, cursor_key_q[6:3]};

  // Match, free row and close choice
  always_comb begin
    row_found      = 1'b0;
    row_pick_index = '0;
    row_pick_bank  = '0;
    row_free_found = 1'b0;
    row_free_index = '0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      row_match[r] = row_valid[r] && (row_group[r] == compare_group);
      for (int b = 0; b < 4; b++) begin
        row_close_ready[r][b] = row_valid[r] && row_close[r][b] && bank_open[b];
      end
      if (|row_close_ready[r]) begin
        row_found      = 1'b1;
        row_pick_index = ROW_W'(r);
        row_pick_bank  = row_close_ready[r][0] ? 2'd0
                       : row_close_ready[r][1] ? 2'd1
                       : row_close_ready[r][2] ? 2'd2
                       :                         2'd3;
      end
      if (!row_valid[r]) begin
        row_free_found = 1'b1;
        row_free_index = ROW_W'(r);
      end
    end
  end

  // Line states handed back to a new entry of the group. A close taken from
  // the row in the same cycle is not handed back.
  always_comb begin
    inherit_open   = '0;
    inherit_close  = '0;
    inherit_listed = '0;
    inherit_hit    = '1;
    for (int r = 0; r < ROWS; r++) begin
      if (row_match[r]) begin
        inherit_open   = inherit_open | row_open[r];
        inherit_close  = inherit_close | (row_close[r]
                       & ~((row_take && (pick_row_index_q == ROW_W'(r))) ? (4'd1 << pick_bank_q) : 4'd0));
        inherit_listed = inherit_listed | row_listed[r];
        inherit_hit    = inherit_hit & (~row_listed[r] | row_hit[r]);
      end
    end
  end

  // Entries left with open or owed lines only. The entry to retire is
  // chosen a cycle ahead and retires if it still can, which keeps the
  // choice out of the cycle that writes the row. In a last-beat cycle the
  // row takes the landing entry instead.
  logic [N-1:0] retire_choice;
  logic         retire_normal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_choice <= '0;
    end else begin
      retire_choice <= retirable & (~retirable + N'(1));
    end
  end

  logic [N-1:0]        landing_slot;
  logic [N-1:0]        land_match;
  logic                handoff;
  logic [1:0]          landing_bank;
  always_comb begin
    for (int e = 0; e < N; e++) begin
      retirable[e] = entry_valid[e] && !collecting[e] && !slot_wait[e]
                  && (line_waiting[e] == 4'd0)
                  && ((data_state[e] == DATA_NONE) || (release_found && (release_entry == ENTRY_W'(e))))
                  && ((line_open[e] | line_close[e]) != 4'd0)
                  && !(in_valid && match[e])
                  && !(step_busy && (step_index == ENTRY_W'(e)))
                  && !(send_head && send_entry[e])
                  && !(hand_pending && !pick_row_q && (pick_entry_q == ENTRY_W'(e)));
    end
    retire_onehot = land_last ? landing_slot : retire_choice;
    retire_normal = !land_last && ((retire_choice & retirable) != '0) && row_free_found;
    retire        = handoff || retire_normal;
    retire_group  = '0;
    retire_open   = handoff ? (4'd1 << landing_bank) : 4'd0;
    retire_close  = '0;
    retire_listed = '0;
    for (int e = 0; e < N; e++) begin
      retire_group  = retire_group | (retire_onehot[e] ? entry_group[e] : 22'd0);
      retire_open   = retire_open | (retire_onehot[e] ? line_open[e] : 4'd0);
      retire_close  = retire_close | (retire_onehot[e] ? line_close[e] : 4'd0);
      retire_listed = retire_listed | (retire_onehot[e] ? line_listed[e] : 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Handoff at the last beat
  // --------------------------------------------------------------------------
  // A landing entry whose only waiting line is served by this fetch gives
  // that line's sequence to the sender and its other lines to a close row
  // in the cycle of the last beat, and is freed. The line itself reaches
  // the sender's copy from the R beat or from the macros, so its slot is
  // freed as well. A take of a picked entry waits in a last-beat cycle,
  // because the landing entry then owns the read port. An entry whose list
  // the sender holds is not handed over, because the sender puts the
  // waiters of its other lines back into that entry.
  logic [N-1:0]        landing_ready;
  logic [ENTRY_W-1:0]  landing_entry;
  logic [3:0]          landing_lines;

  always_comb begin
    landing_entry = '0;
    landing_lines = '0;
    for (int e = 0; e < N; e++) begin
      landing_slot[e]  = land_match[e] && (data_state[e] == DATA_FETCH);
      landing_ready[e] = landing_slot[e] && !collecting[e] && (line_waiting[e] != 4'd0)
                      && ((line_waiting[e] & (line_waiting[e] - 4'd1)) == 4'd0)
                      && ((line_waiting[e] & (line_open[e] | line_close[e] | line_all_hit[e]
                                              | ~fresh[e])) == 4'd0)
                      && !(in_valid && match[e])
                      && !(step_busy && (step_index == ENTRY_W'(e)))
                      && !(hand_pending && !pick_row_q && (pick_entry_q == ENTRY_W'(e)))
                      && !(!send_idle && send_entry[e]);
      landing_entry = landing_entry | (landing_slot[e] ? ENTRY_W'(e) : '0);
      landing_lines = landing_lines | (landing_slot[e] ? line_waiting[e] : 4'd0);
    end
    landing_bank = landing_lines[0] ? 2'd0
                 : landing_lines[1] ? 2'd1
                 : landing_lines[2] ? 2'd2
                 :                    2'd3;
  end

  // The entry and its lines come from the slot match alone, which names at
  // most one entry, and its readiness only enables the hand-over.
  assign handoff    = land_clean && |landing_ready && send_room && row_free_found;
  assign copy_valid = handoff && copy_room;
  assign copy_bank  = landing_bank;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic       create;
    logic       load;
    logic       valid_q;
    logic [3:0] open_q;
    logic [3:0] close_q;
    logic [3:0] listed_q;
    logic [3:0] hit_q;
    logic [3:0] open_next;
    logic [3:0] close_next;
    logic       group_clock;
    logic [21:0] group_q;

    assign create = retire && (row_free_index == ROW_W'(r));
    assign load   = (land_last || retire_normal) && row_free_found && (row_free_index == ROW_W'(r));

    always_comb begin
      open_next  = open_q;
      close_next = close_q;
      if (in_marker && row_match[r] && open_q[in_bank]) begin
        open_next[in_bank] = 1'b0;
        if (!listed_q[in_bank]) begin
          close_next[in_bank] = 1'b1;
        end
      end
      if (row_take && (pick_row_index_q == ROW_W'(r))) begin
        close_next[pick_bank_q] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q  <= 1'b0;
        open_q   <= '0;
        close_q  <= '0;
        listed_q <= '0;
      end else if (create) begin
        valid_q  <= 1'b1;
        open_q   <= retire_open;
        close_q  <= retire_close;
        listed_q <= retire_listed;
      end else if (valid_q) begin
        open_q  <= open_next;
        close_q <= close_next;
        if (to_list && row_match[r]) begin
          listed_q[in_bank] <= 1'b1;
        end
        if ((inherit && row_match[r]) || ((open_next | close_next) == 4'd0)) begin
          valid_q <= 1'b0;
        end
      end
    end

    // Hit of the marker that found listed waiters, or of the first listed
    // waiter
    always_ff @(posedge clk) begin
      if (create) begin
        hit_q <= '1;
      end
      if (to_list && row_match[r] && !listed_q[in_bank]) begin
        hit_q[in_bank] <= 1'b1;
      end
      if (in_marker && row_match[r] && open_q[in_bank] && listed_q[in_bank]) begin
        hit_q[in_bank] <= in_hit;
      end
    end

    // The group is loaded into the free row in every last-beat cycle, so
    // that the hand-over's late decision reaches only the row's valid bit.
    // With no row free the index names row 0, which holds a live group.
    l2c_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_q <= retire_group;
    end

    assign row_valid[r]  = valid_q;
    assign row_group[r]  = group_q;
    assign row_open[r]   = open_q;
    assign row_close[r]  = close_q;
    assign row_listed[r] = listed_q;
    assign row_hit[r]    = hit_q;
  end

  // --------------------------------------------------------------------------
  // Handoff pick, registered, then take
  // --------------------------------------------------------------------------
  logic                pick_allowed;
  logic                pick_found;
  logic [N-1:0]        pick_above;
  logic [N-1:0]        pick_masked;
  logic [N-1:0]        pick_vector;
  logic [N-1:0]        pick_lower;
  logic [N-1:0]        pick_onehot;
  logic [ENTRY_W-1:0]  pick_entry;
  logic [3:0]          pick_lines;
  logic [3:0]          pick_closes;
  logic [2:0]          pick_either;
  logic [1:0]          pick_bank;
  logic                pick_close;
  logic                still_ready;
  logic                pick_use_row;
  logic                prefer_row;

  assign pick_allowed = !hand_pending;
  assign pick_found   = |entry_ready;
  assign pick_use_row = row_found && (!pick_found || prefer_row);

  // Round robin from the entry after the last pick. The lowest ready entry
  // is found as a one-hot vector from reduction trees, because a priority
  // chain over the entries is too deep for one cycle behind the readiness.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      pick_above[e] = (ENTRY_W'(e) > pick_entry_q);
    end
    pick_masked = entry_ready & pick_above;
    pick_vector = (|pick_masked) ? pick_masked : entry_ready;
    for (int e = 0; e < N; e++) begin
      pick_lower[e] = |(pick_vector & ((N'(1) << e) - N'(1)));
    end
    pick_onehot = pick_vector & ~pick_lower;
  end

  always_comb begin
    pick_entry  = '0;
    pick_lines  = '0;
    pick_closes = '0;
    for (int e = 0; e < N; e++) begin
      pick_entry  = pick_entry | (pick_onehot[e] ? ENTRY_W'(e) : '0);
      pick_lines  = pick_lines | (pick_onehot[e] ? line_ready[e] : 4'd0);
      pick_closes = pick_closes | (pick_onehot[e] ? close_ready[e] : 4'd0);
    end
    pick_either = pick_lines[2:0] | pick_closes[2:0];
    pick_bank   = pick_either[0] ? 2'd0
                : pick_either[1] ? 2'd1
                : pick_either[2] ? 2'd2
                :                  2'd3;
    pick_close  = pick_closes[pick_bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_pending     <= 1'b0;
      pick_entry_q     <= '0;
      pick_bank_q      <= '0;
      pick_close_q     <= 1'b0;
      pick_row_q       <= 1'b0;
      pick_row_index_q <= '0;
      prefer_row       <= 1'b0;
    end else begin
      if (pick_allowed && pick_use_row) begin
        hand_pending     <= 1'b1;
        pick_bank_q      <= row_pick_bank;
        pick_close_q     <= 1'b1;
        pick_row_q       <= 1'b1;
        pick_row_index_q <= row_pick_index;
        prefer_row       <= 1'b0;
      end else if (pick_allowed && pick_found) begin
        hand_pending <= 1'b1;
        pick_entry_q <= pick_entry;
        pick_bank_q  <= pick_bank;
        pick_close_q <= pick_close;
        pick_row_q   <= 1'b0;
        prefer_row   <= 1'b1;
      end else if (hand_pending && (!still_ready || take)) begin
        hand_pending <= 1'b0;
      end
    end
  end

  // The sequencer's load shares the read port with the take, and a waiter
  // that arrived since the pick can take away an ADDR head, so the take
  // checks the line again and drops the pick when it is no longer ready.
  assign still_ready = pick_row_q   ? row_close_ready[pick_row_index_q][pick_bank_q]
                     : pick_close_q ? close_ready[pick_entry_q][pick_bank_q]
                     :                line_ready[pick_entry_q][pick_bank_q];
  assign take        = hand_pending && still_ready && send_idle && (pick_row_q || !step_load)
                    && !land_last;
  assign entry_take  = take && !pick_row_q;

  // --------------------------------------------------------------------------
  // Entry reads
  // --------------------------------------------------------------------------
  // The landing entry's fields are selected by its one-hot slot match, not
  // through its encoded index, because that select feeds the sender's kind
  // and status in the last-beat cycle (run r67, -125.0 ps routed).
  logic [ENTRY_W-1:0]  read_entry;
  logic [21:0]         read_group;
  logic [1:0]          read_state;
  logic [30:0]         read_node;
  logic                read_fail;
  logic [21:0]         landing_group;
  logic [30:0]         landing_node;
  logic [4:0]          landing_slot_number;
  logic [6:0]          landing_first;
  logic [6:0]          landing_last;

  logic [ENTRY_W-1:0]  take_entry;

  assign take_entry = land_last ? landing_entry : pick_entry_q;
  assign read_entry = step_load ? step_index : pick_entry_q;

  always_comb begin
    landing_group       = '0;
    landing_node        = '0;
    landing_slot_number = '0;
    landing_first       = '0;
    landing_last        = '0;
    for (int e = 0; e < N; e++) begin
      landing_group       = landing_group | (landing_slot[e] ? entry_group[e] : 22'd0);
      landing_node        = landing_node | (landing_slot[e] ? node_address[e] : 31'd0);
      landing_slot_number = landing_slot_number | (landing_slot[e] ? slot[e] : 5'd0);
      landing_first       = landing_first | (landing_slot[e] ? list_head[e] : 7'd0);
      landing_last        = landing_last | (landing_slot[e] ? list_tail[e] : 7'd0);
    end
  end

  assign read_group = land_last ? landing_group : entry_group[read_entry];
  assign read_state = walk_state[read_entry];
  assign read_node  = land_last ? landing_node : node_address[read_entry];
  assign read_fail  = fail_error[read_entry];

  assign step_group = entry_group[step_index];
  assign step_state = walk_state[step_index];
  assign step_level = walk_level[step_index];
  assign step_node  = node_address[step_index];

  // Leaf data wanted by the entry in its step
  assign step_wanted = (data_state[step_index] == DATA_NONE)
                    && |(line_waiting[step_index] & ~line_open[step_index]
                       & ~line_all_hit[step_index]);

  // --------------------------------------------------------------------------
  // Handoff to the sender
  // --------------------------------------------------------------------------
  logic hand_werr;

  assign hand_valid = take || handoff;
  assign hand_landed = land_last;
  assign hand_copy   = land_last && copy_room;
  assign hand_entry = take_entry;
  assign hand_bank  = land_last ? landing_bank : pick_bank_q;
  assign hand_line  = {(pick_row_q && !land_last) ? row_group[pick_row_index_q] : read_group, hand_bank};
  assign hand_werr  = werr_valid && (werr_line == hand_line);
  assign hand_addr  = {read_node[30:1], read_group[3:0], hand_bank};
  assign hand_slot  = land_last ? landing_slot_number : slot[pick_entry_q];
  assign hand_first = land_last ? landing_first : list_head[pick_entry_q];
  assign hand_last  = land_last ? landing_last : list_tail[pick_entry_q];

  always_comb begin
    hand_status = ST_HIT;
    if (land_last) begin
      hand_kind = hand_werr ? FILL_NOLINE : FILL_LINE;
      if (hand_werr) begin
        hand_status = ST_WALK_ERROR;
      end
    end else if (pick_close_q) begin
      hand_kind = FILL_CLOSE;
    end else if (read_state == WALK_FAILED) begin
      hand_kind   = FILL_NOLINE;
      hand_status = read_fail ? ST_WALK_ERROR : ST_UNMAPPED;
    end else if (hand_werr) begin
      hand_kind   = FILL_NOLINE;
      hand_status = ST_WALK_ERROR;
    end else if (line_all_hit[pick_entry_q][pick_bank_q]) begin
      hand_kind = FILL_ADDR;
    end else begin
      hand_kind = FILL_LINE;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer requests, slot release and entry free
  // --------------------------------------------------------------------------
  logic [N-1:0]        releasable;
  logic [N-1:0]        freeable;

  // An entry walks while its pass goes on, because the walk needs only its
  // group. Its lines are sent and its leaf slot released after the pass.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      step_request[e] = entry_valid[e] && !slot_wait[e]
                     && !(step_busy && (step_index == ENTRY_W'(e)))
                     && ((walk_state[e] == WALK_LOOKUP)
                      || (walk_state[e] == WALK_INTERIOR)
                      || ((walk_state[e] == WALK_LEAF) && (data_state[e] == DATA_NONE)
                       && |(line_waiting[e] & ~line_open[e] & ~line_all_hit[e])));
      releasable[e]   = (data_state[e] == DATA_HELD) && !collecting[e]
                     && !(|(fresh[e] & line_waiting[e] & ~line_open[e] & ~line_all_hit[e]))
                     && !(send_head && send_entry[e])
                     && !(hand_pending && (pick_entry_q == ENTRY_W'(e)));
      freeable[e]     = entry_valid[e] && !collecting[e] && !slot_wait[e]
                     && (line_waiting[e] == 4'd0) && (line_open[e] == 4'd0)
                     && (line_close[e] == 4'd0) && (data_state[e] == DATA_NONE)
                     && !(step_busy && (step_index == ENTRY_W'(e)))
                     && !(!send_idle && send_entry[e])
                     && !(hand_pending && (pick_entry_q == ENTRY_W'(e)))
                     && !(join_entry && match_sel[e]);
    end
  end

  always_comb begin
    release_found = 1'b0;
    release_entry = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (releasable[e]) begin
        release_found = 1'b1;
        release_entry = ENTRY_W'(e);
      end
    end
  end

  assign release_valid = release_found;
  assign release_slot  = slot[release_entry];

  // --------------------------------------------------------------------------
  // Spare entry
  // --------------------------------------------------------------------------
  always_comb begin
    candidate_found = 1'b0;
    candidate_entry = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!entry_valid[e] && !(spare_valid && (spare_entry == ENTRY_W'(e)))) begin
        candidate_found = 1'b1;
        candidate_entry = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_entry <= '0;
    end else if (!spare_valid || allocate || collect_new) begin
      spare_valid <= candidate_found || handoff;
      spare_entry <= candidate_found ? candidate_entry : landing_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation list registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_nonempty  <= 1'b0;
      alloc_head     <= '0;
      alloc_tail     <= '0;
      collect_active <= 1'b0;
      collect_cursor <= '0;
      kept_valid     <= 1'b0;
      kept_head      <= '0;
      kept_tail      <= '0;
      previous_moved <= 1'b0;
      previous_entry <= '0;
    end else begin

      // Walk start
      if (collect_start) begin
        collect_active <= 1'b1;
        collect_cursor <= alloc_head;
        kept_valid     <= 1'b0;
      end

      // Walk step
      if (collect_step) begin
        previous_moved <= cursor_match;
        previous_entry <= move_entry;
        kept_valid     <= kept_valid_next;
        kept_head      <= kept_head_next;
        kept_tail      <= kept_tail_next;
        if (collect_end) begin
          collect_active <= 1'b0;
        end else begin
          collect_cursor <= next_link;
        end
      end

      // List ends
      if (to_list) begin
        alloc_tail    <= record_index;
        list_nonempty <= 1'b1;
        if (!list_nonempty) begin
          alloc_head <= record_index;
        end
      end else if (collect_end) begin
        list_nonempty <= kept_valid_next;
        alloc_head    <= kept_head_next;
        alloc_tail    <= kept_tail_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry keys and walk fields, written on clock-gated rows
  // --------------------------------------------------------------------------
  logic [N-1:0] group_clock;
  logic [N-1:0] walk_clock;
  logic         walk_write;
  logic [30:0]  walk_node;
  logic [4:0]   fetch_slot;
  logic [21:0]  new_group;

  assign walk_write = set_leaf || set_interior;
  assign walk_node  = pass_fetch ? {prepared_leaf, 1'b0} : set_node;
  assign fetch_slot = pass_fetch ? alloc_slot : set_slot;
  assign new_group  = collect_new ? cursor_key_q[24:3] : in_group;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic [21:0] group_row;
    logic [1:0]  level_row;
    logic [30:0] node_row;

    l2c_clock_gate u_group_gate (
      .clk         (clk),
      .enable      ((allocate || collect_new) && (spare_entry == ENTRY_W'(e))),
      .test_enable (scan_en),
      .gclk        (group_clock[e])
    );

    always_ff @(posedge group_clock[e]) begin
      group_row <= new_group;
    end

    logic is_step_write;
    logic is_pass_fetch;

    assign is_step_write = walk_write && (step_index == ENTRY_W'(e));
    assign is_pass_fetch = pass_fetch && (spare_entry == ENTRY_W'(e));

    l2c_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (is_step_write || is_pass_fetch),
      .test_enable (scan_en),
      .gclk        (walk_clock[e])
    );

    always_ff @(posedge walk_clock[e]) begin
      node_row  <= walk_node;
      level_row <= set_level;
    end

    assign entry_group[e]  = group_row;
    assign walk_level[e]   = level_row;
    assign node_address[e] = node_row;
  end

  // --------------------------------------------------------------------------
  // Entry registers, one set for each entry
  // --------------------------------------------------------------------------
  logic land_matches_wait;
  logic fetch_slot_lands;

  assign land_matches_wait = land_valid && (land_slot == set_slot);
  assign fetch_slot_lands  = (fetch_slot == land_slot_next);

  for (genvar e = 0; e < N; e++) begin : g_state
    logic       is_spare;
    logic       is_fetched;
    logic       is_pick;
    logic       is_send;
    logic       is_target;
    logic       is_move;
    logic       is_step;
    logic       is_release;
    logic       is_landing;
    logic       valid_q;
    logic       collecting_q;
    logic       slot_wait_q;
    logic       list_valid_q;
    logic       hold_q;
    logic       fail_q;
    logic [1:0] walk_q;
    logic [1:0] data_q;
    logic [4:0] slot_q;
    logic [3:0] fresh_q;
    logic [3:0] waiting_q;
    logic [3:0] all_hit_q;
    logic [3:0] open_q;
    logic [3:0] close_q;
    logic [3:0] listed_q;
    logic [6:0] head_q;
    logic [6:0] tail_q;

    assign is_spare   = (allocate || collect_new) && (spare_entry == ENTRY_W'(e));
    assign is_fetched = pass_fetch && (spare_entry == ENTRY_W'(e));
    assign is_pick    = entry_take && (pick_entry_q == ENTRY_W'(e));
    assign is_send    = splice_valid && splice_kept && send_entry[e];
    assign is_target  = (allocate || join_entry) && target_sel[e];

    // Where this entry is the target, the target's list, line and pick
    // state are this entry's own.
    logic target_restart;
    logic own_list_valid;
    logic own_taken;

    assign own_taken      = take && !pick_close_q && pick_sel[e];
    assign own_list_valid = join_entry && !own_taken && list_valid_q;
    assign target_restart = allocate || !waiting_q[in_bank]
                         || (own_taken && (pick_bank_q == in_bank));
    assign is_move    = cursor_match && (move_entry == ENTRY_W'(e));
    assign is_step    = (step_index == ENTRY_W'(e));
    assign is_release = release_found && (release_entry == ENTRY_W'(e));
    assign is_landing = land_valid && land_match[e];

    // Entry flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q      <= 1'b0;
        collecting_q <= 1'b0;
        slot_wait_q  <= 1'b0;
        list_valid_q <= 1'b0;
      end else begin
        if (is_spare) begin
          valid_q      <= 1'b1;
          collecting_q <= collect_new;
          slot_wait_q  <= 1'b0;
          list_valid_q <= 1'b0;
        end
        if (is_pick && !pick_close_q) begin
          list_valid_q <= 1'b0;
        end
        if (is_send || is_target || is_move) begin
          list_valid_q <= 1'b1;
        end
        if (collect_end) begin
          collecting_q <= 1'b0;
        end
        if (set_wait && is_step && !land_matches_wait) begin
          slot_wait_q <= 1'b1;
        end
        if (is_landing && slot_wait_q) begin
          slot_wait_q <= 1'b0;
        end
        if (freeable[e] || (retire && retire_onehot[e])) begin
          valid_q <= 1'b0;
        end
      end
    end

    // Walk and leaf data states
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_q <= WALK_LOOKUP;
        data_q <= DATA_NONE;
      end else begin
        if (is_spare) begin
          walk_q <= is_fetched ? WALK_LEAF : WALK_LOOKUP;
          data_q <= is_fetched ? DATA_FETCH : DATA_NONE;
        end
        if (is_step) begin
          if (set_leaf) begin
            walk_q <= WALK_LEAF;
          end
          if (set_interior) begin
            walk_q <= WALK_INTERIOR;
          end
          if (set_failed) begin
            walk_q <= WALK_FAILED;
          end
          if (set_wait && land_matches_wait && land_error) begin
            walk_q <= WALK_FAILED;
          end
          if (set_fetch) begin
            data_q <= DATA_FETCH;
          end
        end
        if (is_landing) begin
          if (slot_wait_q && land_error) begin
            walk_q <= WALK_FAILED;
          end
          if (data_q == DATA_FETCH) begin
            if (land_error) begin
              data_q <= DATA_NONE;
              walk_q <= WALK_FAILED;
            end else begin
              data_q <= DATA_HELD;
            end
          end
        end
        if (is_release || (handoff && landing_ready[e])) begin
          data_q <= DATA_NONE;
        end
      end
    end

    // Leaf fetch held by the group's pending writes
    always_ff @(posedge clk) begin
      if (!rst_n || is_spare) begin
        hold_q <= 1'b0;
      end else if (is_step && set_hold) begin
        hold_q <= 1'b1;
      end else if (is_step && set_fetch) begin
        hold_q <= 1'b0;
      end
    end

    // Failure status
    always_ff @(posedge clk) begin
      if (is_step && set_failed) begin
        fail_q <= (set_status == ST_WALK_ERROR);
      end
      if (is_step && set_wait && land_matches_wait && land_error) begin
        fail_q <= 1'b1;
      end
      if (is_landing && land_error && (slot_wait_q || (data_q == DATA_FETCH))) begin
        fail_q <= 1'b1;
      end
    end

    // Slot, on a clock gated by its write
    logic slot_clock;
    logic slot_write;

    assign slot_write = (is_step && ((set_wait && !land_matches_wait) || set_fetch)) || is_fetched;

    l2c_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write || !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= fetch_slot;
      end
    end

    // Slot match with the landing beat, a cycle ahead. The register takes
    // the compare of this entry's slot as it stands after the edge with the
    // slot of the ID that the beat register takes at the same edge, so that
    // it equals (slot_q == land_slot) in every cycle. The landing cycle then
    // starts from this register instead of the beat ID's compare, which
    // opened the walk's worst path, beat_id to the sender's status through
    // the landing entry's selects (run r65, -17.1 ps at SS). The slot and
    // the beat ID both reset to 0, so the match resets to 1.
    logic land_match_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        land_match_q <= 1'b1;
      end else begin
        land_match_q <= slot_write ? fetch_slot_lands : (slot_q == land_slot_next);
      end
    end

    assign land_match[e] = land_match_q;

    // Line states
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting_q <= '0;
        open_q    <= '0;
        close_q   <= '0;
        fresh_q   <= '0;
      end else begin
        if (is_spare) begin
          waiting_q <= inherit_listed;
          open_q    <= inherit_open;
          close_q   <= inherit_close;
          fresh_q   <= is_fetched ? ~inherit_open : 4'd0;
        end
        if (is_pick) begin
          if (pick_close_q) begin
            close_q[pick_bank_q] <= 1'b0;
          end else begin
            open_q[pick_bank_q]    <= 1'b1;
            waiting_q[pick_bank_q] <= 1'b0;
            fresh_q[pick_bank_q]   <= 1'b0;
          end
        end
        if (is_target) begin
          waiting_q[in_bank] <= 1'b1;
        end
        if (in_marker && match[e] && open_q[in_bank]) begin
          open_q[in_bank] <= 1'b0;
          if (!waiting_q[in_bank] && !listed_q[in_bank]) begin
            close_q[in_bank] <= 1'b1;
          end
        end
        if (is_move) begin
          waiting_q[cursor_bank] <= 1'b1;
        end
        if (is_step && set_fetch) begin
          fresh_q <= ~open_q;
        end
      end
    end

    // A miss listed behind a collecting entry with the line open, or behind
    // a failed entry with the line open or still to be sent, holds back the
    // CLOSE of that line's marker, and so does a waiter that a pass keeps
    // for a failed entry. A waiter moved in takes over as waiting. The bits
    // of a failed entry stay until it is freed or move to its close row,
    // because its listed misses are served by the group's next entry.
    logic keep_for_failed;

    assign keep_for_failed = collect_step && !cursor_match && match[e] && failed[e]
                          && (open_q[cursor_bank] || waiting_q[cursor_bank]);

    always_ff @(posedge clk) begin
      if (!rst_n || is_spare || (collect_end && !failed[e])) begin
        listed_q <= '0;
      end else begin
        if (is_move) begin
          listed_q[cursor_bank] <= 1'b0;
        end
        if (to_list && match[e]
            && (open_q[in_bank] || (failed[e] && waiting_q[in_bank]))) begin
          listed_q[in_bank] <= 1'b1;
        end
        if (keep_for_failed) begin
          listed_q[cursor_bank] <= 1'b1;
        end
      end
    end

    // Whether every waiter since the last sequence found the line cached
    always_ff @(posedge clk) begin
      if (is_spare) begin
        all_hit_q <= inherit_hit;
      end
      if (is_pick && !pick_close_q) begin
        all_hit_q[pick_bank_q] <= 1'b1;
      end
      if (is_target) begin
        if (target_restart) begin
          all_hit_q[in_bank] <= in_hit;
        end else begin
          all_hit_q[in_bank] <= all_hit_q[in_bank] && in_hit;
        end
      end
      if (in_marker && match[e] && open_q[in_bank] && (waiting_q[in_bank] || listed_q[in_bank])) begin
        all_hit_q[in_bank] <= in_hit;
      end
      if (is_move) begin
        if (collect_new) begin
          all_hit_q[cursor_bank] <= cursor_hit && inherit_hit[cursor_bank];
        end else if (!waiting_q[cursor_bank] && !listed_q[cursor_bank]) begin
          all_hit_q[cursor_bank] <= cursor_hit;
        end else begin
          all_hit_q[cursor_bank] <= all_hit_q[cursor_bank] && cursor_hit;
        end
      end
    end

    // Waiter list ends, on clocks gated by their writes
    logic head_write;
    logic tail_write;
    logic head_clock;
    logic tail_clock;

    assign head_write = is_send || (is_target && !own_list_valid) || (is_move && collect_new);
    assign tail_write = (is_send && !list_valid_q) || is_target || is_move;

    l2c_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_write),
      .test_enable (scan_en),
      .gclk        (head_clock)
    );

    l2c_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_write),
      .test_enable (scan_en),
      .gclk        (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_q <= head_value;
    end

    always_ff @(posedge tail_clock) begin
      tail_q <= tail_value;
    end

    assign entry_valid[e]  = valid_q;
    assign collecting[e]   = collecting_q;
    assign slot_wait[e]    = slot_wait_q;
    assign list_valid[e]   = list_valid_q;
    assign fail_error[e]   = fail_q;
    assign failed[e]       = (walk_q == WALK_FAILED);
    assign fetch_hold[e]   = hold_q;
    assign line_listed[e]  = listed_q;
    assign walk_state[e]   = walk_q;
    assign data_state[e]   = data_q;
    assign slot[e]         = slot_q;
    assign fresh[e]        = fresh_q;
    assign line_waiting[e] = waiting_q;
    assign line_all_hit[e] = all_hit_q;
    assign line_open[e]    = open_q;
    assign line_close[e]   = close_q;
    assign list_head[e]    = head_q;
    assign list_tail[e]    = tail_q;
  end

endmodule
