// ============================================================================
// l2c_steer_fill.sv : fill path from the walk to the banks
// ============================================================================

module l2c_steer_fill
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Fill bus of the walk
  input  logic [3:0]           walk_fill_valid,
  input  logic [2:0]           walk_fill_kind,
  input  logic                 walk_fill_last,
  input  logic [2:0]           walk_fill_status,
  input  logic [23:0]          walk_fill_line,
  input  logic [35:0]          walk_fill_addr,
  input  logic [127:0]         walk_fill_data,
  input  logic                 walk_fill_op,
  input  logic [7:0]           walk_fill_tag,
  input  logic [3:0]           walk_fill_offset,
  input  logic [3:0]           walk_fill_len,
  input  logic [3:0]           walk_fill_slot,
  output logic [3:0]           walk_fill_credit,

  // Hazard slot payload
  output logic [3:0]           payload_slot,
  input  logic [3:0]           payload_offset,
  input  logic [3:0]           payload_len,
  input  logic [39:0]          payload_chunk,
  input  logic [7:0]           payload_flags,

  // Fill bus of the banks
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
  output logic [39:0]          fill_chunk,
  output logic [7:0]           fill_flags,
  input  logic [3:0]           fill_credit
);

  logic         outgoing_clock;
  logic         update_replay;

  // --------------------------------------------------------------------------
  // Payload of replayed UPDATEs
  // --------------------------------------------------------------------------
  // The walk's fill outputs are its own registers, so the slot read and the
  // payload select share the cycle with the run from the walk's pins.
  assign payload_slot  = walk_fill_slot;
  assign update_replay = (walk_fill_kind == FILL_REPLAY) && (walk_fill_op == OP_UPDATE);

  // --------------------------------------------------------------------------
  // Bank side register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= walk_fill_valid;
    end
  end

  l2c_clock_gate u_outgoing_gate (
    .clk         (clk),
    .enable      (|walk_fill_valid),
    .test_enable (scan_en),
    .gclk        (outgoing_clock)
  );

  always_ff @(posedge outgoing_clock) begin
    fill_kind   <= walk_fill_kind;
    fill_last   <= walk_fill_last;
    fill_status <= walk_fill_status;
    fill_line   <= walk_fill_line;
    fill_addr   <= walk_fill_addr;
    fill_data   <= walk_fill_data;
    fill_op     <= walk_fill_op;
    fill_tag    <= walk_fill_tag;
    fill_slot   <= walk_fill_slot;
    fill_offset <= update_replay ? payload_offset : walk_fill_offset;
    fill_len    <= update_replay ? payload_len    : walk_fill_len;
    fill_chunk  <= update_replay ? payload_chunk  : '0;
    fill_flags  <= update_replay ? payload_flags  : '0;
  end

  // --------------------------------------------------------------------------
  // Credit relay
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_fill_credit <= '0;
    end else begin
      walk_fill_credit <= fill_credit;
    end
  end

endmodule
