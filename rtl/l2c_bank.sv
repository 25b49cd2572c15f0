// ============================================================================
// l2c_bank.sv : map-page cache bank, partition A
// ============================================================================

module l2c_bank
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Access from steer
  input  logic                 acc_valid,
  input  logic                 acc_op,
  input  logic [7:0]           acc_tag,
  input  logic [27:0]          acc_lbn,
  input  logic [3:0]           acc_len,
  input  logic [39:0]          acc_chunk,
  input  logic [7:0]           acc_flags,
  input  logic [3:0]           acc_slot,
  output logic                 acc_credit,

  // Response to merge
  output logic                 rsp_valid,
  output logic                 rsp_op,
  output logic [7:0]           rsp_tag,
  output logic [2:0]           rsp_status,
  output logic [27:0]          rsp_lbn,
  output logic [3:0]           rsp_left,
  output logic [39:0]          rsp_chunk,
  output logic [7:0]           rsp_flags,
  output logic [3:0]           rsp_slot,
  input  logic                 rsp_credit,

  // Miss path toward the walk
  output logic                 miss_valid,
  output logic                 miss_kind,
  output logic                 miss_hit,
  output logic                 miss_op,
  output logic [7:0]           miss_tag,
  output logic [23:0]          miss_line,
  output logic [3:0]           miss_offset,
  output logic [3:0]           miss_len,
  output logic [3:0]           miss_slot,
  input  logic                 miss_credit,

  // Fills and replays from the walk, payloads attached by the top
  input  logic                 fill_valid,
  input  logic [2:0]           fill_kind,
  input  logic                 fill_last,
  input  logic [2:0]           fill_status,
  input  logic [23:0]          fill_line,
  input  logic [35:0]          fill_addr,
  input  logic [127:0]         fill_data,
  input  logic                 fill_op,
  input  logic [7:0]           fill_tag,
  input  logic [3:0]           fill_offset,
  input  logic [3:0]           fill_len,
  input  logic [3:0]           fill_slot,
  input  logic [39:0]          fill_chunk,
  input  logic [7:0]           fill_flags,
  output logic                 fill_credit,

  // Write-through toward the journal
  output logic                 wt_valid,
  output logic [1:0]           wt_kind,
  output logic [23:0]          wt_line,
  output logic [35:0]          wt_addr,
  output logic [127:0]         wt_data,
  input  logic                 wt_credit
);


  // --------------------------------------------------------------------------
  // Message formats
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        op;
    logic [7:0]  tag;
    logic [27:0] lbn;
    logic [3:0]  len;
    logic [39:0] chunk;
    logic [7:0]  flags;
    logic [3:0]  slot;
  } access_t;

  typedef struct packed {
    logic        op;
    logic [7:0]  tag;
    logic [3:0]  offset;
    logic [3:0]  len;
    logic [3:0]  slot;
    logic [39:0] chunk;
    logic [7:0]  flags;
  } waiter_t;

  // A replay carries its waiter where a LINE head carries its data
  typedef struct packed {
    logic [2:0]   kind;
    logic         last;
    logic [2:0]   status;
    logic [23:0]  line;
    logic [35:0]  addr;
    logic [127:0] body;
  } fill_t;

  typedef struct packed {
    logic        access;
    logic        replay;
    logic        head;
    logic        close;
    logic [2:0]  kind;
    logic        last;
    logic        op;
    logic [7:0]  tag;
    logic [27:0] lbn;
    logic [3:0]  len;
    logic [39:0] chunk;
    logic [7:0]  flags;
    logic [3:0]  slot;
    logic [2:0]  status;
    logic [35:0] addr;
  } stage_t;

  // --------------------------------------------------------------------------
  // Port input registers
  // --------------------------------------------------------------------------
  logic         acc_in_valid;
  access_t      acc_in;
  logic         fill_in_valid;
  fill_t        fill_in;
  logic [2:0]   fill_in_kind;
  logic         fill_in_last;
  logic [2:0]   fill_in_status;
  logic [23:0]  fill_in_line;
  logic [35:0]  fill_in_addr;
  logic         fill_in_is_line;
  logic [127:0] fill_in_data;
  logic [127:0] fill_in_fields;
  logic         rsp_credit_in;
  logic         miss_credit_in;
  logic         wt_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_in_valid   <= 1'b0;
      fill_in_valid  <= 1'b0;
      rsp_credit_in  <= 1'b0;
      miss_credit_in <= 1'b0;
      wt_credit_in   <= 1'b0;
    end else begin
      acc_in_valid   <= acc_valid;
      fill_in_valid  <= fill_valid;
      rsp_credit_in  <= rsp_credit;
      miss_credit_in <= miss_credit;
      wt_credit_in   <= wt_credit;
    end
  end

  always_ff @(posedge clk) begin
    acc_in.op         <= acc_op;
    acc_in.tag        <= acc_tag;
    acc_in.lbn        <= acc_lbn;
    acc_in.len        <= acc_len;
    acc_in.chunk      <= acc_chunk;
    acc_in.flags      <= acc_flags;
    acc_in.slot       <= acc_slot;
    fill_in_kind        <= fill_kind;
    fill_in_last        <= fill_last;
    fill_in_status      <= fill_status;
    fill_in_line        <= fill_line;
    fill_in_addr        <= fill_addr;
    fill_in_is_line     <= (fill_kind == FILL_LINE);
    fill_in_data        <= fill_data;
    fill_in_fields      <= 128'({fill_op, fill_tag, fill_offset, fill_len, fill_slot,
                                 fill_chunk, fill_flags});
  end

  // The body is chosen after the port register, so that the kind's decode
  // and its fan-out to 128 selects stay off the port's input budget (the
  // bank's setup misses of run r17 were all on that path).
  always_comb begin
    fill_in.kind   = fill_in_kind;
    fill_in.last   = fill_in_last;
    fill_in.status = fill_in_status;
    fill_in.line   = fill_in_line;
    fill_in.addr   = fill_in_addr;
    fill_in.body   = fill_in_is_line ? fill_in_data : fill_in_fields;
  end

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------
  logic         access_empty;
  access_t      access_queued;
  logic         access_push;
  logic         access_pop;
  logic         access_bypass;
  access_t      access_next;
  logic         access_ready;
  logic         fill_empty;
  fill_t        fill_next;
  waiter_t      fill_waiter;
  logic         issue_fill;
  logic         issue_access;

  // An access goes straight from the input register when the queue is empty
  assign access_next   = access_empty ? acc_in : access_queued;
  assign access_ready  = !access_empty | acc_in_valid;
  assign access_bypass = access_empty & issue_access;
  assign access_push   = acc_in_valid & !access_bypass;
  assign access_pop    = issue_access & !access_empty;

  l2c_bank_queue #(
    .WIDTH ($bits(access_t)),
    .DEPTH (ACC_CREDITS)
  ) u_access_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (access_push),
    .push_data (acc_in),
    .pop       (access_pop),
    .empty     (access_empty),
    .head_data (access_queued)
  );

  l2c_bank_queue #(
    .WIDTH ($bits(fill_t)),
    .DEPTH (FILL_CREDITS)
  ) u_fill_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fill_in_valid),
    .push_data (fill_in),
    .pop       (issue_fill),
    .empty     (fill_empty),
    .head_data (fill_next)
  );

  // --------------------------------------------------------------------------
  // Tag sweep after reset
  // --------------------------------------------------------------------------
  logic         sweep_write;
  logic [7:0]   sweep_set;
  logic         initial_credit;

  l2c_bank_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_write    (sweep_write),
    .sweep_set      (sweep_set),
    .initial_credit (initial_credit)
  );

  // --------------------------------------------------------------------------
  // Issue, cycle 5
  // --------------------------------------------------------------------------
  logic         write_busy;
  logic         head_recent;
  logic         pending_room;
  logic         rsp_return;
  logic         miss_return;
  stage_t       s6_op;
  logic         s6_valid;
  stage_t       s7_op;
  logic         s7_valid;

  assign head_recent = (s6_valid & s6_op.head) | (s7_valid & s7_op.head);

  l2c_bank_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_busy   (write_busy),
    .sweep_busy   (sweep_write),
    .fill_ready   (!fill_empty),
    .fill_kind    (fill_next.kind),
    .fill_op      (fill_waiter.op),
    .fill_last    (fill_next.last),
    .head_recent  (head_recent),
    .access_ready (access_ready),
    .access_op    (access_next.op),
    .pending_room (pending_room),
    .rsp_credit   (rsp_credit_in),
    .miss_credit  (miss_credit_in),
    .wt_credit    (wt_credit_in),
    .rsp_return   (rsp_return),
    .miss_return  (miss_return),
    .issue_fill   (issue_fill),
    .issue_access (issue_access)
  );

  // Issued message
  stage_t       issue_op;
  logic         issue_valid;
  logic         issue_line;

  assign fill_waiter = waiter_t'(fill_next.body[$bits(waiter_t)-1:0]);
  assign issue_valid = issue_fill | issue_access;
  assign issue_line  = issue_fill & (fill_next.kind == FILL_LINE);

  always_comb begin
    issue_op = '0;
    if (issue_fill) begin
      issue_op.replay = (fill_next.kind == FILL_REPLAY);
      issue_op.head   = (fill_next.kind == FILL_LINE)
                      | (fill_next.kind == FILL_ADDR)
                      | (fill_next.kind == FILL_NOLINE);
      issue_op.close  = (fill_next.kind == FILL_CLOSE);
      issue_op.kind   = fill_next.kind;
      issue_op.last   = fill_next.last;
      issue_op.status = fill_next.status;
      issue_op.addr   = fill_next.addr;
      issue_op.lbn    = {fill_next.line, 4'd0};
      if (fill_next.kind == FILL_REPLAY) begin
        issue_op.op     = fill_waiter.op;
        issue_op.tag    = fill_waiter.tag;
        issue_op.lbn    = {fill_next.line, fill_waiter.offset};
        issue_op.len    = fill_waiter.len;
        issue_op.chunk  = fill_waiter.chunk;
        issue_op.flags  = fill_waiter.flags;
        issue_op.slot   = fill_waiter.slot;
      end
    end else begin
      issue_op.access = 1'b1;
      issue_op.op     = access_next.op;
      issue_op.tag    = access_next.tag;
      issue_op.lbn    = access_next.lbn;
      issue_op.len    = access_next.len;
      issue_op.chunk  = access_next.chunk;
      issue_op.flags  = access_next.flags;
      issue_op.slot   = access_next.slot;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic         chain_head_valid;
  logic         chain_head_cached;
  logic         chain_head_tag_write;
  logic [7:0]   chain_head_set;
  logic [1:0]   chain_head_way;
  logic [63:0]  chain_head_tags;
  logic [111:0] chain_head_records;
  logic [127:0] write_line;

  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   macro_addr;
  logic [63:0]  tag_wdata;
  logic [3:0]   data_ce;
  logic         data_we;
  logic         read_data;
  logic [63:0]  tag_rdata;
  logic [127:0] data_rdata [WAYS];

  assign write_busy = chain_head_valid & chain_head_cached;
  assign read_data  = issue_valid & (issue_op.replay | (issue_op.access & (issue_op.op == OP_LOOKUP)));

  always_comb begin
    tag_ce     = 1'b0;
    tag_we     = 1'b0;
    macro_addr = issue_op.lbn[13:6];
    tag_wdata  = '0;
    data_ce    = '0;
    data_we    = 1'b0;
    if (write_busy) begin
      tag_ce     = chain_head_tag_write;
      tag_we     = chain_head_tag_write;
      macro_addr = chain_head_set;
      tag_wdata  = chain_head_tags;
      data_ce    = 4'b0001 << chain_head_way;
      data_we    = 1'b1;
    end else if (sweep_write) begin
      tag_ce     = 1'b1;
      tag_we     = 1'b1;
      macro_addr = sweep_set;
    end else begin
      tag_ce     = issue_valid & !issue_op.close;
      data_ce    = {WAYS{read_data}};
    end
  end

  l2c_sram_256x64 u_tags (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (macro_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  l2c_sram_256x128 u_data0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we),
    .addr  (macro_addr),
    .wdata (write_line),
    .rdata (data_rdata[0])
  );

  l2c_sram_256x128 u_data1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we),
    .addr  (macro_addr),
    .wdata (write_line),
    .rdata (data_rdata[1])
  );

  l2c_sram_256x128 u_data2 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we),
    .addr  (macro_addr),
    .wdata (write_line),
    .rdata (data_rdata[2])
  );

  l2c_sram_256x128 u_data3 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we),
    .addr  (macro_addr),
    .wdata (write_line),
    .rdata (data_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Stage registers, cycles 6 to 9
  // --------------------------------------------------------------------------
  logic         s6_read;
  logic         s6_line;
  logic [127:0] s6_fill_data;
  logic         s6_fill_clock;
  stage_t       s8_op;
  logic         s8_valid;
  stage_t       s9_op;
  logic         s9_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      s6_valid <= issue_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_op   <= issue_op;
    s6_read <= issue_valid & !issue_op.close;
    s6_line <= issue_line;
    s7_op   <= s6_op;
    s8_op   <= s7_op;
    s9_op   <= s8_op;
  end

  // Fill data of a LINE head
  l2c_clock_gate u_fill_data_gate (
    .clk         (clk),
    .enable      (issue_line),
    .test_enable (scan_en),
    .gclk        (s6_fill_clock)
  );

  always_ff @(posedge s6_fill_clock) begin
    s6_fill_data <= fill_next.body;
  end

  // --------------------------------------------------------------------------
  // Read data, tag compare, way select and ECC decode, cycles 6 to 8
  // --------------------------------------------------------------------------
  logic         s7_hit;
  logic [1:0]   s7_hit_way;
  logic         replay_cached;
  logic         replay_held;
  logic [1:0]   replay_way;
  logic [2:0]   replay_status;
  logic [111:0] line_records;
  logic         line_bad;
  logic [63:0]  line_tags;

  l2c_bank_lookup u_lookup (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_valid     (s6_valid & s6_read),
    .read_fill      (s6_line),
    .fill_data      (s6_fill_data),
    .tag_rdata      (tag_rdata),
    .data0_rdata    (data_rdata[0]),
    .data1_rdata    (data_rdata[1]),
    .data2_rdata    (data_rdata[2]),
    .data3_rdata    (data_rdata[3]),
    .select_valid   (s7_valid & !s7_op.close),
    .select_tag     (s7_op.lbn[27:14]),
    .select_fill    (s7_op.head),
    .select_replay  (s7_op.replay),
    .replay_way     (replay_way),
    .select_hit     (s7_hit),
    .select_hit_way (s7_hit_way),
    .correct_valid  (s8_valid & !s8_op.close),
    .correct_tag    (s8_op.lbn[27:14]),
    .line_records   (line_records),
    .line_bad       (line_bad),
    .line_tags      (line_tags)
  );

  // --------------------------------------------------------------------------
  // Pending lines, cycle 7
  // --------------------------------------------------------------------------
  logic         s7_plain;
  logic         s7_pending;
  logic [4:0]   s7_pending_index;
  logic [4:0]   s7_free_index;
  logic         s7_walk;
  logic         s7_allocate;
  logic         s8_walk;
  logic         s8_allocated;
  logic         s8_pending;
  logic [4:0]   s8_pending_index;
  logic         s9_walk;
  logic         s9_allocated;
  logic         s9_pending;
  logic [4:0]   s9_pending_index;
  logic         pending_update;
  logic [4:0]   pending_update_index;
  logic         pending_update_cached;
  logic [1:0]   pending_update_way;
  logic [3:0]   pending_ways;

  // Every UPDATE and every access to a pending line goes to the walk
  assign s7_plain    = s7_valid & s7_op.access;
  assign s7_walk     = s7_plain & ((s7_op.op == OP_UPDATE) | !s7_hit | s7_pending);
  assign s7_allocate = s7_walk & !s7_pending;

  l2c_bank_pending #(
    .ENTRIES (32),
    .RESERVE (4)
  ) u_pending (
    .clk             (clk),
    .rst_n           (rst_n),
    .check_line      (s7_op.lbn[27:6]),
    .check_hit       (s7_pending),
    .check_index     (s7_pending_index),
    .free_index      (s7_free_index),
    .allocate        (s7_allocate),
    .allocate_cached (s7_hit),
    .allocate_way    (s7_hit_way),
    .mark            (s7_valid & s7_op.replay & s7_op.last),
    .resend          (s7_walk),
    .close           (s7_valid & s7_op.close),
    .update          (pending_update),
    .update_index    (pending_update_index),
    .update_cached   (pending_update_cached),
    .update_way      (pending_update_way),
    .query_set       (s9_op.lbn[13:6]),
    .query_ways      (pending_ways),
    .room            (pending_room)
  );

  always_ff @(posedge clk) begin
    s8_walk          <= s7_walk;
    s8_allocated     <= s7_allocate;
    s8_pending       <= s7_pending;
    s8_pending_index <= s7_allocate ? s7_free_index : s7_pending_index;
    s9_walk          <= s8_walk;
    s9_allocated     <= s8_allocated;
    s9_pending       <= s8_pending;
    s9_pending_index <= s8_pending_index;
  end

  // --------------------------------------------------------------------------
  // Forwarding chain and newest tag row, cycle 9
  // --------------------------------------------------------------------------
  logic [7:0]   s9_set;
  logic [13:0]  s9_tag;
  logic         chain_push;
  logic         chain_push_possible;
  logic         chain_push_cached;
  logic [1:0]   chain_push_way;
  logic [63:0]  chain_push_tags;
  logic [111:0] chain_push_records;
  logic         chain_tags_hit;
  logic [63:0]  chain_tags;
  logic         chain_data_hit;
  logic [111:0] chain_records;
  logic [3:0]   chain_write_ways;
  logic [63:0]  newest_tags;
  logic         newest_hit;
  logic [1:0]   newest_way;
  logic         install;

  assign s9_set = s9_op.lbn[13:6];
  assign s9_tag = s9_op.lbn[27:14];

  l2c_bank_chain #(
    .DEPTH (4)
  ) u_chain (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (chain_push),
    .push_possible  (chain_push_possible),
    .push_cached    (chain_push_cached),
    .push_tag_write (install),
    .push_set       (s9_set),
    .push_way       (chain_push_way),
    .push_tags      (chain_push_tags),
    .push_records   (chain_push_records),
    .next_set       (s8_op.lbn[13:6]),
    .query_way      (replay_way),
    .push_same_way  (s9_op.replay),
    .tags_hit       (chain_tags_hit),
    .tags           (chain_tags),
    .data_hit       (chain_data_hit),
    .data_records   (chain_records),
    .write_ways     (chain_write_ways),
    .head_valid     (chain_head_valid),
    .head_cached    (chain_head_cached),
    .head_tag_write (chain_head_tag_write),
    .head_set       (chain_head_set),
    .head_way       (chain_head_way),
    .head_tags      (chain_head_tags),
    .head_records   (chain_head_records)
  );

  assign newest_tags = chain_tags_hit ? chain_tags : line_tags;

  l2c_bank_tag_match u_newest_match (
    .tags     (newest_tags),
    .tag      (s9_tag),
    .usable   (),
    .hit      (newest_hit),
    .hit_way  (newest_way)
  );

  // --------------------------------------------------------------------------
  // Fill heads and replay source, cycle 9
  // --------------------------------------------------------------------------
  logic         s9_head;
  logic [3:0]   blocked_ways;
  logic [3:0]   allocate_ways;
  logic [1:0]   install_way;
  logic [63:0]  install_tags;
  logic         head_present;
  logic [1:0]   head_way;
  logic [111:0] held_records;
  logic         held_bad;
  logic         held_write;
  logic         held_write_possible;
  logic [111:0] merged;

  // A line allocated in this cycle with a hit is pending too
  assign allocate_ways = (s7_allocate & s7_hit & (s7_op.lbn[13:6] == s9_set))
                       ? (4'b0001 << s7_hit_way) : 4'b0000;
  assign blocked_ways  = pending_ways | chain_write_ways | allocate_ways;
  assign s9_head       = s9_valid & s9_op.head;

  l2c_bank_fill u_fill (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_valid          (s9_head),
    .head_kind           (s9_op.kind),
    .head_status         (s9_op.status),
    .head_tag            (s9_tag),
    .head_tags           (newest_tags),
    .head_records        (line_records),
    .head_bad            (line_bad),
    .blocked_ways        (blocked_ways),
    .install             (install),
    .install_way         (install_way),
    .install_tags        (install_tags),
    .head_present        (head_present),
    .head_way            (head_way),
    .replay_cached       (replay_cached),
    .replay_held         (replay_held),
    .replay_way          (replay_way),
    .replay_status       (replay_status),
    .held_records        (held_records),
    .held_bad            (held_bad),
    .held_write          (held_write),
    .held_write_possible (held_write_possible),
    .held_merged         (merged)
  );

  // --------------------------------------------------------------------------
  // Select and merge, cycle 9
  // --------------------------------------------------------------------------
  logic         s9_plain;
  logic         s9_replay;
  logic         replay_status_only;
  logic [111:0] current_records;
  logic         current_bad;
  logic [2:0]   rmw_status;
  logic [3:0]   rmw_left;
  logic [39:0]  rmw_chunk;
  logic [7:0]   rmw_flags;
  logic         rmw_write;
  logic         merge_write;
  logic [39:0]  s9_base;

  assign s9_plain           = s9_valid & s9_op.access;
  assign s9_replay          = s9_valid & s9_op.replay;
  assign replay_status_only = !replay_cached & !replay_held;

  // Chunk of block 0 of the new extent, one cycle early to shorten the merge
  always_ff @(posedge clk) begin
    s9_base <= s8_op.chunk - {36'd0, s8_op.lbn[3:0]};
  end

  // Only replays can meet a line written after their read, because every
  // other access to a line with a merge in flight goes to the walk.
  always_comb begin
    if (s9_op.replay && replay_held) begin
      current_records = held_records;
      current_bad     = held_bad;
    end else if (s9_op.replay && chain_data_hit) begin
      current_records = chain_records;
      current_bad     = 1'b0;
    end else begin
      current_records = line_records;
      current_bad     = line_bad;
    end
  end

  l2c_bank_rmw u_rmw (
    .op           (s9_op.op),
    .offset       (s9_op.lbn[3:0]),
    .len          (s9_op.len),
    .chunk        (s9_op.chunk),
    .flags        (s9_op.flags),
    .base         (s9_base),
    .line         (current_records),
    .line_bad     (current_bad),
    .status       (rmw_status),
    .left         (rmw_left),
    .result_chunk (rmw_chunk),
    .result_flags (rmw_flags),
    .write        (rmw_write),
    .merged       (merged)
  );

  assign merge_write = s9_replay & rmw_write & !replay_status_only;
  assign held_write          = merge_write & replay_held;
  assign held_write_possible = s9_replay & replay_held;

  // Chain entry of a merged or installed line
  assign chain_push          = install | merge_write;
  assign chain_push_possible = install | s9_replay;
  assign chain_push_cached   = install | (merge_write & replay_cached);
  assign chain_push_way      = install ? install_way : replay_way;
  assign chain_push_tags     = install ? install_tags : newest_tags;
  assign chain_push_records  = install ? line_records : merged;

  // Cached way of a line made pending two cycles ago, or filled now
  always_comb begin
    pending_update        = 1'b0;
    pending_update_index  = s9_pending_index;
    pending_update_cached = newest_hit;
    pending_update_way    = newest_way;
    if (s9_plain && s9_allocated) begin
      pending_update = 1'b1;
    end else if (s9_head && s9_pending && s9_op.kind != FILL_NOLINE) begin
      pending_update        = 1'b1;
      pending_update_cached = install | head_present;
      pending_update_way    = head_way;
    end
  end

  // Unused half of a LOOKUP's reservation
  assign rsp_return  = s9_plain & (s9_op.op == OP_LOOKUP) & s9_walk;
  assign miss_return = s9_plain & (s9_op.op == OP_LOOKUP) & !s9_walk;

  // --------------------------------------------------------------------------
  // Response and miss registers, cycle 10
  // --------------------------------------------------------------------------
  logic         respond;
  logic         send_miss;
  logic [2:0]   answer_status;
  logic [3:0]   answer_left;
  logic [39:0]  answer_chunk;
  logic [7:0]   answer_flags;

  assign respond   = (s9_plain & !s9_walk) | s9_replay;
  assign send_miss = (s9_plain & s9_walk) | (s9_replay & s9_op.last);

  always_comb begin
    answer_status = rmw_status;
    answer_left   = rmw_left;
    answer_chunk  = rmw_chunk;
    answer_flags  = rmw_flags;
    if (s9_op.replay && replay_status_only) begin
      answer_status = replay_status;
      answer_left   = (replay_status == ST_UNMAPPED) ? ~s9_op.lbn[3:0] : 4'd0;
      answer_chunk  = '0;
      answer_flags  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_op     <= 1'b0;
      rsp_tag    <= '0;
      rsp_status <= '0;
      rsp_lbn    <= '0;
      rsp_left   <= '0;
      rsp_chunk  <= '0;
      rsp_flags  <= '0;
      rsp_slot   <= '0;
    end else begin
      rsp_valid <= respond;
      if (respond) begin
        rsp_op     <= s9_op.op;
        rsp_tag    <= s9_op.tag;
        rsp_status <= answer_status;
        rsp_lbn    <= s9_op.lbn;
        rsp_left   <= answer_left;
        rsp_chunk  <= answer_chunk;
        rsp_flags  <= answer_flags;
        rsp_slot   <= s9_op.slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid  <= 1'b0;
      miss_kind   <= MISS_ACCESS;
      miss_hit    <= 1'b0;
      miss_op     <= 1'b0;
      miss_tag    <= '0;
      miss_line   <= '0;
      miss_offset <= '0;
      miss_len    <= '0;
      miss_slot   <= '0;
    end else begin
      miss_valid <= send_miss;
      if (send_miss) begin
        miss_kind   <= s9_plain ? MISS_ACCESS : MISS_MARKER;
        miss_hit    <= s9_plain ? newest_hit : replay_cached;
        miss_op     <= s9_op.op;
        miss_tag    <= s9_op.tag;
        miss_line   <= s9_op.lbn[27:4];
        miss_offset <= s9_op.lbn[3:0];
        miss_len    <= s9_op.len;
        miss_slot   <= s9_op.slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-back and write-through, cycles 10 and 11
  // --------------------------------------------------------------------------
  logic         s10_wt;
  logic         s10_wt_line;
  logic [23:0]  s10_line;
  logic [35:0]  s10_addr;
  logic [13:0]  s10_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_wt <= 1'b0;
    end else begin
      s10_wt <= s9_replay & (s9_op.op == OP_UPDATE);
    end
  end

  always_ff @(posedge clk) begin
    s10_wt_line <= merge_write;
    s10_line    <= s9_op.lbn[27:4];
    s10_addr    <= s9_op.addr;
    s10_tag     <= s9_tag;
  end

  // Check bits of the newest chain entry
  always_comb begin
    for (int record = 0; record < 2; record++) begin
      write_line[record*REC_W +: REC_W] = {
        ecc_encode({s10_tag, chain_head_records[record*REC_DATA_W +: REC_DATA_W]}),
        chain_head_records[record*REC_DATA_W +: REC_DATA_W]
      };
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
      wt_kind  <= WR_NONE;
      wt_line  <= '0;
      wt_addr  <= '0;
      wt_data  <= '0;
    end else begin
      wt_valid <= s10_wt;
      if (s10_wt) begin
        wt_kind <= s10_wt_line ? WR_LINE : WR_NONE;
        wt_line <= s10_line;
        wt_addr <= s10_addr;
        wt_data <= s10_wt_line ? write_line : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits to the top
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_credit  <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      acc_credit  <= issue_access | initial_credit;
      fill_credit <= issue_fill;
    end
  end

  assign scan_out = 4'b0;

endmodule
