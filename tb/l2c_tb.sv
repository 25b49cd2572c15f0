// ============================================================================
// l2c_tb.sv : self-checking testbench of the map translator
// ============================================================================

`timescale 1ns/1ps

module l2c_tb;

  import l2c_pkg::*;
  import l2c_ref_model::*;

  // --------------------------------------------------------------------------
  // Addresses and registers
  // --------------------------------------------------------------------------
  // The root sits at the reset value of ROOT, so that a request presented in
  // the first cycle after a core reset walks the right tree.
  localparam logic [39:0] ROOT_ADDRESS    = 40'h00_0000_0000;
  localparam logic [39:0] ROOT_COPY       = 40'h00_0100_0000;
  localparam logic [39:0] JOURNAL_ADDRESS = 40'h00_0800_0000;
  localparam logic [39:0] NODE_BASE       = 40'h00_0020_0000;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_ROOT_LO       = 12'h008;
  localparam logic [11:0] REG_ROOT_HI       = 12'h00C;
  localparam logic [11:0] REG_JOURNAL_LO    = 12'h010;
  localparam logic [11:0] REG_JOURNAL_HI    = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h01C;
  localparam logic [11:0] REG_WERR_LINE     = 12'h020;
  localparam logic [11:0] REG_JOURNAL_COUNT = 12'h024;
  localparam logic [11:0] REG_JOURNAL_FLUSH = 12'h028;
  localparam logic [11:0] REG_REQUEST_COUNT = 12'h030;
  localparam logic [11:0] REG_PARK_COUNT    = 12'h034;

  localparam logic [31:0] ID_VALUE          = 32'h4C32_4301;
  localparam int          SWEEP_CYCLES      = 256;
  localparam int          JOURNAL_RECORDS   = 256;
  localparam int          READY_CYCLES      = 300;
  localparam int          REG_ACCESS_CYCLES = 16;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                 clk         = 1'b0;
  logic                 clk_reg     = 1'b0;
  logic                 rst_n       = 1'b1;
  logic                 rst_reg_n   = 1'b1;
  logic                 scan_en     = 1'b0;
  logic                 test_mode   = 1'b0;
  logic [30:0]          scan_in     = '0;
  logic [30:0]          scan_out;

  logic                 req_valid   = 1'b0;
  logic                 req_ready;
  logic [127:0]         req_data    = '0;

  logic                 ext_valid;
  logic                 ext_ready   = 1'b0;
  logic [127:0]         ext_data;

  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [5:0]           axi_awid;
  logic [39:0]          axi_awaddr;
  logic [7:0]           axi_awlen;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [127:0]         axi_wdata;
  logic                 axi_wlast;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [5:0]           axi_bid;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [5:0]           axi_arid;
  logic [39:0]          axi_araddr;
  logic [7:0]           axi_arlen;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [5:0]           axi_rid;
  logic [127:0]         axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rlast;

  logic                 reg_req     = 1'b0;
  logic                 reg_write   = 1'b0;
  logic [11:0]          reg_addr    = '0;
  logic [31:0]          reg_wdata   = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 reg_err;
  logic                 reg_irq;

  // --------------------------------------------------------------------------
  // Design and DRAM
  // --------------------------------------------------------------------------
  l2c dut (.*);

  l2c_axi_dram dram (.*);

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string        test_name      = "workload";
  string        then_name      = "";
  real          period_ns      = 1.176;
  int unsigned  seed           = 1;
  int unsigned  random_state   = 32'h2545_F491;
  longint       cycle_limit    = 400000;

  map_model     model;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts at an odd phase so that its edges drift
  // across the core clock.
  initial begin
    #3.337;
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int count);
    return int'(next_random() % count);
  endfunction

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  int     error_count  = 0;
  string  first_error  = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Each case reports its own error count when the next one starts
  string  case_name          = "";
  int     case_errors_before = 0;

  function automatic void case_start(input string name);
    if (case_name != "") begin
      $display("CASE %s: %0d errors", case_name, error_count - case_errors_before);
    end
    case_name          = name;
    case_errors_before = error_count;
    if (name != "") begin
      $display("CASE %s", name);
    end
  endfunction

  task automatic finish_run();
    case_start("");
    if (dram.protocol_errors > 0 && error_count == 0) begin
      first_error = {"AXI: ", dram.first_protocol_error};
    end
    $display("RESULT test=%s errors=%0d axi_errors=%0d requests=%0d responses=%0d cycles=%0d",
             test_name, error_count, dram.protocol_errors, total_accepted, total_responses, cycle);
    if (error_count == 0 && dram.protocol_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // West and east links
  // --------------------------------------------------------------------------
  typedef struct {
    logic [127:0] word;
    int           gap;
  } queued_request_t;

  queued_request_t  send_queue      [$];
  bit               presenting      = 1'b0;
  logic [127:0]     presented_word  = '0;
  bit               tag_busy        [256];
  int               tag_cursor      = 0;
  int               outstanding     = 0;
  expectation_t     expected        [256];
  longint           accept_cycle    [256];
  longint           accept_history  [$];
  longint           response_history[$];

  longint           cycle           = 0;
  int               total_accepted  = 0;
  int               total_responses = 0;
  int               accepted_since_reset = 0;
  int               status_count    [8];
  int               ext_stall_percent = 0;
  longint           last_progress   = 0;

  // Outcomes settled after a stream, for traffic in which a failed walk may
  // or may not fail a request. Requests are kept in acceptance order and
  // compared with the model once every response is in.
  bit               settle_later    = 1'b0;
  bit               settle_tag      [256];
  int               settle_index    [256];
  logic [127:0]     settle_request  [$];
  longint           settle_accepted [$];
  logic [127:0]     settle_response [$];
  bit               settle_answered [$];

  // Measurement window of lookups
  bit               measuring       = 1'b0;
  int               measured_count  = 0;
  longint           measured_first  = -1;
  longint           measured_last   = -1;
  int               measured_max_latency = 0;
  int               measured_not_hit = 0;

  // Leaf fetches at the AXI ports, for the miss interval
  localparam int  MISS_WINDOW_START   = 32;
  localparam int  MISS_WINDOW         = 256;
  localparam real MISS_INTERVAL_LIMIT = 12.0;

  bit               leaf_block      [logic [29:0]];
  longint           fetch_issue     [64];
  logic [33:0]      fetch_group     [64];
  longint           error_beat      [logic [33:0]];
  longint           last_beat       [logic [33:0]];
  int               group_fetches   [logic [33:0]];
  bit               counting_fetches = 1'b0;
  longint           leaf_fetch_edges [$];
  int               leaf_fetches_done = 0;
  int               inexact_fetches = 0;

  // Reset tracking for the port checks
  bit               ready_seen          = 1'b0;
  bit               reset_port_failed   = 1'b0;
  int               core_reset_cycles   = 0;
  longint           core_release_cycle  = -1000000;
  longint           ready_delay         = -1;
  logic             last_ext_valid      = 1'b0;
  logic             last_ext_ready      = 1'b0;
  logic [127:0]     last_ext_data       = '0;

  // Data outputs of the AXI channels, for the hold and reset checks
  logic [53:0]      last_aw             = '0;
  logic [128:0]     last_w              = '0;
  logic [53:0]      last_ar             = '0;
  bit               reset_data_failed   = 1'b0;
  bit               ext_hold_failed     = 1'b0;
  bit               axi_hold_failed     = 1'b0;
  bit               response_ready_failed = 1'b0;

  function automatic logic [127:0] request_word(input logic op, input logic [27:0] lbn, input int length,
                                                input logic [39:0] chunk, input logic [7:0] flags);
    logic [127:0] word;
    // Reserved bits, and the payload of a LOOKUP, carry noise
    word                             = {next_random(), next_random(), next_random(), next_random()};
    word[REQ_OP_BIT]                 = op;
    word[REQ_LBN_LSB +: LBN_W]       = lbn;
    word[REQ_LEN_LSB +: 4]           = 4'(length);
    if (op == OP_UPDATE) begin
      word[REQ_CHUNK_LSB +: CHUNK_W] = chunk;
      word[REQ_FLAGS_LSB +: FLAGS_W] = flags;
    end
    return word;
  endfunction

  function automatic string show_response(input logic [127:0] word);
    return $sformatf("tag %0d op %0d status %0d lbn %h left %0d chunk %h flags %h rsvd %h/%h",
                     word[7:0], word[RSP_OP_BIT], word[RSP_STATUS_LSB +: 3], word[RSP_LBN_LSB +: LBN_W],
                     word[RSP_LEFT_LSB +: 4], word[RSP_CHUNK_LSB +: CHUNK_W], word[RSP_FLAGS_LSB +: FLAGS_W],
                     word[15:12], word[127:96]);
  endfunction

  function automatic int free_tag();
    for (int i = 0; i < 256; i++) begin
      int candidate;
      candidate = (tag_cursor + i) % 256;
      if (!tag_busy[candidate]) begin
        tag_cursor = (candidate + 1) % 256;
        return candidate;
      end
    end
    return -1;
  endfunction

  // Each line write must carry the next image of its line
  typedef struct {
    logic [39:0]  address;
    logic [127:0] data;
  } line_image_t;

  line_image_t      line_images     [$];

  function automatic void check_line_write(input logic [167:0] entry);
    logic [39:0]  address;
    logic [127:0] data;
    address = entry[167:128];
    data    = entry[127:0];
    foreach (line_images[i]) begin
      if (line_images[i].address == address) begin
        if (line_images[i].data !== data) begin
          fail($sformatf("line write to %h carries %h, expected %h from the UPDATEs in acceptance order",
                         address, data, line_images[i].data));
        end
        line_images.delete(i);
        return;
      end
    end
    fail($sformatf("line write to %h that no UPDATE made", address));
  endfunction

  function automatic void keep_line_image(input logic [127:0] word);
    line_image_t image;
    l2c_window   w;
    w             = model.window(word[REQ_LBN_LSB + 4 +: LINE_W]);
    image.address = w.address;
    image.data    = model.encode(word[REQ_LBN_LSB + 4 +: LINE_W]);
    line_images.push_back(image);
  endfunction

  function automatic void accept_request(input logic [127:0] word);
    int tag;
    tag = word[REQ_TAG_LSB +: REQ_TAG_W];
    accept_cycle[tag] = cycle;
    settle_tag[tag]   = settle_later;
    if (settle_later) begin
      settle_index[tag] = settle_request.size();
      settle_request.push_back(word);
      settle_accepted.push_back(cycle);
      settle_response.push_back('0);
      settle_answered.push_back(1'b0);
      expected[tag].word = '0;
      expected[tag].word[RSP_TAG_LSB +: REQ_TAG_W] = 8'(tag);
      expected[tag].word[RSP_OP_BIT]              = word[REQ_OP_BIT];
      expected[tag].word[RSP_LBN_LSB +: LBN_W]    = word[REQ_LBN_LSB +: LBN_W];
    end else begin
      expected[tag] = model.apply(word);
    end
    if (!settle_later && expected[tag].wrote) begin
      keep_line_image(word);
    end
    accept_history.push_back(cycle);
    outstanding++;
    total_accepted++;
    accepted_since_reset++;
    last_progress = cycle;
  endfunction

  function automatic void take_response(input logic [127:0] word);
    int           tag;
    int           latency;
    logic [2:0]   status;
    expectation_t expectation;
    bit           match;
    tag    = word[RSP_TAG_LSB +: REQ_TAG_W];
    status = word[RSP_STATUS_LSB +: 3];
    total_responses++;
    last_progress = cycle;
    response_history.push_back(cycle);
    if (!tag_busy[tag] || accept_cycle[tag] < 0) begin
      fail($sformatf("response with no request outstanding: %s", show_response(word)));
      return;
    end
    if (settle_tag[tag]) begin
      settle_response[settle_index[tag]] = word;
      settle_answered[settle_index[tag]] = 1'b1;
      status_count[status]++;
      tag_busy[tag]     = 1'b0;
      accept_cycle[tag] = -1;
      outstanding--;
      return;
    end
    expectation = expected[tag];
    match       = ((word ^ expectation.word) & expectation.mask) == '0;
    if (!match && expectation.walk_error_allowed && status == ST_WALK_ERROR &&
        word[8:0] == expectation.word[8:0] && word[15:12] == '0 && word[127:44] == '0 &&
        word[RSP_LBN_LSB +: LBN_W] == expectation.word[RSP_LBN_LSB +: LBN_W]) begin
      match = 1'b1;
    end
    if (!match) begin
      fail($sformatf("response %s, expected %s", show_response(word), show_response(expectation.word)));
    end
    status_count[status]++;
    latency = int'(cycle - accept_cycle[tag]);
    if (measuring && word[RSP_OP_BIT] == OP_LOOKUP) begin
      measured_count++;
      if (measured_first < 0) begin
        measured_first = cycle;
      end
      measured_last = cycle;
      if (latency > measured_max_latency) begin
        measured_max_latency = latency;
      end
      if (status != ST_HIT && status != ST_UNMAPPED) begin
        measured_not_hit++;
      end
    end
    tag_busy[tag]     = 1'b0;
    accept_cycle[tag] = -1;
    outstanding--;
  endfunction

  function automatic int fetches_of(input logic [33:0] group);
    return group_fetches.exists(group) ? group_fetches[group] : 0;
  endfunction

  function automatic void link_step();
    int tag;

    // West acceptance
    if (req_valid && req_ready) begin
      if (core_reset_cycles > 0) begin
        fail("request accepted while the core is in reset");
      end
      if (cycle - core_release_cycle < SWEEP_CYCLES) begin
        fail($sformatf("request accepted %0d cycles after the core reset, before the tag sweep could end",
                       cycle - core_release_cycle));
      end
      accept_request(req_data);
      presenting = 1'b0;
    end

    // Leaf fetches, from the AR handshake to the last R beat. A fetch
    // outside every node means that a pointer was read from the wrong data.
    if (axi_arvalid && axi_arready) begin
      fetch_issue[axi_arid] = cycle;
      fetch_group[axi_arid] = axi_araddr[39:6];
      group_fetches[axi_araddr[39:6]] = fetches_of(axi_araddr[39:6]) + 1;
      if (core_reset_cycles == 0 && !map_node.exists(axi_araddr[39:9])) begin
        fail($sformatf("fetch of %h, where the map has no node", axi_araddr));
      end
      if (counting_fetches && leaf_block.exists(axi_araddr[39:10])) begin
        leaf_fetch_edges.push_back(cycle);
      end
    end
    if (axi_rvalid && axi_rready && axi_rid < 6'd32) begin
      if (axi_rresp != 2'b00 && !error_beat.exists(fetch_group[axi_rid])) begin
        error_beat[fetch_group[axi_rid]] = cycle;
      end
      if (axi_rlast) begin
        last_beat[fetch_group[axi_rid]] = cycle;
      end
    end
    if (axi_rvalid && axi_rready && axi_rlast && counting_fetches && leaf_fetch_edges.size() > 0) begin
      leaf_fetches_done++;
      if (cycle - fetch_issue[axi_rid] != longint'(dram.read_latency)) begin
        inexact_fetches++;
      end
    end

    // East response and its hold rule
    if (ext_valid && ext_ready && core_reset_cycles == 0) begin
      take_response(ext_data);
    end
    if (last_ext_valid && !last_ext_ready && core_reset_cycles == 0 &&
        (!ext_valid || ext_data != last_ext_data)) begin
      fail("ext_valid dropped or ext_data changed before ext_ready");
    end
    last_ext_valid = ext_valid;
    last_ext_ready = ext_ready;

    // Data outputs at their reset values by the second edge of a core
    // reset, because the walk's AXI registers see the reset one edge late
    if (core_reset_cycles >= 3 && !reset_data_failed &&
        (ext_data !== '0 || {axi_awid, axi_awaddr, axi_awlen} !== '0 || {axi_wdata, axi_wlast} !== '0 ||
         {axi_arid, axi_araddr} !== '0 || axi_arlen !== 8'd3)) begin
      reset_data_failed = 1'b1;
      fail("a data output of the east link or the AXI port is not at its reset value during the core reset");
    end

    // Data held while valid is low, from the last transfer or the reset
    if (core_reset_cycles == 0) begin
      if (!ext_valid && ext_data !== last_ext_data && !ext_hold_failed) begin
        ext_hold_failed = 1'b1;
        fail("ext_data changed while ext_valid was low");
      end
      if (!axi_hold_failed &&
          ((!axi_awvalid && {axi_awid, axi_awaddr, axi_awlen} !== last_aw) ||
           (!axi_wvalid && {axi_wlast, axi_wdata} !== last_w) ||
           (!axi_arvalid && {axi_arid, axi_araddr, axi_arlen} !== last_ar))) begin
        axi_hold_failed = 1'b1;
        fail($sformatf("an AXI output changed while its valid was low (aw %b w %b ar %b)",
                       !axi_awvalid && {axi_awid, axi_awaddr, axi_awlen} !== last_aw,
                       !axi_wvalid && {axi_wlast, axi_wdata} !== last_w,
                       !axi_arvalid && {axi_arid, axi_araddr, axi_arlen} !== last_ar));
      end
    end
    last_ext_data = ext_data;
    last_aw       = {axi_awid, axi_awaddr, axi_awlen};
    last_w        = {axi_wlast, axi_wdata};
    last_ar       = {axi_arid, axi_araddr, axi_arlen};

    // Ports quiet in core reset, ready within its bound after it
    if (core_reset_cycles >= 2 && !reset_port_failed &&
        (req_ready || ext_valid || axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)) begin
      reset_port_failed = 1'b1;
      fail($sformatf("a core port is not at its reset value while the core is in reset: %b",
                     {req_ready, ext_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}));
    end
    if (core_reset_cycles == 0 && !ready_seen) begin
      if (req_ready === 1'b1) begin
        ready_seen  = 1'b1;
        ready_delay = cycle - core_release_cycle;
        $display("NOTE req_ready rose %0d cycles after the core reset", cycle - core_release_cycle);
      end else if (cycle - core_release_cycle == READY_CYCLES + 1) begin
        fail($sformatf("req_ready still low %0d cycles after the core reset", READY_CYCLES));
      end
    end
    if (axi_rvalid && axi_rready !== 1'b1 && core_reset_cycles == 0 && ready_seen) begin
      fail("axi_rready low with a read beat waiting");
    end
    if (core_reset_cycles == 0 && ready_seen && !response_ready_failed &&
        (axi_rready !== 1'b1 || axi_bready !== 1'b1)) begin
      response_ready_failed = 1'b1;
      fail("axi_rready or axi_bready low out of reset");
    end

    // Line writes in the order of their UPDATEs, once their outcomes are known
    while (!settle_later && dram.line_write_log.size() > 0) begin
      check_line_write(dram.line_write_log.pop_front());
    end

    // Next request
    if (!presenting && send_queue.size() > 0) begin
      if (send_queue[0].gap > 0) begin
        send_queue[0].gap--;
      end else begin
        tag = free_tag();
        if (tag >= 0) begin
          queued_request_t entry;
          entry                                    = send_queue.pop_front();
          presented_word                           = entry.word;
          presented_word[REQ_TAG_LSB +: REQ_TAG_W] = 8'(tag);
          tag_busy[tag]                            = 1'b1;
          accept_cycle[tag]                        = -1;
          presenting                               = 1'b1;
        end
      end
    end
    req_valid <= presenting;
    req_data  <= presented_word;
    ext_ready <= ext_stall_percent == 0 || pick(100) >= ext_stall_percent;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_reset_cycles++;
    end else begin
      if (core_reset_cycles > 0) begin
        core_release_cycle = cycle;
        ready_seen         = 1'b0;
        reset_port_failed  = 1'b0;
      end
      core_reset_cycles = 0;
    end
    link_step();
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      abort($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
    if ((outstanding > 0 || presenting) && cycle - last_progress > 30000) begin
      abort($sformatf("watchdog: no response for 30000 cycles with %0d requests outstanding", outstanding));
    end
  end

  // --------------------------------------------------------------------------
  // Requests and waits
  // --------------------------------------------------------------------------
  task automatic send(input logic op, input logic [27:0] lbn, input int length,
                      input logic [39:0] chunk, input logic [7:0] flags, input int gap);
    queued_request_t entry;
    entry.word = request_word(op, lbn, length, chunk, flags);
    entry.gap  = gap;
    send_queue.push_back(entry);
  endtask

  task automatic lookup(input logic [27:0] lbn, input int length = 0, input int gap = 0);
    send(OP_LOOKUP, lbn, length, '0, '0, gap);
  endtask

  task automatic update(input logic [27:0] lbn, input int length, input logic [39:0] chunk,
                        input logic [7:0] flags, input int gap = 0);
    send(OP_UPDATE, lbn, length, chunk, flags, gap);
  endtask

  function automatic logic [39:0] random_chunk();
    return {8'h00, next_random()} & 40'hFF_FFFF_FF00;
  endfunction

  function automatic logic [7:0] random_flags();
    return {7'(next_random()), 1'b1};
  endfunction

  task automatic random_update(input logic [27:0] line_lbn, input int gap = 0);
    int start;
    int length;
    start  = pick(16);
    length = pick(16 - start);
    update({line_lbn[27:4], 4'(start)}, length, random_chunk(),
           pick(5) == 0 ? 8'h00 : random_flags(), gap);
  endtask

  task automatic wait_responses(input int timeout = 20000);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || presenting || outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        abort($sformatf("timeout: %0d requests queued, %0d outstanding after %0d cycles",
                        send_queue.size(), outstanding, timeout));
      end
    end
  endtask

  // A request still unanswered at the timeout is reported and dropped, so
  // that the run goes on to its next step
  task automatic wait_answered(input int timeout, input string name);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || presenting || outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (tag_busy[tag] && accept_cycle[tag] >= 0) begin
            fail($sformatf("%s: request accepted at cycle %0d not answered after %0d cycles: %s", name,
                           accept_cycle[tag], cycle - accept_cycle[tag], show_response(expected[tag].word)));
            tag_busy[tag]     = 1'b0;
            accept_cycle[tag] = -1;
            outstanding--;
          end
        end
        if (send_queue.size() > 0 || presenting) begin
          abort($sformatf("%s: timeout with %0d requests not yet accepted", name, send_queue.size() + presenting));
        end
        return;
      end
    end
  endtask

  // Write-throughs leave after their responses, so the DRAM must also go idle
  task automatic wait_quiet(input int timeout = 20000);
    longint start;
    int     idle_cycles;
    wait_responses(timeout);
    start       = cycle;
    idle_cycles = 0;
    while (idle_cycles < 200) begin
      @(posedge clk);
      idle_cycles = (dram.idle() && !axi_awvalid && !axi_wvalid && !axi_arvalid) ? idle_cycles + 1 : 0;
      if (cycle - start > timeout) begin
        abort("timeout: the AXI port did not go idle");
      end
    end
  endtask

  task automatic wait_fetch(input logic [33:0] group, input int timeout = 5000);
    longint start;
    start = cycle;
    while (!dram.fetch_done_cycle.exists(group)) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("group %h was never fetched", {group, 6'b0}));
        return;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic void start_measure();
    measuring            = 1'b1;
    measured_count       = 0;
    measured_first       = -1;
    measured_last        = -1;
    measured_max_latency = 0;
    measured_not_hit     = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  // Register port inputs change 1 ns after the clk_reg edge
  localparam real REG_DRIVE_NS = 1.0;

  int   reg_timeout      = 600;
  logic last_reg_ack     = 1'b0;
  logic [32:0] last_reg_result = '0;
  bit   reg_hold_failed  = 1'b0;
  int   reg_reset_cycles = 0;
  int   reg_run_cycles   = 0;

  always @(posedge clk_reg) begin
    reg_reset_cycles = rst_reg_n ? 0 : reg_reset_cycles + 1;
    reg_run_cycles   = rst_reg_n ? reg_run_cycles + 1 : 0;
    if (reg_reset_cycles >= 2 && (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_err !== 1'b0 || reg_irq !== 1'b0)) begin
      fail("a register port output is not at its reset value during the register port reset");
    end
    if (reg_ack === 1'b1 && (rst_reg_n || reg_reset_cycles >= 2)) begin
      if (!reg_req) begin
        fail($sformatf("reg_ack with no request (addr %h write %b, ack the cycle before %b)",
                       reg_addr, reg_write, last_reg_ack));
      end
      if (last_reg_ack) begin
        fail("reg_ack high for two cycles");
      end
      if (!rst_reg_n) begin
        fail("reg_ack while the register port is in reset");
      end
    end
    if (rst_reg_n && reg_reset_cycles == 0 && reg_ack !== 1'b1 && {reg_rdata, reg_err} !== last_reg_result &&
        !reg_hold_failed) begin
      reg_hold_failed = 1'b1;
      fail("reg_rdata or reg_err changed while reg_ack was low");
    end
    last_reg_ack    = reg_ack === 1'b1;
    last_reg_result = {reg_rdata, reg_err};
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    bit bounded;
    @(posedge clk_reg);
    bounded    = rst_n && rst_reg_n && core_reset_cycles == 0 && cycle - core_release_cycle > 8 &&
                 reg_run_cycles > 3;
    #(REG_DRIVE_NS);
    reg_req    = 1'b1;
    reg_write  = write;
    reg_addr   = address;
    reg_wdata  = data;
    waited     = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1 && reg_req) begin
        break;
      end
      waited++;
      if (waited > reg_timeout) begin
        abort($sformatf("timeout: no reg_ack for %s of %h", write ? "write" : "read", address));
      end
    end
    if (waited >= REG_ACCESS_CYCLES && bounded && rst_n && rst_reg_n) begin
      fail($sformatf("register access to %h took %0d clk_reg cycles", address, waited + 1));
    end
    read_data = reg_rdata;
    error     = reg_err;
    #(REG_DRIVE_NS);
    reg_req   = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    reg_access(1'b0, address, '0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of register %h ended with reg_err", address));
    end
  endtask

  task automatic reg_write_checked(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic        error;
    reg_access(1'b1, address, value, ignored, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of register %h ended with reg_err", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h read %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] value = '1);
    logic [31:0] data;
    logic        error;
    reg_access(write, address, value, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("%s of %h did not end with reg_err", write ? "write" : "read", address));
    end
    if (data !== '0) begin
      fail($sformatf("%s of %h with reg_err returned data %h", write ? "write" : "read", address, data));
    end
  endtask

  task automatic configure();
    reg_write_checked(REG_ROOT_LO, ROOT_ADDRESS[31:0]);
    reg_write_checked(REG_ROOT_HI, {24'h0, ROOT_ADDRESS[39:32]});
    reg_write_checked(REG_JOURNAL_LO, JOURNAL_ADDRESS[31:0]);
    reg_write_checked(REG_JOURNAL_HI, {24'h0, JOURNAL_ADDRESS[39:32]});
    reg_write_checked(REG_IRQ_ENABLE, 32'h3);
  endtask

  // --------------------------------------------------------------------------
  // Radix map in DRAM
  // --------------------------------------------------------------------------
  logic [39:0] next_node     = NODE_BASE;
  logic [39:0] level2_nodes  [logic [5:0]];
  logic [39:0] level1_nodes  [logic [11:0]];
  logic [39:0] leaf_nodes    [logic [17:0]];
  bit          map_node      [logic [30:0]];

  function automatic logic [27:0] lbn_at(input int level3, input int level2, input int level1,
                                         input int index, input int offset = 0);
    return {6'(level3), 6'(level2), 6'(level1), 6'(index), 4'(offset)};
  endfunction

  function automatic logic [23:0] line_of(input logic [27:0] lbn);
    return lbn[27:4];
  endfunction

  // Nodes are aligned to their own size, so that bit 9 of a level 1 pointer
  // is 0 as the map requires.
  function automatic logic [39:0] allocate_node(input int bytes);
    logic [39:0] address;
    address   = (next_node + 40'(bytes - 1)) & ~40'(bytes - 1);
    next_node = address + 40'(bytes);
    for (int offset = 0; offset < bytes; offset += 512) begin
      map_node[address[39:9] + 31'(offset / 512)] = 1'b1;
    end
    return address;
  endfunction

  function automatic logic [63:0] pointer_record(input logic [39:0] target, input bit valid);
    logic [55:0] data;
    data                = '0;
    data[39:9]          = target[39:9];
    data[PTR_VALID_BIT] = valid;
    return {ecc_encode({14'b0, data}), data};
  endfunction

  // The block keeps fetched groups, so the map may change only where it has
  // not read since the last core reset.
  function automatic void poke_line(input logic [39:0] address, input logic [127:0] data);
    if (dram.fetched_group.exists(address[39:6])) begin
      fail($sformatf("testbench: DRAM group %h changed after the block fetched it", {address[39:6], 6'b0}));
    end
    dram.write_line(address, data);
  endfunction

  function automatic void write_record(input logic [39:0] node, input int index, input logic [63:0] record);
    logic [39:0]  address;
    logic [127:0] line;
    address = node + 40'(index * 8);
    line    = dram.read_line(address);
    line[64 * (index % 2) +: 64] = record;
    poke_line(address, line);
  endfunction

  function automatic logic [63:0] read_record(input logic [39:0] node, input int index);
    logic [127:0] line;
    line = dram.read_line(node + 40'(index * 8));
    return line[64 * (index % 2) +: 64];
  endfunction

  function automatic void store_line(input logic [23:0] line);
    l2c_window w;
    w = model.window(line);
    poke_line(w.address, model.encode(line));
  endfunction

  // Builds the path to a level 1 node, whose pointers all start invalid
  function automatic logic [39:0] ensure_level1(input logic [27:0] lbn);
    if (!level2_nodes.exists(lbn[27:22])) begin
      level2_nodes[lbn[27:22]] = allocate_node(512);
      write_record(ROOT_ADDRESS, lbn[27:22], pointer_record(level2_nodes[lbn[27:22]], 1'b1));
    end
    if (!level1_nodes.exists(lbn[27:16])) begin
      level1_nodes[lbn[27:16]] = allocate_node(512);
      write_record(level2_nodes[lbn[27:22]], lbn[21:16], pointer_record(level1_nodes[lbn[27:16]], 1'b1));
    end
    return level1_nodes[lbn[27:16]];
  endfunction

  // Builds the path to a leaf node and fills its 64 lines with empty windows
  function automatic logic [39:0] ensure_leaf(input logic [27:0] lbn);
    logic [39:0] leaf;
    l2c_window   w;
    void'(ensure_level1(lbn));
    if (!leaf_nodes.exists(lbn[27:10])) begin
      leaf = allocate_node(1024);
      leaf_nodes[lbn[27:10]] = leaf;
      leaf_block[leaf[39:10]] = 1'b1;
      write_record(level1_nodes[lbn[27:16]], lbn[15:10], pointer_record(leaf, 1'b1));
      for (int i = 0; i < 64; i++) begin
        w         = model.window({lbn[27:10], 6'(i)});
        w.leaf    = 1'b1;
        w.address = leaf + 40'(i * 16);
        store_line({lbn[27:10], 6'(i)});
      end
    end
    return leaf_nodes[lbn[27:10]];
  endfunction

  function automatic logic [33:0] group_of(input logic [27:0] lbn);
    l2c_window w;
    w = model.window(lbn[27:4]);
    return w.address[39:6];
  endfunction

  // Zero, one or two extents at random
  function automatic void fill_window(input logic [23:0] line);
    int kind;
    int first_end;
    int second_start;
    kind = pick(8);
    model.place(line, 0, 15, '0, '0);
    if (kind >= 1) begin
      first_end = pick(14);
      model.place(line, kind == 1 ? 0 : pick(first_end + 1), first_end, random_chunk(), random_flags());
      if (kind >= 4) begin
        second_start = first_end + 1 + pick(15 - first_end);
        model.place(line, second_start, second_start + pick(16 - second_start), random_chunk(), random_flags());
      end
    end
    store_line(line);
  endfunction

  // A leaf node is filled once, when it is made
  function automatic void build_leaf(input logic [27:0] lbn, input bit random_content);
    bit made;
    made = !leaf_nodes.exists(lbn[27:10]);
    void'(ensure_leaf(lbn));
    if (random_content && made) begin
      for (int i = 0; i < 64; i++) begin
        fill_window({lbn[27:10], 6'(i)});
      end
    end
  endfunction

  // Two extents {0-7 at one chunk, 8-15 at another}
  function automatic void split_window(input logic [23:0] line, input logic [39:0] first_chunk,
                                       input logic [39:0] second_chunk);
    model.place(line, 0, 15, '0, '0);
    model.place(line, 0, 7, first_chunk, 8'h01);
    model.place(line, 8, 15, second_chunk, 8'h01);
    store_line(line);
  endfunction

  // Every written line in DRAM must equal the model's canonical line
  function automatic void check_dram_lines();
    int compared;
    compared = 0;
    foreach (model.windows[line]) begin
      l2c_window w;
      w = model.windows[line];
      if (w.written && !w.skip_compare && w.fault == FAULT_NONE) begin
        compared++;
        if (dram.read_line(w.address) !== model.encode(line)) begin
          fail($sformatf("DRAM line %h at %h holds %h, expected %h", line, w.address,
                         dram.read_line(w.address), model.encode(line)));
        end
      end
    end
    $display("NOTE %0d written lines compared with DRAM", compared);
  endfunction

  // After a core reset the map is what reached DRAM
  function automatic void reload_model();
    foreach (model.windows[line]) begin
      l2c_window w;
      w = model.windows[line];
      if (w.leaf && w.fault == FAULT_NONE) begin
        model.load(line, w.address, dram.read_line(w.address));
      end
    end
    model.journal_records.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Journal check
  // --------------------------------------------------------------------------
  // Write-throughs of different lines may leave in any order, so a batch is
  // compared as a multiset of records.
  int journal_taken = 0;

  function automatic void check_journal_batch(input int batch, input int records);
    int          counts [logic [63:0]];
    logic [63:0] record;
    logic [39:0] base;
    int          nonzero;
    base    = JOURNAL_ADDRESS + 40'(batch * 2048);
    nonzero = 0;
    for (int i = 0; i < records; i++) begin
      record = model.journal_records[journal_taken + i];
      counts[record] = counts.exists(record) ? counts[record] + 1 : 1;
    end
    for (int i = 0; i < JOURNAL_RECORDS; i++) begin
      record = read_record(base, i);
      if (record != '0) begin
        nonzero++;
        if (!counts.exists(record) || counts[record] == 0) begin
          fail($sformatf("journal batch %0d record %0d is %h, which no write-through made", batch, i, record));
        end else begin
          counts[record]--;
        end
      end
    end
    if (nonzero != records) begin
      fail($sformatf("journal batch %0d holds %0d records, expected %0d", batch, nonzero, records));
    end
    journal_taken += records;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic start_up(input bit configured);
    // At power-up the resets fall just after time zero. A reset pin that is
    // low from the start never clears a register that the simulator starts
    // at a random value, because the model reacts to the falling edge where
    // silicon reacts to the level.
    if ($realtime == 0.0) begin
      #0.1;
    end
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    if (configured) begin
      configure();
    end
  endtask

  // Drops what the testbench had in flight; the request being presented, if
  // any, stays on the link so that it meets the first cycle after reset.
  function automatic void forget_traffic();
    send_queue.delete();
    for (int i = 0; i < 256; i++) begin
      tag_busy[i]     = 1'b0;
      accept_cycle[i] = -1;
    end
    if (presenting) begin
      tag_busy[presented_word[7:0]] = 1'b1;
    end
    outstanding          = 0;
    accepted_since_reset = 0;
    while (dram.line_write_log.size() > 0) begin
      check_line_write(dram.line_write_log.pop_front());
    end
    line_images.delete();
  endfunction

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    forget_traffic();
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    reload_model();
    last_progress = cycle;
  endtask

  // Configuration is written during the reset. Its first access must wait
  // for the core and then see the reset value of STATUS.
  task automatic reset_with_request(input logic [27:0] lbn, input int hold, input bit slow_journal);
    logic [31:0] value;
    logic        error;
    fork
      begin
        reg_timeout = 2000;
        reg_access(1'b0, REG_STATUS, '0, value, error);
        if (rst_n !== 1'b1 || core_reset_cycles > 0) begin
          fail("reg_ack while the core was in reset");
        end
        if (value[0] !== 1'b0 || error !== 1'b0) begin
          fail($sformatf("STATUS read %h just after the core reset, expected core not ready", value));
        end
        reg_timeout = 600;
        configure();
      end
      begin
        idle(hold);
        if (slow_journal) begin
          dram.wready_period = 1;
        end
        lookup(lbn);
        idle(2);
        release_core_reset();
      end
    join
  endtask

  task automatic wait_ready(input int timeout = 2000);
    longint start;
    start = cycle;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        abort("timeout: req_ready did not rise");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Fetch statistics
  // --------------------------------------------------------------------------
  task automatic print_fetches(input string name);
    real per_fetch;
    per_fetch = dram.fetch_count > 0 ?
                real'(dram.last_beat_cycle - dram.first_fetch_cycle) / real'(dram.fetch_count) : 0.0;
    $display("FETCH %s fetches %0d peak_in_flight %0d cycles_per_fetch %0.2f", name, dram.fetch_count,
             dram.peak_in_flight, per_fetch);
  endtask

  // --------------------------------------------------------------------------
  // Miss interval
  // --------------------------------------------------------------------------
  function automatic void start_fetch_count();
    counting_fetches  = 1'b1;
    leaf_fetches_done = 0;
    inexact_fetches   = 0;
    leaf_fetch_edges.delete();
  endfunction

  // Steady state is from the AR handshake of the 33rd leaf fetch to that of
  // the 289th, so the first 32 fetches, which all start at once, are left out.
  task automatic report_miss_interval(input string name);
    real interval;
    int  last;
    last = MISS_WINDOW_START + MISS_WINDOW;
    if (leaf_fetch_edges.size() <= last) begin
      fail($sformatf("%s: %0d leaf fetches, fewer than the %0d that the miss interval needs",
                     name, leaf_fetch_edges.size(), last + 1));
      return;
    end
    interval = real'(leaf_fetch_edges[last] - leaf_fetch_edges[MISS_WINDOW_START]) / real'(MISS_WINDOW);
    $display("FIGURE miss_interval_cycles %0.2f", interval);
    $display("NOTE %s: %0d leaf fetches, %0d cycles from fetch %0d to fetch %0d", name,
             leaf_fetch_edges.size(), leaf_fetch_edges[last] - leaf_fetch_edges[MISS_WINDOW_START],
             MISS_WINDOW_START + 1, last + 1);
    if (inexact_fetches > 0) begin
      fail($sformatf("testbench: %0d of %0d leaf fetches did not take exactly %0d cycles", inexact_fetches,
                     leaf_fetches_done, dram.read_latency));
    end
    if (interval > MISS_INTERVAL_LIMIT) begin
      fail($sformatf("%s: %0.2f cycles a miss with known leaf node addresses, above %0.1f", name, interval,
                     MISS_INTERVAL_LIMIT));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------
  task automatic run_workload();
    logic [27:0] warm [$];
    real         rate;
    logic [31:0] parks;
    int unsigned saved_state;

    build_leaf(lbn_at(1, 2, 0, 0), 1'b1);
    build_leaf(lbn_at(1, 2, 1, 0), 1'b1);
    build_leaf(lbn_at(1, 2, 2, 0), 1'b1);
    dram.read_jitter = 16;

    // Warm 128 lines, 32 a bank
    for (int level1 = 0; level1 < 2; level1++) begin
      for (int index = 0; index < 64; index++) begin
        warm.push_back(lbn_at(1, 2, level1, index));
        lookup(lbn_at(1, 2, level1, index, pick(16)));
      end
    end
    wait_responses();

    // Once its walk has closed, a warm line hits in its bank and never goes
    // to the walk again. The random stream is put back afterwards, so that
    // the traffic behind stays the same.
    saved_state = random_state;
    idle(100);
    reg_read(REG_PARK_COUNT, parks);
    foreach (warm[i]) begin
      lookup(warm[i] + 28'(i % 16));
    end
    wait_responses();
    reg_expect(REG_PARK_COUNT, parks);
    random_state = saved_state;

    // Latency without contention
    start_measure();
    for (int i = 0; i < 48; i++) begin
      lookup(warm[pick(warm.size())] + 28'(pick(16)));
      wait_responses();
      idle(2);
    end
    measuring = 1'b0;
    $display("FIGURE hit_latency_cycles %0d", measured_max_latency);
    if (measured_not_hit > 0) begin
      fail("warm lookups ended with an error status");
    end
    if (measured_max_latency > 14) begin
      fail($sformatf("a hit lookup sent alone took %0d cycles, more than 14", measured_max_latency));
    end

    // Sustained hit lookups
    start_measure();
    for (int i = 0; i < 4000; i++) begin
      lookup(warm[4 * pick(warm.size() / 4) + i % 4] + 28'(pick(16)), pick(16));
    end
    wait_responses();
    measuring = 1'b0;
    rate = real'(measured_count) / real'(measured_last - measured_first + 1);
    $display("FIGURE hit_lookups_per_cycle %0.3f", rate);
    $display("NOTE sustained lookups %0d over %0d cycles, longest latency %0d", measured_count,
             measured_last - measured_first + 1, measured_max_latency);

    // Mixed traffic with updates, misses and east back-pressure
    ext_stall_percent = 10;
    for (int i = 0; i < 1500; i++) begin
      int choice;
      choice = pick(100);
      if (choice < 4) begin
        random_update(warm[pick(warm.size())]);
      end else if (choice < 8) begin
        lookup(lbn_at(1, 2, 2, pick(64), pick(16)), pick(4));
      end else begin
        lookup(warm[pick(warm.size())] + 28'(pick(16)), pick(16));
      end
    end
    wait_quiet();
    ext_stall_percent = 0;
    check_dram_lines();
  endtask

  // --------------------------------------------------------------------------
  // Run: cold_seq
  // --------------------------------------------------------------------------
  // Sixteen leaf nodes under one level 2 node, each behind its own group
  // of level 1 pointers
  function automatic logic [27:0] table_line(input int node, input int index);
    return lbn_at(4, node / 8, (node % 8) * 8, index);
  endfunction

  // The walk keeps sixteen leaf node addresses, so sixteen leaf nodes read
  // once each are all known afterwards. 48 new groups of those nodes then
  // keep a fetch in every slot of the fill buffer, which evicts every
  // resident interior group, and a known leaf node still costs one fetch.
  task automatic known_leaf_nodes();
    for (int node = 0; node < 16; node++) begin
      lookup(table_line(node, node % 4));
    end
    wait_responses();

    dram.clear_statistics();
    for (int group = 1; group < 4; group++) begin
      for (int node = 0; node < 16; node++) begin
        lookup(table_line(node, 4 * group + node % 4), pick(16));
      end
    end
    wait_responses();
    print_fetches("known_leaf_48");
    if (dram.fetch_count != 48) begin
      fail($sformatf("48 groups of known leaf nodes took %0d fetches, expected 48", dram.fetch_count));
    end
    if (dram.peak_in_flight != 32) begin
      fail($sformatf("48 groups of known leaf nodes kept %0d fetches in flight at peak, expected 32",
                     dram.peak_in_flight));
    end

    dram.clear_statistics();
    for (int node = 0; node < 16; node++) begin
      lookup(table_line(node, 16 + node % 4), pick(16));
    end
    wait_responses();
    print_fetches("known_leaf_16");
    if (dram.fetch_count != 16) begin
      fail($sformatf("16 groups of known leaf nodes with no interior group resident took %0d fetches, expected 16",
                     dram.fetch_count));
    end
  endtask

  // A leaf group is read again once the write-throughs of its UPDATEs have
  // their responses. The write responses are held so that four groups have
  // write-throughs outstanding together.
  task automatic fetch_after_write_throughs();
    for (int group = 0; group < 4; group++) begin
      lookup(lbn_at(5, 0, 0, 5 * group));
    end
    wait_responses();

    dram.hold_b = 1'b1;
    for (int group = 0; group < 4; group++) begin
      update(lbn_at(5, 0, 0, 5 * group), 15, random_chunk(), random_flags());
    end
    wait_responses();
    idle(100);
    dram.hold_b = 1'b0;
    wait_quiet();

    dram.clear_statistics();
    for (int group = 0; group < 4; group++) begin
      lookup(lbn_at(5, 0, 0, 4 * group + (group + 1) % 4, pick(16)));
    end
    wait_responses();
    if (dram.fetch_count != 4) begin
      fail($sformatf("misses in four groups after their write-throughs took %0d fetches, expected 4",
                     dram.fetch_count));
    end
    check_dram_lines();
  endtask

  // Twelve groups of one leaf node take write-throughs with the write
  // responses held. Whole-window UPDATEs never overflow, so each one writes
  // its line. Six groups first get three UPDATEs each, which fills the
  // AXI port's 16 waiting writes, then every group gets one more and a
  // lookup of a cold line. A new group needs two free rows of the walk's
  // eight, so no more than seven groups have line writes waiting, and no
  // group is read while one of its write-throughs waits.
  task automatic write_throughs_of_twelve_groups();
    for (int group = 0; group < 12; group++) begin
      for (int line = 0; line < 4; line += 2) begin
        lookup(lbn_at(7, 0, 0, 4 * group + line, pick(16)));
      end
    end
    wait_quiet();

    dram.hold_b = 1'b1;
    dram.clear_statistics();
    for (int round = 0; round < 3; round++) begin
      for (int group = 0; group < 6; group++) begin
        update(lbn_at(7, 0, 0, 4 * group + 2 * (round % 2)), 15, random_chunk(), random_flags());
      end
    end
    idle(300);
    for (int group = 0; group < 12; group++) begin
      update(lbn_at(7, 0, 0, 4 * group + 2), 15, random_chunk(), random_flags());
      lookup(lbn_at(7, 0, 0, 4 * group + 1 + 2 * (group % 2), pick(16)));
    end
    idle(600);
    if (dram.peak_writes_waiting != 16) begin
      fail($sformatf("%0d writes waited for their responses at peak with the responses held, expected 16",
                     dram.peak_writes_waiting));
    end
    dram.hold_b = 1'b0;
    wait_quiet();
    $display("NOTE line writes of %0d groups waited at once, %0d writes at peak", dram.peak_write_groups,
             dram.peak_writes_waiting);
    if (dram.peak_write_groups > 7) begin
      fail($sformatf("%0d groups had line writes waiting at once, more than 7", dram.peak_write_groups));
    end

    for (int group = 0; group < 12; group++) begin
      lookup(lbn_at(7, 0, 0, 4 * group + 3 - 2 * (group % 2), pick(16)));
    end
    wait_quiet();
    check_dram_lines();
  endtask

  // A line walked again right behind its close. Cold lines of bank 0 stay
  // pending, their leaf groups slowed in DRAM, so that line X of the same
  // bank takes the pending entry after theirs. X is walked again at each
  // step: an UPDATE of blocks 12 to 15, a lookup of X that meets the end of
  // the UPDATE's sequence, a second UPDATE of blocks 12 to 15 one cycle
  // behind it, and two last lookups 8 to 16 cycles later. The first lookup
  // comes one cycle later at each step. The lookups lie outside the
  // UPDATEs' range, so none is held at dispatch, but the two UPDATEs of a
  // step split and join the extent that holds them, so each lookup must
  // see the UPDATE ahead of it. When the marker of the first sequence has
  // gone before the second UPDATE arrives, the line must stay pending
  // through the close and through the accesses that find it pending, or a
  // last lookup answers from the old line. Once
  // the walk has closed everything, every line hits in its bank and goes
  // to the walk no more.
  localparam logic [39:0] WALKED_AGAIN_CHUNK = 40'h00_5A00_0000;

  function automatic logic [27:0] blocker_line(input int call, input int i);
    return lbn_at(6, 0, 2 * call + i / 16, 4 * (i % 16));
  endfunction

  function automatic logic [27:0] walked_again_line(input int call);
    return lbn_at(6, 1, 2 + call, 0);
  endfunction

  function automatic void plan_walked_again(input int call);
    logic [23:0] line;
    build_leaf(blocker_line(call, 0), 1'b1);
    build_leaf(blocker_line(call, 16), 1'b1);
    build_leaf(walked_again_line(call), 1'b1);
    line = line_of(walked_again_line(call));
    model.place(line, 0, 15, WALKED_AGAIN_CHUNK, 8'h01);
    store_line(line);
  endfunction

  task automatic walked_again_behind_pending(input int call, input int blockers, input int steps);
    logic [27:0] line;
    logic [31:0] parks;
    line = walked_again_line(call);
    lookup(line);
    wait_responses();

    for (int i = 0; i < blockers; i++) begin
      dram.read_delay[group_of(blocker_line(call, i))] = 400 * steps;
      lookup(blocker_line(call, i));
    end
    for (int step = 0; step < steps; step++) begin
      update(line + 28'd12, 3, random_chunk(), 8'h01, step == 0 ? 0 : 200);
      lookup(line + 28'd8, 0, 32 + step);
      update(line + 28'd12, 3, WALKED_AGAIN_CHUNK + 40'd12, 8'h01, 1);
      lookup(line + 28'd4 + 28'(step % 4), 0, 8 + 4 * (step % 3));
      lookup(line + 28'd5 + 28'(step % 4), 0, 1 + step % 2);
    end
    wait_quiet();
    dram.read_delay.delete();

    reg_read(REG_PARK_COUNT, parks);
    for (int i = 0; i < blockers; i++) begin
      lookup(blocker_line(call, i) + 28'(pick(16)));
    end
    lookup(line + 28'(pick(16)));
    wait_responses();
    reg_expect(REG_PARK_COUNT, parks);
  endtask

  // Review case S3. Walks 2 to 8 of a cold sequential read are stepped
  // before the root group lands and must wait on its slot. Each read of 32
  // windows goes under a root group of its own, with the read latency
  // swept so that the root, level 2 and level 1 groups land at different
  // points of those steps. In every second read the root group's last
  // three beats are held back, so its slot stays part filled for longer.
  localparam int COLD_ROOT_READS = 6;
  localparam int COLD_ROOT_LATENCY [COLD_ROOT_READS] = '{6, 12, 20, 30, 44, 64};

  function automatic logic [27:0] cold_root_line(input int read, input int index);
    return lbn_at(8 * (read + 1), 0, 0, index);
  endfunction

  task automatic check_sequential_fetches(input string name);
    print_fetches(name);
    if (dram.fetch_count != 11) begin
      fail($sformatf("%s: 32 sequential windows took %0d fetches, expected 11", name, dram.fetch_count));
    end
    if (dram.duplicate_fetches > 0) begin
      fail($sformatf("%s: %0d fetches of a group already in flight, first %s", name, dram.duplicate_fetches,
                     dram.first_duplicate));
    end
  endtask

  task automatic cold_sequential_roots();
    for (int read = 0; read < COLD_ROOT_READS; read++) begin
      dram.read_latency = COLD_ROOT_LATENCY[read];
      if (read % 2 == 1) begin
        dram.beat_hold[{ROOT_ADDRESS[39:9], 3'(read + 1)}] = 3 * COLD_ROOT_LATENCY[read];
      end
      dram.clear_statistics();
      for (int index = 0; index < 32; index++) begin
        lookup(cold_root_line(read, index));
      end
      wait_responses();
      check_sequential_fetches($sformatf("cold_seq_root_%0d", COLD_ROOT_LATENCY[read]));
    end
    dram.read_latency = 380;
    dram.beat_hold.delete();
  endtask

  task automatic run_cold_seq();
    for (int level1 = 0; level1 < 4; level1++) begin
      build_leaf(lbn_at(3, 0, level1, 0), 1'b1);
    end
    for (int read = 0; read < COLD_ROOT_READS; read++) begin
      build_leaf(cold_root_line(read, 0), 1'b1);
    end
    for (int node = 0; node < 16; node++) begin
      build_leaf(table_line(node, 0), 1'b1);
    end
    build_leaf(lbn_at(5, 0, 0, 0), 1'b1);
    for (int call = 0; call < 3; call++) begin
      plan_walked_again(call);
    end
    build_leaf(lbn_at(7, 0, 0, 0), 1'b1);

    // 32 windows, eight leaf groups under one path
    case_start("cold_seq: 32 sequential windows");
    dram.clear_statistics();
    for (int index = 0; index < 32; index++) begin
      lookup(lbn_at(3, 0, 0, index));
    end
    wait_responses();
    check_sequential_fetches("cold_seq_32");

    case_start("cold_seq: S3, 32 windows under cold root groups at six read latencies");
    cold_sequential_roots();

    // 192 windows of three more leaf nodes
    case_start("cold_seq: 192 windows of three more leaf nodes");
    dram.clear_statistics();
    for (int level1 = 1; level1 < 4; level1++) begin
      for (int index = 0; index < 64; index++) begin
        lookup(lbn_at(3, 0, level1, index, pick(16)));
      end
    end
    wait_responses();
    print_fetches("cold_seq_192");
    if (dram.fetch_count > 60) begin
      fail($sformatf("192 sequential windows took %0d fetches, more than 60", dram.fetch_count));
    end

    case_start("cold_seq: sixteen known leaf nodes");
    known_leaf_nodes();
    case_start("cold_seq: groups read again after their write-throughs");
    fetch_after_write_throughs();
    case_start("cold_seq: a line walked again behind 24 pending lines of its bank");
    walked_again_behind_pending(0, 24, 11);
    case_start("cold_seq: the same behind 8 and 25 pending lines");
    walked_again_behind_pending(1, 8, 11);
    walked_again_behind_pending(2, 25, 11);
    case_start("cold_seq: write-throughs of twelve groups with the write responses held");
    write_throughs_of_twelve_groups();
  endtask

  // --------------------------------------------------------------------------
  // Run: cold_rand
  // --------------------------------------------------------------------------
  // Sixteen leaf nodes under one level 1 node, one lookup each, put all
  // sixteen leaf node addresses in the walk's table. The misses behind
  // visit the 256 groups of those nodes in one random order, each pass on
  // another line of the group, so that every miss costs one leaf fetch.
  // The line of a group moves with the group and the pass, which spreads
  // the misses over the banks and keeps them off the lines looked up first.
  task automatic resident_misses(input int level3, input int count, input string name);
    int          order [$];
    int          group;
    int          line;

    for (int leaf = 0; leaf < 16; leaf++) begin
      build_leaf(lbn_at(level3, 1, leaf, 0), 1'b1);
      lookup(lbn_at(level3, 1, leaf, 0));
    end
    wait_responses();

    for (int i = 0; i < 256; i++) begin
      order.push_back(i);
    end
    for (int i = 255; i > 0; i--) begin
      int other;
      other        = pick(i + 1);
      group        = order[i];
      order[i]     = order[other];
      order[other] = group;
    end

    dram.clear_statistics();
    start_fetch_count();
    for (int i = 0; i < count; i++) begin
      group = order[i % 256];
      line  = (group + i / 256 + 1) % 4;
      lookup(lbn_at(level3, 1, group / 16, (group % 16) * 4 + line, pick(16)), pick(16));
    end
    wait_responses();
    counting_fetches = 1'b0;
    print_fetches(name);
    if (dram.fetch_count > count) begin
      fail($sformatf("%0d misses with known leaf node addresses took %0d fetches", count, dram.fetch_count));
    end
    report_miss_interval(name);
  endtask

  task automatic run_cold_rand();
    logic [27:0] walks [$];
    longint      start;
    real         per_miss;

    for (int level3 = 0; level3 < 64; level3++) begin
      if (level3 != 5) begin
        walks.push_back(lbn_at(level3, pick(64), pick(64), pick(64), pick(16)));
        build_leaf(walks[walks.size() - 1], 1'b1);
      end
    end
    plan_resident_misses(5);

    resident_misses(5, 320, "cold_rand_resident");

    // Cold walks, each through its own root pointer
    dram.clear_statistics();
    start = cycle;
    foreach (walks[i]) begin
      lookup(walks[i], pick(16));
    end
    wait_responses();
    print_fetches("cold_rand_walks");
    per_miss = real'(cycle - start) / 63.0;
    $display("NOTE cold random misses: %0.1f cycles a miss", per_miss);
    if (per_miss > 50.0) begin
      fail($sformatf("cold random misses took %0.1f cycles each, above 50", per_miss));
    end
  endtask

  // --------------------------------------------------------------------------
  // Map plans
  // --------------------------------------------------------------------------
  // Every leaf that a run uses is made before its first request, because a
  // pointer added later could sit in a group that the block holds resident.
  function automatic void plan_install_sweep(input int level3, input int first, input int last);
    for (int delay = first; delay <= last; delay++) begin
      build_leaf(lbn_at(level3, 0, delay / 16, 0), 1'b1);
    end
  endfunction

  function automatic void plan_fill_beside(input int level3, input int count);
    for (int i = 0; i < 3; i++) begin
      build_leaf(lbn_at(level3, 40 + i, 5, 9), 1'b1);
    end
    for (int delay = 0; delay < count; delay++) begin
      build_leaf(lbn_at(level3, delay, 5, 9), 1'b1);
    end
  endfunction

  function automatic void plan_same_set(input int level3, input int first, input int count, input int index);
    for (int k = first; k < first + count; k++) begin
      build_leaf(same_set(level3, k, index), 1'b1);
    end
  endfunction

  function automatic void plan_resident_misses(input int level3);
    for (int leaf = 0; leaf < 16; leaf++) begin
      build_leaf(lbn_at(level3, 1, leaf, 0), 1'b1);
    end
  endfunction

  // Lines in one set of one bank, each under its own leaf node
  function automatic logic [27:0] same_set(input int level3, input int k, input int index);
    return lbn_at(level3, k / 4, (k % 4) * 16 + 5, index);
  endfunction

  // --------------------------------------------------------------------------
  // Ordering cases
  // --------------------------------------------------------------------------
  // Pairs of requests to one line at distances 1 to 6, each on its own line
  task automatic pairs_at_distance(input int level1, input bit warm_first);
    logic [27:0] base;
    for (int distance = 1; distance <= 6; distance++) begin
      base = lbn_at(7, 0, level1, distance * 4);
      split_window(base[27:4], 40'h10_0000, 40'h20_0000);
      split_window(base[27:4] + 24'd1, 40'h30_0000, 40'h40_0000);
    end
    if (warm_first) begin
      for (int distance = 1; distance <= 6; distance++) begin
        base = lbn_at(7, 0, level1, distance * 4);
        lookup(base);
        lookup(base + 28'h10);
      end
      wait_responses();
    end
    for (int distance = 1; distance <= 6; distance++) begin
      base = lbn_at(7, 0, level1, distance * 4);
      update(base, 7, 40'h50_0000 + 40'(distance * 256), 8'h01);
      update(base + 28'd8, 7, 40'h60_0000 + 40'(distance * 256), 8'h03, distance - 1);
      wait_responses();
      update(base + 28'h14, 5, 40'h70_0000 + 40'(distance * 256), 8'h05);
      lookup(base + 28'h16, 0, distance - 1);
      lookup(base + 28'h1C, 0, 0);
      wait_responses();
      lookup(base + 28'h13, 0, 0);
      update(base + 28'h12, 3, 40'h80_0000 + 40'(distance * 256), 8'h01, distance - 1);
      lookup(base);
      lookup(base + 28'd8);
      lookup(base + 28'h13);
      wait_responses();
    end
  endtask

  // A lookup close to the install of a cold line, an update and a lookup behind it
  task automatic lookup_around_install(input int level3, input int first, input int last);
    logic [27:0] lbn;
    logic [33:0] group;
    for (int delay = first; delay <= last; delay++) begin
      lbn = lbn_at(level3, 0, delay / 16, (delay % 16) * 4 + delay % 4);
      build_leaf(lbn, 1'b1);
      group = group_of(lbn);
      lookup(lbn + 28'd3);
      wait_fetch(group);
      idle(delay);
      lookup(lbn + 28'd5);
      update(lbn + 28'd4, 3, 40'h0A_0000 + 40'(delay * 64), 8'h01);
      lookup(lbn + 28'd5);
      lookup(lbn + 28'd6, 0, 1);
      wait_responses();
    end
  endtask

  // A fill and an update to one set in adjacent cycles. The lines differ
  // only in their level 2 index, which keeps set and bank.
  task automatic fill_beside_update(input int level3, input int count);
    logic [27:0] resident [3];
    logic [27:0] cold;
    logic [33:0] group;
    for (int i = 0; i < 3; i++) begin
      resident[i] = lbn_at(level3, 40 + i, 5, 9);
      build_leaf(resident[i], 1'b1);
      lookup(resident[i]);
    end
    wait_responses();
    for (int delay = 0; delay < count; delay++) begin
      cold = lbn_at(level3, delay, 5, 9);
      build_leaf(cold, 1'b1);
      group = group_of(cold);
      lookup(cold + 28'(pick(16)));
      wait_fetch(group);
      idle(delay % 12);
      random_update(resident[delay % 3]);
      lookup(resident[(delay + 1) % 3] + 28'(pick(16)));
      wait_responses();
    end
    for (int i = 0; i < 3; i++) begin
      for (int offset = 0; offset < 16; offset += 5) begin
        lookup(resident[i] + 28'(offset));
      end
    end
    for (int delay = 0; delay < count; delay++) begin
      lookup(lbn_at(level3, delay, 5, 9, pick(16)));
    end
    wait_quiet();
  endtask

  // Random traffic on a few lines of two sets, warm and cold mixed
  task automatic random_ordering(input int level3, input int count);
    logic [27:0] lines [$];
    for (int i = 0; i < 4; i++) begin
      build_leaf(lbn_at(level3, i, 3, 0), 1'b1);
      lines.push_back(lbn_at(level3, i, 3, 12));
      lines.push_back(lbn_at(level3, i, 3, 13));
    end
    for (int i = 0; i < 4; i++) begin
      lookup(lines[i]);
    end
    wait_responses();
    for (int i = 0; i < count; i++) begin
      if (pick(3) == 0) begin
        random_update(lines[pick(lines.size())], pick(4) == 0 ? pick(4) : 0);
      end else begin
        lookup(lines[pick(lines.size())] + 28'(pick(16)), pick(16), pick(4) == 0 ? pick(4) : 0);
      end
    end
    wait_quiet();
  endtask

  // Updates that continue an extent on its left or right are joined with
  // it. The windows start empty, and each line gets its updates back to
  // back so that later ones merge into forwarded lines.
  task automatic joins_with_neighbours(input int level3);
    logic [27:0] line [8];
    logic [39:0] base;
    for (int i = 0; i < 8; i++) begin
      line[i] = lbn_at(level3, 0, 0, 48 + i);
    end
    base = 40'h9A_0000;

    // Left neighbour is record 0, twice
    update(line[0],          7, base,           8'h01);
    update(line[0] + 28'd8,  3, base + 40'd8,   8'h01);
    update(line[0] + 28'd12, 3, base + 40'd12,  8'h01);

    // Right neighbour
    update(line[1] + 28'd8,  7, base + 40'h100, 8'h03);
    update(line[1] + 28'd4,  3, base + 40'hFC,  8'h03);

    // Gap filled from both sides
    update(line[2],          3, base + 40'h200, 8'h01);
    update(line[2] + 28'd8,  3, base + 40'h208, 8'h01);
    update(line[2] + 28'd4,  3, base + 40'h204, 8'h01);

    // Left neighbour is record 1
    update(line[3],          1, base + 40'h300, 8'h01);
    update(line[3] + 28'd4,  1, base + 40'h400, 8'h01);
    update(line[3] + 28'd6,  1, base + 40'h402, 8'h01);

    // Right neighbour is record 1
    update(line[4] + 28'd10, 5, base + 40'h500, 8'h01);
    update(line[4] + 28'd2,  1, base + 40'h600, 8'h05);
    update(line[4] + 28'd6,  3, base + 40'h4FC, 8'h01);

    // Adjacent extents with other flags or another chunk
    update(line[5],          7, base + 40'h700, 8'h01);
    update(line[5] + 28'd8,  7, base + 40'h708, 8'h03);
    update(line[6],          7, base + 40'h800, 8'h01);
    update(line[6] + 28'd8,  3, base + 40'h809, 8'h01);

    // Trim inside an extent, then map the hole again
    update(line[7],         15, base + 40'h900, 8'h01);
    update(line[7] + 28'd4,  3, '0,             8'h00);
    update(line[7] + 28'd4,  3, base + 40'h904, 8'h01);
    wait_responses();

    for (int i = 0; i < 8; i++) begin
      for (int offset = 0; offset < 16; offset += 3) begin
        lookup(line[i] + 28'(offset));
      end
    end
    wait_quiet();
  endtask

  // Joins with a neighbour whose start makes base + start carry out of the
  // low five bits. The carry stops at bit 5 (with bit 6 clear, with bit 6
  // set, or with every bit above set), at bit 18 or 19, or runs through
  // bit 39. The last line of each base has a neighbour one carried bit
  // away, which must stay a separate extent. Lines 48 to 55 of the leaf
  // belong to another case and are skipped.
  task automatic joins_across_carries(input int level3);
    logic [39:0] bases [6];
    logic [27:0] lines [$];
    logic [27:0] line;
    bases[0] = 40'h00_1234_561C;
    bases[1] = 40'h00_1234_565C;
    bases[2] = 40'h00_0003_FFFC;
    bases[3] = 40'h7F_FFF7_FFFC;
    bases[4] = 40'h7F_FFFF_FFDC;
    bases[5] = 40'h7F_FFFF_FFFC;
    for (int index = 26; index < 64; index++) begin
      if (index < 48 || index > 55) begin
        lines.push_back(lbn_at(level3, 0, 0, index));
      end
    end
    foreach (bases[b]) begin
      // Right neighbour in record 0
      line = lines[5 * b];
      update(line + 28'd8,  7, bases[b] + 40'd8, 8'h01);
      update(line,          7, bases[b],         8'h01);

      // Right neighbour in record 1
      line = lines[5 * b + 1];
      update(line,          1, 40'h33_0000,      8'h01);
      update(line + 28'd8,  7, bases[b] + 40'd8, 8'h01);
      update(line + 28'd2,  5, bases[b] + 40'd2, 8'h01);

      // Left neighbour in record 1, starting at block 4
      line = lines[5 * b + 2];
      update(line,          1, 40'h34_0000,      8'h01);
      update(line + 28'd4,  3, bases[b] + 40'd4, 8'h01);
      update(line + 28'd8,  3, bases[b] + 40'd8, 8'h01);

      // Left neighbour in record 0, starting at block 4
      line = lines[5 * b + 3];
      update(line + 28'd4,  3, bases[b] + 40'd4, 8'h01);
      update(line + 28'd8,  7, bases[b] + 40'd8, 8'h01);

      // Right neighbour off by one carried bit
      line = lines[5 * b + 4];
      update(line + 28'd8,  7, (bases[b] + 40'd8) ^ 40'h40, 8'h01);
      update(line,          7, bases[b],                    8'h01);
    end
    wait_responses();

    for (int i = 0; i < 5 * $size(bases); i++) begin
      for (int offset = 0; offset < 16; offset++) begin
        lookup(lines[i] + 28'(offset));
      end
    end
    wait_quiet();
  endtask

  // Lines whose only mapped record is record 1 map blocks 3 to 6 at chunks
  // with upper bits set. An UPDATE to the right of the extent, one that
  // trims its tail, one that continues it and one that trims its head each
  // write the line back in canonical form.
  function automatic logic [27:0] record_one_line(input int level3, input int k);
    return lbn_at(level3, 0, 0, 8 + k);
  endfunction

  function automatic logic [39:0] record_one_chunk(input int k);
    return {8'h08 | 8'(k << 4) | (k % 2 == 1 ? 8'h80 : 8'h00), 32'hC0DE_0000 + 32'(k * 256)};
  endfunction

  function automatic void plan_record_one_lines(input int level3);
    build_leaf(record_one_line(level3, 0), 1'b0);
    for (int k = 0; k < 8; k++) begin
      logic [23:0]  line;
      logic [127:0] bits;
      l2c_window    w;
      line = line_of(record_one_line(level3, k));
      w    = model.window(line);
      bits = {l2c_ref_model::map_model::encode_record(line[23:10], {8'h01, record_one_chunk(k), 4'd3, 4'd3}),
              l2c_ref_model::map_model::encode_record(line[23:10], 56'h0)};
      poke_line(w.address, bits);
      model.load(line, w.address, bits);
    end
  endfunction

  task automatic record_one_lines(input int level3);
    logic [27:0] lbn;
    logic [39:0] chunk;
    for (int k = 0; k < 8; k++) begin
      lbn   = record_one_line(level3, k);
      chunk = record_one_chunk(k);
      lookup(lbn + 28'd4);
      lookup(lbn + 28'd1);
      lookup(lbn + 28'd9);
      case (k % 4)
        0: update(lbn + 28'd9, 2, chunk ^ 40'h10_0000_0000, 8'h01);
        1: update(lbn + 28'd5, 3, chunk ^ 40'h01_0000_0000, 8'h03);
        2: update(lbn + 28'd7, 3, chunk + 40'd4, 8'h01);
        default: update(lbn, 4, '0, 8'h00);
      endcase
      lookup(lbn + 28'd4);
      lookup(lbn + 28'd10);
    end
    wait_quiet();
  endtask

  task automatic run_ordering();
    build_leaf(lbn_at(7, 0, 0, 0), 1'b0);
    build_leaf(lbn_at(7, 0, 1, 0), 1'b0);
    plan_install_sweep(8, 0, 15);
    plan_fill_beside(9, 12);
    for (int i = 0; i < 4; i++) begin
      build_leaf(lbn_at(10, i, 3, 0), 1'b1);
    end
    plan_record_one_lines(11);
    dram.read_jitter   = 8;
    dram.stall_percent = 10;

    case_start("ordering: update then update, update then lookup, warm lines");
    pairs_at_distance(0, 1'b1);
    case_start("ordering: the same pairs on cold lines");
    pairs_at_distance(1, 1'b0);

    case_start("ordering: lookup one cycle before an install, update after it");
    lookup_around_install(8, 0, 15);

    case_start("ordering: fill and update to one set in adjacent cycles");
    fill_beside_update(9, 12);

    case_start("ordering: updates joined with a neighbour extent");
    joins_with_neighbours(7);

    case_start("ordering: random traffic on eight lines");
    ext_stall_percent = 20;
    random_ordering(10, 600);
    ext_stall_percent = 0;

    case_start("ordering: joins whose chunk carries out of the low bits");
    joins_across_carries(7);

    case_start("ordering: lines with only record 1 mapped");
    record_one_lines(11);

    check_dram_lines();
  endtask

  // --------------------------------------------------------------------------
  // Review cases
  // --------------------------------------------------------------------------

  task automatic evict_set(input int level3, input int first, input int count, input int index);
    for (int k = first; k < first + count; k++) begin
      build_leaf(same_set(level3, k, index), 1'b1);
      lookup(same_set(level3, k, index) + 28'(pick(16)));
    end
    wait_responses();
  endtask

  task automatic case_o2();
    logic [27:0] base;
    base = lbn_at(20, 0, 0, 0);
    build_leaf(base, 1'b1);
    split_window(base[27:4], 40'h0C_0000, 40'h0F_0000);
    lookup(base);
    wait_responses();
    update(base, 7, 40'h0D_0000, 8'h01);
    update(base + 28'd8, 7, 40'h0E_0000, 8'h01);
    wait_responses();
    lookup(base);
    lookup(base + 28'd8);
    wait_quiet();
    check_dram_lines();
  endtask

  task automatic case_o4();
    logic [27:0] base;
    logic [27:0] warm [$];
    longint      held;
    base = lbn_at(21, 0, 0, 0);
    build_leaf(base, 1'b1);
    for (int index = 0; index < 32; index++) begin
      warm.push_back(lbn_at(21, 0, 0, index));
      lookup(lbn_at(21, 0, 0, index));
    end
    wait_responses();
    accept_history.delete();
    update(base + 28'd2, 4, 40'h11_0000, 8'h01);
    lookup(base + 28'd3);
    for (int i = 0; i < 200; i++) begin
      if (i % 40 == 20) begin
        random_update(warm[8 + pick(24)]);
      end else begin
        lookup(warm[pick(8)] + 28'(pick(16)));
      end
    end
    wait_responses();
    held = accept_history[1] - accept_history[0];
    $display("NOTE O4: lookup behind an overlapping update held %0d cycles, 202 requests took %0d cycles",
             held, accept_history[201] - accept_history[0]);
    if (held > 64) begin
      fail($sformatf("a lookup behind an update was held %0d cycles, longer than the update takes to park", held));
    end
    if (accept_history[201] - accept_history[0] > 600) begin
      fail("the west link stalled for a walk behind updates");
    end
  endtask

  task automatic case_l1(input int level3, input int count);
    logic [27:0] line;
    line = lbn_at(level3, 0, 0, 6);
    build_leaf(line, 1'b1);
    for (int i = 0; i < count; i++) begin
      lookup(line + 28'(pick(16)), pick(16));
    end
    wait_responses();
  endtask

  task automatic case_l5();
    logic [27:0]  line;
    logic [127:0] bits;
    l2c_window    w;
    for (int k = 0; k < 2; k++) begin
      line = lbn_at(22, k, 0, 1);
      build_leaf(line, 1'b1);
      w    = model.window(line[27:4]);
      bits = model.encode(line[27:4]);
      for (int r = 0; r < 2; r++) begin
        logic [13:0] other_tag;
        other_tag = line[27:14] ^ (k == 0 ? 14'h0001 : 14'h0204);
        bits[64 * r +: 64] = l2c_ref_model::map_model::encode_record(other_tag, bits[64 * r +: 56]);
      end
      poke_line(w.address, bits);
      w.fault = FAULT_ECC;
      lookup(line + 28'd2);
      update(line, 3, 40'h12_0000, 8'h01);
      lookup(line + 28'd2);
    end
    wait_quiet();
  endtask

  task automatic case_1(input int level3);
    logic [27:0] line;
    line = lbn_at(level3, 0, 0, 2);
    build_leaf(line, 1'b1);
    lookup(line);
    wait_responses();
    for (int delay = 0; delay < 24; delay++) begin
      update(line + 28'd1, 2, 40'h13_0000 + 40'(delay * 16), 8'h01);
      wait_responses();
      idle(delay);
      update(line + 28'd8, 4, 40'h14_0000 + 40'(delay * 16), 8'h01);
      lookup(line + 28'd9);
      lookup(line + 28'd1, 0, 1);
      wait_responses();
    end
    wait_quiet();
    check_dram_lines();
  endtask

  task automatic case_2(input int level3);
    logic [27:0] line0;
    logic [27:0] line1;
    line0 = same_set(level3, 0, 8);
    line1 = line0 + 28'h10;
    build_leaf(line0, 1'b1);
    dram.hold_b = 1'b1;
    update(line1 + 28'd2, 5, 40'h15_0000, 8'h01);
    wait_responses();
    evict_set(level3, 1, 12, 9);
    lookup(line0 + 28'd3);
    lookup(line1 + 28'd4);
    idle(600);
    dram.hold_b = 1'b0;
    wait_quiet();
    lookup(line1 + 28'd2);
    lookup(line1 + 28'd7);
    wait_quiet();
    check_dram_lines();
  endtask

  task automatic case_3(input int level3);
    logic [27:0] lines [4];
    logic [27:0] extra;
    for (int k = 0; k < 4; k++) begin
      lines[k] = same_set(level3, k, 16);
      build_leaf(lines[k], 1'b1);
      lookup(lines[k]);
    end
    extra = same_set(level3, 4, 16);
    build_leaf(extra, 1'b1);
    lookup(extra + 28'h200);
    wait_responses();

    // A cold sibling in each group is fetched with line E, but the UPDATEs
    // of the four cached lines need no fetch and end before E's fill lands,
    // so E is installed. Run full holds E behind four pending ways
    // (update_held_line).
    dram.read_jitter = 0;
    lookup(extra + 28'd5);
    for (int k = 0; k < 4; k++) begin
      lookup(lines[k] + 28'h10);
      update(lines[k] + 28'd1, 2, 40'h16_0000 + 40'(k * 256), 8'h01);
    end
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      lookup(lines[k] + 28'd2);
    end
    lookup(extra + 28'd5);
    wait_quiet();
    dram.read_jitter = 8;
    check_dram_lines();
  endtask

  task automatic case_4(input int level3);
    logic [27:0] line;
    for (int variant = 0; variant < 2; variant++) begin
      line = lbn_at(level3, variant, 0, 3);
      build_leaf(line, 1'b1);
      update(line, 3, 40'h17_0000, 8'h01);
      lookup(variant == 0 ? line + 28'd8 : line + 28'd2);
      update(line + 28'd12, 3, 40'h18_0000, 8'h01);
      wait_responses();
      lookup(line);
      lookup(line + 28'd12);
      wait_responses();
    end
    wait_quiet();
    check_dram_lines();
  endtask

  function automatic void plan_case_6(input int level3);
    for (int i = 0; i < 40; i++) begin
      build_leaf(lbn_at(level3, 0, i, 0), 1'b1);
    end
    build_leaf(lbn_at(level3, 1, 0, 0), 1'b1);
  endfunction

  // 40 cold groups fill the miss table, then an update and an overlapping
  // lookup to another new group
  task automatic case_6(input int level3);
    logic [27:0] line;
    for (int i = 0; i < 40; i++) begin
      line = lbn_at(level3, 0, i, 0);
      build_leaf(line, 1'b1);
      lookup(line + 28'(pick(16)));
    end
    line = lbn_at(level3, 1, 0, 4);
    build_leaf(line, 1'b1);
    update(line + 28'd2, 4, 40'h19_0000, 8'h01);
    lookup(line + 28'd4);
    lookup(line + 28'h12);
    wait_quiet();
    check_dram_lines();
  endtask

  task automatic run_review();
    dram.read_jitter = 8;
    plan_install_sweep(30, 0, 7);
    build_leaf(lbn_at(20, 0, 0, 0), 1'b1);
    plan_fill_beside(31, 6);
    build_leaf(lbn_at(21, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(32, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(33, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(22, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(22, 1, 0, 0), 1'b1);
    plan_resident_misses(34);
    build_leaf(lbn_at(35, 0, 0, 0), 1'b1);
    plan_same_set(36, 0, 13, 8);
    plan_same_set(37, 0, 5, 16);
    build_leaf(lbn_at(38, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(38, 1, 0, 0), 1'b1);
    plan_case_6(39);

    case_start("O1: lookup one cycle before an install, update after it");
    lookup_around_install(30, 0, 7);
    case_start("O2: updates of both halves of {0-7 C, 8-15 F} one cycle apart");
    case_o2();
    case_start("O3: fill and update to one set in adjacent cycles");
    fill_beside_update(31, 6);
    case_start("O4: update then an overlapping lookup, hit traffic behind");
    case_o4();
    case_start("O5: 32 sequential cold windows");
    build_leaf(lbn_at(32, 0, 0, 0), 1'b1);
    dram.clear_statistics();
    for (int index = 0; index < 32; index++) begin
      lookup(lbn_at(32, 0, 0, index));
    end
    wait_responses();
    print_fetches("O5");
    if (dram.fetch_count > 11) begin
      fail($sformatf("O5: 32 sequential windows took %0d fetches", dram.fetch_count));
    end
    case_start("L1: 200 lookups to one cold line");
    case_l1(33, 200);
    case_start("L5: check bits made with a tag one and two bits away");
    case_l5();
    case_start("B1 and review case 5: misses with known leaf node addresses");
    dram.read_jitter = 0;
    resident_misses(34, 320, "B1");
    dram.read_jitter = 8;
    case_start("1: update just behind the close marker, overlapping lookup behind it");
    case_1(35);
    case_start("2: fetch of a group with a write-through outstanding, line evicted");
    case_2(36);
    case_start("3: four pending lines in one set and a fill to that set");
    case_3(37);
    case_start("4: replays update, lookup, update to one line");
    case_4(38);
    case_start("6: update on a new group with the miss table full");
    case_6(39);
    case_start("");
    $display("NOTE review cases L2 and L3 are in run reset_core, L4 in run errors");
  endtask

  // --------------------------------------------------------------------------
  // Run: resident
  // --------------------------------------------------------------------------
  // Review case S2. 64 leaf nodes hang from 32 level 1 nodes under four
  // level 2 nodes, so the walks need 97 interior groups, three times the
  // fill buffer, and once the free slots are gone every fetch takes the
  // slot of a resident group. The leaf table keeps 16 of the 64 leaf node
  // addresses, so most walks read a pointer from a resident level 1 group.
  // Spread read latencies and held beats land first beats at every point
  // of a step. Every response is compared with the model, and a pointer
  // read from the wrong data sends a fetch outside the map.
  function automatic logic [27:0] resident_leaf(input int leaf);
    return lbn_at(12 + leaf % 4, 8 * ((leaf / 4) % 8), 8 * (leaf / 32), 0);
  endfunction

  task automatic resident_traffic(input int count, input string name);
    logic [27:0] line;
    dram.clear_statistics();
    for (int i = 0; i < count; i++) begin
      line = resident_leaf(pick(64)) + 28'(16 * pick(64));
      if (pick(8) == 0) begin
        random_update(line, pick(4));
      end else begin
        lookup(line + 28'(pick(16)), pick(16), pick(4) == 0 ? pick(6) : 0);
      end
    end
    wait_quiet(100000);
    print_fetches(name);
    foreach (dram.duplicate_groups[i]) begin
      if (!leaf_block.exists(dram.duplicate_groups[i][33:4])) begin
        fail($sformatf("%s: interior group %h fetched while a fetch of it was in flight", name,
                       {dram.duplicate_groups[i], 6'b0}));
      end
    end
  endtask

  task automatic run_resident();
    for (int leaf = 0; leaf < 64; leaf++) begin
      build_leaf(resident_leaf(leaf), 1'b1);
    end

    case_start("resident: S2, walks through 97 interior groups at short read latencies");
    dram.read_latency = 12;
    dram.read_jitter  = 40;
    dram.random_hold  = 24;
    resident_traffic(500, "resident_short");

    case_start("resident: S2, the same walks behind full-length reads");
    dram.read_latency = 380;
    dram.read_jitter  = 24;
    resident_traffic(100, "resident_long");
    dram.random_hold  = 0;
    check_dram_lines();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core
  // --------------------------------------------------------------------------
  task automatic run_reset_core();
    logic [27:0] stale;
    logic [27:0] first;
    longint      accepted;
    longint      functional_delay;

    build_leaf(lbn_at(40, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(40, 0, 1, 0), 1'b1);
    stale = lbn_at(40, 0, 0, 5);
    first = lbn_at(40, 0, 1, 7);
    lookup(stale);
    for (int index = 0; index < 16; index++) begin
      lookup(lbn_at(40, 0, 0, 8 + index));
    end
    wait_responses();

    // A finished batch raises JOURNAL_DONE
    for (int i = 0; i < 3; i++) begin
      update(lbn_at(40, 0, 0, 8 + i), 15, 40'h20_0000 + 40'(i * 64), 8'h01);
    end
    wait_quiet();
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h1);
    idle(400);
    reg_expect(REG_IRQ_STATUS, 32'h2);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low with JOURNAL_DONE set and enabled");
    end

    // Cold reads, updates and a slowed journal burst in flight
    dram.wready_period = 8;
    for (int i = 0; i < 3; i++) begin
      random_update(lbn_at(40, 0, 0, 12 + i));
    end
    wait_responses();
    idle(100);
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h1);
    for (int i = 0; i < 40; i++) begin
      if (i % 4 == 0) begin
        random_update(lbn_at(40, 0, 1, 16 + i));
      end else begin
        lookup(lbn_at(40, 0, 1, 16 + i, pick(16)));
      end
    end
    idle(300);
    if (dram.reads.size() == 0) begin
      fail("no fetch was outstanding when the core reset began");
    end
    if (dram.write_beats.size() == 0 && !axi_wvalid) begin
      $display("NOTE no journal burst was part way when the core reset began");
    end
    assert_core_reset();
    idle(2);

    // A line changed in DRAM during the reset must not come from the cache
    model.place(stale[27:4], 0, 15, 40'h21_0000, 8'h07);
    store_line(stale[27:4]);

    reset_with_request(first + 28'd3, 60, 1'b1);
    wait_responses();
    accepted = accept_history[accept_history.size() - 1];
    $display("NOTE first request after the core reset accepted %0d cycles after release",
             accepted - core_release_cycle);
    if (accepted - core_release_cycle > READY_CYCLES + 2) begin
      fail("the request waiting at the core reset release was accepted late");
    end
    reg_expect(REG_IRQ_STATUS, 32'h0);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high after the core reset");
    end

    // Fresh traffic after reset
    lookup(stale + 28'd4);
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 0) begin
        random_update(lbn_at(40, 0, 1, 16 + i));
      end else begin
        lookup(lbn_at(40, 0, 1, 16 + i, pick(16)));
      end
    end
    wait_quiet();
    reg_expect(REG_REQUEST_COUNT, 32'(accepted_since_reset));
    reg_expect(REG_JOURNAL_COUNT, 32'h0);
    check_dram_lines();

    // A second reset while idle, request waiting at release
    assert_core_reset();
    reset_with_request(first + 28'd9, 10, 1'b0);
    wait_responses();
    reg_expect(REG_REQUEST_COUNT, 32'h1);

    // In test mode the pin releases the core without its two synchronizer
    // stages, so req_ready rises exactly two cycles earlier.
    functional_delay = ready_delay;
    assert_core_reset();
    test_mode = 1'b1;
    idle(10);
    release_core_reset();
    wait_ready();
    idle(2);
    test_mode = 1'b0;
    $display("NOTE req_ready %0d cycles after the release in test mode, %0d in functional mode",
             ready_delay, functional_delay);
    if (ready_delay != functional_delay - 2) begin
      fail($sformatf("req_ready rose %0d cycles after a release in test mode, expected %0d",
                     ready_delay, functional_delay - 2));
    end
    configure();
    lookup(first + 28'd4);
    lookup(stale + 28'd6);
    wait_responses();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_reg
  // --------------------------------------------------------------------------
  task automatic run_reset_reg();
    logic [27:0] lines [$];
    logic [31:0] value;
    logic        error;
    int          acks;

    build_leaf(lbn_at(41, 0, 0, 0), 1'b1);
    for (int index = 0; index < 16; index++) begin
      lines.push_back(lbn_at(41, 0, 0, index));
    end

    // Core traffic runs through the register reset
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          if (pick(20) == 0) begin
            random_update(lines[pick(lines.size())]);
          end else begin
            lookup(lines[pick(lines.size())] + 28'(pick(16)), pick(16), pick(3));
          end
          if (i % 200 == 199) begin
            wait_responses();
          end
        end
      end
      begin
        reg_expect(REG_ID, ID_VALUE);

        // Abandon a read in flight
        @(posedge clk_reg);
        #(REG_DRIVE_NS);
        reg_req    = 1'b1;
        reg_write  = 1'b0;
        reg_addr   = REG_STATUS;
        @(posedge clk_reg);
        #1.3;
        rst_reg_n  = 1'b0;
        @(posedge clk_reg);
        #(REG_DRIVE_NS);
        reg_req    = 1'b0;
        acks = 0;
        repeat (20) begin
          @(posedge clk_reg);
          if (reg_ack === 1'b1) begin
            acks++;
          end
        end
        if (acks > 0) begin
          fail("reg_ack during the register port reset");
        end
        #2.1;
        rst_reg_n  = 1'b1;

        // Access in the first cycle after the reset
        reg_expect(REG_ROOT_LO, ROOT_ADDRESS[31:0]);
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_JOURNAL_LO, JOURNAL_ADDRESS[31:0]);
        reg_access(1'b0, REG_STATUS, '0, value, error);

        // Reset again at an ack-free moment, then a write
        idle(50);
        #0.9;
        rst_reg_n = 1'b0;
        idle(25);
        rst_reg_n = 1'b1;
        reg_write_checked(REG_IRQ_ENABLE, 32'h2);
        reg_expect(REG_IRQ_ENABLE, 32'h2, 32'h3);
        reg_write_checked(REG_IRQ_ENABLE, 32'h3);
      end
    join
    wait_quiet();
    reg_expect(REG_REQUEST_COUNT, 32'(accepted_since_reset));
    check_dram_lines();
  endtask

  // --------------------------------------------------------------------------
  // Run: errors
  // --------------------------------------------------------------------------
  // Review case S4. Sixteen leaf node addresses are made known, then 96
  // misses on groups of those nodes keep every slot of the fill buffer
  // busy. Six leaf fetches return SLVERR on their first beat and the other
  // three beats 150 cycles later, between the beats of other reads. A slot
  // freed at the error would be taken by a waiting miss while its beats are
  // still due, which the DRAM model reports as a read ID used twice.
  function automatic logic [27:0] error_group_line(input int level3, input int group);
    return lbn_at(level3, 0, group % 16, 4 * (1 + group / 16) + group % 4);
  endfunction

  task automatic first_beat_errors(input int level3);
    logic [27:0] line;
    for (int leaf = 0; leaf < 16; leaf++) begin
      lookup(lbn_at(level3, 0, leaf, 0));
    end
    wait_responses();

    for (int group = 0; group < 96; group++) begin
      line = error_group_line(level3, group);
      if (group % 16 == 5) begin
        dram.first_error[group_of(line)] = 1'b1;
        dram.beat_hold[group_of(line)]   = 150;
        model.window(line[27:4]).fault   = FAULT_WALK;
      end
      lookup(line + 28'(pick(16)), pick(16));
    end
    wait_quiet();

    dram.first_error.delete();
    dram.beat_hold.delete();
    for (int group = 5; group < 96; group += 16) begin
      line = error_group_line(level3, group);
      model.window(line[27:4]).fault = FAULT_NONE;
      lookup(line + 28'(pick(16)));
    end
    wait_quiet();
  endtask

  task automatic run_errors();
    logic [27:0]  line;
    logic [127:0] bits;
    l2c_window    w;
    logic [27:0]  victim;
    int           walk_errors;

    dram.read_jitter = 8;
    for (int level1 = 0; level1 < 4; level1++) begin
      build_leaf(lbn_at(42, 0, level1, 0), 1'b1);
    end
    build_leaf(lbn_at(43, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(43, 1, 0, 0), 1'b1);
    build_leaf(lbn_at(44, 0, 0, 0), 1'b1);
    plan_same_set(45, 0, 13, 12);
    for (int level2 = 0; level2 < 32; level2++) begin
      build_leaf(lbn_at(46, level2, 0, 0), 1'b1);
      build_leaf(lbn_at(46, level2, 1, 0), 1'b1);
    end

    // Single errors in pointer check bits: check bits 0 and 6 of a root
    // and a level 2 pointer, and the overall parity bit of a level 1 pointer
    for (int level2 = 0; level2 < 3; level2++) begin
      build_leaf(lbn_at(47, level2, 0, 0), 1'b1);
    end
    write_record(ROOT_ADDRESS, 47, read_record(ROOT_ADDRESS, 47) ^ 64'h0100_0000_0000_0000);
    write_record(level2_nodes[6'd47], 1, read_record(level2_nodes[6'd47], 1) ^ 64'h4000_0000_0000_0000);
    write_record(level1_nodes[{6'd47, 6'd2}], 0, read_record(level1_nodes[{6'd47, 6'd2}], 0) ^ 64'h8000_0000_0000_0000);
    for (int i = 0; i < 16; i++) begin
      build_leaf(lbn_at(48, 0, i, 0), 1'b1);
      build_leaf(lbn_at(49, 0, i, 0), 1'b1);
    end

    // Single errors in data and check bits are corrected
    case_start("errors: single-bit errors");
    for (int k = 0; k < 6; k++) begin
      line = lbn_at(42, 0, 0, 4 * k);
      bits = dram.read_line(model.window(line[27:4]).address);
      bits[k < 2 ? 3 + 20 * k : (k < 4 ? 64 + 30 * (k - 2) : 56 + 64 * (k - 4))] ^= 1'b1;
      poke_line(model.window(line[27:4]).address, bits);
      lookup(line + 28'(pick(16)));
      if (k % 2 == 1) begin
        random_update(line);
      end
      lookup(line + 28'(pick(16)));
    end
    wait_quiet();
    check_dram_lines();

    // Double errors in data and in check bits
    case_start("errors: double-bit errors");
    for (int k = 0; k < 4; k++) begin
      line = lbn_at(42, 0, 1, 4 * k + 1);
      w    = model.window(line[27:4]);
      bits = dram.read_line(w.address);
      case (k)
        0: bits ^= 128'h11;
        1: bits[64 +: 64] ^= 64'h0100_0000_0000_0100;
        2: bits ^= {64'h0, 8'h03, 56'h0};
        default: begin
          bits[84] ^= 1'b1;
          bits[104] ^= 1'b1;
        end
      endcase
      poke_line(w.address, bits);
      w.fault = FAULT_ECC;
      lookup(line + 28'd1);
      update(line + 28'd2, 3, 40'h30_0000, 8'h01);
      lookup(line + 28'd3);
    end
    wait_quiet();

    // Tag one and two bits away
    case_start("errors: lines with check bits of another tag");
    for (int k = 0; k < 2; k++) begin
      line = lbn_at(42, 0, 1, 40 + 4 * k);
      w    = model.window(line[27:4]);
      bits = dram.read_line(w.address);
      for (int r = 0; r < 2; r++) begin
        bits[64 * r +: 64] = l2c_ref_model::map_model::encode_record(
                               line[27:14] ^ (k == 0 ? 14'h0100 : 14'h0011), bits[64 * r +: 56]);
      end
      poke_line(w.address, bits);
      w.fault = FAULT_ECC;
      lookup(line + 28'd6);
      update(line, 1, 40'h31_0000, 8'h01);
    end
    wait_quiet();

    // A single pointer error is corrected, a double one fails the walk
    case_start("errors: interior pointer errors");
    build_leaf(lbn_at(43, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(43, 1, 0, 0), 1'b1);
    write_record(level1_nodes[{6'd43, 6'd0}], 0, read_record(level1_nodes[{6'd43, 6'd0}], 0) ^ 64'h0000_0000_0000_1000);
    write_record(level1_nodes[{6'd43, 6'd1}], 0, read_record(level1_nodes[{6'd43, 6'd1}], 0) ^ 64'h0000_0000_0000_3000);
    for (int index = 0; index < 64; index++) begin
      model.window(line_of(lbn_at(43, 1, 0, index))).fault = FAULT_WALK;
    end
    lookup(lbn_at(43, 0, 0, 7, 3));
    lookup(lbn_at(43, 1, 0, 7, 3));
    update(lbn_at(43, 1, 0, 8, 3), 2, 40'h32_0000, 8'h01);
    lookup(lbn_at(43, 2, 0, 7, 3));
    update(lbn_at(43, 2, 0, 8, 3), 2, 40'h32_0000, 8'h01);
    wait_quiet();

    case_start("errors: pointer check-bit errors");
    for (int level2 = 0; level2 < 3; level2++) begin
      lookup(lbn_at(47, level2, 0, 5, pick(16)));
      update(lbn_at(47, level2, 0, 6, 2), 5, random_chunk(), random_flags());
    end
    wait_quiet();

    // Read beats with IDs above the 32 slots, between the beats of
    // sixteen cold walks
    case_start("errors: read beats with IDs of no read in flight");
    dram.stray_beats = 40;
    for (int i = 0; i < 16; i++) begin
      lookup(lbn_at(48, 0, i, pick(64), pick(16)));
    end
    wait_quiet();
    if (dram.stray_beats != 0) begin
      fail($sformatf("testbench: %0d stray read beats were never sent", dram.stray_beats));
    end
    dram.stray_beats = 0;

    // Overflow leaves the line alone
    case_start("errors: overflow");
    line = lbn_at(42, 0, 2, 3);
    split_window(line[27:4], 40'h40_0000, 40'h50_0000);
    lookup(line);
    update(line + 28'd4, 1, 40'h60_0000, 8'h01);
    lookup(line + 28'd4);
    update(line + 28'd10, 0, '0, 8'h00);
    update(line + 28'd2, 9, 40'h61_0000, 8'h01);
    lookup(line + 28'd2);
    wait_quiet();
    if (model.overflow_count < 2) begin
      fail("the overflow case did not overflow in the model");
    end

    // AXI read error on a leaf group and on an interior group
    case_start("errors: read responses with SLVERR");
    line = lbn_at(42, 0, 2, 20);
    dram.read_error[group_of(line)] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      model.window(line[27:4] + 24'(i)).fault = FAULT_WALK;
      lookup(line + 28'(16 * i + pick(16)));
    end
    update(line + 28'h11, 2, 40'h33_0000, 8'h01);
    wait_quiet();
    dram.read_error.delete(group_of(line));
    for (int i = 0; i < 4; i++) begin
      model.window(line[27:4] + 24'(i)).fault = FAULT_NONE;
      lookup(line + 28'(16 * i + pick(16)));
    end
    build_leaf(lbn_at(44, 0, 0, 0), 1'b1);
    dram.read_error[level1_nodes[{6'd44, 6'd0}][39:6]] = 1'b1;
    for (int index = 0; index < 64; index++) begin
      model.window(line_of(lbn_at(44, 0, 0, index))).fault = FAULT_WALK;
    end
    lookup(lbn_at(44, 0, 0, 9, 1));
    wait_quiet();

    // A burst cut short with rlast on the third beat
    case_start("errors: rlast in the wrong place");
    line = lbn_at(42, 0, 2, 28);
    dram.rlast_error[group_of(line)] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      model.window(line[27:4] + 24'(i)).fault = FAULT_WALK;
      lookup(line + 28'(16 * i + pick(16)));
    end
    wait_quiet();
    dram.rlast_error.delete();
    for (int i = 0; i < 4; i++) begin
      model.window(line[27:4] + 24'(i)).fault = FAULT_NONE;
      lookup(line + 28'(16 * i + pick(16)));
      random_update(line + 28'(16 * i));
    end
    wait_quiet();

    case_start("errors: S4, SLVERR on the first beat of leaf fetches under full load");
    first_beat_errors(49);

    // Invalid root and level 2 pointers
    case_start("errors: invalid root and level 2 pointers");
    lookup(lbn_at(62, 3, 4, 5, 6));
    update(lbn_at(62, 3, 4, 5, 6), 4, 40'h35_0000, 8'h01);
    lookup(lbn_at(62, 3, 4, 5, 6));
    wait_quiet();

    // Write error on a write-through
    // A second walk reaches the level 1 group of the first while it is in
    // flight. Its delay is swept so that some of its steps meet the landing
    // of that group, and every other group lands with SLVERR.
    case_start("errors: walks that wait on a landing group");
    dram.read_jitter = 0;
    for (int level2 = 0; level2 < 32; level2++) begin
      logic [27:0] first_walk;
      logic [27:0] second_walk;
      first_walk  = lbn_at(46, level2, 0, 5, pick(16));
      second_walk = lbn_at(46, level2, 1, 9, pick(16));
      if (level2 % 2 == 1) begin
        dram.read_error[level1_nodes[{6'd46, 6'(level2)}][39:6]] = 1'b1;
        model.window(first_walk[27:4]).fault  = FAULT_WALK;
        model.window(second_walk[27:4]).fault = FAULT_WALK;
      end
      lookup(first_walk);
      idle(366 + level2);
      lookup(second_walk);
      wait_responses();
      dram.read_error.delete(level1_nodes[{6'd46, 6'(level2)}][39:6]);
    end
    dram.read_jitter = 8;

    case_start("errors: write-through with SLVERR");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high before any error");
    end
    victim = same_set(45, 0, 12);
    build_leaf(victim, 1'b1);
    lookup(victim);
    wait_responses();
    dram.write_error[model.window(victim[27:4]).address[39:4]] = 1'b1;
    update(victim, 15, 40'h34_0000, 8'h01);
    wait_quiet();
    model.window(victim[27:4]).skip_compare       = 1'b1;
    model.window(victim[27:4]).walk_error_allowed = 1'b1;
    idle(200);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    reg_expect(REG_WERR_LINE, {1'b1, 7'h0, victim[27:4]});
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low after a write error with the interrupt enabled");
    end
    walk_errors = status_count[ST_WALK_ERROR];
    evict_set(45, 1, 12, 12);
    lookup(victim + 28'd4);
    lookup(victim + 28'd9);
    wait_responses();
    $display("NOTE %0d of 2 lookups of the failed line ended with WALK_ERROR",
             status_count[ST_WALK_ERROR] - walk_errors);
    walk_errors = status_count[ST_WALK_ERROR];
    update(victim + 28'd2, 1, 40'h36_0000, 8'h01);
    wait_responses();
    if (status_count[ST_WALK_ERROR] == walk_errors) begin
      fail("an update of the line in WERR_LINE did not end with WALK_ERROR");
    end

    // Clearing the error
    reg_write_checked(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    reg_expect(REG_WERR_LINE, 32'h0, 32'h8000_0000);
    idle(50);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq still high after IRQ_STATUS was cleared");
    end
    dram.write_error.delete();

    // An error on a journal burst sets WRITE_ERROR only
    case_start("errors: journal burst with SLVERR");
    dram.write_error[JOURNAL_ADDRESS[39:4]] = 1'b1;
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h1);
    idle(600);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    reg_expect(REG_WERR_LINE, 32'h0, 32'h8000_0000);
    reg_write_checked(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    dram.write_error.delete();
    check_dram_lines();
  endtask

  // --------------------------------------------------------------------------
  // Run: full
  // --------------------------------------------------------------------------
  // Four lines of one set go pending while a fifth line E of that set is
  // filled and updated, so that E is not installed and its replays merge
  // into the held copy (plan rule 4). Each of the four lines is cached, and
  // an UPDATE of its whole window leaves a line write whose response the
  // DRAM holds back, so that its leaf group's count stays above zero. A cold
  // line of each group then waits for the group's fetch, and 40 cycles later
  // an UPDATE of blocks 12 to 15 of each of the four lines waits in that
  // group's entry with its line pending in its way. E's fetch is not held,
  // so its LINE head meets four pending ways. An UPDATE of E's whole window
  // merges into the held copy, and the LOOKUP behind it reads the merge.
  // Once the write responses are released, the four lines replay their
  // UPDATEs against their own cached lines, which E's merge must not have
  // touched, and a later LOOKUP of E must fetch E again, since E was never
  // installed. Whole-window UPDATEs never overflow, and blocks 12 to 15 of
  // a line that holds one extent split it in two, so every UPDATE here
  // writes its line.
  task automatic update_held_line(input int level3);
    logic [27:0] lines [4];
    logic [27:0] extra;
    logic [33:0] extra_group;
    int          extra_fetches;
    for (int k = 0; k < 4; k++) begin
      lines[k] = same_set(level3, k, 16);
      lookup(lines[k]);
    end
    extra = same_set(level3, 4, 16);
    lookup(extra + 28'h200);
    wait_responses();

    dram.read_jitter = 0;
    dram.hold_b      = 1'b1;
    for (int k = 0; k < 4; k++) begin
      update(lines[k], 15, 40'h1B_0000 + 40'(k * 256), 8'h01);
    end
    wait_responses();
    for (int k = 0; k < 4; k++) begin
      lookup(lines[k] + 28'h10);
    end
    for (int k = 0; k < 4; k++) begin
      update(lines[k] + 28'd12, 3, 40'h1D_0000 + 40'(k * 256), 8'h01, k == 0 ? 40 : 0);
    end
    lookup(extra + 28'd5);
    update(extra, 15, 40'h1A_0000, 8'h01);
    lookup(extra + 28'd3);
    wait_outstanding(8, 3000);
    dram.hold_b = 1'b0;
    wait_quiet();

    extra_group   = group_of(extra);
    extra_fetches = fetches_of(extra_group);
    for (int k = 0; k < 4; k++) begin
      lookup(lines[k] + 28'd2);
      lookup(lines[k] + 28'd13);
    end
    lookup(extra + 28'd4);
    update(extra + 28'd9, 1, 40'h1C_0000, 8'h01);
    lookup(extra + 28'd9);
    wait_quiet();
    if (fetches_of(extra_group) == extra_fetches) begin
      fail("the fifth line of a set whose four ways were pending was installed: a later LOOKUP of it fetched nothing");
    end
    dram.read_jitter = 8;
    check_dram_lines();
  endtask

  // Replays of three waiters a line while the east link is mostly stalled,
  // so that the walk runs out of fill credits in the middle and at the end
  // of its sequences
  task automatic replays_without_credit(input int level3);
    ext_stall_percent = 85;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 3; j++) begin
        lookup(lbn_at(level3, 0, 0, 4 * i, pick(16)), pick(16));
      end
    end
    random_update(lbn_at(level3, 0, 0, 4));
    lookup(lbn_at(level3, 0, 0, 4, pick(16)));
    wait_responses();
    ext_stall_percent = 0;
    wait_quiet();
  endtask

  // Tags of two sets of four ways, the second set the complement of the
  // first. Their root indexes lie in groups that no other case of the run
  // reads, so that the leaf nodes can be made when the case starts.
  localparam logic [13:0] WAY_TAGS [8] = '{14'h2B1C, 14'h1E66, 14'h2561, 14'h1D53,
                                           14'h14E3, 14'h2199, 14'h1A9E, 14'h22AC};

  function automatic logic [27:0] way_line(input int tag_index, input int index);
    return {WAY_TAGS[tag_index], tag_index < 4 ? 4'd10 : 4'd12, 6'(index + 4), 4'(pick(16))};
  endfunction

  // Eight lines of each set are installed one leaf node at a time into
  // sets that no other case of the run uses, so that every tag bit is seen
  // as 0 and as 1 in every way. Lookups and UPDATEs of resident lines with
  // known leaf addresses must then read nothing.
  task automatic tag_bits_in_every_way();
    for (int tag_index = 0; tag_index < 8; tag_index++) begin
      build_leaf(way_line(tag_index, 0), 1'b1);
    end
    for (int tag_index = 0; tag_index < 8; tag_index++) begin
      for (int index = 0; index < 8; index++) begin
        lookup(way_line(tag_index, index));
      end
      wait_responses();
    end

    dram.clear_statistics();
    for (int tag_index = 0; tag_index < 8; tag_index++) begin
      for (int index = 0; index < 8; index++) begin
        lookup(way_line(tag_index, index), pick(16));
      end
    end
    wait_responses();
    if (dram.fetch_count != 0) begin
      fail($sformatf("lookups of 64 resident lines made %0d fetches", dram.fetch_count));
    end

    for (int tag_index = 0; tag_index < 8; tag_index++) begin
      for (int index = 0; index < 8; index++) begin
        random_update(way_line(tag_index, index));
      end
    end
    wait_quiet();
    for (int tag_index = 0; tag_index < 8; tag_index++) begin
      for (int index = 0; index < 8; index++) begin
        lookup(way_line(tag_index, index));
      end
    end
    wait_quiet();
    if (dram.fetch_count != 0) begin
      fail($sformatf("UPDATEs and lookups of 64 resident lines made %0d fetches", dram.fetch_count));
    end
    check_dram_lines();
  endtask

  // Bank 0 fills its pending table while the walk's miss table is full of
  // walks, so that later misses wait in the allocation list. Entry 0
  // holds line E, and the four ways of E's set go pending in entries 4 and
  // 26 to 28 before E's line arrives, so E must not be installed. The first
  // three of those UPDATEs have a lookup of block 0 behind them, outside
  // their range, whose left count must still see the blocks that the UPDATE
  // mapped. The last is followed by a miss to another set, which waits for
  // a free entry while E's line arrives.
  task automatic deep_pending_table(input int level3);
    logic [27:0] fill_line;
    logic [27:0] ways [4];

    fill_line = lbn_at(level3 + 4, 0, 9, 4);
    for (int k = 0; k < 4; k++) begin
      ways[k] = lbn_at(level3 + k, 0, 9, 4);
      build_leaf(ways[k], 1'b0);
    end
    build_leaf(fill_line, 1'b1);
    for (int level1 = 0; level1 < 2; level1++) begin
      build_leaf(lbn_at(level3 + 5, 0, 2 + level1, 0), 1'b1);
      build_leaf(lbn_at(level3 + 6, 0, level1, 0), 1'b1);
    end

    // Resident ways, and the leaf address of line E in the leaf table
    for (int k = 0; k < 4; k++) begin
      lookup(ways[k] + 28'(pick(16)));
      wait_responses();
    end
    lookup(fill_line + 28'h40);
    wait_quiet();

    // 28 cold walks of bank 1, then entries 0 to 3 take the last four
    for (int i = 0; i < 28; i++) begin
      lookup(lbn_at(level3 + 6, 0, i / 16, 4 * (i % 16) + 1, pick(16)));
    end
    idle(60);
    lookup(fill_line + 28'(pick(16)));
    for (int i = 0; i < 3; i++) begin
      lookup(lbn_at(level3 + 5, 0, 2, 4 * i, pick(16)));
    end
    idle(20);

    // Entry 4, then 21 cold lines, then entries 26 to 28
    update(ways[0] + 28'd8, 7, random_chunk(), 8'h01);
    lookup(ways[0]);
    for (int i = 3; i < 24; i++) begin
      lookup(lbn_at(level3 + 5, 0, 2 + i / 16, 4 * (i % 16), pick(16)));
    end
    for (int k = 1; k < 4; k++) begin
      update(ways[k] + 28'd8, 7, random_chunk(), 8'h01);
      lookup(k < 3 ? ways[k] : lbn_at(level3 + 5, 0, 3, 40));
    end
    wait_quiet();

    for (int k = 0; k < 4; k++) begin
      lookup(ways[k] + 28'(pick(16)));
    end
    lookup(fill_line + 28'(pick(16)));
    wait_quiet();
    check_dram_lines();
  endtask

  // Thirteen walks slowed in DRAM hold most of entries 0 to 13 while random
  // lookups and UPDATEs on the four lines of 20 groups run on the others.
  // Two lines then take a stream of lookups each. Three rounds over 48 more
  // groups, on three lines of each, keep the allocation list full for
  // several fetches, so that its passes give out every entry from 14 to 31
  // and move later waiters to them. A stream of UPDATEs of single blocks
  // meets them.
  function automatic logic [27:0] slow_line(input int level3, input int i);
    return lbn_at(level3, 1, i / 8, 8 * (i % 8));
  endfunction

  function automatic logic [27:0] busy_line(input int level3, input int group, input int line);
    return lbn_at(level3, 0, group / 16, 4 * (group % 16) + line);
  endfunction

  function automatic void plan_high_entries(input int level3);
    for (int i = 0; i < 2; i++) begin
      build_leaf(slow_line(level3, 8 * i), 1'b1);
    end
    for (int i = 0; i < 5; i++) begin
      build_leaf(busy_line(level3, 16 * i, 0), 1'b1);
    end
  endfunction

  task automatic high_entries(input int level3);
    for (int group = 0; group < 20; group += 2) begin
      lookup(busy_line(level3, group, group % 4), pick(16));
    end
    for (int group = 32; group < 80; group += 16) begin
      lookup(busy_line(level3, group, 0), pick(16));
    end
    lookup(slow_line(level3, 0) + 28'h40);
    lookup(slow_line(level3, 8) + 28'h40);
    wait_quiet();

    for (int i = 0; i < 13; i++) begin
      dram.read_delay[group_of(slow_line(level3, i + 1))] = 9000;
      lookup(slow_line(level3, i + 1) + 28'(pick(16)), pick(16));
    end
    idle(40);
    for (int i = 0; i < 500; i++) begin
      logic [27:0] line;
      line = busy_line(level3, pick(20), pick(4));
      if (pick(3) == 0) begin
        random_update(line, pick(4) == 0 ? pick(8) : 0);
      end else begin
        lookup(line + 28'(pick(16)), pick(16), pick(4) == 0 ? pick(8) : 0);
      end
    end
    for (int i = 0; i < 120; i++) begin
      lookup(busy_line(level3, 20 + i % 2, 1) + 28'(pick(16)), pick(16), pick(3));
    end
    for (int round = 0; round < 3; round++) begin
      for (int group = 0; group < 48; group++) begin
        if (round == 1 && group % 3 == 0) begin
          update(busy_line(level3, 32 + group, (group + round) % 4), 15, random_chunk(), random_flags());
        end else begin
          lookup(busy_line(level3, 32 + group, (group + round) % 4) + 28'(pick(16)), pick(16));
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      update(busy_line(level3, 22, 2) + 28'(i), 0, random_chunk(), random_flags(), pick(12));
    end
    wait_responses(30000);
    dram.read_delay.delete();
    wait_quiet();
    check_dram_lines();
  endtask

  // Every close row taken. The four lines of 48 groups under three leaf
  // nodes, one line in each bank, are made resident. With the east link
  // stalled for 90% of cycles, each line then takes an UPDATE of the whole
  // window, so the groups' sequences and markers queue behind the
  // responses, the four close rows fill, and entries keep their owed
  // closes until a row is free or their last CLOSE is sent. Lookups of the
  // lines follow in random order through the drain, many of them while
  // their line is pending with the UPDATE not yet replayed, so a line
  // closed early would answer from its old copy. Once the walk has closed
  // everything, every line hits in its bank and goes to the walk no more.
  function automatic logic [27:0] closing_line(input int level3, input int group, input int line);
    return lbn_at(level3, 0, group / 16, 4 * (group % 16) + line);
  endfunction

  task automatic closes_with_rows_taken(input int level3);
    logic [31:0] parks;
    int          order [$];
    for (int group = 0; group < 48; group++) begin
      for (int line = 0; line < 4; line++) begin
        lookup(closing_line(level3, group, line) + 28'(pick(16)), pick(16));
        order.push_back(4 * group + line);
      end
    end
    wait_quiet();

    ext_stall_percent = 90;
    for (int group = 0; group < 48; group++) begin
      for (int line = 0; line < 4; line++) begin
        update(closing_line(level3, group, line), 15, random_chunk(), random_flags());
      end
    end
    for (int i = 191; i > 0; i--) begin
      int other;
      int kept;
      other        = pick(i + 1);
      kept         = order[i];
      order[i]     = order[other];
      order[other] = kept;
    end
    foreach (order[i]) begin
      lookup(closing_line(level3, order[i] / 4, order[i] % 4) + 28'(pick(16)), 0, pick(8));
    end
    wait_responses(30000);
    ext_stall_percent = 0;
    wait_quiet();

    reg_read(REG_PARK_COUNT, parks);
    for (int group = 0; group < 48; group++) begin
      for (int line = 0; line < 4; line++) begin
        lookup(closing_line(level3, group, line) + 28'(pick(16)));
      end
    end
    wait_responses();
    reg_expect(REG_PARK_COUNT, parks);
    check_dram_lines();
  endtask

  // Close answers on every miss entry. Each of 32 groups under two leaf
  // nodes has three lines cached and one cold. The cold line's fetch is
  // slowed in DRAM past the last group, so its entry stays valid and the
  // next group takes the next entry. While the fetch waits, each cached
  // line takes two UPDATEs with lookups of their blocks behind them. A
  // close sent ahead of its line's replays would let a lookup read the old
  // line, and a close lost leaves the line pending, so a later lookup of
  // it parks.
  function automatic logic [27:0] entry_line(input int level3, input int group, input int bank);
    return lbn_at(level3, 0, group / 16, 4 * (group % 16) + bank);
  endfunction

  // Bank 1 takes the cold lines of most groups, and bank 3 of every fourth,
  // so that neither pending table runs out of room
  function automatic int cold_bank(input int group);
    return (group % 4 == 1) ? 3 : 1;
  endfunction

  function automatic void plan_entry_closes(input int level3);
    build_leaf(entry_line(level3, 0, 0), 1'b1);
    build_leaf(entry_line(level3, 16, 0), 1'b1);
  endfunction

  task automatic wait_outstanding(input int count, input int timeout = 5000);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || presenting || outstanding > count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        abort($sformatf("timeout: %0d requests outstanding after %0d cycles, expected %0d", outstanding,
                        timeout, count));
      end
    end
  endtask

  // Waits until every request to the group is answered but those of one
  // line, whose fetch is held back
  task automatic wait_group(input logic [27:0] lbn, input int held_bank, input int timeout = 5000);
    longint start;
    bit     busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = send_queue.size() > 0 || presenting;
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_busy[tag] && accept_cycle[tag] >= 0
            && expected[tag].word[RSP_LBN_LSB + 6 +: 22] == lbn[27:6]
            && expected[tag].word[RSP_LBN_LSB + 4 +: 2] != 2'(held_bank)) begin
          busy = 1'b1;
        end
      end
      if (cycle - start > timeout) begin
        abort($sformatf("timeout: requests to group %h outstanding after %0d cycles", lbn[27:6], timeout));
      end
    end while (busy);
  endtask

  task automatic closes_on_every_entry(input int level3);
    logic [31:0] parks;
    int          cold;
    int          last;

    for (int group = 0; group < 32; group++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank != cold_bank(group)) begin
          lookup(entry_line(level3, group, bank) + 28'(pick(16)));
        end
      end
    end
    wait_quiet();

    for (int group = 0; group < 32; group++) begin
      dram.read_delay[group_of(entry_line(level3, group, 0))] = 9000;
    end
    for (int group = 0; group < 32; group++) begin
      cold = cold_bank(group);
      last = (cold == 3) ? 2 : 3;
      lookup(entry_line(level3, group, cold) + 28'(pick(16)));
      for (int bank = 0; bank < 4; bank++) begin
        if (bank != cold) begin
          update(entry_line(level3, group, bank) + 28'd8, 7, random_chunk(), random_flags());
          for (int i = 0; i < ((bank == last) ? 12 : 3); i++) begin
            lookup(entry_line(level3, group, bank) + 28'(8 + pick(8)), 0, pick(4));
          end
          update(entry_line(level3, group, bank) + 28'd12, 3, random_chunk(), random_flags(), pick(8));
          lookup(entry_line(level3, group, bank) + 28'(12 + pick(4)), 0, pick(4));
        end
      end
      wait_outstanding(group + 1);
      idle(40);
    end

    // Closes behind long sequences, while the slow fetches still hold the
    // entries. Lines 0 and 2 of every group are cached, and line 3 of every
    // even group.
    for (int group = 0; group < 32; group++) begin
      if (group % 2 == 0) begin
        // Line 3 takes an UPDATE with lines 0 and 2 right behind it, and
        // four lookups of the cold line follow. Line 0's sequence walks
        // those waiters, so line 3's marker closes line 3 while line 2's
        // UPDATE is still listed. A close of line 2 sent then would end its
        // pending state ahead of the replay, and the lookups of line 2
        // behind would read the line without the UPDATE.
        update(entry_line(level3, group, 3) + 28'd4, 3, 40'h34_0000 + 40'(group), 8'h01);
        update(entry_line(level3, group, 0) + 28'd4, 3, 40'h35_0000 + 40'(group), 8'h01);
        update(entry_line(level3, group, 2), 15, 40'h36_0000 + 40'(group * 16), 8'h01);
        for (int i = 0; i < 4; i++) begin
          lookup(entry_line(level3, group, 1) + 28'(i));
        end
        for (int i = 0; i < 24; i++) begin
          lookup(entry_line(level3, group, 2) + 28'(4 + i % 4), 0, (i == 0) ? 0 : 4);
        end
      end else begin
        // Lines 0 and 2 take UPDATEs behind one of line 3 of the group
        // below, whose lookups then wait for its marker. Their long sequence
        // holds the sender while both markers come back, so the entry owes
        // two closes at once, and the close of line 0, sent first, must
        // leave line 2's owed.
        update(entry_line(level3, group - 1, 3), 3, 40'h30_0000 + 40'(group), 8'h01);
        update(entry_line(level3, group, 0) + 28'd4, 3, 40'h31_0000 + 40'(group), 8'h01);
        update(entry_line(level3, group, 2) + 28'd4, 3, 40'h32_0000 + 40'(group), 8'h01);
        for (int i = 0; i < 20; i++) begin
          lookup(entry_line(level3, group - 1, 3) + 28'(i % 4));
        end
        wait_group(entry_line(level3, group - 1, 0), cold_bank(group - 1));
      end
      wait_group(entry_line(level3, group, 0), cold_bank(group));
      idle(60);
    end
    wait_responses();
    dram.read_delay.delete();
    wait_quiet();

    reg_read(REG_PARK_COUNT, parks);
    for (int group = 0; group < 32; group++) begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup(entry_line(level3, group, bank) + 28'(pick(16)));
      end
    end
    wait_responses();
    reg_expect(REG_PARK_COUNT, parks);
    check_dram_lines();
  endtask

  // An UPDATE of a cached line needs only the line's address, so the walk
  // answers it with ADDR and fetches nothing, also on an entry whose last
  // use handed a line of the same bank over at its fetch's last beat. Each
  // step hands over a cold line of bank 3 from leaf node 0 or 1, holds the
  // next entry with a slow fetch from node 2 or 3, and then sends the
  // UPDATE, which takes the entry just handed over, because a free entry is
  // given out lowest first. The steps reach the entries in turn and leave
  // 31 slow fetches, so a last cold line must find the 32nd entry free.
  // UPDATEs of eight handed lines then find no free entry, and the
  // allocation pass gives them entries, again with no fetch.
  function automatic logic [27:0] handed_line(input int level3, input int step);
    return lbn_at(level3, 0, step / 16, 4 * (step % 16) + 3);
  endfunction

  function automatic logic [27:0] holding_line(input int level3, input int step);
    return lbn_at(level3, 0, 2 + step / 16, 4 * (step % 16) + 1 + step % 2);
  endfunction

  // Empty windows, so that the case before keeps its random stimulus
  function automatic void plan_handed_hits(input int level3);
    for (int node = 0; node < 4; node++) begin
      build_leaf(lbn_at(level3, 0, node, 0), 1'b0);
    end
  endfunction

  function automatic void expect_no_fetch(input logic [27:0] lbn, input int earlier, input string name);
    if (fetches_of(group_of(lbn)) != earlier) begin
      fail($sformatf("%s: the UPDATE of cached line %h fetched its group %0d times, expected none", name,
                     line_of(lbn), fetches_of(group_of(lbn)) - earlier));
    end
  endfunction

  task automatic hits_on_handed_entries(input int level3);
    logic [27:0] cached;
    int          earlier [8];

    // Leaf nodes known, and the first UPDATE's line cached
    for (int node = 0; node < 4; node++) begin
      lookup(lbn_at(level3, 0, node, 60));
    end
    lookup(lbn_at(level3, 0, 3, 63));
    wait_quiet();

    dram.read_latency = 40;
    dram.clear_statistics();
    for (int step = 0; step < 31; step++) begin
      dram.read_delay[group_of(holding_line(level3, step))] = 7000;
    end
    cached = lbn_at(level3, 0, 3, 63);
    for (int step = 0; step < 31; step++) begin
      lookup(handed_line(level3, step) + 28'(pick(16)));
      wait_outstanding(step);
      lookup(holding_line(level3, step) + 28'(pick(16)));
      earlier[0] = fetches_of(group_of(cached));
      update(cached + 28'(pick(8)), 7, random_chunk(), random_flags(), 12);
      wait_outstanding(step + 1);
      expect_no_fetch(cached, earlier[0], $sformatf("step %0d", step));
      cached = handed_line(level3, step);
    end
    lookup(handed_line(level3, 31) + 28'(pick(16)));
    wait_outstanding(31);
    if (dram.peak_in_flight != 32) begin
      fail($sformatf("31 slow fetches and a cold line kept %0d fetches in flight at peak, expected 32",
                     dram.peak_in_flight));
    end

    for (int i = 0; i < 8; i++) begin
      earlier[i] = fetches_of(group_of(handed_line(level3, 24 + i)));
      update(handed_line(level3, 24 + i) + 28'(pick(8)), 7, random_chunk(), random_flags());
    end
    wait_outstanding(31);
    for (int i = 0; i < 8; i++) begin
      expect_no_fetch(handed_line(level3, 24 + i), earlier[i], "listed");
    end
    wait_responses();
    dram.read_delay.delete();
    dram.read_latency = 380;
    wait_quiet();
    check_dram_lines();
  endtask

  task automatic run_entries();
    plan_entry_closes(62);
    plan_handed_hits(61);
    case_start("entries: close answers on every miss entry");
    closes_on_every_entry(62);
    case_start("entries: hit misses on entries freed by hand-overs");
    hits_on_handed_entries(61);
  endtask

  task automatic run_full();
    int          first_batch;
    int          second_batch;

    dram.read_jitter = 8;
    build_leaf(lbn_at(50, 0, 0, 0), 1'b1);
    for (int i = 0; i < 17; i++) begin
      build_leaf(lbn_at(51, i, 0, 0), 1'b1);
    end
    build_leaf(lbn_at(52, 0, 0, 0), 1'b1);
    for (int i = 0; i < 40; i++) begin
      build_leaf(lbn_at(53, i % 8, i / 8, 0), 1'b1);
    end
    plan_case_6(54);
    plan_same_set(55, 0, 5, 16);
    build_leaf(lbn_at(56, 0, 0, 0), 1'b1);
    plan_high_entries(57);
    for (int leaf = 0; leaf < 3; leaf++) begin
      build_leaf(lbn_at(59, 0, leaf, 0), 1'b1);
    end

    // The pending table starts empty here, so its entries are taken in
    // order. The random streams are put back afterwards, so that the cases
    // behind see the traffic that they were written for.
    case_start("full: lookups behind UPDATEs with a bank's pending table nearly full");
    begin
      int unsigned saved_state;
      int unsigned saved_dram_state;
      saved_state      = random_state;
      saved_dram_state = dram.random_state;
      deep_pending_table(8);
      random_state      = saved_state;
      dram.random_state = saved_dram_state;
    end

    case_start("full: 200 lookups to one cold line");
    case_l1(50, 200);

    // 17 updates to cold lines, every hazard slot busy for a fetch. The
    // west link may take a few words into its input buffer, but then it
    // must stall until a slot frees.
    case_start("full: 17 updates in flight");
    accept_history.delete();
    response_history.delete();
    for (int i = 0; i < 17; i++) begin
      update(lbn_at(51, i, 0, i, 2), 3, 40'h40_0000 + 40'(i * 64), 8'h01);
    end
    for (int i = 0; i < 8; i++) begin
      lookup(lbn_at(50, 0, 0, 6, i));
    end
    idle(100);
    reg_expect(REG_STATUS, {23'h0, 5'd16, 4'h0}, 32'h1F0);
    wait_quiet();
    begin
      int early;
      early = 0;
      foreach (accept_history[i]) begin
        if (accept_history[i] < response_history[0]) begin
          early++;
        end
      end
      $display("NOTE %0d of 25 requests accepted before the first update finished", early);
      if (early >= 25) begin
        fail("the west link took a 17th update and everything behind it with every hazard slot busy");
      end
    end
    reg_expect(REG_STATUS, 32'h1, 32'h1F1);
    check_dram_lines();

    // Both journal batches busy with the B channel held
    case_start("full: both journal batches busy");
    build_leaf(lbn_at(52, 0, 0, 0), 1'b1);
    for (int index = 0; index < 64; index++) begin
      lookup(lbn_at(52, 0, 0, index));
    end
    wait_quiet();
    dram.hold_b = 1'b1;
    for (int i = 0; i < 4; i++) begin
      random_update(lbn_at(52, 0, 0, i));
    end
    wait_responses();
    idle(100);
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h1);
    first_batch = model.journal_records.size();
    for (int i = 0; i < 4; i++) begin
      update(lbn_at(52, 0, 0, 8 + i), 15, random_chunk(), random_flags());
    end
    wait_responses();
    idle(100);
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h1);
    second_batch = model.journal_records.size() - first_batch;
    idle(300);
    reg_expect(REG_STATUS, 32'h6, 32'h6);
    for (int i = 0; i < 40; i++) begin
      if (i % 4 == 0) begin
        random_update(lbn_at(52, 0, 0, 16 + i % 48));
      end else begin
        lookup(lbn_at(52, 0, 0, pick(64), pick(16)));
      end
    end
    idle(400);
    dram.hold_b = 1'b0;
    wait_quiet();
    reg_expect(REG_STATUS, 32'h0, 32'h6);
    reg_expect(REG_JOURNAL_COUNT, 32'h2);
    check_journal_batch(0, first_batch);
    check_journal_batch(1, second_batch);
    check_dram_lines();

    // 40 distinct cold groups at once
    case_start("full: miss table full");
    for (int i = 0; i < 40; i++) begin
      build_leaf(lbn_at(53, i % 8, i / 8, 0), 1'b1);
    end
    for (int i = 0; i < 40; i++) begin
      lookup(lbn_at(53, i % 8, i / 8, 4 * pick(16) + pick(4), pick(16)), pick(16));
      if (i % 8 == 3) begin
        random_update(lbn_at(53, i % 8, i / 8, 1));
      end
    end
    wait_quiet();
    case_6(54);

    case_start("full: traffic on high entries behind thirteen slow walks");
    high_entries(57);

    case_start("full: every close row taken, 48 groups closing behind a stalled east link");
    closes_with_rows_taken(59);

    case_start("full: four ways pending, update of a fifth line");
    update_held_line(55);
    case_start("full: replays with the east link mostly stalled");
    replays_without_credit(56);
    case_start("full: every tag bit in every way, resident lines read nothing");
    tag_bits_in_every_way();
  endtask

  // --------------------------------------------------------------------------
  // Run: reopen
  // --------------------------------------------------------------------------
  // A stream of lookups of one cold line puts accesses on both sides of the
  // markers of its sequences, so the line is walked again several times.
  // Once the stream has ended and the walk has closed the line, the line is
  // cached and not pending, so a lookup of it hits in its bank and never
  // goes to the walk.
  task automatic run_reopen();
    logic [27:0] line;
    logic [31:0] parks;

    line = lbn_at(58, 0, 0, 9);
    build_leaf(line, 1'b1);
    dram.read_jitter = 8;

    case_start("reopen: a stream of lookups of one cold line, then one lookup alone");
    for (int i = 0; i < 300; i++) begin
      lookup(line + 28'(pick(16)), pick(16), pick(3));
    end
    wait_quiet();
    reg_read(REG_PARK_COUNT, parks);
    start_measure();
    lookup(line + 28'(pick(16)));
    wait_responses();
    measuring = 1'b0;
    reg_expect(REG_PARK_COUNT, parks);
    if (measured_max_latency > 14) begin
      fail($sformatf("a lookup of the closed line took %0d cycles, more than 14", measured_max_latency));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: replacement
  // --------------------------------------------------------------------------
  // Walks one at a time under one root group and one level 2 group, through
  // 31 level 1 groups whose pointers are all invalid but the first of group
  // 0. A walk of an unmapped line reads the root group, the level 2 group
  // and its level 1 group and fetches no leaf, so its fetch count tells
  // which of them were resident.
  localparam int REPLACEMENT_ROOT = 44;

  function automatic logic [27:0] replacement_line(input int group, input int pointer = 1, input int index = 0);
    return lbn_at(REPLACEMENT_ROOT, group / 8, 8 * (group % 8) + pointer, index, pick(16));
  endfunction

  task automatic walk_fetches(input logic [27:0] lbn, input int fetches, input string name);
    dram.clear_statistics();
    lookup(lbn);
    wait_responses();
    if (dram.fetch_count != fetches) begin
      fail($sformatf("%s: the walk of %h took %0d fetches, expected %0d", name, lbn, dram.fetch_count,
                     fetches));
    end
  endtask

  // After the walks through groups 1 to 21, group 0 is the only resident
  // group with a clear bit, because group 1's fetch found none clear and
  // every other group has been filled or read since. A walk through group
  // 0 sets it, so group 22's fetch clears them all. Walks through groups 0
  // to 20 after group 28's fetch leave group 21 the only one clear, with
  // one slot free. A leaf fetch and group 29's fetch take the free slot,
  // so group 30's fetch must replace group 21.
  task automatic replace_not_recently_used();
    walk_fetches(replacement_line(0, 0), 4, "group 0 and its leaf");
    for (int group = 1; group < 22; group++) begin
      walk_fetches(replacement_line(group), 1, "filling");
    end
    walk_fetches(replacement_line(0), 0, "group 0 again");
    for (int group = 22; group < 29; group++) begin
      walk_fetches(replacement_line(group), 1, "filling after the clear");
    end
    for (int group = 0; group < 21; group++) begin
      walk_fetches(replacement_line(group, 1 + pick(7)), 0, "groups read again");
    end

    walk_fetches(replacement_line(0, 0, 4), 1, "known leaf in the free slot");
    walk_fetches(replacement_line(29), 1, "group 29 in the free slot");
    walk_fetches(replacement_line(30), 1, "group 30 replacing group 21");
    for (int group = 0; group < 31; group++) begin
      if (group != 21) begin
        walk_fetches(replacement_line(group, 1 + pick(7)), 0, "groups kept");
      end
    end
    walk_fetches(replacement_line(21), 1, "group 21 replaced");
  endtask

  task automatic run_replacement();
    build_leaf(replacement_line(0, 0), 1'b1);
    for (int group = 1; group < 31; group++) begin
      void'(ensure_level1(replacement_line(group)));
    end
    dram.read_latency = 20;

    case_start("replacement: a fetch replaces the resident group not read since the bits cleared");
    replace_not_recently_used();
  endtask

  // --------------------------------------------------------------------------
  // Run: rows
  // --------------------------------------------------------------------------
  // Fetches that land while every close row is taken. The lines of 48
  // groups take an UPDATE each behind a stalled east link, as in the case
  // of the full run, so that their markers come back slowly and the close
  // rows stay taken. Cold groups of another leaf node, whose address the
  // walk knows, are looked up in that drain, so that their fetches land in
  // it. Once the walk has closed everything, every line hits in its bank
  // and goes to the walk no more.
  task automatic fetches_with_rows_taken(input int level3);
    logic [31:0] parks;
    int          cold;

    for (int group = 0; group < 48; group++) begin
      for (int line = 0; line < 4; line++) begin
        lookup(closing_line(level3, group, line) + 28'(pick(16)), pick(16));
      end
    end
    lookup(lbn_at(level3, 0, 3, 0) + 28'(pick(16)));
    wait_quiet();

    // UPDATEs go line by line, so that the hazard slots hold 16 groups at
    // once and more groups than rows wait for their markers.
    ext_stall_percent = 90;
    cold = 1;
    for (int line = 0; line < 4; line++) begin
      for (int group = 0; group < 48; group++) begin
        update(closing_line(level3, group, line), 15, random_chunk(), random_flags());
        if ((48 * line + group) % 13 == 4) begin
          lookup(lbn_at(level3, 0, 3, 4 * cold + pick(4)) + 28'(pick(16)));
          cold++;
        end
      end
    end
    wait_responses(30000);
    ext_stall_percent = 0;
    wait_quiet();

    reg_read(REG_PARK_COUNT, parks);
    for (int group = 0; group < 48; group++) begin
      for (int line = 0; line < 4; line++) begin
        lookup(closing_line(level3, group, line) + 28'(pick(16)));
      end
    end
    wait_responses();
    reg_expect(REG_PARK_COUNT, parks);
    check_dram_lines();
  endtask

  task automatic run_rows();
    for (int leaf = 0; leaf < 4; leaf++) begin
      build_leaf(lbn_at(40, 0, leaf, 0), 1'b1);
    end

    case_start("rows: fetches that land while every close row is taken");
    fetches_with_rows_taken(40);
  endtask

  // --------------------------------------------------------------------------
  // Run: handover
  // --------------------------------------------------------------------------
  // Line a of a leaf group is cached and not pending, and line b of the
  // same group is cold in bank 2 with its leaf node address known. A LOOKUP
  // of b sends the group's fetch, three UPDATEs of a are served by ADDR
  // sequences of the group's entry while it is out, and a second LOOKUP of
  // b arrives before its last beat. The first step is the case as found
  // (lines 0x41fd10 and 0x41fd12), and the others sweep the spacings and
  // the read latency. Every request must be answered once, for its own
  // window and in acceptance order, and every line write of a must carry
  // the UPDATEs in acceptance order.
  localparam int HANDOVER_STEPS = 48;

  int handover_misses = 0;

  function automatic logic [27:0] handover_line(input int step, input int bank);
    return lbn_at(16, 31, 52 + (step + 4) / 16, 4 * ((step + 4) % 16) + bank);
  endfunction

  task automatic handover_step(input int step, input int latency, input int to_updates, input int spacing,
                               input int spacing_last, input int to_second, input int offsets [5]);
    logic [27:0] a;
    logic [27:0] b;
    logic [33:0] group;
    longint      first;
    int          errors;
    string       name;

    a     = handover_line(step, 0);
    b     = handover_line(step, 2);
    group = group_of(b);
    name  = $sformatf("handover step %0d (latency %0d, UPDATEs at +%0d +%0d +%0d, second LOOKUP at +%0d)", step,
                      latency, to_updates, to_updates + spacing, to_updates + spacing + spacing_last,
                      to_updates + spacing + spacing_last + to_second);
    lookup(a + 28'(pick(16)));
    wait_quiet();

    dram.read_latency = latency;
    errors = error_count;
    first  = accept_history.size();
    lookup(b + 28'(offsets[0]));
    for (int i = 0; i < 3; i++) begin
      update(a + 28'(offsets[1 + i]), 15 - offsets[1 + i], random_chunk(), random_flags(),
             (i == 0 ? to_updates : (i == 1 ? spacing : spacing_last)) - 1);
    end
    lookup(b + 28'(offsets[4]), 0, to_second - 1);
    wait_answered(2000, name);
    wait_quiet();
    if (step == 0) begin
      $display("NOTE %s: first LOOKUP of b accepted at cycle %0d, fetch AR at +%0d, last beat at +%0d", name,
               accept_history[first], fetch_issue_of(group) - accept_history[first],
               last_beat[group] - accept_history[first]);
    end
    if (error_count != errors) begin
      handover_misses++;
      $display("NOTE %s failed", name);
    end
  endtask

  function automatic longint fetch_issue_of(input logic [33:0] group);
    for (int id = 0; id < 32; id++) begin
      if (fetch_group[id] == group) begin
        return fetch_issue[id];
      end
    end
    return -1;
  endfunction

  task automatic handover_sweep();
    int offsets [5];
    for (int step = 0; step < HANDOVER_STEPS; step++) begin
      build_leaf(handover_line(step, 0), 1'b1);
    end
    offsets = '{12, 9, 8, 5, 11};
    handover_step(0, 31, 9, 3, 3, 13, offsets);
    for (int step = 1; step < HANDOVER_STEPS; step++) begin
      for (int i = 0; i < 5; i++) begin
        offsets[i] = pick(16);
      end
      handover_step(step, 24 + pick(17), 4 + pick(14), 1 + pick(5), 1 + pick(5), 1 + pick(30), offsets);
    end
    dram.read_latency = 380;
    $display("NOTE handover: %0d of %0d steps failed", handover_misses, HANDOVER_STEPS);
    check_dram_lines();
  endtask

  // Six lines of one set and bank, each under its own leaf node, and the
  // other three lines of each one's leaf group take bursts of 24 random
  // requests. The six share four ways, so their LOOKUPs keep fetching
  // groups whose other lines are cached. Half the requests come in runs
  // of a LOOKUP of one of the six, UPDATEs of a line of its group and a
  // second LOOKUP. Read latency, beat holds, write responses and both
  // links stall at random.
  task automatic handover_random(input int level3, input int bursts);
    logic [27:0] lines [$];

    for (int k = 0; k < 6; k++) begin
      for (int bank = 0; bank < 4; bank++) begin
        lines.push_back(same_set(level3, k, 8 + bank));
      end
    end
    for (int k = 0; k < 6; k++) begin
      lookup(lines[4 * k + 1] + 28'(pick(16)));
    end
    wait_quiet();

    dram.read_jitter   = 24;
    dram.random_hold   = 8;
    dram.stall_percent = 10;
    dram.write_jitter  = 60;
    ext_stall_percent  = 20;
    for (int burst = 0; burst < bursts; burst++) begin
      dram.read_latency = 20 + pick(60);
      for (int i = 0; i < 24; i++) begin
        int choice;
        choice = pick(20);
        if (choice < 4 && i < 19) begin
          int k;
          int sibling;
          int count;
          k       = pick(6);
          sibling = 1 + pick(3);
          count   = 1 + pick(3);
          lookup(lines[4 * k] + 28'(pick(16)), pick(16), pick(3));
          for (int j = 0; j < count; j++) begin
            random_update(lines[4 * k + sibling], pick(6));
          end
          lookup(lines[4 * k] + 28'(pick(16)), 0, pick(24));
          i += count + 1;
        end else if (choice < 9) begin
          lookup(lines[4 * pick(6)] + 28'(pick(16)), pick(16), pick(3));
        end else if (choice < 15) begin
          random_update(lines[4 * pick(6) + 1 + pick(3)], pick(3));
        end else if (choice < 18) begin
          lookup(lines[4 * pick(6) + 1 + pick(3)] + 28'(pick(16)), pick(16), pick(3));
        end else begin
          random_update(lines[4 * pick(6)], pick(3));
        end
      end
      wait_answered(8000, $sformatf("handover burst %0d", burst));
    end
    ext_stall_percent  = 0;
    wait_quiet();
    dram.read_latency  = 380;
    dram.read_jitter   = 0;
    dram.random_hold   = 0;
    dram.stall_percent = 0;
    dram.write_jitter  = 0;
    check_dram_lines();
  endtask

  task automatic run_handover();
    plan_same_set(17, 0, 6, 8);

    case_start("handover: fetch handed over at its last beat while ADDR sequences of the group are sent");
    handover_sweep();
    case_start("handover: six lines of one set and bank in flight, random fabric delays");
    handover_random(17, 100);
  endtask

  // --------------------------------------------------------------------------
  // Run: fail_retry
  // --------------------------------------------------------------------------
  // Leaf group G of a known leaf node has its four lines cold. They take
  // LOOKUPs and UPDATEs (three in ten) at random offsets and lengths, one
  // every 1 to 4 cycles for 3000 cycles, and the first fetch of G returns
  // SLVERR on its first beat. A request accepted up to fail_window cycles
  // after that beat may end with WALK_ERROR and change nothing, and every
  // later one must walk again and end with its normal response. In the
  // second form, UPDATEs of cached lines in eight other groups go ahead
  // with the write responses 800 cycles late, so that the walk's sender
  // waits on its write count from about the failing beat on.
  localparam int FAIL_STREAM_CYCLES = 3000;

  // Outcomes of a stream around a failing fetch of group, in acceptance
  // order. A request of the group accepted up to fail_window cycles after
  // the failing beat may end with WALK_ERROR and change nothing, and every
  // other one must end with its normal response.
  task automatic settle_failed_stream(input string name, input logic [33:0] group, input int fail_window);
    longint      failed_at;
    longint      last_error;
    int          walk_errors;
    int          late_successes;
    int          late_errors;

    failed_at = error_beat.exists(group) ? error_beat[group] : -1;
    if (failed_at < 0) begin
      fail($sformatf("%s: no fetch of group %h returned SLVERR", name, {group, 6'b0}));
      failed_at = cycle;
    end
    walk_errors    = 0;
    late_successes = 0;
    late_errors    = 0;
    last_error     = -1000000;
    settle_later   = 1'b0;
    foreach (settle_request[i]) begin
      logic [127:0] request;
      logic [127:0] word;
      logic [127:0] form;
      expectation_t expectation;
      request = settle_request[i];
      word    = settle_response[i];
      if (!settle_answered[i]) begin
        continue;
      end
      form                                   = '0;
      form[RSP_TAG_LSB +: REQ_TAG_W]          = request[REQ_TAG_LSB +: REQ_TAG_W];
      form[RSP_OP_BIT]                       = request[REQ_OP_BIT];
      form[RSP_LBN_LSB +: LBN_W]             = request[REQ_LBN_LSB +: LBN_W];
      if (word[RSP_STATUS_LSB +: 3] == ST_WALK_ERROR && group_of(request[REQ_LBN_LSB +: LBN_W]) == group) begin
        form[RSP_STATUS_LSB +: 3] = ST_WALK_ERROR;
        walk_errors++;
        if (word !== form) begin
          fail($sformatf("%s: WALK_ERROR response %s, expected %s", name, show_response(word), show_response(form)));
        end
        if (settle_accepted[i] - failed_at > last_error) begin
          last_error = settle_accepted[i] - failed_at;
        end
        if (settle_accepted[i] > failed_at + fail_window) begin
          late_errors++;
          if (late_errors <= 5) begin
            fail($sformatf("%s: request accepted %0d cycles after the failing beat ended with WALK_ERROR %s",
                           name, settle_accepted[i] - failed_at,
                           $sformatf("(window %0d): %s", fail_window, show_response(word))));
          end
        end
        continue;
      end
      expectation = model.apply(request);
      if (((word ^ expectation.word) & expectation.mask) != '0) begin
        fail($sformatf("%s: response %s, expected %s", name, show_response(word), show_response(expectation.word)));
      end
      if (expectation.wrote) begin
        keep_line_image(request);
      end
      if (settle_accepted[i] > failed_at) begin
        late_successes++;
      end
    end
    $display("NOTE %s: %0d requests, failing beat at cycle %0d, %0d WALK_ERROR", name, settle_request.size(),
             failed_at, walk_errors);
    $display("NOTE %s: the latest WALK_ERROR accepted at %0d cycles from the beat, %0d accepted after it ended normally",
             name, last_error, late_successes);
    if (late_errors > 0) begin
      $display("NOTE %s: %0d requests accepted more than %0d cycles after the failing beat ended with WALK_ERROR",
               name, late_errors, fail_window);
    end
    settle_request.delete();
    settle_accepted.delete();
    settle_response.delete();
    settle_answered.delete();
  endtask

  task automatic failed_walk_stream(input int level3, input bit hold_writes, input int fail_window);
    logic [27:0] group_line;
    logic [33:0] group;
    logic [27:0] line;
    longint      start;
    string       name;

    name       = hold_writes ? "fail_retry, writes held" : "fail_retry";
    group_line = lbn_at(level3, 0, 0, 4);
    group      = group_of(group_line);
    lookup(lbn_at(level3, 0, 0, 60, pick(16)));
    if (hold_writes) begin
      for (int k = 0; k < 8; k++) begin
        lookup(lbn_at(level3, 0, 1, 4 * k, pick(16)));
      end
    end
    wait_quiet();

    // The stream starts behind the UPDATEs of eight other groups, whose
    // replays take seven count rows and hold the sender on the eighth.
    dram.read_latency      = 60;
    dram.next_error[group] = 1'b1;
    if (hold_writes) begin
      dram.write_latency = 800;
      for (int k = 0; k < 8; k++) begin
        update(lbn_at(level3, 0, 1, 4 * k), 15, random_chunk(), random_flags());
      end
    end
    while (send_queue.size() > 0 || presenting) begin
      @(posedge clk);
    end

    // Stream, settled once every response is in
    settle_later = 1'b1;
    start        = cycle;
    while (cycle - start < FAIL_STREAM_CYCLES) begin
      line = group_line + 28'(16 * pick(4));
      if (pick(10) < 3) begin
        random_update(line, pick(4));
      end else begin
        lookup(line + 28'(pick(16)), pick(16), pick(4));
      end
      while (send_queue.size() > 0) begin
        @(posedge clk);
      end
    end
    wait_answered(20000, name);

    settle_failed_stream(name, group, fail_window);

    wait_quiet(60000);
    dram.read_latency  = 380;
    dram.write_latency = 24;
    check_dram_lines();
  endtask

  // The walk fails while three lines of its group are cached. Each step
  // takes a leaf group whose other three lines are cached and one cold, so
  // that the LOOKUPs of the cold line fetch the group and the fetch returns
  // SLVERR on its first beat. LOOKUPs and UPDATEs of the whole window go to
  // the group's four lines at random for 1000 cycles, with UPDATEs of the
  // cached lines of 16 other groups among them, so that the sender takes
  // the failed entry's lines one at a time. A listed UPDATE of a cached line
  // must be answered and seen by every later LOOKUP of the line, which
  // would otherwise hit in its bank.
  localparam int FAIL_CACHED_STEPS  = 12;
  localparam int FAIL_CACHED_CYCLES = 1000;

  function automatic logic [27:0] fail_cached_line(input int level3, input int step, input int line);
    return lbn_at(level3, 0, 0, 4 * step + line);
  endfunction

  function automatic logic [27:0] fail_cached_other(input int level3, input int group, input int line);
    return lbn_at(level3, 1, 0, 4 * group + line);
  endfunction

  task automatic failed_walk_cached(input int level3, input int step);
    logic [33:0] group;
    logic [27:0] line;
    longint      start;
    string       name;

    name  = $sformatf("fail_retry, cached lines, step %0d", step);
    group = group_of(fail_cached_line(level3, step, 0));

    dram.read_latency      = 60;
    dram.next_error[group] = 1'b1;
    settle_later           = 1'b1;
    start                  = cycle;
    while (cycle - start < FAIL_CACHED_CYCLES) begin
      if (pick(10) < 4) begin
        random_update(fail_cached_other(level3, pick(16), pick(4)), pick(3));
      end else begin
        line = fail_cached_line(level3, step, pick(4));
        if (pick(10) < 3) begin
          update(line, 15, random_chunk(), random_flags(), pick(4));
        end else begin
          lookup(line + 28'(pick(16)), pick(16), pick(4));
        end
      end
      while (send_queue.size() > 0) begin
        @(posedge clk);
      end
    end
    wait_answered(20000, name);
    settle_failed_stream(name, group, 0);
    wait_quiet(60000);
  endtask

  task automatic failed_walk_cached_steps(input int level3);
    for (int step = 0; step < FAIL_CACHED_STEPS; step++) begin
      for (int line = 0; line < 4; line++) begin
        if (line != step % 4) begin
          lookup(fail_cached_line(level3, step, line) + 28'(pick(16)));
        end
      end
    end
    for (int group = 0; group < 16; group++) begin
      for (int line = 0; line < 4; line++) begin
        lookup(fail_cached_other(level3, group, line) + 28'(pick(16)));
      end
    end
    wait_quiet();

    for (int step = 0; step < FAIL_CACHED_STEPS; step++) begin
      failed_walk_cached(level3, step);
    end
    dram.read_latency = 380;
    check_dram_lines();
  endtask

  task automatic run_fail_retry();
    int fail_window;
    if (!$value$plusargs("fail_window=%d", fail_window)) begin
      fail_window = 0;
    end
    build_leaf(lbn_at(18, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(19, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(19, 0, 1, 0), 1'b1);
    build_leaf(lbn_at(26, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(26, 1, 0, 0), 1'b1);

    case_start("fail_retry: a stream to a leaf group whose first fetch fails");
    failed_walk_stream(18, 1'b0, fail_window);
    case_start("fail_retry: the same with the sender waiting on its write count");
    failed_walk_stream(19, 1'b1, fail_window);
    case_start("fail_retry: a failing walk whose group has three lines cached");
    failed_walk_cached_steps(26);
  endtask

  // --------------------------------------------------------------------------
  // Run: write_stall
  // --------------------------------------------------------------------------
  // Line a of a leaf group is cached and not pending, and line b of the
  // same group is cold with its leaf node address known. UPDATEs of the
  // whole window a, each of which writes its line, come faster than their
  // write responses, and a LOOKUP of b follows the fifth. The LOOKUP must
  // be answered within stall_bound cycles, however many UPDATEs of a follow.
  task automatic write_stall(input int level3, input int count, input int period, input int write_latency,
                             input int bound, input string name);
    logic [27:0] a;
    logic [27:0] b;
    logic [27:0] b_lbn;
    longint      clock;
    longint      accepted;
    longint      answered;
    int          updates_since;
    int          b_gap;

    a = lbn_at(level3, 0, 0, 8);
    b = lbn_at(level3, 0, 0, 10);
    lookup(a + 28'(pick(16)));
    wait_quiet();

    dram.write_latency = write_latency;
    b_lbn = b + 28'(pick(16));
    b_gap = period / 2 - 1;
    for (int i = 0; i < count; i++) begin
      update(a, 15, random_chunk(), pick(4) == 0 ? 8'h00 : random_flags(),
             i == 0 ? 0 : (i == 5 ? period - b_gap - 2 : period - 1));
      if (i == 4) begin
        lookup(b_lbn, 0, b_gap);
      end
    end

    // The LOOKUP's latency, from its acceptance to its response
    clock         = 0;
    accepted      = -1;
    answered      = -1;
    updates_since = 0;
    while (send_queue.size() > 0 || presenting || outstanding > 0) begin
      @(posedge clk);
      clock++;
      if (req_valid && req_ready) begin
        if (req_data[REQ_OP_BIT] == OP_LOOKUP && req_data[REQ_LBN_LSB +: LBN_W] == b_lbn) begin
          accepted = clock;
        end else if (accepted >= 0 && answered < 0) begin
          updates_since++;
        end
      end
      if (ext_valid && ext_ready && ext_data[RSP_OP_BIT] == OP_LOOKUP &&
          ext_data[RSP_LBN_LSB +: LBN_W] == b_lbn) begin
        answered = clock;
      end
      if (accepted >= 0 && answered < 0 && clock - accepted == bound + 1) begin
        fail($sformatf("%s: the LOOKUP of b is not answered %0d cycles after its acceptance, %s", name, bound,
                       $sformatf("with %0d UPDATEs of a accepted since", updates_since)));
      end
      if (clock > longint'(count) * period + 30000) begin
        abort($sformatf("%s: timeout with %0d requests outstanding", name, outstanding));
      end
    end
    $display("NOTE %s: the LOOKUP of b answered %0d cycles after its acceptance, %0d UPDATEs of a accepted %s", name,
             answered - accepted, updates_since, $sformatf("meanwhile (bound %0d)", bound));
    wait_quiet();
    dram.write_latency = 24;
    check_dram_lines();
  endtask

  // The same on every miss entry. Step k holds k entries with fetches that
  // the DRAM parks until the end, so that a fresh group takes another entry
  // at each step and the one left free at the last. Its line a takes 24
  // UPDATEs, one every 10 cycles with writes answered after 100, and the
  // LOOKUP of its cold line b follows the third. The read address channel
  // is stalled from the start of the step with another fetch waiting on it,
  // the parked fetch of the step or, in step 0, a cold line of a third leaf
  // node, so the group's count falls to zero while its fetch cannot go. The
  // channel is released once the group has had no line write outstanding
  // for 100 cycles. Once the LOOKUP of b is in, the walk may send no
  // further replay of the group until the fetch, so no line write of the
  // group may leave more than STALL_REPLAY_CYCLES after that LOOKUP's
  // acceptance and before the fetch's AR, and the AR must follow the
  // release within STALL_FETCH_CYCLES.
  localparam int STALL_ENTRIES       = 32;
  localparam int STALL_REPLAY_CYCLES = 80;
  localparam int STALL_QUIET_CYCLES  = 100;
  localparam int STALL_FETCH_CYCLES  = 20;

  int stall_latest_write = 0;
  int stall_latest_fetch = 0;

  function automatic logic [27:0] stall_line(input int level3, input int step, input int line);
    return lbn_at(level3, 0, step / 16, 4 * (step % 16) + (step + line) % 4);
  endfunction

  function automatic logic [27:0] parked_line(input int level3, input int step);
    return lbn_at(level3, 0, 2 + step / 16, 4 * (step % 16) + step % 4);
  endfunction

  task automatic wait_writes_done(input int timeout = 5000);
    longint start;
    int     quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (dram.write_addresses.size() == 0 && dram.write_responses.size() == 0 && !axi_awvalid
               && !axi_wvalid && !axi_bvalid) ? quiet + 1 : 0;
      if (cycle - start > timeout) begin
        abort("timeout: line writes still outstanding");
      end
    end
  endtask

  task automatic write_stall_step(input int level3, input int step);
    logic [27:0] a;
    logic [27:0] b_lbn;
    logic [33:0] group;
    logic [33:0] waiting;
    longint      accepted;
    longint      released;
    longint      fetched;
    longint      written;
    longint      start;
    int          late_writes;
    string       name;

    name  = $sformatf("write_stall, step %0d", step);
    a     = stall_line(level3, step, 0);
    b_lbn = stall_line(level3, step, 2) + 28'(pick(16));
    group = group_of(a);

    // The channel stalls with the next parked fetch on it
    dram.hold_ar = 1'b1;
    if (step > 0) begin
      waiting = group_of(parked_line(level3, step - 1));
      dram.read_parked[waiting] = 1'b1;
      lookup(parked_line(level3, step - 1) + 28'(pick(16)));
    end else begin
      waiting = group_of(lbn_at(level3, 0, 4, 0));
    end
    start = cycle;
    while (!(axi_arvalid && axi_araddr[39:6] == waiting) && step > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        abort($sformatf("%s: the parked fetch never reached the read address channel", name));
      end
    end

    for (int i = 0; i < 24; i++) begin
      update(a, 15, random_chunk(), random_flags(), i == 0 ? 0 : 9);
      if (i == 2) begin
        lookup(b_lbn, 0, 4);
        if (step == 0) begin
          lookup(lbn_at(level3, 0, 4, 0) + 28'(pick(16)), 0, 8);
        end
      end
    end

    accepted    = -1;
    released    = -1;
    fetched     = -1;
    written     = cycle;
    late_writes = 0;
    start       = cycle;
    while (fetched < 0) begin
      @(posedge clk);
      if (req_valid && req_ready && req_data[REQ_OP_BIT] == OP_LOOKUP && req_data[REQ_LBN_LSB +: LBN_W] == b_lbn) begin
        accepted = cycle;
      end
      if (axi_awvalid && axi_awready && axi_awlen == 8'd0 && axi_awaddr[39:6] == group && accepted >= 0) begin
        if (cycle - accepted > STALL_REPLAY_CYCLES) begin
          late_writes++;
        end
        if (cycle - accepted > stall_latest_write) begin
          stall_latest_write = int'(cycle - accepted);
        end
      end
      if (dram.open_line_writes.exists(group) && dram.open_line_writes[group] > 0) begin
        written = cycle;
      end
      if (axi_arvalid && axi_arready && axi_araddr[39:6] == group) begin
        fetched = cycle;
      end
      if (dram.hold_ar && accepted >= 0 && cycle - accepted > STALL_REPLAY_CYCLES
          && cycle - written >= STALL_QUIET_CYCLES) begin
        dram.hold_ar = 1'b0;
        released     = cycle;
      end
      if (cycle - start > 8000) begin
        dram.hold_ar = 1'b0;
        abort($sformatf("%s: no fetch of the group after 8000 cycles", name));
      end
    end
    if (late_writes > 0) begin
      fail($sformatf("%s: %0d line writes of the group left more than %0d cycles after the LOOKUP of b %s", name,
                     late_writes, STALL_REPLAY_CYCLES, "and before its fetch"));
    end
    if (released < 0 || fetched - released > STALL_FETCH_CYCLES) begin
      fail($sformatf("%s: fetch %0d cycles after the read address channel's release, more than %0d", name,
                     fetched - released, STALL_FETCH_CYCLES));
    end
    if (fetched - released > stall_latest_fetch) begin
      stall_latest_fetch = int'(fetched - released);
    end
    if (step == 0 || step == STALL_ENTRIES - 1) begin
      $display("NOTE %s: LOOKUP of b accepted at cycle %0d, last write of the group answered at +%0d, %s", name,
               accepted, written - accepted, $sformatf("channel released at +%0d, fetch at +%0d",
               released - accepted, fetched - accepted));
    end

    wait_outstanding(step);
    wait_writes_done();
  endtask

  task automatic write_stall_every_entry(input int level3);
    for (int step = 0; step < STALL_ENTRIES; step++) begin
      lookup(stall_line(level3, step, 0) + 28'(pick(16)));
    end
    lookup(lbn_at(level3, 0, 3, 63));
    lookup(lbn_at(level3, 0, 4, 63));
    wait_quiet();

    dram.read_latency  = 60;
    dram.write_latency = 100;
    for (int step = 0; step < STALL_ENTRIES; step++) begin
      write_stall_step(level3, step);
    end
    $display("NOTE write_stall, every entry: latest line write %0d cycles after the LOOKUP of b, %s",
             stall_latest_write, $sformatf("latest fetch %0d cycles after the release", stall_latest_fetch));
    dram.release_parked();
    wait_quiet();
    dram.read_latency  = 380;
    dram.write_latency = 24;
    check_dram_lines();
  endtask

  task automatic run_write_stall();
    int bound;
    if (!$value$plusargs("stall_bound=%d", bound)) begin
      bound = 2000;
    end
    build_leaf(lbn_at(23, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(24, 0, 0, 0), 1'b1);
    for (int node = 0; node < 5; node++) begin
      build_leaf(lbn_at(25, 0, node, 0), 1'b1);
    end

    case_start("write_stall: a fetch behind 400 UPDATEs of line a, one every 150 cycles, writes answered after 300");
    write_stall(23, 400, 150, 300, bound, "write_stall");
    case_start("write_stall: the same with one UPDATE every 10 cycles, writes answered after 60");
    write_stall(24, 400, 10, 60, bound, "write_stall, fast");
    case_start("write_stall: on every miss entry, the read address channel stalled as the count falls to zero");
    write_stall_every_entry(25);
  endtask

  // --------------------------------------------------------------------------
  // Run: regs
  // --------------------------------------------------------------------------
  task automatic run_regs();
    logic [27:0] base;

    // Subtree 61 is reachable only through a copy of the root node
    build_leaf(lbn_at(60, 0, 0, 0), 1'b1);
    build_leaf(lbn_at(61, 0, 0, 0), 1'b1);
    for (int i = 0; i < 32; i++) begin
      poke_line(ROOT_COPY + 40'(i * 16), dram.read_line(ROOT_ADDRESS + 40'(i * 16)));
    end
    write_record(ROOT_ADDRESS, 61, pointer_record('0, 1'b0));

    // Reset values and read-back
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    wait_ready();
    idle(10);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_ROOT_LO, 32'h0);
    reg_expect(REG_ROOT_HI, 32'h0);
    reg_expect(REG_JOURNAL_LO, 32'h0);
    reg_expect(REG_JOURNAL_HI, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_WERR_LINE, 32'h0);
    reg_expect(REG_JOURNAL_COUNT, 32'h0);
    reg_expect(REG_JOURNAL_FLUSH, 32'h0);
    reg_expect(REG_REQUEST_COUNT, 32'h0);
    reg_expect(REG_PARK_COUNT, 32'h0);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high after reset");
    end
    reg_write_checked(REG_ROOT_LO, 32'hFFFF_FFFF);
    reg_expect(REG_ROOT_LO, 32'hFFFF_FE00);
    reg_write_checked(REG_ROOT_HI, 32'hFFFF_FFFF);
    reg_expect(REG_ROOT_HI, 32'h0000_00FF);
    reg_write_checked(REG_JOURNAL_LO, 32'hFFFF_FFFF);
    reg_expect(REG_JOURNAL_LO, 32'hFFFF_F000);
    reg_write_checked(REG_JOURNAL_HI, 32'hFFFF_FFFF);
    reg_expect(REG_JOURNAL_HI, 32'h0000_00FF);
    reg_write_checked(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0003);
    reg_write_checked(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    configure();
    reg_expect(REG_ROOT_LO, ROOT_ADDRESS[31:0]);
    reg_expect(REG_ROOT_HI, {24'h0, ROOT_ADDRESS[39:32]});
    reg_expect(REG_JOURNAL_LO, JOURNAL_ADDRESS[31:0]);
    reg_expect(REG_JOURNAL_HI, {24'h0, JOURNAL_ADDRESS[39:32]});

    // Bad addresses, misaligned accesses and writes to read-only registers
    reg_expect_error(1'b0, 12'h02C);
    reg_expect_error(1'b0, 12'h038);
    reg_expect_error(1'b0, 12'h100);
    reg_expect_error(1'b0, 12'hFFC);
    reg_expect_error(1'b0, 12'h001);
    reg_expect_error(1'b0, 12'h006);
    reg_expect_error(1'b1, 12'h03C, 32'h1);
    reg_expect_error(1'b1, 12'h009, 32'h0);
    reg_expect_error(1'b1, 12'h01E, 32'h0);
    reg_expect_error(1'b1, REG_ID, 32'h0);
    reg_expect_error(1'b1, REG_STATUS, 32'h0);
    reg_expect_error(1'b1, REG_WERR_LINE, 32'h8000_0001);
    reg_expect_error(1'b1, REG_JOURNAL_COUNT, 32'h5);
    reg_expect_error(1'b1, REG_REQUEST_COUNT, 32'h5);
    reg_expect_error(1'b1, REG_PARK_COUNT, 32'h5);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ROOT_LO, ROOT_ADDRESS[31:0]);
    reg_expect(REG_IRQ_ENABLE, 32'h3);
    reg_expect(REG_WERR_LINE, 32'h0, 32'h8000_0000);
    reg_expect(REG_JOURNAL_COUNT, 32'h0);
    reg_expect(REG_REQUEST_COUNT, 32'h0);

    // Park count of a miss, a hit and an update
    base = lbn_at(60, 0, 0, 0);
    build_leaf(base, 1'b1);
    lookup(base + 28'd3);
    wait_responses();
    reg_expect(REG_PARK_COUNT, 32'h1);
    lookup(base + 28'd5);
    wait_responses();
    reg_expect(REG_PARK_COUNT, 32'h1);
    update(base + 28'd2, 2, 40'h50_0000, 8'h01);
    wait_quiet();
    reg_expect(REG_PARK_COUNT, 32'h2);
    reg_expect(REG_REQUEST_COUNT, 32'h3);

    // A flushed batch, padded with zero records
    for (int index = 0; index < 64; index++) begin
      lookup(lbn_at(60, 0, 0, index));
    end
    wait_responses();
    for (int i = 0; i < 4; i++) begin
      random_update(lbn_at(60, 0, 0, 4 + i));
    end
    wait_quiet();
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h1);
    idle(600);
    reg_expect(REG_JOURNAL_COUNT, 32'h1);
    check_journal_batch(0, model.journal_records.size());
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h3);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low with JOURNAL_DONE set and enabled");
    end

    // IRQ_STATUS bits written with 0 stay set
    reg_write_checked(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h3);
    reg_write_checked(REG_IRQ_ENABLE, 32'h1);
    idle(40);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high with JOURNAL_DONE masked");
    end
    reg_write_checked(REG_IRQ_ENABLE, 32'h3);
    reg_write_checked(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h3);
    idle(40);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high after JOURNAL_DONE was cleared");
    end
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h0);
    idle(300);
    reg_expect(REG_JOURNAL_COUNT, 32'h1);
    reg_write_checked(REG_JOURNAL_FLUSH, 32'h1);
    idle(300);
    reg_expect(REG_JOURNAL_COUNT, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    if (dram.journal_burst_count != 8) begin
      fail($sformatf("%0d journal bursts after one batch, expected 8", dram.journal_burst_count));
    end

    // A batch that fills by itself goes to the second half of the area.
    // Whole-window updates never overflow, so each one adds a record.
    for (int i = 0; i < JOURNAL_RECORDS; i++) begin
      update(lbn_at(60, 0, 0, i % 64), 15, random_chunk(), random_flags());
    end
    wait_quiet();
    reg_expect(REG_JOURNAL_COUNT, 32'h2);
    check_journal_batch(1, JOURNAL_RECORDS);
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_REQUEST_COUNT, 32'(accepted_since_reset));
    check_dram_lines();

    // The walk takes its root from ROOT
    reg_write_checked(REG_ROOT_LO, ROOT_COPY[31:0]);
    reg_write_checked(REG_ROOT_HI, {24'h0, ROOT_COPY[39:32]});
    for (int index = 0; index < 8; index++) begin
      lookup(lbn_at(61, 0, 0, index * 5, pick(16)));
    end
    wait_responses();
    reg_write_checked(REG_ROOT_LO, ROOT_ADDRESS[31:0]);
    reg_write_checked(REG_ROOT_HI, {24'h0, ROOT_ADDRESS[39:32]});
  endtask

  // A run may add a second test after the first and a core reset, so that
  // the bench keeps within its count of runs. The reset lets the second
  // test build its map where the first has fetched.
  task automatic run_test(input string name);
    case (name)
      "workload":    run_workload();
      "cold_seq":    run_cold_seq();
      "cold_rand":   run_cold_rand();
      "ordering":    run_ordering();
      "review":      run_review();
      "reset_core":  run_reset_core();
      "reset_reg":   run_reset_reg();
      "errors":      run_errors();
      "full":        run_full();
      "regs":        run_regs();
      "reopen":      run_reopen();
      "resident":    run_resident();
      "entries":     run_entries();
      "replacement": run_replacement();
      "rows":        run_rows();
      "handover":    run_handover();
      "fail_retry":  run_fail_retry();
      "write_stall": run_write_stall();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state      = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    dram.random_state = random_state ^ 32'h5BD1_E995;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    model = new();
    map_node[ROOT_ADDRESS[39:9]] = 1'b1;
    map_node[ROOT_COPY[39:9]]    = 1'b1;
    for (int i = 0; i < 256; i++) begin
      tag_busy[i]     = 1'b0;
      accept_cycle[i] = -1;
      settle_tag[i]   = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      status_count[i] = 0;
    end

    start_up(test_name != "regs");
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      wait_quiet();
      assert_core_reset();
      repeat (20) @(posedge clk);
      release_core_reset();
      configure();
      run_test(then_name);
    end
    wait_quiet();
    if (dram.protocol_errors > 0) begin
      fail("AXI protocol errors");
    end
    finish_run();
  end

endmodule
