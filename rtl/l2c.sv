// ============================================================================
// l2c.sv : logical-to-chunk map translator, top level
// ============================================================================

module l2c
  import l2c_pkg::*;
(
  // Clocks, resets and test
  input  logic                 clk,
  input  logic                 clk_reg,
  input  logic                 rst_n,
  input  logic                 rst_reg_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [24:0]          scan_in,
  output logic [24:0]          scan_out,

  // West: request link
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_data,

  // East: extent link
  output logic                 ext_valid,
  input  logic                 ext_ready,
  output logic [127:0]         ext_data,

  // South: AXI4 master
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

  // North: register port
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_err,
  output logic                 reg_irq
);

endmodule
