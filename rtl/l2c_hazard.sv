// ============================================================================
// l2c_hazard.sv : in-flight UPDATE slots, range compare and issue
// ============================================================================

module l2c_hazard
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Request at the head of the spine register
  input  logic                 request_valid,
  input  logic                 request_op,
  input  logic [27:0]          request_lbn,
  input  logic [3:0]           request_last,
  input  logic [39:0]          request_chunk,
  input  logic [7:0]           request_flags,

  // Credits held by steer
  input  logic                 waiter_available,
  input  logic [3:0]           bank_available,

  // Issue decision
  output logic                 issue_valid,
  output logic [3:0]           issue_slot,

  // Slot life
  input  logic                 park_valid,
  input  logic [3:0]           park_slot,
  input  logic [15:0]          release_slots,

  // Payload of a replayed UPDATE
  input  logic [3:0]           payload_slot,
  output logic [3:0]           payload_offset,
  output logic [3:0]           payload_len,
  output logic [39:0]          payload_chunk,
  output logic [7:0]           payload_flags,

  output logic [4:0]           slots_in_use
);

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  logic [HAZARD_SLOTS-1:0] slot_active;
  logic [HAZARD_SLOTS-1:0] slot_parked;
  logic [HAZARD_SLOTS-1:0] slot_clock;
  logic [LINE_W-1:0]       slot_line  [HAZARD_SLOTS];
  logic [3:0]              slot_first [HAZARD_SLOTS];
  logic [3:0]              slot_last  [HAZARD_SLOTS];
  logic [CHUNK_W-1:0]      slot_chunk [HAZARD_SLOTS];
  logic [FLAGS_W-1:0]      slot_flags [HAZARD_SLOTS];

  // Copy of the UPDATE issued in the previous cycle
  logic                    recent_valid;
  logic [3:0]              recent_slot;
  logic [LINE_W-1:0]       recent_line;
  logic [3:0]              recent_first;
  logic [3:0]              recent_last;
  logic [CHUNK_W-1:0]      recent_chunk;
  logic [FLAGS_W-1:0]      recent_flags;

  logic [LINE_W-1:0]       request_line;
  logic [3:0]              request_first;
  logic [1:0]              request_bank;
  logic [HAZARD_SLOTS-1:0] slot_blocking;
  logic                    recent_blocking;
  logic                    held;
  logic                    free_found;
  logic [3:0]              free_slot;
  logic                    update_issue;
  logic [HAZARD_SLOTS-1:0] allocate_mask;
  logic [HAZARD_SLOTS-1:0] park_mask;
  logic [4:0]              active_count;
  logic [3:0]              read_first;
  logic [3:0]              read_last;

  assign request_line  = request_lbn[27:4];
  assign request_first = request_lbn[3:0];
  assign request_bank  = request_lbn[5:4];

  // --------------------------------------------------------------------------
  // Range compare
  // --------------------------------------------------------------------------
  // The slot written from the recent copy still holds its old fields in this
  // cycle, so its array compare is masked and the copy is compared instead.
  for (genvar slot = 0; slot < HAZARD_SLOTS; slot++) begin : g_compare
    logic line_match;
    logic range_overlap;
    logic stale;

    assign line_match    = slot_line[slot] == request_line;
    assign range_overlap = (request_first <= slot_last[slot]) && (slot_first[slot] <= request_last);
    assign stale         = recent_valid && (recent_slot == 4'(slot));

    assign slot_blocking[slot] = slot_active[slot]
                               && !slot_parked[slot]
                               && !stale
                               && line_match
                               && range_overlap;
  end

  assign recent_blocking = recent_valid
                        && (recent_line == request_line)
                        && (request_first <= recent_last)
                        && (recent_first <= request_last);

  assign held = recent_blocking || (|slot_blocking);

  // --------------------------------------------------------------------------
  // Free slot and issue
  // --------------------------------------------------------------------------
  always_comb begin
    free_found = 1'b0;
    free_slot  = 4'd0;
    for (int slot = HAZARD_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_active[slot]) begin
        free_found = 1'b1;
        free_slot  = 4'(slot);
      end
    end
  end

  assign issue_valid = request_valid
                    && !held
                    && waiter_available
                    && bank_available[request_bank]
                    && (request_op == OP_LOOKUP || free_found);

  assign issue_slot   = free_slot;
  assign update_issue = issue_valid && (request_op == OP_UPDATE);

  // --------------------------------------------------------------------------
  // Slot flags
  // --------------------------------------------------------------------------
  always_comb begin
    allocate_mask = '0;
    park_mask     = '0;
    allocate_mask[free_slot] = update_issue;
    park_mask[park_slot]     = park_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_parked <= '0;
    end else begin
      slot_active <= (slot_active & ~release_slots) | allocate_mask;
      slot_parked <= (slot_parked & ~allocate_mask) | park_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Recent copy
  // --------------------------------------------------------------------------
  // The field registers load every cycle and only count while recent_valid
  // is set, which keeps the issue decision off their enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= update_issue;
    end
  end

  always_ff @(posedge clk) begin
    recent_slot  <= free_slot;
    recent_line  <= request_line;
    recent_first <= request_first;
    recent_last  <= request_last;
    recent_chunk <= request_chunk;
    recent_flags <= request_flags;
  end

  // --------------------------------------------------------------------------
  // Slot fields
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < HAZARD_SLOTS; slot++) begin : g_slot
    logic [LINE_W-1:0]  stored_line;
    logic [3:0]         stored_first;
    logic [3:0]         stored_last;
    logic [CHUNK_W-1:0] stored_chunk;
    logic [FLAGS_W-1:0] stored_flags;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (recent_valid && (recent_slot == 4'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clock[slot])
    );

    // The fields are held as their complement, because the kit's flops have
    // only an inverted output, which the compare and read gates then take
    // without an inverter.
    always_ff @(posedge slot_clock[slot]) begin
      stored_line  <= ~recent_line;
      stored_first <= ~recent_first;
      stored_last  <= ~recent_last;
      stored_chunk <= ~recent_chunk;
      stored_flags <= ~recent_flags;
    end

    assign slot_line[slot]  = ~stored_line;
    assign slot_first[slot] = ~stored_first;
    assign slot_last[slot]  = ~stored_last;
    assign slot_chunk[slot] = ~stored_chunk;
    assign slot_flags[slot] = ~stored_flags;
  end

  // --------------------------------------------------------------------------
  // Payload read
  // --------------------------------------------------------------------------
  always_comb begin
    read_first    = '0;
    read_last     = '0;
    payload_chunk = '0;
    payload_flags = '0;
    for (int slot = 0; slot < HAZARD_SLOTS; slot++) begin
      if (payload_slot == 4'(slot)) begin
        read_first    = read_first    | slot_first[slot];
        read_last     = read_last     | slot_last[slot];
        payload_chunk = payload_chunk | slot_chunk[slot];
        payload_flags = payload_flags | slot_flags[slot];
      end
    end
  end

  assign payload_offset = read_first;
  assign payload_len    = read_last - read_first;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  always_comb begin
    active_count = '0;
    for (int slot = 0; slot < HAZARD_SLOTS; slot++) begin
      active_count = active_count + 5'(slot_active[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_in_use <= '0;
    end else begin
      slots_in_use <= active_count;
    end
  end

endmodule
