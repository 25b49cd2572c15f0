// =============================================================================
// l2c_xcheck_tb.sv : no unknown control output after reset
// =============================================================================
`timescale 1ps/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT l2c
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
  localparam int IDLE_CYCLES      = 2000;
  localparam int REQUESTS         = 8;
  localparam int ACCEPT_TIMEOUT   = 2000;
  localparam int ACK_TIMEOUT      = 200;
  localparam int DRAIN_CYCLES     = 3000;
  localparam int QUEUE_DEPTH      = 64;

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

  `XCHECK_DUT u_dut (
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
  // Clocks
  // ---------------------------------------------------------------------------
  always #CORE_HALF_PS clk = ~clk;

  // The register clock starts off the core grid, so the two never share an
  // edge, as on silicon.
  initial begin
    #REG_START_PS;
    forever #REG_HALF_PS clk_reg = ~clk_reg;
  end

  // ===========================================================================
  // Unknown-value monitor
  // ===========================================================================
  localparam int MONITORED = 20;

  logic checking = 1'b0;
  int   cycle    = 0;
  int   unknowns = 0;
  int   unknown_count [MONITORED];
  int   first_cycle   [MONITORED];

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

  task automatic note_unknown(input int index, input logic reduced);
    if (reduced === 1'bx) begin
      if (unknown_count[index] == 0) begin
        first_cycle[index] = cycle;
        $display("unknown  %s from cycle %0d (%0t ps)", name_of(index), cycle, $time);
      end
      unknown_count[index] = unknown_count[index] + 1;
      unknowns = unknowns + 1;
    end
  endtask

  // Sampled mid-cycle, when every output has settled after the rising edge.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      note_unknown(0, ^req_ready);
      note_unknown(1, ^ext_valid);
      note_unknown(2, ^axi_awvalid);
      note_unknown(3, ^axi_wvalid);
      note_unknown(4, ^axi_bready);
      note_unknown(5, ^axi_arvalid);
      note_unknown(6, ^axi_rready);
      note_unknown(7, ^reg_ack);
      note_unknown(8, ^reg_err);
      note_unknown(9, ^reg_irq);
      if (ext_valid === 1'b1) begin
        note_unknown(10, ^ext_data);
      end
      if (axi_awvalid === 1'b1) begin
        note_unknown(11, ^{axi_awid, axi_awaddr, axi_awlen});
      end
      if (axi_wvalid === 1'b1) begin
        note_unknown(12, ^{axi_wdata, axi_wlast});
      end
      if (axi_arvalid === 1'b1) begin
        note_unknown(13, ^{axi_arid, axi_araddr, axi_arlen});
      end
      if (reg_ack === 1'b1) begin
        note_unknown(14, ^reg_rdata);
      end
    end
  end

  // ===========================================================================
  // AXI responder
  // ===========================================================================
  // Every beat reads as zero, which is an invalid pointer, so each walk ends
  // at the root with UNMAPPED. Writes are answered OKAY in order.
  logic [5:0] read_id    [QUEUE_DEPTH];
  logic [7:0] read_length[QUEUE_DEPTH];
  logic [5:0] write_id   [QUEUE_DEPTH];
  int         read_head;
  int         read_tail;
  int         read_beat;
  int         write_head;
  int         write_tail;
  int         write_bursts;
  int         reads;
  int         writes;

  initial begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      read_id[i]     = '0;
      read_length[i] = '0;
      write_id[i]    = '0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_head    <= 0;
      read_tail    <= 0;
      read_beat    <= 0;
      write_head   <= 0;
      write_tail   <= 0;
      write_bursts <= 0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_id[read_tail % QUEUE_DEPTH]     <= axi_arid;
        read_length[read_tail % QUEUE_DEPTH] <= axi_arlen;
        read_tail                            <= read_tail + 1;
        reads                                <= reads + 1;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          read_head <= read_head + 1;
          read_beat <= 0;
        end else begin
          read_beat <= read_beat + 1;
        end
      end
      if (axi_awvalid === 1'b1 && axi_awready) begin
        write_id[write_tail % QUEUE_DEPTH] <= axi_awid;
        write_tail                         <= write_tail + 1;
        writes                             <= writes + 1;
      end
      if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) begin
        write_bursts <= write_bursts + 1;
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        write_head <= write_head + 1;
      end
    end
  end

  assign axi_arready = rst_n;
  assign axi_awready = rst_n;
  assign axi_wready  = rst_n;

  assign axi_rvalid  = rst_n && (read_head != read_tail);
  assign axi_rid     = read_id[read_head % QUEUE_DEPTH];
  assign axi_rlast   = (read_beat == read_length[read_head % QUEUE_DEPTH]);
  assign axi_rdata   = '0;
  assign axi_rresp   = 2'b00;

  assign axi_bvalid  = rst_n && (write_head < write_tail) && (write_head < write_bursts);
  assign axi_bid     = write_id[write_head % QUEUE_DEPTH];
  assign axi_bresp   = 2'b00;

  // ===========================================================================
  // Register port and request link
  // ===========================================================================
  int failures  = 0;
  int accepted  = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (ext_valid === 1'b1 && ext_ready) begin
      responses <= responses + 1;
    end
  end

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    reg_req <= 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("problem  register access at 0x%03h not acknowledged in %0d cycles", address, ACK_TIMEOUT);
      failures++;
    end
  endtask

  function automatic logic [127:0] request_word(input int index);
    logic [127:0] word;
    word = '0;
    word[REQ_TAG_LSB +: REQ_TAG_W]       = index[7:0];
    word[REQ_OP_BIT]                     = (index % 3 == 2) ? OP_UPDATE : OP_LOOKUP;
    word[REQ_LBN_LSB +: LBN_W]           = 28'h0123400 + 28'(index * 16);
    word[REQ_LEN_LSB +: 4]               = 4'(index % 4);
    word[REQ_CHUNK_LSB +: CHUNK_W]       = 40'h00_0010_0000 + 40'(index * 64);
    word[REQ_FLAGS_LSB + FLAG_MAPPED]    = 1'b1;
    return word;
  endfunction

  task automatic send_request(input int index);
    int waited;
    @(posedge clk);
    req_valid <= 1'b1;
    req_data  <= request_word(index);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < ACCEPT_TIMEOUT);
    req_valid <= 1'b0;
    req_data  <= '0;
    if (req_ready === 1'b1) begin
      accepted++;
    end else begin
      $display("problem  request %0d not accepted in %0d cycles", index, ACCEPT_TIMEOUT);
      failures++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    reads  = 0;
    writes = 0;
    for (int i = 0; i < MONITORED; i++) begin
      unknown_count[i] = 0;
      first_cycle[i]   = 0;
    end

    // Both resets held, then released
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;

    // Idle link
    repeat (IDLE_CYCLES) @(posedge clk);

    // Root pointer, then a read of the ID register
    register_access(1'b1, 12'h008, 32'h0001_0000);
    register_access(1'b1, 12'h00C, 32'h0000_0000);
    register_access(1'b0, 12'h000, 32'h0000_0000);

    // A few requests, LOOKUPs and UPDATEs across the four banks
    for (int i = 0; i < REQUESTS && accepted == i; i++) begin
      send_request(i);
    end
    for (int waited = 0; waited < DRAIN_CYCLES && responses < accepted; waited++) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (responses != accepted) begin
      $display("problem  %0d responses to %0d accepted requests", responses, accepted);
      failures++;
    end

    // Result
    $display("xcheck   %0d cycles, %0d requests accepted, %0d responses, %0d AXI reads, %0d AXI writes",
             cycle, accepted, responses, reads, writes);
    for (int i = 0; i < MONITORED; i++) begin
      if (unknown_count[i] != 0) begin
        $display("unknown  %s in %0d cycles from cycle %0d", name_of(i), unknown_count[i], first_cycle[i]);
      end
    end
    if (unknowns == 0 && failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d other problems", unknowns, failures);
    end
    $finish;
  end

endmodule
