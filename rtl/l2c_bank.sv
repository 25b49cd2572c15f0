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

endmodule
