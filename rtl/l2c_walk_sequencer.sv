// ============================================================================
// l2c_walk_sequencer.sv : level walk and fetch requests per miss entry
// ============================================================================

module l2c_walk_sequencer
  import l2c_pkg::*;
#(
  parameter  int MISS_ENTRIES = 32,
  localparam int ENTRY_W      = $clog2(MISS_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [30:0]          root,
  input  logic                 flush,
  input  logic                 land_last,

  // Miss table
  input  logic [MISS_ENTRIES-1:0] step_request,
  output logic                 step_busy,
  output logic                 step_load,
  output logic [ENTRY_W-1:0]   step_index,
  input  logic [21:0]          step_group,
  input  logic [1:0]           step_state,
  input  logic [1:0]           step_level,
  input  logic [30:0]          step_node,
  input  logic                 step_wanted,
  output logic                 set_leaf,
  output logic                 set_interior,
  output logic                 set_failed,
  output logic                 set_wait,
  output logic                 set_fetch,
  output logic                 set_hold,
  output logic [1:0]           set_level,
  output logic [30:0]          set_node,
  output logic [2:0]           set_status,
  output logic [4:0]           set_slot,
  output logic                 step_deciding,

  // Leaf node address of the listed miss at the allocation pass's cursor,
  // looked up in the cycles that the step's probe leaves free
  input  logic [17:0]          prepare_key,
  output logic                 prepare_hit,
  output logic [29:0]          prepare_leaf,

  // Fill buffer
  output logic [16:0]          group_key,
  input  logic                 lookup_hit,
  input  logic [4:0]           lookup_slot,
  output logic [4:0]           check_slot,
  input  logic                 check_live,
  input  logic                 check_resident,
  input  logic                 alloc_valid,
  input  logic [4:0]           alloc_slot,
  output logic                 alloc_take,
  output logic                 alloc_leaf,
  output logic                 pointer_read_valid,
  output logic [4:0]           pointer_read_slot,
  output logic [1:0]           pointer_read_beat,
  input  logic                 pointer_read_granted,
  input  logic [127:0]         read_data,

  // Pending writes of the group
  output logic [21:0]          count_group,
  input  logic                 count_busy,

  // Read address channel
  input  logic                 ar_free,
  input  logic                 leaf_free,
  output logic                 ar_request,
  output logic [33:0]          ar_group,
  output logic [4:0]           ar_slot
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam logic [1:0] WALK_LOOKUP   = 2'd0;
  localparam logic [1:0] WALK_INTERIOR = 2'd1;
  localparam logic [1:0] WALK_LEAF     = 2'd2;

  localparam logic [2:0] IDLE          = 3'd0;
  localparam logic [2:0] LOAD          = 3'd1;
  localparam logic [2:0] PROBE         = 3'd2;
  localparam logic [2:0] STEP          = 3'd3;
  localparam logic [2:0] READ          = 3'd4;
  localparam logic [2:0] DATA          = 3'd5;
  localparam logic [2:0] DECODE        = 3'd6;

  logic [2:0]          state;
  logic [ENTRY_W-1:0]  entry;
  logic [21:0]         group;
  logic [1:0]          walk_state;
  logic [1:0]          level;
  logic [30:0]         node;
  logic [5:0]          index;
  logic [4:0]          slot;
  logic [63:0]         pointer;
  logic [33:0]         group_address;

  // --------------------------------------------------------------------------
  // Entry choice
  // --------------------------------------------------------------------------
  logic                pick_found;
  logic [ENTRY_W-1:0]  pick_entry;

  always_comb begin
    pick_found = 1'b0;
    pick_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (!pick_found && step_request[e] && (ENTRY_W'(e) > entry)) begin
        pick_found = 1'b1;
        pick_entry = ENTRY_W'(e);
      end
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (!pick_found && step_request[e]) begin
        pick_found = 1'b1;
        pick_entry = ENTRY_W'(e);
      end
    end
  end

  assign step_busy     = (state != IDLE);
  assign step_deciding = (state == STEP) || (state == DECODE);
  // A load waits in a last-beat cycle, when a landing entry owns the miss
  // table's read port.
  assign step_load  = (state == LOAD) && !land_last;
  assign step_index = entry;

  // --------------------------------------------------------------------------
  // Addresses of the current level
  // --------------------------------------------------------------------------
  always_comb begin
    case (level)
      2'd3:    index = group[21:16];
      2'd2:    index = group[15:10];
      default: index = group[9:4];
    endcase
  end

  logic [29:0] leaf_node;

  assign group_address = (walk_state == WALK_INTERIOR) ? {node, index[5:3]}
                                                       : {leaf_node, group[3:0]};
  assign count_group   = group;

  // An interior group is named by its level and the LBN bits that lead to
  // it, half the width of its address. Interior nodes never change under
  // one root.
  always_comb begin
    case (level)
      2'd3:    group_key = {2'd3, group[21:19], 12'd0};
      2'd2:    group_key = {2'd2, group[21:13], 6'd0};
      default: group_key = {2'd1, group[21:7]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Leaf node addresses
  // --------------------------------------------------------------------------
  logic [69:0] pointer_corrected;
  logic        pointer_single;
  logic        pointer_double;
  logic [55:0] pointer_data;
  logic        leaf_hit;
  logic [29:0] leaf_address;
  logic        leaf_hit_q;
  logic [29:0] leaf_address_q;
  logic        probe_hit;
  logic [4:0]  probe_slot;
  logic        group_hit;
  logic        group_resident;
  logic        leaf_insert;

  // The step owns the table's lookup in its probe, and in its decode, where
  // an insert finds its row by the same lookup.
  logic leaf_own;

  assign leaf_own = (state == PROBE) || (state == DECODE);

  l2c_walk_leaf_table u_leaf_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .lookup_key   (leaf_own ? group[21:4] : prepare_key),
    .lookup_hit   (leaf_hit),
    .lookup_leaf  (leaf_address),
    .insert_valid (leaf_insert),
    .insert_leaf  (pointer_data[39:10])
  );

  assign prepare_hit  = leaf_hit && !leaf_own;
  assign prepare_leaf = leaf_address;

  // --------------------------------------------------------------------------
  // Pointer check
  // --------------------------------------------------------------------------
  // Connected by order, because the decoder's first port is named after a
  // SystemVerilog keyword that some readers refuse.
  l2c_ecc_decode u_pointer_decode (
    {14'd0, pointer[55:0]},
    pointer[63:56],
    pointer_corrected,
    pointer_single,
    pointer_double
  );

  assign pointer_data = pointer_corrected[55:0];

  // --------------------------------------------------------------------------
  // Step decisions
  // --------------------------------------------------------------------------
  logic fetch_interior;
  logic fetch_leaf;
  logic leaf_known;

  // A miss whose leaf node address is in the table fetches in its first
  // step, so the sequencer spends one step on it.
  assign leaf_known = (walk_state == WALK_LOOKUP) && leaf_hit_q && step_wanted;
  assign leaf_node  = (walk_state == WALK_LOOKUP) ? leaf_address_q : node[30:1];

  // Both lookups are registered in PROBE. A group slot may land or fail
  // between PROBE and STEP, so its state is read again in STEP.
  assign check_slot     = (state == READ) ? slot : probe_slot;
  assign group_hit      = probe_hit && check_live;
  assign group_resident = group_hit && check_resident;

  assign fetch_interior = (state == STEP) && (walk_state == WALK_INTERIOR) && !group_hit
                       && alloc_valid && ar_free;
  assign fetch_leaf     = (state == STEP) && ((walk_state == WALK_LEAF) || leaf_known)
                       && !count_busy && alloc_valid && ar_free && leaf_free;

  // A leaf fetch held back by the group's pending writes marks its entry,
  // which then sends no sequence until the fetch goes.
  assign set_hold = (state == STEP) && ((walk_state == WALK_LEAF) || leaf_known) && count_busy;

  assign alloc_take = fetch_interior || fetch_leaf;
  assign alloc_leaf = fetch_leaf;
  assign ar_request   = alloc_take;
  assign ar_group   = group_address;
  assign ar_slot    = alloc_slot;

  assign pointer_read_valid = ((state == STEP) && (walk_state == WALK_INTERIOR)
                            && group_resident)
                           || (state == READ);
  assign pointer_read_slot  = check_slot;
  assign pointer_read_beat  = index[2:1];

  always_comb begin
    set_leaf     = 1'b0;
    set_interior = 1'b0;
    set_failed   = 1'b0;
    set_wait     = 1'b0;
    set_fetch    = 1'b0;
    set_level    = 2'd3;
    set_node     = root;
    set_status   = ST_UNMAPPED;
    set_slot     = ((walk_state == WALK_INTERIOR) && group_hit) ? probe_slot : alloc_slot;
    leaf_insert  = 1'b0;
    case (state)
      STEP: begin
        if (walk_state == WALK_LOOKUP) begin
          if (leaf_hit_q) begin
            set_leaf  = 1'b1;
            set_node  = {leaf_address_q, 1'b0};
            set_fetch = fetch_leaf;
          end else begin
            set_interior = 1'b1;
          end
        end else if (walk_state == WALK_INTERIOR) begin
          set_wait = (group_hit && !group_resident) || fetch_interior;
        end else begin
          set_fetch = fetch_leaf;
        end
      end
      DECODE: begin
        if (pointer_double) begin
          set_failed = 1'b1;
          set_status = ST_WALK_ERROR;
        end else if (!pointer_data[PTR_VALID_BIT]) begin
          set_failed = 1'b1;
        end else if (level == 2'd1) begin
          set_leaf    = 1'b1;
          set_node    = {pointer_data[39:10], 1'b0};
          leaf_insert = 1'b1;
        end else begin
          set_interior = 1'b1;
          set_level    = level - 2'd1;
          set_node     = pointer_data[39:9];
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // The next entry is picked in the last cycle of a step, so back-to-back
  // steps take three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pick_found) begin
            entry <= pick_entry;
            state <= LOAD;
          end
        end
        LOAD: begin
          if (!land_last) begin
            state <= PROBE;
          end
        end
        PROBE: begin
          state <= STEP;
        end
        STEP: begin
          if (pointer_read_valid) begin
            slot  <= probe_slot;
            state <= pointer_read_granted ? DATA : READ;
          end else if (pick_found) begin
            entry <= pick_entry;
            state <= LOAD;
          end else begin
            state <= IDLE;
          end
        end
        READ: begin
          if (pointer_read_granted) begin
            state <= DATA;
          end
        end
        DATA: begin
          state <= DECODE;
        end
        default: begin
          if (pick_found) begin
            entry <= pick_entry;
            state <= LOAD;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Step registers, on clocks gated by their states
  logic load_clock;
  logic probe_clock;
  logic data_clock;

  l2c_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gclk        (load_clock)
  );

  l2c_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (state == PROBE),
    .test_enable (scan_en),
    .gclk        (probe_clock)
  );

  l2c_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (state == DATA),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge load_clock) begin
    group      <= step_group;
    walk_state <= step_state;
    level      <= step_level;
    node       <= step_node;
  end

  always_ff @(posedge probe_clock) begin
    probe_hit      <= lookup_hit;
    probe_slot     <= lookup_slot;
    leaf_hit_q     <= leaf_hit && !flush;
    leaf_address_q <= leaf_address;
  end

  always_ff @(posedge data_clock) begin
    pointer <= index[0] ? read_data[127:64] : read_data[63:0];
  end

endmodule
