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
  localparam int ROW_W = 2 + 24 + 36 + 128 + 1;

  logic [ROW_W-1:0]      queue_row [WR_CREDITS];
  logic [WR_CREDITS-1:0] queue_clock;
  logic [WR_CREDITS-1:0] write_select;
  logic [WR_CREDITS-1:0] read_select;
  logic [QUEUE_W:0]      queue_count;
  logic                  queue_pop;

  for (genvar row = 0; row < WR_CREDITS; row++) begin : g_queue
    l2c_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (wr_valid && write_select[row]),
      .test_enable (scan_en),
      .gclk        (queue_clock[row])
    );

    logic [ROW_W-1:0] stored;

    always_ff @(posedge queue_clock[row]) begin
      stored <= {wr_kind, wr_line, wr_addr, wr_data, wr_last};
    end

    assign queue_row[row] = stored;
  end

  // Head of the queue
  // The head is formed as its complement, which the AW, W and response
  // registers keep. The kit's flops have only an inverted output, so their
  // ports and readers then need no inverter. The select is low in reset,
  // which loads those registers with all ones.
  logic [WR_CREDITS-1:0] head_select;
  logic [ROW_W-1:0]      head_complement;
  logic [1:0]            head_kind_complement;
  logic [23:0]           head_line_complement;
  logic [35:0]           head_address_complement;
  logic [127:0]          head_data_complement;
  logic                  head_last_complement;
  logic [1:0]            head_kind;
  logic [23:0]           head_line;
  logic                  head_last;

  for (genvar row = 0; row < WR_CREDITS; row++) begin : g_head_select
    assign head_select[row] = rst_n && read_select[row];
  end

  always_comb begin
    head_complement = '1;
    for (int row = 0; row < WR_CREDITS; row++) begin
      head_complement = head_complement & ~({ROW_W{head_select[row]}} & queue_row[row]);
    end
  end

  assign {head_kind_complement, head_line_complement, head_address_complement,
          head_data_complement, head_last_complement} = head_complement;

  assign head_kind = ~head_kind_complement;
  assign head_line = ~head_line_complement;
  assign head_last = ~head_last_complement;

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------
  logic                  head_needs_address;
  logic                  address_sent;
  logic                  in_burst;
  logic                  load_address;
  logic                  load_data;
  logic                  none_pop;
  logic [RESPONSE_W:0]   response_count;
  logic                  response_full;

  assign head_needs_address = (head_kind == WR_LINE) || ((head_kind == WR_JOURNAL) && !in_burst);
  assign response_full      = (response_count == (RESPONSE_W + 1)'(RESPONSES));

  assign load_address = (queue_count != '0) && head_needs_address && !address_sent
                     && !axi_awvalid && !response_full;
  assign load_data    = (queue_count != '0) && (head_kind != WR_NONE)
                     && (!head_needs_address || address_sent || load_address)
                     && !axi_wvalid;

  // A WR_NONE leaves the queue only in a cycle without a write response,
  // so the group count retires one group a cycle.
  assign none_pop  = (queue_count != '0) && (head_kind == WR_NONE) && !b_valid;
  assign queue_pop = load_data || none_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= WR_CREDITS'(1);
      read_select  <= WR_CREDITS'(1);
      queue_count  <= '0;
      address_sent <= 1'b0;
      in_burst     <= 1'b0;
      wr_credit    <= 1'b0;
      axi_awid     <= '0;
    end else begin
      wr_credit <= queue_pop;
      if (wr_valid) begin
        write_select <= (write_select << 1) | (write_select >> (WR_CREDITS - 1));
      end
      if (queue_pop) begin
        read_select <= (read_select << 1) | (read_select >> (WR_CREDITS - 1));
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(wr_valid) - (QUEUE_W + 1)'(queue_pop);

      if (load_data) begin
        address_sent <= 1'b0;
      end else if (load_address) begin
        address_sent <= 1'b1;
      end

      if (load_data && (head_kind == WR_JOURNAL)) begin
        in_burst <= !head_last;
      end
    end
  end

  // Address and data registers, clocked for a load or the reset
  logic         address_clock;
  logic         data_clock;
  logic [35:0]  address_complement;
  logic         length_complement;
  logic [127:0] data_complement;
  logic         last_complement;

  l2c_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load_address || !rst_n),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  l2c_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data || !rst_n),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  // The head reads as a line write in reset, so length and last take the
  // reset directly.
  always_ff @(posedge address_clock) begin
    address_complement <= head_address_complement;
    length_complement  <= !rst_n || (head_kind != WR_JOURNAL);
  end

  always_ff @(posedge data_clock) begin
    data_complement <= head_data_complement;
    last_complement <= !rst_n || ((head_kind != WR_LINE) && !head_last);
  end

  assign axi_awaddr = {~address_complement, 4'd0};
  assign axi_awlen  = {4'd0, {4{~length_complement}}};
  assign axi_wdata  = ~data_complement;
  assign axi_wlast  = ~last_complement;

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
  // Rows keep the complement of the journal bit and the line, and are read
  // through a select that is low in reset.
  logic [24:0]           response_row [RESPONSES];
  logic [RESPONSES-1:0]  response_select;
  logic [24:0]           response_head;
  logic                  response_journal;
  logic [23:0]           response_line;
  logic [RESPONSE_W-1:0] response_write;
  logic [RESPONSE_W-1:0] response_read;

  for (genvar row = 0; row < RESPONSES; row++) begin : g_response
    logic        response_clock;
    logic [24:0] stored;

    l2c_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (load_address && (response_write == RESPONSE_W'(row))),
      .test_enable (scan_en),
      .gclk        (response_clock)
    );

    always_ff @(posedge response_clock) begin
      stored <= {head_kind != WR_JOURNAL, head_line_complement};
    end

    assign response_row[row]    = ~stored;
    assign response_select[row] = rst_n && (response_read == RESPONSE_W'(row));
  end

  always_comb begin
    response_head = '0;
    for (int row = 0; row < RESPONSES; row++) begin
      response_head = response_head | ({25{response_select[row]}} & response_row[row]);
    end
  end

  assign {response_journal, response_line} = response_head;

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

  assign retire       = b_valid ? !response_journal : none_pop;
  assign retire_group = b_valid ? response_line[23:2] : head_line[23:2];

  // Completion registers
  logic        done_clock;
  logic [23:0] done_line_complement;

  l2c_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (b_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (done_clock)
  );

  always_ff @(posedge done_clock) begin
    done_line_complement <= ~response_line;
  end

  assign wdone_line = ~done_line_complement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdone_valid <= 1'b0;
      wdone_kind  <= '0;
      wdone_error <= 1'b0;
    end else begin
      wdone_valid <= b_valid;
      if (b_valid) begin
        wdone_kind  <= response_journal ? WR_JOURNAL : WR_LINE;
        wdone_error <= (b_resp != 2'b00);
      end
    end
  end

endmodule
