// ============================================================================
// l2c_bank_issue.sv : pipeline entry arbitration and output credits
// ============================================================================

module l2c_bank_issue
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Macro use in this cycle
  input  logic                 write_busy,
  input  logic                 sweep_busy,

  // Fill queue head
  input  logic                 fill_ready,
  input  logic [2:0]           fill_kind,
  input  logic                 fill_op,
  input  logic                 fill_last,
  input  logic                 head_recent,

  // Access queue head
  input  logic                 access_ready,
  input  logic                 access_op,
  input  logic                 pending_room,

  // Credits back from the top and unused reservations
  input  logic                 rsp_credit,
  input  logic                 miss_credit,
  input  logic                 wt_credit,
  input  logic                 rsp_return,
  input  logic                 miss_return,

  output logic                 issue_fill,
  output logic                 issue_access
);

  localparam int COUNT_W = 4;

  // --------------------------------------------------------------------------
  // Credit counters
  // --------------------------------------------------------------------------
  logic [COUNT_W-1:0] rsp_count;
  logic [COUNT_W-1:0] miss_count;
  logic [COUNT_W-1:0] wt_count;
  logic               rsp_take;
  logic               miss_take;
  logic               wt_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_count  <= COUNT_W'(RSP_CREDITS);
      miss_count <= COUNT_W'(MISS_CREDITS);
      wt_count   <= COUNT_W'(WT_CREDITS);
    end else begin
      rsp_count  <= rsp_count  - COUNT_W'(rsp_take)  + COUNT_W'(rsp_credit)  + COUNT_W'(rsp_return);
      miss_count <= miss_count - COUNT_W'(miss_take) + COUNT_W'(miss_credit) + COUNT_W'(miss_return);
      wt_count   <= wt_count   - COUNT_W'(wt_take)   + COUNT_W'(wt_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Fill queue first
  // --------------------------------------------------------------------------
  // A replay waits two cycles behind its head, so that the head's way choice
  // is in place when the replay selects its way.
  logic replay;
  logic fill_credits;
  logic fill_gap;
  logic macros_free;

  assign replay       = (fill_kind == FILL_REPLAY);
  assign fill_credits = !replay
                      | ((rsp_count != '0)
                         & ((fill_op != OP_UPDATE) | (wt_count != '0))
                         & (!fill_last | (miss_count != '0)));
  assign fill_gap     = replay & head_recent;
  assign macros_free  = !write_busy & !sweep_busy;

  assign issue_fill = fill_ready & macros_free & !fill_gap & fill_credits;

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------
  logic access_credits;

  assign access_credits = (miss_count != '0) & ((access_op == OP_UPDATE) | (rsp_count != '0));

  assign issue_access = access_ready & macros_free & (!fill_ready | fill_gap)
                      & pending_room & access_credits;

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------
  assign rsp_take  = (issue_access & (access_op == OP_LOOKUP)) | (issue_fill & replay);
  assign miss_take = issue_access | (issue_fill & replay & fill_last);
  assign wt_take   = issue_fill & replay & (fill_op == OP_UPDATE);

endmodule
