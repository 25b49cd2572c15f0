// ============================================================================
// l2c_walk_fill_buffer.sv : fetch landing slots and resident interior groups
// ============================================================================

module l2c_walk_fill_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,

  // Interior group lookup by level and LBN bits
  input  logic [16:0]          lookup_key,
  output logic                 lookup_hit,
  output logic [4:0]           lookup_slot,
  input  logic [4:0]           check_slot,
  output logic                 check_live,
  output logic                 check_resident,

  // Slot allocation
  output logic                 alloc_valid,
  output logic [4:0]           alloc_slot,
  input  logic                 alloc_take,
  input  logic                 alloc_leaf,

  // Leaf slot release
  input  logic                 release_valid,
  input  logic [4:0]           release_slot,

  // Read data beats, registered at the port
  input  logic                 beat_valid,
  input  logic [5:0]           beat_id,
  input  logic [127:0]         beat_data,
  input  logic [1:0]           beat_resp,
  input  logic                 beat_last,
  output logic                 land_valid,
  output logic [4:0]           land_slot,
  output logic                 land_error,
  output logic                 land_last,
  output logic                 land_clean,

  // Line copy for a sequence handed over at the last beat
  input  logic                 copy_valid,
  input  logic [1:0]           copy_bank,
  output logic                 copy_ready,
  output logic [127:0]         copy_data,

  // Reads, data one cycle after the grant
  input  logic                 line_read_valid,
  input  logic [4:0]           line_read_slot,
  input  logic [1:0]           line_read_beat,
  output logic                 line_read_granted,
  input  logic                 line_release,
  input  logic                 pointer_read_valid,
  input  logic [4:0]           pointer_read_slot,
  input  logic [1:0]           pointer_read_beat,
  output logic                 pointer_read_granted,
  output logic [127:0]         read_data
);

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------
  localparam int SLOTS = 32;

  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_INTERIOR = 3'd1;
  localparam logic [2:0] SLOT_RESIDENT = 3'd2;
  localparam logic [2:0] SLOT_LEAF     = 3'd3;
  localparam logic [2:0] SLOT_HELD     = 3'd4;

  logic [2:0]        slot_state [SLOTS];
  logic [16:0]       slot_key [SLOTS];
  logic [1:0]        slot_beat [SLOTS];
  logic [SLOTS-1:0]  slot_error;
  logic [SLOTS-1:0]  recently_used;
  logic [SLOTS-1:0]  tag_clock;

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------
  always_comb begin
    lookup_hit  = 1'b0;
    lookup_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (((slot_state[s] == SLOT_INTERIOR) || (slot_state[s] == SLOT_RESIDENT))
          && (slot_key[s] == lookup_key)) begin
        lookup_hit  = 1'b1;
        lookup_slot = lookup_slot | 5'(s);
      end
    end
  end

  assign check_live     = (slot_state[check_slot] == SLOT_INTERIOR)
                       || (slot_state[check_slot] == SLOT_RESIDENT);
  assign check_resident = (slot_state[check_slot] == SLOT_RESIDENT);

  // --------------------------------------------------------------------------
  // Allocation, free slots first, then resident groups not recently used
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] resident_slots;
  logic [SLOTS-1:0] stale_slots;
  logic [SLOTS-1:0] choice;
  logic             age_wrap;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_slots[s]     = (slot_state[s] == SLOT_FREE);
      resident_slots[s] = (slot_state[s] == SLOT_RESIDENT);
    end
    stale_slots = resident_slots & ~recently_used;
    age_wrap    = (stale_slots == '0);
    if (free_slots != '0) begin
      choice = free_slots;
    end else if (!age_wrap) begin
      choice = stale_slots;
    end else begin
      choice = resident_slots;
    end
    alloc_valid = (choice != '0);
    alloc_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (choice[s]) begin
        alloc_slot = 5'(s);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat landing
  // --------------------------------------------------------------------------
  logic [4:0] beat_slot;
  logic       beat_expected;
  logic       beat_write;
  logic       beat_final;
  logic       beat_bad;

  assign beat_slot     = beat_id[4:0];
  assign beat_expected = (beat_id[5] == 1'b0)
                      && ((slot_state[beat_slot] == SLOT_INTERIOR)
                       || (slot_state[beat_slot] == SLOT_LEAF));
  assign beat_write    = beat_valid && beat_expected;
  assign beat_final    = (slot_beat[beat_slot] == 2'd3) || beat_last;
  assign beat_bad      = (beat_resp != 2'b00) || (beat_last != (slot_beat[beat_slot] == 2'd3));

  // The landing goes to the miss table in the cycle of the last beat, so
  // that its entry holds the group at the same edge as the slot.
  assign land_valid = beat_write && beat_final;
  assign land_slot  = beat_slot;
  assign land_error = slot_error[beat_slot] || beat_bad;
  assign land_last  = beat_valid && beat_last;
  assign land_clean = land_last && !beat_id[5] && (beat_resp == 2'b00)
                   && (slot_state[beat_slot] == SLOT_LEAF) && (slot_beat[beat_slot] == 2'd3)
                   && !slot_error[beat_slot];

  // --------------------------------------------------------------------------
  // Line copy
  // --------------------------------------------------------------------------
  // The handed-over line is the R beat itself when it is the last one, and
  // is otherwise read back in the first cycle without a landing beat. The
  // slot is free once the line has left it.
  logic        copy_pending;
  logic        copy_arriving;
  logic [4:0]  copy_slot;
  logic [1:0]  copy_beat;
  logic        copy_granted;
  logic        copy_direct;

  assign copy_direct  = copy_valid && (copy_bank == 2'd3);
  assign copy_granted = copy_pending && !beat_valid;
  assign copy_ready   = !copy_pending && !copy_arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending  <= 1'b0;
      copy_arriving <= 1'b0;
    end else begin
      copy_arriving <= copy_granted;
      if (copy_valid && !copy_direct) begin
        copy_pending <= 1'b1;
      end else if (copy_granted) begin
        copy_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      copy_slot <= beat_slot;
      copy_beat <= copy_bank;
    end
  end

  logic copy_clock;

  l2c_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_direct || copy_arriving),
    .test_enable (scan_en),
    .gclk        (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_data <= copy_arriving ? read_data : beat_data;
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recently_used <= '0;
      slot_error    <= '0;
    end else begin
      if (pointer_read_granted) begin
        recently_used[pointer_read_slot] <= 1'b1;
      end

      if (alloc_take) begin
        if (age_wrap) begin
          recently_used <= '0;
        end
        recently_used[alloc_slot] <= 1'b1;
        slot_error[alloc_slot]    <= 1'b0;
      end

      if (beat_write) begin
        slot_error[beat_slot] <= slot_error[beat_slot] || beat_bad;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [2:0] state_q;
    logic [1:0] beat_q;
    logic       taken;
    logic       landing;

    assign taken   = alloc_take && (alloc_slot == 5'(s));
    assign landing = beat_write && (beat_slot == 5'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= SLOT_FREE;
        beat_q  <= '0;
      end else begin
        if (flush && (state_q == SLOT_RESIDENT)) begin
          state_q <= SLOT_FREE;
        end
        if (taken) begin
          state_q <= alloc_leaf ? SLOT_LEAF : SLOT_INTERIOR;
          beat_q  <= '0;
        end
        if (landing) begin
          beat_q <= beat_q + 2'd1;
          if (beat_final) begin
            if (slot_error[s] || beat_bad || copy_direct) begin
              state_q <= SLOT_FREE;
            end else if (state_q == SLOT_LEAF) begin
              state_q <= SLOT_HELD;
            end else begin
              state_q <= SLOT_RESIDENT;
            end
          end
        end
        if ((copy_granted && (copy_slot == 5'(s)))
            || (line_release && (line_read_slot == 5'(s)))) begin
          state_q <= SLOT_FREE;
        end
        if (release_valid && (release_slot == 5'(s))) begin
          state_q <= SLOT_FREE;
        end
      end
    end

    assign slot_state[s] = state_q;
    assign slot_beat[s]  = beat_q;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    l2c_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (alloc_take && (alloc_slot == 5'(s))),
      .test_enable (scan_en),
      .gclk        (tag_clock[s])
    );

    logic [16:0] key_row;

    always_ff @(posedge tag_clock[s]) begin
      key_row <= lookup_key;
    end

    assign slot_key[s] = key_row;
  end

  // --------------------------------------------------------------------------
  // Macros, slot s beat k at address 4s+k
  // --------------------------------------------------------------------------
  // Landing beats take the macros first, because axi_rready never drops.
  // Reads yield to every registered beat, a stray one included, to keep the
  // slot state out of the grants.
  logic [6:0]  macro_address;
  logic        macro_enable;
  logic [63:0] read_low;
  logic [63:0] read_high;

  assign line_read_granted    = line_read_valid && !beat_valid && !copy_pending;
  assign pointer_read_granted = pointer_read_valid && !beat_valid && !copy_pending
                             && !line_read_valid;
  assign macro_enable         = beat_write || copy_granted || line_read_granted
                             || pointer_read_granted;

  always_comb begin
    if (beat_valid) begin
      macro_address = {beat_slot, slot_beat[beat_slot]};
    end else if (copy_pending) begin
      macro_address = {copy_slot, copy_beat};
    end else if (line_read_valid) begin
      macro_address = {line_read_slot, line_read_beat};
    end else begin
      macro_address = {pointer_read_slot, pointer_read_beat};
    end
  end

  l2c_sram_128x64 u_fill0 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (beat_write),
    .addr  (macro_address),
    .wdata (beat_data[63:0]),
    .rdata (read_low)
  );

  l2c_sram_128x64 u_fill1 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (beat_write),
    .addr  (macro_address),
    .wdata (beat_data[127:64]),
    .rdata (read_high)
  );

  assign read_data = {read_high, read_low};

endmodule
