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

  logic [3:0]   landed_valid;
  logic [2:0]   landed_kind;
  logic         landed_last;
  logic [2:0]   landed_status;
  logic [23:0]  landed_line;
  logic [35:0]  landed_addr;
  logic [127:0] landed_data;
  logic         landed_op;
  logic [7:0]   landed_tag;
  logic [3:0]   landed_offset;
  logic [3:0]   landed_len;
  logic [3:0]   landed_slot;
  logic         landed_clock;
  logic         outgoing_clock;
  logic         update_replay;

  // --------------------------------------------------------------------------
  // Walk side register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= '0;
    end else begin
      landed_valid <= walk_fill_valid;
    end
  end

  l2c_clock_gate u_landed_gate (
    .clk         (clk),
    .enable      (|walk_fill_valid),
    .test_enable (scan_en),
    .gclk        (landed_clock)
  );

  always_ff @(posedge landed_clock) begin
    landed_kind   <= walk_fill_kind;
    landed_last   <= walk_fill_last;
    landed_status <= walk_fill_status;
    landed_line   <= walk_fill_line;
    landed_addr   <= walk_fill_addr;
    landed_data   <= walk_fill_data;
    landed_op     <= walk_fill_op;
    landed_tag    <= walk_fill_tag;
    landed_offset <= walk_fill_offset;
    landed_len    <= walk_fill_len;
    landed_slot   <= walk_fill_slot;
  end

  // --------------------------------------------------------------------------
  // Payload of replayed UPDATEs
  // --------------------------------------------------------------------------
  assign payload_slot  = landed_slot;
  assign update_replay = (landed_kind == FILL_REPLAY) && (landed_op == OP_UPDATE);

  // --------------------------------------------------------------------------
  // Bank side register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= landed_valid;
    end
  end

  l2c_clock_gate u_outgoing_gate (
    .clk         (clk),
    .enable      (|landed_valid),
    .test_enable (scan_en),
    .gclk        (outgoing_clock)
  );

  always_ff @(posedge outgoing_clock) begin
    fill_kind   <= landed_kind;
    fill_last   <= landed_last;
    fill_status <= landed_status;
    fill_line   <= landed_line;
    fill_addr   <= landed_addr;
    fill_data   <= landed_data;
    fill_op     <= landed_op;
    fill_tag    <= landed_tag;
    fill_slot   <= landed_slot;
    fill_offset <= update_replay ? payload_offset : landed_offset;
    fill_len    <= update_replay ? payload_len    : landed_len;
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
