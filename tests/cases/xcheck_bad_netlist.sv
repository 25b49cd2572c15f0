// =============================================================================
// xcheck_bad_netlist.sv : stand-in for l2c whose unreset flop hides in RTL
// =============================================================================

// The hold flop has no reset and clears only with the first request. In RTL
// its unknown value takes the else branch, so req_ready reads 1 from the
// reset on. In the netlist req_ready is unknown until the first request.
// Requests are answered one cycle after acceptance with a zero word.
module xcheck_bad_netlist (
  input  logic                 clk,
  input  logic                 clk_reg,
  input  logic                 rst_n,
  input  logic                 rst_reg_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [30:0]          scan_in,
  output logic [30:0]          scan_out,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_data,

  output logic                 ext_valid,
  input  logic                 ext_ready,
  output logic [127:0]         ext_data,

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
  input  logic                 axi_rlast,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_err,
  output logic                 reg_irq
);

  logic       hold_q;
  logic       ready_q;
  logic [7:0] owed_q;

  always_ff @(posedge clk) begin
    hold_q <= hold_q && !req_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (hold_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_q + 8'(req_valid && ready_q) - 8'(owed_q != '0 && ext_ready);
    end
  end

  assign req_ready   = ready_q;
  assign ext_valid   = owed_q != '0;
  assign ext_data    = '0;
  assign scan_out    = '0;
  assign axi_awvalid = 1'b0;
  assign axi_awid    = '0;
  assign axi_awaddr  = '0;
  assign axi_awlen   = '0;
  assign axi_wvalid  = 1'b0;
  assign axi_wdata   = '0;
  assign axi_wlast   = 1'b0;
  assign axi_bready  = 1'b1;
  assign axi_arvalid = 1'b0;
  assign axi_arid    = '0;
  assign axi_araddr  = '0;
  assign axi_arlen   = '0;
  assign axi_rready  = 1'b1;
  assign reg_ack     = reg_req;
  assign reg_rdata   = '0;
  assign reg_err     = 1'b0;
  assign reg_irq     = 1'b0;

endmodule
