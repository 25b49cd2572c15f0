// ============================================================================
// l2c_steer_miss_arbiter.sv : bank miss queues into the walk
// ============================================================================

module l2c_steer_miss_arbiter
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Miss messages of the four banks
  input  logic [3:0]           bank_miss_valid,
  input  logic [3:0]           bank_miss_kind,
  input  logic [3:0]           bank_miss_hit,
  input  logic [3:0]           bank_miss_op,
  input  logic [3:0][7:0]      bank_miss_tag,
  input  logic [3:0][23:0]     bank_miss_line,
  input  logic [3:0][3:0]      bank_miss_offset,
  input  logic [3:0][3:0]      bank_miss_len,
  input  logic [3:0][3:0]      bank_miss_slot,
  output logic [3:0]           bank_miss_credit,

  // Miss port of the walk
  output logic                 walk_miss_valid,
  output logic [1:0]           walk_miss_bank,
  output logic                 walk_miss_kind,
  output logic                 walk_miss_hit,
  output logic                 walk_miss_op,
  output logic [7:0]           walk_miss_tag,
  output logic [23:0]          walk_miss_line,
  output logic [3:0]           walk_miss_offset,
  output logic [3:0]           walk_miss_len,
  output logic [3:0]           walk_miss_slot,
  input  logic                 walk_miss_ready,

  // UPDATE handed to the walk
  output logic                 park_valid,
  output logic [3:0]           park_slot,
  output logic                 access_parked
);

  localparam int ENTRY_W = 3 + REQ_TAG_W + LINE_W + 4 + 4 + SLOT_W;

  logic [3:0]               head_valid;
  logic [3:0][ENTRY_W-1:0]  head_data;
  logic [3:0]               pop;
  logic                     grant_valid;
  logic [1:0]               grant_index;
  logic [3:0]               grant;
  logic [ENTRY_W-1:0]       granted_data;
  logic                     send;

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    l2c_steer_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (MISS_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (bank_miss_valid[bank]),
      .push_data  ({bank_miss_kind[bank],
                    bank_miss_hit[bank],
                    bank_miss_op[bank],
                    bank_miss_tag[bank],
                    bank_miss_line[bank],
                    bank_miss_offset[bank],
                    bank_miss_len[bank],
                    bank_miss_slot[bank]}),
      .pop        (pop[bank]),
      .head_valid (head_valid[bank]),
      .head_data  (head_data[bank])
    );

    assign pop[bank] = send && grant[bank];
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  // The walk takes one message every cycle once its free list is built, so
  // miss_ready only gates the start after reset.
  l2c_steer_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (walk_miss_ready),
    .grant_valid (grant_valid),
    .grant_index (grant_index),
    .grant       (grant)
  );

  always_comb begin
    granted_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_data = granted_data | ({ENTRY_W{grant[bank]}} & head_data[bank]);
    end
  end

  assign send = grant_valid && walk_miss_ready;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_miss_valid  <= 1'b0;
      bank_miss_credit <= '0;
    end else begin
      walk_miss_valid  <= send;
      bank_miss_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_miss_bank   <= '0;
      walk_miss_kind   <= MISS_ACCESS;
      walk_miss_hit    <= 1'b0;
      walk_miss_op     <= OP_LOOKUP;
      walk_miss_tag    <= '0;
      walk_miss_line   <= '0;
      walk_miss_offset <= '0;
      walk_miss_len    <= '0;
      walk_miss_slot   <= '0;
    end else if (send) begin
      walk_miss_bank <= grant_index;
      {walk_miss_kind,
       walk_miss_hit,
       walk_miss_op,
       walk_miss_tag,
       walk_miss_line,
       walk_miss_offset,
       walk_miss_len,
       walk_miss_slot} <= granted_data;
    end
  end

  // --------------------------------------------------------------------------
  // Parking
  // --------------------------------------------------------------------------
  assign access_parked = walk_miss_valid && (walk_miss_kind == MISS_ACCESS);
  assign park_valid    = access_parked && (walk_miss_op == OP_UPDATE);
  assign park_slot     = walk_miss_slot;

endmodule
