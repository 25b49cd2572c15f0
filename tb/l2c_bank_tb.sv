// ============================================================================
// l2c_bank_tb.sv : port bench of the cache bank
// ============================================================================

`timescale 1ns/1ps

module l2c_bank_tb;

  import l2c_pkg::*;
  import l2c_ref_model::*;

  localparam logic [39:0] LINE_ADDRESS = 40'h00_0123_4560;
  localparam int          READY_CYCLES = 300;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                 clk          = 1'b0;
  logic                 rst_n        = 1'b1;
  logic                 scan_en      = 1'b0;
  logic                 test_mode    = 1'b0;
  logic [3:0]           scan_in      = '0;
  logic [3:0]           scan_out;

  logic                 acc_valid    = 1'b0;
  logic                 acc_op       = 1'b0;
  logic [7:0]           acc_tag      = '0;
  logic [27:0]          acc_lbn      = '0;
  logic [3:0]           acc_len      = '0;
  logic [39:0]          acc_chunk    = '0;
  logic [7:0]           acc_flags    = '0;
  logic [3:0]           acc_slot     = '0;
  logic                 acc_credit;

  logic                 rsp_valid;
  logic                 rsp_op;
  logic [7:0]           rsp_tag;
  logic [2:0]           rsp_status;
  logic [27:0]          rsp_lbn;
  logic [3:0]           rsp_left;
  logic [39:0]          rsp_chunk;
  logic [7:0]           rsp_flags;
  logic [3:0]           rsp_slot;
  logic                 rsp_credit   = 1'b0;

  logic                 miss_valid;
  logic                 miss_kind;
  logic                 miss_hit;
  logic                 miss_op;
  logic [7:0]           miss_tag;
  logic [23:0]          miss_line;
  logic [3:0]           miss_offset;
  logic [3:0]           miss_len;
  logic [3:0]           miss_slot;
  logic                 miss_credit  = 1'b0;

  logic                 fill_valid   = 1'b0;
  logic [2:0]           fill_kind    = '0;
  logic                 fill_last    = 1'b0;
  logic [2:0]           fill_status  = '0;
  logic [23:0]          fill_line    = '0;
  logic [35:0]          fill_addr    = '0;
  logic [127:0]         fill_data    = '0;
  logic                 fill_op      = 1'b0;
  logic [7:0]           fill_tag     = '0;
  logic [3:0]           fill_offset  = '0;
  logic [3:0]           fill_len     = '0;
  logic [3:0]           fill_slot    = '0;
  logic [39:0]          fill_chunk   = '0;
  logic [7:0]           fill_flags   = '0;
  logic                 fill_credit;

  logic                 wt_valid;
  logic [1:0]           wt_kind;
  logic [23:0]          wt_line;
  logic [35:0]          wt_addr;
  logic [127:0]         wt_data;
  logic                 wt_credit    = 1'b0;

  l2c_bank dut (.*);

  // --------------------------------------------------------------------------
  // Clock, run settings and result
  // --------------------------------------------------------------------------
  real          period_ns    = 1.176;
  string        test_name    = "ports";
  longint       cycle        = 0;
  int           error_count  = 0;
  string        first_error  = "";
  map_model     model;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  task automatic finish_run();
    $display("RESULT test=%s errors=%0d cycles=%0d", test_name, error_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > 20000) begin
      fail("watchdog: run exceeded 20000 cycles");
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  // Every output takes its reset value at the first edge of a reset, and a
  // message's fields hold while its valid is low.
  int           reset_cycles    = 0;
  logic [95:0]  last_rsp        = '0;
  logic [46:0]  last_miss       = '0;
  logic [189:0] last_wt         = {2'(WR_NONE), 188'h0};
  bit           reset_failed    = 1'b0;
  bit           hold_failed     = 1'b0;
  int           acc_credits     = 0;
  int           fill_credits    = 0;
  logic [95:0]  responses       [$];
  logic [46:0]  misses          [$];
  logic [189:0] write_throughs  [$];

  always @(posedge clk) begin
    logic [95:0]  rsp_now;
    logic [46:0]  miss_now;
    logic [189:0] wt_now;
    cycle        = cycle + 1;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    rsp_now  = {rsp_op, rsp_tag, rsp_status, rsp_lbn, rsp_left, rsp_chunk, rsp_flags, rsp_slot};
    miss_now = {miss_kind, miss_hit, miss_op, miss_tag, miss_line, miss_offset, miss_len, miss_slot};
    wt_now   = {wt_kind, wt_line, wt_addr, wt_data};

    if (reset_cycles >= 2 && !reset_failed &&
        ({acc_credit, fill_credit, rsp_valid, miss_valid, wt_valid} !== '0 ||
         {rsp_op, rsp_tag, rsp_status, rsp_lbn, rsp_left, rsp_chunk, rsp_flags, rsp_slot} !== '0 ||
         {miss_kind, miss_hit, miss_op, miss_tag, miss_line, miss_offset, miss_len, miss_slot} !== '0 ||
         wt_kind !== WR_NONE || {wt_line, wt_addr, wt_data} !== '0)) begin
      reset_failed = 1'b1;
      fail("a bank output is not at its reset value during the reset");
    end

    if (rst_n && !hold_failed) begin
      if (!rsp_valid && rsp_now !== last_rsp) begin
        hold_failed = 1'b1;
        fail("a response field changed while rsp_valid was low");
      end
      if (!miss_valid && miss_now !== last_miss) begin
        hold_failed = 1'b1;
        fail("a miss field changed while miss_valid was low");
      end
      if (!wt_valid && wt_now !== last_wt) begin
        hold_failed = 1'b1;
        fail("a write-through field changed while wt_valid was low");
      end
    end
    last_rsp  = rsp_now;
    last_miss = miss_now;
    last_wt   = wt_now;

    if (rst_n && acc_credit === 1'b1) begin
      acc_credits++;
    end
    if (rst_n && fill_credit === 1'b1) begin
      fill_credits++;
    end

    // Messages are taken at once, and their credits go back in the next cycle
    if (rst_n && rsp_valid === 1'b1) begin
      responses.push_back(rsp_now);
    end
    if (rst_n && miss_valid === 1'b1) begin
      misses.push_back(miss_now);
    end
    if (rst_n && wt_valid === 1'b1) begin
      write_throughs.push_back(wt_now);
    end
    rsp_credit  <= rst_n && rsp_valid === 1'b1;
    miss_credit <= rst_n && miss_valid === 1'b1;
    wt_credit   <= rst_n && wt_valid === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Messages into the bank
  // --------------------------------------------------------------------------
  // Inputs change and outputs are read a quarter period after each edge
  task automatic step();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic send_access(input logic op, input logic [7:0] tag, input logic [27:0] lbn,
                             input logic [3:0] len, input logic [39:0] chunk, input logic [7:0] flags,
                             input logic [3:0] slot);
    step();
    acc_valid = 1'b1;
    acc_op    = op;
    acc_tag   = tag;
    acc_lbn   = lbn;
    acc_len   = len;
    acc_chunk = chunk;
    acc_flags = flags;
    acc_slot  = slot;
    step();
    acc_valid = 1'b0;
  endtask

  task automatic send_fill(input logic [2:0] kind, input logic last, input logic [23:0] line,
                           input logic [127:0] data, input logic op, input logic [7:0] tag,
                           input logic [3:0] offset, input logic [3:0] len, input logic [3:0] slot,
                           input logic [39:0] chunk, input logic [7:0] flags);
    step();
    fill_valid  = 1'b1;
    fill_kind   = kind;
    fill_last   = last;
    fill_status = ST_HIT;
    fill_line   = line;
    fill_addr   = LINE_ADDRESS[39:4];
    fill_data   = data;
    fill_op     = op;
    fill_tag    = tag;
    fill_offset = offset;
    fill_len    = len;
    fill_slot   = slot;
    fill_chunk  = chunk;
    fill_flags  = flags;
    step();
    fill_valid  = 1'b0;
  endtask


  // --------------------------------------------------------------------------
  // Messages out of the bank
  // --------------------------------------------------------------------------
  task automatic expect_miss(input logic kind, input logic hit, input logic op, input logic [7:0] tag,
                             input logic [27:0] lbn, input logic [3:0] len, input logic [3:0] slot);
    logic        seen_kind;
    logic        seen_hit;
    logic        seen_op;
    logic [7:0]  seen_tag;
    logic [23:0] seen_line;
    logic [3:0]  seen_offset;
    logic [3:0]  seen_len;
    logic [3:0]  seen_slot;
    int          waited;
    waited = 0;
    while (misses.size() == 0) begin
      step();
      waited++;
      if (waited > 40) begin
        fail($sformatf("no miss message (kind %0d) within 40 cycles", kind));
        return;
      end
    end
    {seen_kind, seen_hit, seen_op, seen_tag, seen_line, seen_offset, seen_len, seen_slot} = misses.pop_front();
    if (kind == MISS_MARKER) begin
      if (seen_kind !== kind || seen_hit !== hit || seen_line !== lbn[27:4]) begin
        fail($sformatf("marker kind %0d hit %0d line %h, expected hit %0d line %h", seen_kind, seen_hit,
                       seen_line, hit, lbn[27:4]));
      end
    end else if ({seen_kind, seen_hit, seen_op, seen_tag, seen_line, seen_offset, seen_len} !==
                 {kind, hit, op, tag, lbn, len} || (op == OP_UPDATE && seen_slot !== slot)) begin
      fail($sformatf("miss kind %0d hit %0d op %0d tag %h line %h offset %0d len %0d slot %0d, expected %0d %0d %0d %h %h %0d %0d %0d",
                     seen_kind, seen_hit, seen_op, seen_tag, seen_line, seen_offset, seen_len, seen_slot,
                     kind, hit, op, tag, lbn[27:4], lbn[3:0], len, slot));
    end
  endtask

  function automatic logic [127:0] request(input logic op, input logic [7:0] tag, input logic [27:0] lbn,
                                           input logic [3:0] len, input logic [39:0] chunk,
                                           input logic [7:0] flags);
    logic [127:0] word;
    word                             = '0;
    word[REQ_TAG_LSB +: REQ_TAG_W]   = tag;
    word[REQ_OP_BIT]                 = op;
    word[REQ_LBN_LSB +: LBN_W]       = lbn;
    word[REQ_LEN_LSB +: 4]           = len;
    word[REQ_CHUNK_LSB +: CHUNK_W]   = chunk;
    word[REQ_FLAGS_LSB +: FLAGS_W]   = flags;
    return word;
  endfunction

  task automatic expect_response(input logic [127:0] word, input logic [3:0] slot);
    expectation_t expected;
    logic         seen_op;
    logic [7:0]   seen_tag;
    logic [2:0]   seen_status;
    logic [27:0]  seen_lbn;
    logic [3:0]   seen_left;
    logic [39:0]  seen_chunk;
    logic [7:0]   seen_flags;
    logic [3:0]   seen_slot;
    int           waited;
    expected = model.apply(word);
    waited   = 0;
    while (responses.size() == 0) begin
      step();
      waited++;
      if (waited > 40) begin
        fail($sformatf("no response for tag %h within 40 cycles", word[7:0]));
        return;
      end
    end
    {seen_op, seen_tag, seen_status, seen_lbn, seen_left, seen_chunk, seen_flags, seen_slot} = responses.pop_front();
    if ({seen_op, seen_tag, seen_status, seen_lbn, seen_left, seen_chunk, seen_flags} !==
        {expected.word[RSP_OP_BIT], expected.word[RSP_TAG_LSB +: REQ_TAG_W],
         expected.word[RSP_STATUS_LSB +: 3], expected.word[RSP_LBN_LSB +: LBN_W],
         expected.word[RSP_LEFT_LSB +: 4], expected.word[RSP_CHUNK_LSB +: CHUNK_W],
         expected.word[RSP_FLAGS_LSB +: FLAGS_W]} ||
        (word[REQ_OP_BIT] == OP_UPDATE && seen_slot !== slot)) begin
      fail($sformatf("response op %0d tag %h status %0d lbn %h left %0d chunk %h flags %h slot %0d, expected status %0d left %0d chunk %h flags %h",
                     seen_op, seen_tag, seen_status, seen_lbn, seen_left, seen_chunk, seen_flags, seen_slot,
                     expected.word[RSP_STATUS_LSB +: 3], expected.word[RSP_LEFT_LSB +: 4],
                     expected.word[RSP_CHUNK_LSB +: CHUNK_W], expected.word[RSP_FLAGS_LSB +: FLAGS_W]));
    end
  endtask

  task automatic expect_write_through(input logic [23:0] line);
    logic [1:0]   seen_kind;
    logic [23:0]  seen_line;
    logic [35:0]  seen_addr;
    logic [127:0] seen_data;
    int           waited;
    waited = 0;
    while (write_throughs.size() == 0) begin
      step();
      waited++;
      if (waited > 40) begin
        fail("no write-through within 40 cycles");
        return;
      end
    end
    {seen_kind, seen_line, seen_addr, seen_data} = write_throughs.pop_front();
    if (seen_kind !== WR_LINE || seen_line !== line || seen_addr !== LINE_ADDRESS[39:4] ||
        seen_data !== model.encode(line)) begin
      fail($sformatf("write-through kind %0d line %h addr %h data %h, expected line %h data %h",
                     seen_kind, seen_line, seen_addr, seen_data, line, model.encode(line)));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    logic [27:0]  lbn;
    logic [23:0]  line;
    logic [127:0] word;
    l2c_window    w;
    int           waited;

    void'($value$plusargs("test=%s", test_name));
    model = new();
    lbn   = 28'h2A5_C3B4;
    line  = lbn[27:4];
    w     = model.window(line);
    w.leaf    = 1'b1;
    w.address = LINE_ADDRESS;
    model.place(line, 2, 9, 40'h8A_1234_5600, 8'h01);

    // Reset, tag sweep and the six initial access credits
    #0.1;
    rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    waited = 0;
    while (acc_credits < ACC_CREDITS) begin
      step();
      waited++;
      if (waited > READY_CYCLES) begin
        fail($sformatf("%0d access credits %0d cycles after the reset", acc_credits, READY_CYCLES));
        break;
      end
    end
    repeat (20) step();
    if (acc_credits != ACC_CREDITS) begin
      fail($sformatf("%0d initial access credits, expected %0d", acc_credits, ACC_CREDITS));
    end

    // A lookup misses, its line is filled and it replays
    send_access(OP_LOOKUP, 8'h3C, lbn, 4'd2, 40'h77_0000_0000, 8'hA5, 4'd9);
    expect_miss(MISS_ACCESS, 1'b0, OP_LOOKUP, 8'h3C, lbn, 4'd2, 4'd0);
    send_fill(FILL_LINE, 1'b0, line, model.encode(line), '0, '0, '0, '0, '0, '0, '0);
    repeat (3) step();
    send_fill(FILL_REPLAY, 1'b1, line, '0, OP_LOOKUP, 8'h3C, lbn[3:0], 4'd2, 4'd0, '0, '0);
    expect_response(request(OP_LOOKUP, 8'h3C, lbn, 4'd2, '0, '0), 4'd0);
    expect_miss(MISS_MARKER, 1'b1, '0, '0, lbn, '0, '0);
    send_fill(FILL_CLOSE, 1'b0, line, '0, '0, '0, '0, '0, '0, '0, '0);
    repeat (10) step();

    // The line now hits
    send_access(OP_LOOKUP, 8'h3D, {line, 4'd11}, 4'd0, '0, '0, 4'd0);
    expect_response(request(OP_LOOKUP, 8'h3D, {line, 4'd11}, 4'd0, '0, '0), 4'd0);

    // An update parks, replays behind an address head and writes through
    word = request(OP_UPDATE, 8'h3E, {line, 4'd10}, 4'd3, 40'h8A_1234_560A, 8'h01);
    send_access(OP_UPDATE, 8'h3E, {line, 4'd10}, 4'd3, 40'h8A_1234_560A, 8'h01, 4'd7);
    expect_miss(MISS_ACCESS, 1'b1, OP_UPDATE, 8'h3E, {line, 4'd10}, 4'd3, 4'd7);
    send_fill(FILL_ADDR, 1'b0, line, '0, '0, '0, '0, '0, '0, '0, '0);
    repeat (3) step();
    send_fill(FILL_REPLAY, 1'b1, line, '0, OP_UPDATE, 8'h3E, 4'd10, 4'd3, 4'd7, 40'h8A_1234_560A, 8'h01);
    expect_response(word, 4'd7);
    expect_write_through(line);
    expect_miss(MISS_MARKER, 1'b1, '0, '0, {line, 4'd0}, '0, '0);
    send_fill(FILL_CLOSE, 1'b0, line, '0, '0, '0, '0, '0, '0, '0, '0);
    repeat (10) step();

    // The merged line is served from the macros
    send_access(OP_LOOKUP, 8'h3F, {line, 4'd4}, 4'd0, '0, '0, 4'd0);
    expect_response(request(OP_LOOKUP, 8'h3F, {line, 4'd4}, 4'd0, '0, '0), 4'd0);
    repeat (20) step();
    if (fill_credits != 6) begin
      fail($sformatf("%0d fill credits for 6 fill messages", fill_credits));
    end
    if (acc_credits != ACC_CREDITS + 4) begin
      fail($sformatf("%0d access credits after 4 accesses, expected %0d", acc_credits, ACC_CREDITS + 4));
    end

    if (responses.size() != 0 || misses.size() != 0 || write_throughs.size() != 0) begin
      fail($sformatf("%0d responses, %0d miss messages and %0d write-throughs that no access made",
                     responses.size(), misses.size(), write_throughs.size()));
    end

    // A second reset
    rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    repeat (300) step();
    finish_run();
  end

endmodule
