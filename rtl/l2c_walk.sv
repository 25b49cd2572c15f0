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
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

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

endmodule
