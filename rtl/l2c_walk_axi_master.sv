// ============================================================================
// l2c_walk_axi_master.sv : AXI4 read and write channels of the walk
// ============================================================================

module l2c_walk_axi_master
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // Fetch requests
  output logic                 ar_free,
  input  logic                 ar_request,
  input  logic [33:0]          ar_group,
  input  logic [4:0]           ar_slot,

  // Write requests from the port, registered in the queue rows
  input  logic                 wr_valid,
  input  logic [1:0]           wr_kind,
  input  logic [23:0]          wr_line,
  input  logic [35:0]          wr_addr,
  input  logic [127:0]         wr_data,
  input  logic                 wr_last,
  output logic                 wr_credit,

  // Write response, registered at the port
  input  logic                 b_valid,
  input  logic [1:0]           b_resp,

  // Group count retirement
  output logic                 retire,
  output logic [21:0]          retire_group,

  // Write completions
  output logic                 wdone_valid,
  output logic [1:0]           wdone_kind,
  output logic                 wdone_error,
  output logic [23:0]          wdone_line,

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
  output logic                 axi_bready,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [5:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic                 axi_rready
);

  localparam int QUEUE_W     = $clog2(WR_CREDITS);
  localparam int RESPONSES   = 16;
  localparam int RESPONSE_W  = $clog2(RESPONSES);

  // --------------------------------------------------------------------------
  // Read address channel
  // --------------------------------------------------------------------------
  assign ar_free    = !axi_arvalid;
  assign axi_arlen  = 8'd3;

  // R and B beats always have landing space, so both readies rise with the
  // first cycle out of reset and stay high.
  logic response_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= 1'b1;
    end
  end

  assign axi_rready = response_ready;
  assign axi_bready = response_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_request) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arid   <= '0;
      axi_araddr <= '0;
    end else if (ar_request) begin
      axi_arid   <= {1'b0, ar_slot};
      axi_araddr <= {ar_group, 6'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  // Two rows are enough because a credit comes back four cycles after the
  // journal spends it and the W register takes a beat every second cycle.
  logic [1:0]          queue_kind [WR_CREDITS];
  logic [23:0]         queue_line [WR_CREDITS];
  logic [35:0]         queue_addr [WR_CREDITS];
  logic [127:0]        queue_data [WR_CREDITS];
  logic                queue_last [WR_CREDITS];
  logic [WR_CREDITS-1:0] queue_clock;
  logic [QUEUE_W-1:0]  queue_write;
  logic [QUEUE_W-1:0]  queue_read;
  logic [QUEUE_W:0]    queue_count;
  logic                queue_pop;
  logic [1:0]          head_kind;
  logic                head_needs_address;
  logic                address_sent;
  logic                in_burst;
  logic                load_address;
  logic                load_data;

  for (genvar row = 0; row < WR_CREDITS; row++) begin : g_queue
    l2c_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (wr_valid && (queue_write == QUEUE_W'(row))),
      .test_enable (scan_en),
      .gclk        (queue_clock[row])
    );

    logic [1:0]   kind_row;
    logic [23:0]  line_row;
    logic [35:0]  addr_row;
    logic [127:0] data_row;
    logic         last_row;

    always_ff @(posedge queue_clock[row]) begin
      kind_row <= wr_kind;
      line_row <= wr_line;
      addr_row <= wr_addr;
      data_row <= wr_data;
      last_row <= wr_last;
    end

    assign queue_kind[row] = kind_row;
    assign queue_line[row] = line_row;
    assign queue_addr[row] = addr_row;
    assign queue_data[row] = data_row;
    assign queue_last[row] = last_row;
  end

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------
  logic [RESPONSE_W:0] response_count;
  logic                response_full;

  assign head_kind          = queue_kind[queue_read];
  assign head_needs_address = (head_kind == WR_LINE) || ((head_kind == WR_JOURNAL) && !in_burst);
  assign response_full      = (response_count == (RESPONSE_W + 1)'(RESPONSES));

  assign load_address = (queue_count != '0) && head_needs_address && !address_sent
                     && !axi_awvalid && !response_full;
  assign load_data    = (queue_count != '0) && (head_kind != WR_NONE)
                     && (!head_needs_address || address_sent || load_address)
                     && !axi_wvalid;
  // A WR_NONE leaves the queue only in a cycle without a write response,
  // so the group count retires one group a cycle.
  logic none_pop;

  assign none_pop  = (queue_count != '0) && (head_kind == WR_NONE) && !b_valid;
  assign queue_pop = load_data || none_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= '0;
      queue_read   <= '0;
      queue_count  <= '0;
      address_sent <= 1'b0;
      in_burst     <= 1'b0;
      wr_credit    <= 1'b0;
      axi_awid     <= '0;
      axi_awaddr   <= '0;
      axi_awlen    <= '0;
      axi_wdata    <= '0;
      axi_wlast    <= 1'b0;
    end else begin
      wr_credit <= queue_pop;
      if (wr_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(wr_valid) - (QUEUE_W + 1)'(queue_pop);

      if (load_address) begin
        axi_awaddr <= {queue_addr[queue_read], 4'd0};
        axi_awlen  <= (head_kind == WR_JOURNAL) ? 8'd15 : 8'd0;
      end

      if (load_data) begin
        axi_wdata <= queue_data[queue_read];
        axi_wlast <= (head_kind == WR_LINE) || queue_last[queue_read];
      end

      if (load_data) begin
        address_sent <= 1'b0;
      end else if (load_address) begin
        address_sent <= 1'b1;
      end

      if (load_data && (head_kind == WR_JOURNAL)) begin
        in_burst <= !queue_last[queue_read];
      end
    end
  end

  // Handshake flops
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
    end else begin
      if (load_address) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (load_data) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write responses, in order on one ID
  // --------------------------------------------------------------------------
  logic                response_journal [RESPONSES];
  logic [23:0]         response_line [RESPONSES];
  logic [RESPONSE_W-1:0] response_write;
  logic [RESPONSE_W-1:0] response_read;

  for (genvar row = 0; row < RESPONSES; row++) begin : g_response
    logic        response_clock;
    logic        journal_row;
    logic [23:0] line_row;

    l2c_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (load_address && (response_write == RESPONSE_W'(row))),
      .test_enable (scan_en),
      .gclk        (response_clock)
    );

    always_ff @(posedge response_clock) begin
      journal_row <= (head_kind == WR_JOURNAL);
      line_row    <= queue_line[queue_read];
    end

    assign response_journal[row] = journal_row;
    assign response_line[row]    = line_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_write <= '0;
      response_read  <= '0;
      response_count <= '0;
    end else begin
      if (load_address) begin
        response_write <= response_write + 1'b1;
      end
      if (b_valid) begin
        response_read <= response_read + 1'b1;
      end
      response_count <= response_count + (RESPONSE_W + 1)'(load_address)
                      - (RESPONSE_W + 1)'(b_valid);
    end
  end

  assign retire       = b_valid ? !response_journal[response_read] : none_pop;
  assign retire_group = b_valid ? response_line[response_read][23:2]
                                : queue_line[queue_read][23:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdone_valid <= 1'b0;
      wdone_kind  <= '0;
      wdone_error <= 1'b0;
      wdone_line  <= '0;
    end else begin
      wdone_valid <= b_valid;
      if (b_valid) begin
        wdone_kind  <= response_journal[response_read] ? WR_JOURNAL : WR_LINE;
        wdone_error <= (b_resp != 2'b00);
        wdone_line  <= response_line[response_read];
      end
    end
  end

endmodule
