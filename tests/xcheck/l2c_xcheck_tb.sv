// =============================================================================
// l2c_xcheck_tb.sv : no unknown control output after reset
// =============================================================================
`timescale 1ps/1ps

`ifdef XCHECK_DUT
`define XCHECK_TOP `XCHECK_DUT
`else
`define XCHECK_TOP l2c
`endif

module l2c_xcheck_tb;

  import l2c_pkg::*;

  // ---------------------------------------------------------------------------
  // Run lengths
  // ---------------------------------------------------------------------------
  localparam int CORE_HALF_PS     = 588;
  localparam int REG_HALF_PS      = 5000;
  localparam int REG_START_PS     = 1333;
  localparam int RESET_REG_CYCLES = 8;
  localparam int READY_TIMEOUT    = 1000;
  localparam int ACCEPT_TIMEOUT   = 2000;
  localparam int ACK_TIMEOUT      = 200;
  localparam int DRAIN_CYCLES     = 6000;
  localparam int QUEUE_DEPTH      = 64;
  localparam int STORED_LINES     = 128;
  localparam int SEQUENCES        = 3;
  localparam int TRAFFIC_CYCLES   = 800;
  localparam int READ_LATENCY     = 30;
  localparam int CONFIGURE_PASSES = 4;
  localparam int RUN_LIMIT_PS     = 200_000_000;

  // ---------------------------------------------------------------------------
  // Map in DRAM and registers
  // ---------------------------------------------------------------------------
  // Every interior node has two valid pointers (entries 0 and 1), so the map
  // holds two level 2 nodes, four level 1 nodes and eight leaf nodes.
  localparam logic [39:0] ROOT_ADDRESS    = 40'h00_0001_0000;
  localparam logic [39:0] LEVEL2_BASE     = 40'h00_0002_0000;
  localparam logic [39:0] LEVEL1_BASE     = 40'h00_0003_0000;
  localparam logic [39:0] LEAF_BASE       = 40'h00_0010_0000;
  localparam logic [39:0] JOURNAL_ADDRESS = 40'h00_0080_0000;
  localparam int          FANOUT          = 2;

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

  // Leaf nodes whose fetches (odd groups) and line writes fail in the
  // sequences with errors
  localparam logic [39:0] READ_ERROR_LEAF  = LEAF_BASE + 40'h0C00;
  localparam logic [39:0] WRITE_ERROR_LEAF = LEAF_BASE + 40'h1000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                 clk         = 1'b0;
  logic                 clk_reg     = 1'b0;
  logic                 rst_n       = 1'b0;
  logic                 rst_reg_n   = 1'b0;
  logic                 scan_en     = 1'b0;
  logic                 test_mode   = 1'b0;
  logic [30:0]          scan_in     = '0;
  logic [30:0]          scan_out;

  logic                 req_valid   = 1'b0;
  logic                 req_ready;
  logic [127:0]         req_data    = '0;

  logic                 ext_valid;
  logic                 ext_ready   = 1'b1;
  logic [127:0]         ext_data;

  logic                 axi_awvalid;
  logic                 axi_awready = 1'b0;
  logic [5:0]           axi_awid;
  logic [39:0]          axi_awaddr;
  logic [7:0]           axi_awlen;
  logic                 axi_wvalid;
  logic                 axi_wready  = 1'b0;
  logic [127:0]         axi_wdata;
  logic                 axi_wlast;
  logic                 axi_bvalid  = 1'b0;
  logic                 axi_bready;
  logic [5:0]           axi_bid     = '0;
  logic [1:0]           axi_bresp   = '0;
  logic                 axi_arvalid;
  logic                 axi_arready = 1'b0;
  logic [5:0]           axi_arid;
  logic [39:0]          axi_araddr;
  logic [7:0]           axi_arlen;
  logic                 axi_rvalid  = 1'b0;
  logic                 axi_rready;
  logic [5:0]           axi_rid     = '0;
  logic [127:0]         axi_rdata   = '0;
  logic [1:0]           axi_rresp   = '0;
  logic                 axi_rlast   = 1'b0;

  logic                 reg_req     = 1'b0;
  logic                 reg_write   = 1'b0;
  logic [11:0]          reg_addr    = '0;
  logic [31:0]          reg_wdata   = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 reg_err;
  logic                 reg_irq;

  `XCHECK_TOP u_dut (
    .clk         (clk),
    .clk_reg     (clk_reg),
    .rst_n       (rst_n),
    .rst_reg_n   (rst_reg_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .ext_valid   (ext_valid),
    .ext_ready   (ext_ready),
    .ext_data    (ext_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .reg_irq     (reg_irq)
  );

  // ---------------------------------------------------------------------------
  // Journal queue inputs
  // ---------------------------------------------------------------------------
  // Icarus 13 evaluates the comparison with WR_LINE inside the port
  // expression at rtl/l2c_journal.sv line 115 as unknown, so without this no
  // line write would ever leave the RTL. The queues' inputs are forced to the
  // same expression, evaluated here. Yosys reads the line correctly, and the
  // netlist is left alone.
`ifndef XCHECK_DUT
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_journal_push
    wire [1 + LINE_W + 36 + 128 - 1:0] push_data = {u_dut.u_journal.wt_kind[bank] == WR_LINE,
                                                    u_dut.u_journal.wt_line[bank],
                                                    u_dut.u_journal.wt_addr[bank],
                                                    u_dut.u_journal.wt_data[bank]};

    initial force u_dut.u_journal.g_queue[bank].u_queue.push_data = push_data;
  end
`endif

  // ---------------------------------------------------------------------------
  // Netlist beside the RTL
  // ---------------------------------------------------------------------------
  // The netlist takes the same inputs as the RTL, and the fabric answers the
  // RTL alone, so the two run in lockstep while they agree.
  logic                 gate_req_ready;
  logic                 gate_ext_valid;
  logic [127:0]         gate_ext_data;
  logic                 gate_axi_awvalid;
  logic [5:0]           gate_axi_awid;
  logic [39:0]          gate_axi_awaddr;
  logic [7:0]           gate_axi_awlen;
  logic                 gate_axi_wvalid;
  logic [127:0]         gate_axi_wdata;
  logic                 gate_axi_wlast;
  logic                 gate_axi_bready;
  logic                 gate_axi_arvalid;
  logic [5:0]           gate_axi_arid;
  logic [39:0]          gate_axi_araddr;
  logic [7:0]           gate_axi_arlen;
  logic                 gate_axi_rready;
  logic                 gate_reg_ack;
  logic [31:0]          gate_reg_rdata;
  logic                 gate_reg_err;
  logic                 gate_reg_irq;

`ifdef XCHECK_NETLIST
  localparam bit NETLIST = 1'b1;

  logic [30:0]          gate_scan_out;

  xcheck_netlist u_netlist (
    .clk         (clk),
    .clk_reg     (clk_reg),
    .rst_n       (rst_n),
    .rst_reg_n   (rst_reg_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (gate_scan_out),
    .req_valid   (req_valid),
    .req_ready   (gate_req_ready),
    .req_data    (req_data),
    .ext_valid   (gate_ext_valid),
    .ext_ready   (ext_ready),
    .ext_data    (gate_ext_data),
    .axi_awvalid (gate_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (gate_axi_awid),
    .axi_awaddr  (gate_axi_awaddr),
    .axi_awlen   (gate_axi_awlen),
    .axi_wvalid  (gate_axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (gate_axi_wdata),
    .axi_wlast   (gate_axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (gate_axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (gate_axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (gate_axi_arid),
    .axi_araddr  (gate_axi_araddr),
    .axi_arlen   (gate_axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (gate_axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (gate_reg_ack),
    .reg_rdata   (gate_reg_rdata),
    .reg_err     (gate_reg_err),
    .reg_irq     (gate_reg_irq)
  );
`else
  localparam bit NETLIST = 1'b0;
`endif

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #CORE_HALF_PS clk = ~clk;

  // The register clock starts off the core grid, so the two never share an
  // edge, as on silicon.
  initial begin
    #REG_START_PS;
    forever #REG_HALF_PS clk_reg = ~clk_reg;
  end

  // A run that overstays its limit ends as a failure.
  initial begin
    #RUN_LIMIT_PS;
    $display("XCHECK FAIL: the run did not end within %0d ps", RUN_LIMIT_PS);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // Each sequence seeds its own generator, so a run repeats exactly.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int count);
    return int'(next_random() % count);
  endfunction

  // The fabric draws from a generator of its own, so that its delays do not
  // shift the traffic's choices.
  int unsigned fabric_state = 32'h9e37_79b9;

  function automatic int fabric_pick(input int count);
    fabric_state = fabric_state ^ (fabric_state << 13);
    fabric_state = fabric_state ^ (fabric_state >> 17);
    fabric_state = fabric_state ^ (fabric_state << 5);
    return int'(fabric_state % count);
  endfunction

  // ===========================================================================
  // Unknown-value monitor
  // ===========================================================================
  localparam int MONITORED = 15;
  localparam int COMPARED  = 20;

  logic checking = 1'b0;
  int   cycle    = 0;
  int   unknowns = 0;
  int   unknown_count [2][MONITORED];
  int   first_cycle   [2][MONITORED];
  int   differences   = 0;
  int   differ_count  [COMPARED];
  int   differ_first  [COMPARED];

  function automatic string name_of(input int index);
    case (index)
      0:       return "req_ready";
      1:       return "ext_valid";
      2:       return "axi_awvalid";
      3:       return "axi_wvalid";
      4:       return "axi_bready";
      5:       return "axi_arvalid";
      6:       return "axi_rready";
      7:       return "reg_ack";
      8:       return "reg_err";
      9:       return "reg_irq";
      10:      return "ext_data while ext_valid";
      11:      return "axi_awid/awaddr/awlen while axi_awvalid";
      12:      return "axi_wdata/wlast while axi_wvalid";
      13:      return "axi_arid/araddr/arlen while axi_arvalid";
      14:      return "reg_rdata while reg_ack";
      default: return "unnamed";
    endcase
  endfunction

  function automatic string output_of(input int index);
    case (index)
      0:       return "req_ready";
      1:       return "ext_valid";
      2:       return "ext_data";
      3:       return "axi_awvalid";
      4:       return "axi_awid";
      5:       return "axi_awaddr";
      6:       return "axi_awlen";
      7:       return "axi_wvalid";
      8:       return "axi_wdata";
      9:       return "axi_wlast";
      10:      return "axi_bready";
      11:      return "axi_arvalid";
      12:      return "axi_arid";
      13:      return "axi_araddr";
      14:      return "axi_arlen";
      15:      return "axi_rready";
      16:      return "reg_ack";
      17:      return "reg_rdata";
      18:      return "reg_err";
      19:      return "reg_irq";
      default: return "unnamed";
    endcase
  endfunction

  function automatic string dut_of(input int dut);
    return dut == 0 ? "" : " in the netlist";
  endfunction

  task automatic note_unknown(input int dut, input int index, input logic reduced);
    if (reduced === 1'bx) begin
      if (unknown_count[dut][index] == 0) begin
        first_cycle[dut][index] = cycle;
        $display("unknown  %s%s from cycle %0d (%0t ps)", name_of(index), dut_of(dut), cycle, $time);
      end
      unknown_count[dut][index] = unknown_count[dut][index] + 1;
      unknowns = unknowns + 1;
    end
  endtask

  task automatic watch(input int dut,
                       input logic r_req_ready, input logic r_ext_valid, input logic [127:0] r_ext_data,
                       input logic r_awvalid, input logic [53:0] r_aw, input logic r_wvalid,
                       input logic [128:0] r_w, input logic r_bready, input logic r_arvalid,
                       input logic [53:0] r_ar, input logic r_rready, input logic r_reg_ack,
                       input logic [31:0] r_reg_rdata, input logic r_reg_err, input logic r_reg_irq);
    note_unknown(dut, 0, ^r_req_ready);
    note_unknown(dut, 1, ^r_ext_valid);
    note_unknown(dut, 2, ^r_awvalid);
    note_unknown(dut, 3, ^r_wvalid);
    note_unknown(dut, 4, ^r_bready);
    note_unknown(dut, 5, ^r_arvalid);
    note_unknown(dut, 6, ^r_rready);
    note_unknown(dut, 7, ^r_reg_ack);
    note_unknown(dut, 8, ^r_reg_err);
    note_unknown(dut, 9, ^r_reg_irq);
    if (r_ext_valid === 1'b1) begin
      note_unknown(dut, 10, ^r_ext_data);
    end
    if (r_awvalid === 1'b1) begin
      note_unknown(dut, 11, ^r_aw);
    end
    if (r_wvalid === 1'b1) begin
      note_unknown(dut, 12, ^r_w);
    end
    if (r_arvalid === 1'b1) begin
      note_unknown(dut, 13, ^r_ar);
    end
    if (r_reg_ack === 1'b1) begin
      note_unknown(dut, 14, ^r_reg_rdata);
    end
  endtask

  // A netlist bit differs where the RTL's bit is known and the netlist's is
  // not the same value. Bits that the RTL leaves unknown are the RTL
  // monitor's concern.
  task automatic compare(input int index, input logic [127:0] reference, input logic [127:0] netlist);
    logic differs;
    if (netlist !== reference) begin
      differs = 1'b0;
      for (int i = 0; i < 128; i++) begin
        if ((reference[i] === 1'b0 || reference[i] === 1'b1) && netlist[i] !== reference[i]) begin
          differs = 1'b1;
        end
      end
      if (differs) begin
        if (differ_count[index] == 0) begin
          differ_first[index] = cycle;
          $display("differs  %s from cycle %0d (%0t ps): RTL %0h, netlist %0h",
                   output_of(index), cycle, $time, reference, netlist);
        end
        differ_count[index] = differ_count[index] + 1;
        differences = differences + 1;
      end
    end
  endtask

  // Sampled mid-cycle, when every output has settled after the rising edge.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      watch(0, req_ready, ext_valid, ext_data, axi_awvalid, {axi_awid, axi_awaddr, axi_awlen}, axi_wvalid,
            {axi_wdata, axi_wlast}, axi_bready, axi_arvalid, {axi_arid, axi_araddr, axi_arlen}, axi_rready,
            reg_ack, reg_rdata, reg_err, reg_irq);
      if (NETLIST) begin
        watch(1, gate_req_ready, gate_ext_valid, gate_ext_data, gate_axi_awvalid,
              {gate_axi_awid, gate_axi_awaddr, gate_axi_awlen}, gate_axi_wvalid, {gate_axi_wdata, gate_axi_wlast},
              gate_axi_bready, gate_axi_arvalid, {gate_axi_arid, gate_axi_araddr, gate_axi_arlen},
              gate_axi_rready, gate_reg_ack, gate_reg_rdata, gate_reg_err, gate_reg_irq);
        compare(0,  req_ready,   gate_req_ready);
        compare(1,  ext_valid,   gate_ext_valid);
        compare(2,  ext_data,    gate_ext_data);
        compare(3,  axi_awvalid, gate_axi_awvalid);
        compare(4,  axi_awid,    gate_axi_awid);
        compare(5,  axi_awaddr,  gate_axi_awaddr);
        compare(6,  axi_awlen,   gate_axi_awlen);
        compare(7,  axi_wvalid,  gate_axi_wvalid);
        compare(8,  axi_wdata,   gate_axi_wdata);
        compare(9,  axi_wlast,   gate_axi_wlast);
        compare(10, axi_bready,  gate_axi_bready);
        compare(11, axi_arvalid, gate_axi_arvalid);
        compare(12, axi_arid,    gate_axi_arid);
        compare(13, axi_araddr,  gate_axi_araddr);
        compare(14, axi_arlen,   gate_axi_arlen);
        compare(15, axi_rready,  gate_axi_rready);
        compare(16, reg_ack,     gate_reg_ack);
        compare(17, reg_rdata,   gate_reg_rdata);
        compare(18, reg_err,     gate_reg_err);
        compare(19, reg_irq,     gate_reg_irq);
      end
    end
  end

  // Census of the netlist's unknown flops, which tests/xcheck/xcheck_cells.v
  // answers
  event  census;
  int    unknown_flops = 0;
  int    census_file;
  string census_name;

  initial begin
    if (!$value$plusargs("census=%s", census_name)) begin
      census_name = "unknown_flops.txt";
    end
    if (NETLIST) begin
      census_file = $fopen(census_name, "w");
    end
  end

  // ===========================================================================
  // Map in DRAM
  // ===========================================================================
  // Lines are made up from their address, and a line write that has its
  // response replaces its line in a small store that reads see first.
  logic [35:0]  stored_address [STORED_LINES];
  logic [127:0] stored_data    [STORED_LINES];
  logic         stored_valid   [STORED_LINES];
  int           stored_next    = 0;

  function automatic logic [63:0] pointer_record(input logic [39:0] target, input bit valid);
    logic [55:0] data;
    data                = '0;
    data[39:9]          = target[39:9];
    data[PTR_VALID_BIT] = valid;
    return valid ? {ecc_encode({14'b0, data}), data} : 64'h0;
  endfunction

  function automatic logic [63:0] extent_record(input logic [13:0] tag, input int first, input int last,
                                                input logic [39:0] chunk, input logic [7:0] flags);
    logic [55:0] data;
    data        = '0;
    data[3:0]   = 4'(first);
    data[7:4]   = 4'(last - first);
    data[47:8]  = chunk;
    data[55:48] = flags;
    return {ecc_encode({tag, data}), data};
  endfunction

  function automatic logic [63:0] empty_record(input logic [13:0] tag);
    return {ecc_encode({tag, 56'h0}), 56'h0};
  endfunction

  // Interior node at base + 512 x node, whose entries 0 and 1 point into the
  // next level
  function automatic logic [63:0] interior_record(input logic [39:0] next_base, input int node, input int index,
                                                  input int child_bytes);
    if (index < FANOUT) begin
      return pointer_record(next_base + 40'((node * FANOUT + index) * child_bytes), 1'b1);
    end
    return pointer_record('0, 1'b0);
  endfunction

  // Window kinds by line: nothing mapped, one extent over the window, two
  // extents that do not continue, one extent in the middle
  function automatic logic [127:0] leaf_line(input int leaf, input int index);
    logic [27:0] lbn;
    logic [13:0] tag;
    logic [39:0] chunk;
    lbn   = {6'(leaf / 4), 6'((leaf / 2) % 2), 6'(leaf % 2), 6'(index), 4'd0};
    tag   = lbn[27:14];
    chunk = 40'h00_0100_0000 + 40'(leaf * 40'h10_0000) + 40'(index * 64);
    case ((index + leaf) % 4)
      0:       return {empty_record(tag), empty_record(tag)};
      1:       return {empty_record(tag), extent_record(tag, 0, 15, chunk, 8'h01)};
      2:       return {extent_record(tag, 8, 15, chunk + 40'h1000, 8'h01), extent_record(tag, 0, 7, chunk, 8'h01)};
      default: return {empty_record(tag), extent_record(tag, 4, 11, chunk, 8'h03)};
    endcase
  endfunction

  function automatic logic [127:0] dram_line(input logic [39:0] address);
    for (int i = 0; i < STORED_LINES; i++) begin
      if (stored_valid[i] && stored_address[i] == address[39:4]) begin
        return stored_data[i];
      end
    end
    if (address >= ROOT_ADDRESS && address < ROOT_ADDRESS + 40'd512) begin
      return {interior_record(LEVEL2_BASE, 0, 2 * int'(address[8:4]) + 1, 512),
              interior_record(LEVEL2_BASE, 0, 2 * int'(address[8:4]), 512)};
    end
    if (address >= LEVEL2_BASE && address < LEVEL2_BASE + 40'(FANOUT * 512)) begin
      return {interior_record(LEVEL1_BASE, int'((address - LEVEL2_BASE) >> 9), 2 * int'(address[8:4]) + 1, 512),
              interior_record(LEVEL1_BASE, int'((address - LEVEL2_BASE) >> 9), 2 * int'(address[8:4]), 512)};
    end
    if (address >= LEVEL1_BASE && address < LEVEL1_BASE + 40'(FANOUT * FANOUT * 512)) begin
      return {interior_record(LEAF_BASE, int'((address - LEVEL1_BASE) >> 9), 2 * int'(address[8:4]) + 1, 1024),
              interior_record(LEAF_BASE, int'((address - LEVEL1_BASE) >> 9), 2 * int'(address[8:4]), 1024)};
    end
    if (address >= LEAF_BASE && address < LEAF_BASE + 40'(FANOUT * FANOUT * FANOUT * 1024)) begin
      return leaf_line(int'((address - LEAF_BASE) >> 10), int'(address[9:4]));
    end
    return '0;
  endfunction

  function automatic void store_line(input logic [39:0] address, input logic [127:0] data);
    int slot;
    slot = stored_next;
    for (int i = 0; i < STORED_LINES; i++) begin
      if (stored_valid[i] && stored_address[i] == address[39:4]) begin
        slot = i;
      end
    end
    if (slot == stored_next) begin
      stored_next = (stored_next + 1) % STORED_LINES;
    end
    stored_address[slot] = address[39:4];
    stored_data[slot]    = data;
    stored_valid[slot]   = 1'b1;
  endfunction

  // LBN of a window of the map. Indices of 2 at levels 3 to 1 meet an
  // invalid pointer.
  function automatic logic [27:0] map_lbn(input int level3, input int level2, input int level1,
                                          input int index, input int offset);
    return {6'(level3), 6'(level2), 6'(level1), 6'(index), 4'(offset)};
  endfunction

  // ===========================================================================
  // AXI fabric
  // ===========================================================================
  // The fabric answers the RTL's outputs. Reads return in order after their
  // latency, a write gets its response once its address and last beat are
  // in, and a line write reaches the store with its response. With
  // fabric_random set, ready and valid outputs drop at random and latencies
  // vary. With fabric_errors set, the first beat of a fetch of an odd group
  // of READ_ERROR_LEAF and a line write into WRITE_ERROR_LEAF answer SLVERR.
  bit          fabric_random = 1'b0;
  bit          fabric_errors = 1'b0;

  logic [5:0]  read_id      [QUEUE_DEPTH];
  logic [39:0] read_address [QUEUE_DEPTH];
  int          read_due     [QUEUE_DEPTH];
  logic [39:0] write_address[QUEUE_DEPTH];
  logic [7:0]  write_length [QUEUE_DEPTH];
  logic [127:0] write_data  [QUEUE_DEPTH];
  int          read_head;
  int          read_tail;
  int          read_beat;
  int          write_head;
  int          write_tail;
  int          write_bursts;
  int          write_beat;
  int          reads         = 0;
  int          writes        = 0;
  int          journal_beats = 0;
  int          read_errors   = 0;
  int          write_errors  = 0;
  int          core_cycle    = 0;

  initial begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      read_id[i]       = '0;
      read_address[i]  = '0;
      read_due[i]      = 0;
      write_address[i] = '0;
      write_length[i]  = '0;
      write_data[i]    = '0;
    end
    for (int i = 0; i < STORED_LINES; i++) begin
      stored_address[i] = '0;
      stored_data[i]    = '0;
      stored_valid[i]   = 1'b0;
    end
  end

  always @(posedge clk) begin
    int          slot;
    logic [39:0] address;
    core_cycle = core_cycle + 1;
    if (!rst_n) begin
      read_head    = 0;
      read_tail    = 0;
      read_beat    = 0;
      write_head   = 0;
      write_tail   = 0;
      write_bursts = 0;
      write_beat   = 0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin

      // Address and data handshakes
      if (axi_arvalid === 1'b1 && axi_arready) begin
        slot                = read_tail % QUEUE_DEPTH;
        read_id[slot]       = axi_arid;
        read_address[slot]  = axi_araddr;
        read_due[slot]      = core_cycle + (fabric_random ? 4 + fabric_pick(80) : READ_LATENCY);
        read_tail           = read_tail + 1;
        reads               = reads + 1;
      end
      if (axi_awvalid === 1'b1 && axi_awready) begin
        slot                = write_tail % QUEUE_DEPTH;
        write_address[slot] = axi_awaddr;
        write_length[slot]  = axi_awlen;
        write_tail          = write_tail + 1;
        writes              = writes + 1;
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        if (write_beat == 0) begin
          write_data[write_bursts % QUEUE_DEPTH] = axi_wdata;
        end
        write_beat = write_beat + 1;
        if (axi_wlast === 1'b1) begin
          if (write_beat > 1) begin
            journal_beats = journal_beats + write_beat;
          end
          write_bursts = write_bursts + 1;
          write_beat   = 0;
        end
      end

      // Read beats
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rresp != 2'b00) begin
          read_errors = read_errors + 1;
        end
        if (axi_rlast) begin
          read_head = read_head + 1;
          read_beat = 0;
        end else begin
          read_beat = read_beat + 1;
        end
      end
      if (!axi_rvalid || axi_rready === 1'b1) begin
        slot = read_head % QUEUE_DEPTH;
        if (read_head != read_tail && core_cycle >= read_due[slot] && !(fabric_random && fabric_pick(8) == 0)) begin
          address     = read_address[slot] + 40'(16 * read_beat);
          axi_rvalid <= 1'b1;
          axi_rid    <= read_id[slot];
          axi_rdata  <= dram_line(address);
          axi_rlast  <= read_beat == 3;
          axi_rresp  <= (fabric_errors && read_address[slot][39:10] == READ_ERROR_LEAF[39:10]
                         && read_address[slot][6] && read_beat == 0) ? 2'b10 : 2'b00;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end

      // Write responses
      if (axi_bvalid && axi_bready === 1'b1) begin
        slot = write_head % QUEUE_DEPTH;
        if (axi_bresp != 2'b00) begin
          write_errors = write_errors + 1;
        end else if (write_length[slot] == 8'd0) begin
          store_line(write_address[slot], write_data[slot]);
        end
        write_head = write_head + 1;
      end
      if (!axi_bvalid || axi_bready === 1'b1) begin
        slot = write_head % QUEUE_DEPTH;
        if (write_head < write_tail && write_head < write_bursts && !(fabric_random && fabric_pick(4) == 0)) begin
          axi_bvalid <= 1'b1;
          axi_bid    <= '0;
          axi_bresp  <= (fabric_errors && write_length[slot] == 8'd0
                         && write_address[slot][39:10] == WRITE_ERROR_LEAF[39:10]) ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      // Ready outputs
      axi_arready <= !(fabric_random && fabric_pick(5) == 0);
      axi_awready <= !(fabric_random && fabric_pick(5) == 0);
      axi_wready  <= !(fabric_random && fabric_pick(5) == 0);
    end
  end

  // ===========================================================================
  // Request link
  // ===========================================================================
  // Requests in flight are dropped by a core reset, so the counts of the
  // current epoch restart with it.
  int   failures      = 0;
  int   accepted      = 0;
  int   responses     = 0;
  int   live_accepted = 0;
  int   live_answered = 0;
  int   core_epoch    = 0;
  int   core_resets   = 0;
  int   reg_resets    = 0;
  bit   traffic_on    = 1'b0;
  int   configured    = -1;
  int   requests_sent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      live_accepted = 0;
      live_answered = 0;
    end else begin
      if (req_valid && req_ready === 1'b1) begin
        accepted      = accepted + 1;
        live_accepted = live_accepted + 1;
      end
      if (ext_valid === 1'b1 && ext_ready) begin
        responses     = responses + 1;
        live_answered = live_answered + 1;
      end
    end
  end

  function automatic logic [127:0] request_word(input logic op, input logic [27:0] lbn, input int length,
                                                input logic [39:0] chunk, input logic [7:0] flags);
    logic [127:0] word;
    word = '0;
    word[REQ_TAG_LSB +: REQ_TAG_W] = 8'(requests_sent);
    word[REQ_OP_BIT]               = op;
    word[REQ_LBN_LSB +: LBN_W]     = lbn;
    word[REQ_LEN_LSB +: 4]         = 4'(length);
    word[REQ_CHUNK_LSB +: CHUNK_W] = chunk;
    word[REQ_FLAGS_LSB +: FLAGS_W] = flags;
    requests_sent++;
    return word;
  endfunction

  task automatic send_request(input logic [127:0] word);
    int waited;
    @(posedge clk);
    req_valid <= 1'b1;
    req_data  <= word;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < ACCEPT_TIMEOUT);
    req_valid <= 1'b0;
    req_data  <= '0;
    if (req_ready !== 1'b1) begin
      $display("problem  request %h not accepted in %0d cycles", word, ACCEPT_TIMEOUT);
      failures++;
    end
  endtask

  // Mostly windows of the map, some behind invalid pointers, and lines
  // 0 to 15 of each leaf so that lines are hit again
  function automatic logic [127:0] random_request();
    logic [27:0] lbn;
    logic        op;
    int          level3;
    int          level2;
    int          level1;
    level3 = pick(16) == 0 ? 2 : pick(2);
    level2 = pick(16) == 0 ? 2 : pick(2);
    level1 = pick(16) == 0 ? 2 : pick(2);
    lbn    = map_lbn(level3, level2, level1, pick(4) == 0 ? pick(64) : pick(16), pick(16));
    op     = pick(10) < 3 ? OP_UPDATE : OP_LOOKUP;
    return request_word(op, lbn, pick(16), 40'h00_0200_0000 + 40'(pick(4096) * 16),
                        {7'(pick(128)), pick(4) != 0});
  endfunction

  // Random traffic, presented while the block is configured in the current
  // core epoch. A core reset takes the word back.
  int   present_percent = 40;

  always @(posedge clk) begin
    if (traffic_on || req_valid) begin
      if (!rst_n) begin
        req_valid <= 1'b0;
      end else if (!req_valid || req_ready === 1'b1) begin
        if (traffic_on && configured == core_epoch && pick(100) < present_percent) begin
          req_valid <= 1'b1;
          req_data  <= random_request();
        end else begin
          req_valid <= 1'b0;
        end
      end
      if (traffic_on) begin
        ext_ready <= pick(5) != 0;
      end
    end
  end

  // ===========================================================================
  // Register port
  // ===========================================================================
  // An access that a register port reset abandons ends without an error.
  int          reg_accesses = 0;

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output bit done);
    int waited;
    int resets_before;
    @(posedge clk_reg);
    while (!rst_reg_n) begin
      @(posedge clk_reg);
    end
    resets_before = reg_resets;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT && reg_resets == resets_before);
    reg_req <= 1'b0;
    done     = reg_ack === 1'b1;
    reg_accesses++;
    if (!done && reg_resets == resets_before) begin
      $display("problem  register access at 0x%03h not acknowledged in %0d cycles", address, ACK_TIMEOUT);
      failures++;
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit done;
    register_access(1'b1, address, data, done);
  endtask

  task automatic register_read(input logic [11:0] address);
    bit done;
    register_access(1'b0, address, '0, done);
  endtask

  // ROOT, JOURNAL and IRQ_ENABLE, again until a whole pass falls in one core
  // epoch and no register port reset cut it short
  task automatic configure();
    bit done;
    bit all_done;
    int epoch;
    int passes;
    passes = 0;
    do begin
      if (passes == CONFIGURE_PASSES) begin
        $display("problem  configuration not written in %0d passes", CONFIGURE_PASSES);
        failures++;
        break;
      end
      passes++;
      epoch    = core_epoch;
      all_done = 1'b1;
      register_access(1'b1, REG_ROOT_LO, ROOT_ADDRESS[31:0], done);
      all_done = all_done && done;
      register_access(1'b1, REG_ROOT_HI, {24'h0, ROOT_ADDRESS[39:32]}, done);
      all_done = all_done && done;
      register_access(1'b1, REG_JOURNAL_LO, JOURNAL_ADDRESS[31:0], done);
      all_done = all_done && done;
      register_access(1'b1, REG_JOURNAL_HI, {24'h0, JOURNAL_ADDRESS[39:32]}, done);
      all_done = all_done && done;
      register_access(1'b1, REG_IRQ_ENABLE, 32'h3, done);
      all_done = all_done && done;
    end while (!(all_done && epoch == core_epoch && rst_n));
    configured = epoch;
  endtask

  // Register traffic beside the requests
  bit registers_on   = 1'b0;
  bit registers_busy = 1'b0;

  initial begin
    forever begin
      @(posedge clk_reg);
      if (registers_on && rst_reg_n) begin
        registers_busy = 1'b1;
        if (configured != core_epoch) begin
          while (!rst_n) begin
            @(posedge clk_reg);
          end
          configure();
        end else begin
          case (pick(8))
            0:       register_write(REG_JOURNAL_FLUSH, 32'h1);
            1:       register_write(REG_IRQ_STATUS, 32'h3);
            2:       register_write(REG_IRQ_ENABLE, 32'(pick(4)));
            3:       register_read(REG_WERR_LINE);
            4:       register_read(12'h02C);
            5:       register_read(REG_REQUEST_COUNT);
            6:       register_read(REG_PARK_COUNT);
            default: register_read(REG_STATUS);
          endcase
          repeat (pick(8)) @(posedge clk_reg);
        end
        registers_busy = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Resets at random points
  // ===========================================================================
  // A core reset is held 4 to 43 cycles and a register port reset 4 to 11
  // register cycles, the specification's minimum of four and more.
  int core_reset_at  = -1;
  int core_reset_for = 0;
  int reg_reset_at   = -1;
  int reg_reset_for  = 0;
  int reg_cycle      = 0;

  always @(negedge clk) begin
    if (cycle == core_reset_at) begin
      rst_n = 1'b0;
      core_epoch++;
      core_resets++;
    end
    if (cycle == core_reset_at + core_reset_for) begin
      rst_n = 1'b1;
    end
  end

  always @(negedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    if (reg_cycle == reg_reset_at) begin
      rst_reg_n = 1'b0;
      reg_resets++;
    end
    if (reg_cycle == reg_reset_at + reg_reset_for) begin
      rst_reg_n = 1'b1;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic wait_answers(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (live_answered < live_accepted || req_valid)) begin
      @(posedge clk);
      waited++;
    end
    if (live_answered < live_accepted || req_valid) begin
      $display("problem  %0d responses to %0d requests accepted since the last core reset after %0d cycles",
               live_answered, live_accepted, limit);
      failures++;
    end
  endtask

  initial begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < MONITORED; i++) begin
        unknown_count[d][i] = 0;
        first_cycle[d][i]   = 0;
      end
    end
    for (int i = 0; i < COMPARED; i++) begin
      differ_count[i] = 0;
      differ_first[i] = 0;
    end

    // Both resets held, then released
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;

    // Configuration, while the banks sweep their tags
    configure();
    register_read(REG_ID);
    for (int waited = 0; waited < READY_TIMEOUT && req_ready !== 1'b1; waited++) begin
      @(posedge clk);
    end

    // Netlist flops still unknown
    if (NETLIST) begin
      -> census;
      #1;
      $fclose(census_file);
      $display("xcheck   %0d netlist flops unknown before the first request, listed in %s", unknown_flops,
               census_name);
    end

    // LOOKUPs that walk the map, two that meet invalid pointers, UPDATEs that
    // write lines, and LOOKUPs of the updated windows
    send_request(request_word(OP_LOOKUP, map_lbn(0, 0, 0, 1, 3), 0, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(0, 0, 0, 2, 9), 2, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(0, 0, 1, 5, 0), 15, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(0, 1, 0, 9, 12), 0, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(1, 1, 1, 22, 4), 0, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(2, 0, 0, 0, 0), 0, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(0, 2, 0, 0, 0), 0, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(0, 0, 0, 3, 7), 0, '0, '0));
    wait_answers(DRAIN_CYCLES);
    send_request(request_word(OP_UPDATE, map_lbn(0, 0, 0, 1, 4), 3, 40'h00_0300_0000, 8'h01));
    send_request(request_word(OP_UPDATE, map_lbn(0, 0, 1, 5, 0), 15, '0, 8'h00));
    send_request(request_word(OP_UPDATE, map_lbn(1, 0, 1, 40, 2), 1, 40'h00_0300_1000, 8'h05));
    send_request(request_word(OP_LOOKUP, map_lbn(0, 0, 0, 1, 5), 0, '0, '0));
    send_request(request_word(OP_LOOKUP, map_lbn(0, 0, 1, 5, 0), 0, '0, '0));
    wait_answers(DRAIN_CYCLES);

    // A journal batch, its interrupt and its clear
    register_write(REG_JOURNAL_FLUSH, 32'h1);
    for (int waited = 0; waited < DRAIN_CYCLES && reg_irq !== 1'b1; waited++) begin
      @(posedge clk);
    end
    if (reg_irq !== 1'b1) begin
      $display("problem  reg_irq did not rise in %0d cycles after the journal flush", DRAIN_CYCLES);
      failures++;
    end
    register_read(REG_IRQ_STATUS);
    register_write(REG_IRQ_STATUS, 32'h3);
    register_read(REG_JOURNAL_COUNT);
    register_read(REG_STATUS);
    $display("xcheck   main sequence to cycle %0d, %0d requests accepted, %0d responses, %0d AXI reads, %0d AXI writes",
             cycle, accepted, responses, reads, writes);

    // Random traffic with a core reset and a register port reset each, the
    // later sequences with read and write errors
    for (int s = 0; s < SEQUENCES; s++) begin
      random_state   = 32'h1234_5678 + 32'(s * 7919);
      fabric_state   = 32'h8765_4321 + 32'(s * 104729);
      fabric_random  = 1'b1;
      fabric_errors  = s > 0;
      present_percent = 20 + 25 * s;
      core_reset_at  = cycle + 200 + pick(TRAFFIC_CYCLES - 400);
      core_reset_for = 4 + pick(40);
      reg_reset_at   = reg_cycle + 10 + pick(TRAFFIC_CYCLES * CORE_HALF_PS / REG_HALF_PS - 20);
      reg_reset_for  = 4 + pick(8);
      traffic_on     = 1'b1;
      registers_on   = 1'b1;
      repeat (TRAFFIC_CYCLES) @(posedge clk);
      traffic_on     = 1'b0;
      registers_on   = 1'b0;
      while (registers_busy || !rst_n || !rst_reg_n) begin
        @(posedge clk);
      end
      ext_ready    <= 1'b1;
      wait_answers(DRAIN_CYCLES);
      fabric_random = 1'b0;
      $display("xcheck   sequence %0d to cycle %0d, core reset at cycle %0d for %0d, register port reset at register cycle %0d for %0d",
               s, cycle, core_reset_at, core_reset_for, reg_reset_at, reg_reset_for);
    end
    repeat (100) @(posedge clk);

    // Result
    $display("xcheck   %0d cycles, %0d requests accepted, %0d responses, %0d AXI reads, %0d AXI writes (%0d journal beats), %0d SLVERR read beats, %0d SLVERR writes, %0d register accesses, %0d core and %0d register port resets",
             cycle, accepted, responses, reads, writes, journal_beats, read_errors, write_errors, reg_accesses,
             core_resets, reg_resets);
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < MONITORED; i++) begin
        if (unknown_count[d][i] != 0) begin
          $display("unknown  %s%s in %0d cycles from cycle %0d", name_of(i), dut_of(d), unknown_count[d][i],
                   first_cycle[d][i]);
        end
      end
    end
    for (int i = 0; i < COMPARED; i++) begin
      if (differ_count[i] != 0) begin
        $display("differs  %s in %0d cycles from cycle %0d", output_of(i), differ_count[i], differ_first[i]);
      end
    end
    if (unknowns == 0 && differences == 0 && failures == 0 && NETLIST) begin
      $display("XCHECK PASS (RTL and netlist)");
    end else if (unknowns == 0 && failures == 0 && !NETLIST) begin
      $display("XCHECK PASS (RTL)");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d samples where the netlist differs, %0d other problems",
               unknowns, differences, failures);
    end
    $finish;
  end

endmodule
