// ============================================================================
// l2c_walk.sv : walk engine, partition B
// ============================================================================

module l2c_walk
  import l2c_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // Miss path from the top's arbiter
  input  logic                 miss_valid,
  input  logic [1:0]           miss_bank,
  input  logic                 miss_kind,
  input  logic                 miss_hit,
  input  logic                 miss_op,
  input  logic [7:0]           miss_tag,
  input  logic [23:0]          miss_line,
  input  logic [3:0]           miss_offset,
  input  logic [3:0]           miss_len,
  input  logic [3:0]           miss_slot,
  output logic                 miss_ready,

  // Fills and replays toward the banks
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
  output logic [3:0]           fill_slot,
  input  logic [3:0]           fill_credit,

  // Write requests from the journal
  input  logic                 wr_valid,
  input  logic [1:0]           wr_kind,
  input  logic [23:0]          wr_line,
  input  logic [35:0]          wr_addr,
  input  logic [127:0]         wr_data,
  input  logic                 wr_last,
  output logic                 wr_credit,

  // Write completions
  output logic                 wdone_valid,
  output logic [1:0]           wdone_kind,
  output logic                 wdone_error,
  output logic [23:0]          wdone_line,

  // Static configuration
  input  logic [30:0]          cfg_root,
  input  logic                 cfg_werr_valid,
  input  logic [23:0]          cfg_werr_line,

  // AXI4 master
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [5:0]           axi_awid,
  output logic [39:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [127:0]         axi_wdata,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [5:0]           axi_bid,
  input  logic [1:0]           axi_bresp,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [5:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [5:0]           axi_rid,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast
);

  localparam int ENTRY_W = $clog2(MISS_ENTRIES);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // In test mode the pin drives every reset, so that shift and capture
  // control them. The AXI handshake flops also clear on the pin itself, to
  // be quiet from the first edge of a core reset.
  logic                 reset_q;
  logic                 reset_n;
  logic                 port_reset_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n      = test_mode ? rst_n : reset_q;
  assign port_reset_n = rst_n && reset_n;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic                 in_valid;
  logic                 in_kind;
  logic [1:0]           in_bank;
  logic                 in_hit;
  logic                 in_op;
  logic [7:0]           in_tag;
  logic [21:0]          in_group;
  logic [3:0]           in_offset;
  logic [3:0]           in_len;
  logic [3:0]           in_slot;
  logic [3:0]           credit_return;
  logic [30:0]          root;
  logic [30:0]          root_previous;
  logic                 werr_valid;
  logic [23:0]          werr_line;
  logic                 b_valid;
  logic [1:0]           b_resp;
  logic                 beat_valid;
  logic [5:0]           beat_id;
  logic [127:0]         beat_data;
  logic [1:0]           beat_resp;
  logic                 beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid      <= 1'b0;
      credit_return <= '0;
      b_valid       <= 1'b0;
      beat_valid    <= 1'b0;
      root          <= '0;
      root_previous <= '0;
      werr_valid    <= 1'b0;
      werr_line     <= '0;
      b_resp        <= '0;
    end else begin
      in_valid      <= miss_valid;
      credit_return <= fill_credit;
      b_valid       <= axi_bvalid;
      beat_valid    <= axi_rvalid;
      root          <= cfg_root;
      root_previous <= root;
      werr_valid    <= cfg_werr_valid;
      werr_line     <= cfg_werr_line;
      b_resp        <= axi_bresp;
    end
  end

  // Message fields, on clocks gated by their valids
  logic                 miss_clock;
  logic                 beat_clock;

  l2c_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_valid),
    .test_enable (scan_en),
    .gclk        (miss_clock)
  );

  l2c_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rvalid || !reset_n),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge miss_clock) begin
    in_kind   <= miss_kind;
    in_bank   <= miss_bank;
    in_hit    <= miss_hit;
    in_op     <= miss_op;
    in_tag    <= miss_tag;
    in_group  <= miss_line[23:2];
    in_offset <= miss_offset;
    in_len    <= miss_len;
    in_slot   <= miss_slot;
  end

  // The slot of the ID that the beat register holds after this edge, for
  // the miss table's landing match of the next cycle
  logic [4:0]           land_slot_next;

  assign land_slot_next = axi_rvalid ? axi_rid[4:0] : beat_id[4:0];

  // The beat ID has a reset, because the miss table's landing match
  // compares every entry's slot with it from the first cycle.
  always_ff @(posedge beat_clock) begin
    if (!reset_n) begin
      beat_id <= '0;
    end else begin
      beat_id <= axi_rid;
    end
    beat_data <= axi_rdata;
    beat_resp <= axi_rresp;
    beat_last <= axi_rlast;
  end

  // --------------------------------------------------------------------------
  // Waiter records
  // --------------------------------------------------------------------------
  logic                 waiters_built;
  logic [6:0]           record_index;
  logic                 record_write;
  logic [19:0]          record_data;
  logic [21:0]          record_group;
  logic                 record_window;
  logic                 record_read_valid;
  logic                 link_sender;
  logic [6:0]           record_read_index;
  logic                 record_read_granted;
  logic [19:0]          record_read_data;
  logic                 record_release;
  logic [6:0]           record_release_index;
  logic                 link_valid;
  logic [6:0]           link_index;
  logic [6:0]           link_value;
  logic                 link_append;
  logic                 send_relink_pending;
  logic [6:0]           cursor;
  logic [6:0]           cursor_link;
  logic                 key_read;
  logic [6:0]           key_cursor;
  logic                 key_granted;
  logic [13:0]          cursor_group_high;
  logic [7:0]           record_read_group;

  l2c_walk_waiters u_waiters (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .built             (waiters_built),
    .spare_index       (record_index),
    .write_valid       (record_write),
    .write_record      (record_data),
    .write_group       (record_group),
    .read_window       (record_window),
    .read_valid        (record_read_valid),
    .read_index        (record_read_index),
    .read_granted      (record_read_granted),
    .read_record       (record_read_data),
    .read_group_low    (record_read_group),
    .release_valid     (record_release),
    .release_index     (record_release_index),
    .link_valid        (link_valid),
    .link_index        (link_index),
    .link_value        (link_value),
    .link_sender       (link_sender),
    .cursor            (cursor),
    .cursor_link       (cursor_link),
    .key_read          (key_read),
    .key_cursor        (key_cursor),
    .key_granted       (key_granted),
    .cursor_group_high (cursor_group_high)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_ready <= 1'b0;
    end else begin
      miss_ready <= waiters_built;
    end
  end

  // --------------------------------------------------------------------------
  // Miss table
  // --------------------------------------------------------------------------
  logic [MISS_ENTRIES-1:0] step_request;
  logic                 step_busy;
  logic                 step_load;
  logic [ENTRY_W-1:0]   step_index;
  logic [21:0]          step_group;
  logic [1:0]           step_state;
  logic [1:0]           step_level;
  logic [30:0]          step_node;
  logic                 step_wanted;
  logic                 set_leaf;
  logic                 set_interior;
  logic                 set_failed;
  logic                 set_wait;
  logic                 set_fetch;
  logic                 set_hold;
  logic [1:0]           set_level;
  logic [30:0]          set_node;
  logic [2:0]           set_status;
  logic [4:0]           set_slot;
  logic                 land_valid;
  logic [4:0]           land_slot;
  logic                 land_error;
  logic                 land_last;
  logic                 land_clean;
  logic                 copy_valid;
  logic [1:0]           copy_bank;
  logic                 copy_ready;
  logic [127:0]         copy_data;
  logic                 hand_copy;
  logic                 release_valid;
  logic [4:0]           release_slot;
  logic                 send_idle;
  logic                 send_room;
  logic                 copy_room;
  logic                 hand_landed;
  logic                 line_release;
  logic                 send_head;
  logic [MISS_ENTRIES-1:0] send_entry;
  logic [3:0]           bank_open;
  logic                 hand_valid;
  logic [ENTRY_W-1:0]   hand_entry;
  logic [1:0]           hand_bank;
  logic [2:0]           hand_kind;
  logic [2:0]           hand_status;
  logic [23:0]          hand_line;
  logic [35:0]          hand_addr;
  logic [4:0]           hand_slot;
  logic [6:0]           hand_first;
  logic [6:0]           hand_last;
  logic                 send_relink_valid;
  logic [6:0]           send_relink_index;
  logic [6:0]           send_relink_value;
  logic                 step_deciding;
  logic [17:0]          prepare_key;
  logic [21:0]          prepare_group;
  logic                 prepare_hit;
  logic [29:0]          prepare_leaf;
  logic                 prepare_busy;
  logic                 pass_fetch;
  logic [33:0]          pass_fetch_group;
  logic                 root_changed;
  logic                 alloc_valid;
  logic [4:0]           alloc_slot;
  logic                 ar_free;
  logic                 leaf_free;
  logic                 splice_valid;
  logic                 splice_kept;
  logic                 splice_hold;
  logic [6:0]           splice_head;
  logic [6:0]           splice_tail;

  l2c_walk_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_table (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_kind           (in_kind),
    .in_bank           (in_bank),
    .in_hit            (in_hit),
    .in_op             (in_op),
    .in_tag            (in_tag),
    .in_group          (in_group),
    .port_valid        (miss_valid),
    .port_group        (miss_line[23:2]),
    .in_offset         (in_offset),
    .in_len            (in_len),
    .in_slot           (in_slot),
    .record_index      (record_index),
    .record_write      (record_write),
    .record_data       (record_data),
    .record_group      (record_group),
    .link_valid        (link_valid),
    .link_index        (link_index),
    .link_value        (link_value),
    .cursor            (cursor),
    .cursor_link       (cursor_link),
    .link_busy         (link_sender),
    .key_read          (key_read),
    .key_cursor        (key_cursor),
    .key_granted       (key_granted),
    .cursor_group_high (cursor_group_high),
    .word_record       (record_read_data),
    .word_group_low    (record_read_group),
    .step_request      (step_request),
    .step_busy         (step_busy),
    .step_load         (step_load),
    .step_index        (step_index),
    .step_group        (step_group),
    .step_state        (step_state),
    .step_level        (step_level),
    .step_node         (step_node),
    .step_wanted       (step_wanted),
    .set_leaf          (set_leaf),
    .set_interior      (set_interior),
    .set_failed        (set_failed),
    .set_wait          (set_wait),
    .set_fetch         (set_fetch),
    .set_hold          (set_hold),
    .set_level         (set_level),
    .set_node          (set_node),
    .set_status        (set_status),
    .set_slot          (set_slot),
    .step_deciding     (step_deciding),
    .prepare_key       (prepare_key),
    .prepare_group     (prepare_group),
    .prepare_hit       (prepare_hit),
    .prepare_leaf      (prepare_leaf),
    .prepare_busy      (prepare_busy),
    .flush             (root_changed),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .ar_free           (ar_free),
    .leaf_free         (leaf_free),
    .pass_fetch        (pass_fetch),
    .pass_fetch_group  (pass_fetch_group),
    .land_valid        (land_valid),
    .land_slot         (land_slot),
    .land_slot_next    (land_slot_next),
    .land_error        (land_error),
    .land_last         (land_last),
    .land_clean        (land_clean),
    .copy_valid        (copy_valid),
    .copy_bank         (copy_bank),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .send_idle         (send_idle),
    .send_room         (send_room),
    .copy_room         (copy_room),
    .send_head         (send_head),
    .send_entry        (send_entry),
    .bank_open         (bank_open),
    .hand_valid        (hand_valid),
    .hand_entry        (hand_entry),
    .hand_bank         (hand_bank),
    .hand_kind         (hand_kind),
    .hand_status       (hand_status),
    .hand_line         (hand_line),
    .hand_addr         (hand_addr),
    .hand_slot         (hand_slot),
    .hand_first        (hand_first),
    .hand_last         (hand_last),
    .hand_landed       (hand_landed),
    .hand_copy         (hand_copy),
    .send_relink_valid (send_relink_valid),
    .send_relink_index (send_relink_index),
    .send_relink_value (send_relink_value),
    .send_relink_pending (send_relink_pending),
    .link_append       (link_append),
    .splice_valid      (splice_valid),
    .splice_kept       (splice_kept),
    .splice_head       (splice_head),
    .splice_tail       (splice_tail),
    .splice_hold       (splice_hold),
    .werr_valid        (werr_valid),
    .werr_line         (werr_line)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic [16:0]          group_key;
  logic                 lookup_hit;
  logic [4:0]           lookup_slot;
  logic [4:0]           check_slot;
  logic                 check_live;
  logic                 check_resident;
  logic                 step_take;
  logic                 step_take_leaf;
  logic                 alloc_take;
  logic                 alloc_leaf;
  logic                 pointer_read_valid;
  logic [4:0]           pointer_read_slot;
  logic [1:0]           pointer_read_beat;
  logic                 pointer_read_granted;
  logic [127:0]         fill_read_data;
  logic [21:0]          step_check_group;
  logic [21:0]          check_group;
  logic                 check_busy;
  logic                 step_ar;
  logic [33:0]          step_ar_group;
  logic                 ar_request;
  logic [33:0]          ar_group;
  logic [4:0]           ar_slot;

  // Resident interior groups and leaf addresses belong to one map, so a new
  // root drops them.
  assign root_changed = (root != root_previous);

  l2c_walk_sequencer #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .root                 (root),
    .flush                (root_changed),
    .land_last            (land_last),
    .step_request         (step_request),
    .step_busy            (step_busy),
    .step_load            (step_load),
    .step_index           (step_index),
    .step_group           (step_group),
    .step_state           (step_state),
    .step_level           (step_level),
    .step_node            (step_node),
    .step_wanted          (step_wanted),
    .set_leaf             (set_leaf),
    .set_interior         (set_interior),
    .set_failed           (set_failed),
    .set_wait             (set_wait),
    .set_fetch            (set_fetch),
    .set_hold             (set_hold),
    .set_level            (set_level),
    .set_node             (set_node),
    .set_status           (set_status),
    .set_slot             (set_slot),
    .step_deciding        (step_deciding),
    .prepare_key          (prepare_key),
    .prepare_hit          (prepare_hit),
    .prepare_leaf         (prepare_leaf),
    .group_key            (group_key),
    .lookup_hit           (lookup_hit),
    .lookup_slot          (lookup_slot),
    .check_slot           (check_slot),
    .check_live           (check_live),
    .check_resident       (check_resident),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_take           (step_take),
    .alloc_leaf           (step_take_leaf),
    .pointer_read_valid   (pointer_read_valid),
    .pointer_read_slot    (pointer_read_slot),
    .pointer_read_beat    (pointer_read_beat),
    .pointer_read_granted (pointer_read_granted),
    .read_data            (fill_read_data),
    .count_group          (step_check_group),
    .count_busy           (check_busy),
    .ar_free              (ar_free),
    .leaf_free            (leaf_free),
    .ar_request           (step_ar),
    .ar_group             (step_ar_group),
    .ar_slot              (ar_slot)
  );

  // Leaf fetches are spaced to the sender's pace, because fetches that leave
  // together land together, and their sequences then queue at the sender
  // and hold their entries. The spacing covers the three fill messages of a
  // one-waiter sequence and its close, with a cycle of slack.
  localparam int LEAF_SPACING = 5;

  logic [2:0] leaf_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      leaf_wait <= '0;
    end else if (alloc_take && alloc_leaf) begin
      leaf_wait <= 3'(LEAF_SPACING - 1);
    end else if (leaf_wait != '0) begin
      leaf_wait <= leaf_wait - 3'd1;
    end
  end

  assign leaf_free = (leaf_wait == '0);

  // Fetches from the sequencer's decision and from the allocation pass never
  // meet, because the pass does not fetch in a decision cycle.
  assign alloc_take = step_take || pass_fetch;
  assign alloc_leaf = step_take_leaf || pass_fetch;
  assign ar_request = step_ar || pass_fetch;
  assign ar_group   = pass_fetch ? pass_fetch_group : step_ar_group;

  // --------------------------------------------------------------------------
  // Fill buffer
  // --------------------------------------------------------------------------
  logic                 line_read_valid;
  logic [4:0]           line_read_slot;
  logic [1:0]           line_read_beat;
  logic                 line_read_granted;

  l2c_walk_fill_buffer u_fill_buffer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .flush                (root_changed),
    .lookup_key           (group_key),
    .lookup_hit           (lookup_hit),
    .lookup_slot          (lookup_slot),
    .check_slot           (check_slot),
    .check_live           (check_live),
    .check_resident       (check_resident),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_take           (alloc_take),
    .alloc_leaf           (alloc_leaf),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .beat_valid           (beat_valid),
    .beat_id              (beat_id),
    .beat_data            (beat_data),
    .beat_resp            (beat_resp),
    .beat_last            (beat_last),
    .land_valid           (land_valid),
    .land_slot            (land_slot),
    .land_error           (land_error),
    .land_last            (land_last),
    .land_clean           (land_clean),
    .copy_valid           (copy_valid),
    .copy_bank            (copy_bank),
    .copy_ready           (copy_ready),
    .copy_data            (copy_data),
    .line_read_valid      (line_read_valid),
    .line_read_slot       (line_read_slot),
    .line_read_beat       (line_read_beat),
    .line_read_granted    (line_read_granted),
    .line_release         (line_release),
    .pointer_read_valid   (pointer_read_valid),
    .pointer_read_slot    (pointer_read_slot),
    .pointer_read_beat    (pointer_read_beat),
    .pointer_read_granted (pointer_read_granted),
    .read_data            (fill_read_data)
  );

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------
  logic                 count_accept;
  logic                 count_increment;
  logic [21:0]          count_group;

  l2c_walk_sender #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_sender (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .idle                 (send_idle),
    .landed_room          (send_room),
    .copy_room            (copy_room),
    .head                 (send_head),
    .busy_entry           (send_entry),
    .bank_open            (bank_open),
    .hand_valid           (hand_valid),
    .hand_entry           (hand_entry),
    .hand_bank            (hand_bank),
    .hand_kind            (hand_kind),
    .hand_status          (hand_status),
    .hand_line            (hand_line),
    .hand_addr            (hand_addr),
    .hand_slot            (hand_slot),
    .hand_first           (hand_first),
    .hand_last            (hand_last),
    .hand_landed          (hand_landed),
    .hand_copy            (hand_copy),
    .link_owner           (link_sender),
    .cursor_link          (cursor_link),
    .relink_valid         (send_relink_valid),
    .relink_index         (send_relink_index),
    .relink_value         (send_relink_value),
    .relink_pending       (send_relink_pending),
    .link_append          (link_append),
    .splice_valid         (splice_valid),
    .splice_kept          (splice_kept),
    .splice_head          (splice_head),
    .splice_tail          (splice_tail),
    .splice_hold          (splice_hold),
    .record_window        (record_window),
    .record_read_valid    (record_read_valid),
    .record_read_index    (record_read_index),
    .record_read_granted  (record_read_granted),
    .record_data          (record_read_data),
    .record_release       (record_release),
    .record_release_index (record_release_index),
    .line_read_valid      (line_read_valid),
    .line_read_slot       (line_read_slot),
    .line_read_beat       (line_read_beat),
    .line_read_granted    (line_read_granted),
    .line_release         (line_release),
    .read_data            (fill_read_data),
    .copy_ready           (copy_ready),
    .copy_data            (copy_data),
    .count_accept         (count_accept),
    .count_increment      (count_increment),
    .count_group          (count_group),
    .credit_return        (credit_return),
    .fill_valid           (fill_valid),
    .fill_kind            (fill_kind),
    .fill_last            (fill_last),
    .fill_status          (fill_status),
    .fill_line            (fill_line),
    .fill_addr            (fill_addr),
    .fill_data            (fill_data),
    .fill_op              (fill_op),
    .fill_tag             (fill_tag),
    .fill_offset          (fill_offset),
    .fill_len             (fill_len),
    .fill_slot            (fill_slot)
  );

  // --------------------------------------------------------------------------
  // Pending writes by group
  // --------------------------------------------------------------------------
  logic                 retire;
  logic [21:0]          retire_group;

  l2c_walk_write_count u_write_count (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .send_group   (count_group),
    .accept       (count_accept),
    .increment    (count_increment),
    .retire       (retire),
    .retire_group (retire_group),
    .check_group  (check_group),
    .check_busy   (check_busy)
  );

  // The pass's cursor checks its group's pending writes in the cycles that
  // the sequencer's decision leaves free.
  assign check_group  = step_deciding ? step_check_group : prepare_group;
  assign prepare_busy = check_busy || step_deciding;

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------
  l2c_walk_axi_master u_axi_master (
    .clk          (clk),
    .rst_n        (reset_n),
    .port_rst_n   (port_reset_n),
    .scan_en      (scan_en),
    .ar_free      (ar_free),
    .ar_request   (ar_request),
    .ar_group     (ar_group),
    .ar_slot      (ar_slot),
    .wr_valid     (wr_valid),
    .wr_kind      (wr_kind),
    .wr_line      (wr_line),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .wr_credit    (wr_credit),
    .b_valid      (b_valid),
    .b_resp       (b_resp),
    .retire       (retire),
    .retire_group (retire_group),
    .wdone_valid  (wdone_valid),
    .wdone_kind   (wdone_kind),
    .wdone_error  (wdone_error),
    .wdone_line   (wdone_line),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bready   (axi_bready),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rready   (axi_rready)
  );

  assign scan_out = 8'd0;

endmodule
