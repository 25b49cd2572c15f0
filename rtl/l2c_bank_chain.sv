// ============================================================================
// l2c_bank_chain.sv : forwarding chain of merged and installed lines
// ============================================================================

module l2c_bank_chain
  import l2c_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // New line from the merge stage
  input  logic                 push,
  input  logic                 push_possible,
  input  logic                 push_cached,
  input  logic                 push_tag_write,
  input  logic [7:0]           push_set,
  input  logic [1:0]           push_way,
  input  logic [63:0]          push_tags,
  input  logic [111:0]         push_records,

  // Newest line of a set, and of one way of that set, asked one cycle ahead
  input  logic [7:0]           next_set,
  input  logic [1:0]           query_way,
  input  logic                 push_same_way,
  output logic                 tags_hit,
  output logic [63:0]          tags,
  output logic                 data_hit,
  output logic [111:0]         data_records,
  output logic [3:0]           write_ways,

  // Entry written to the macros in this cycle
  output logic                 head_valid,
  output logic                 head_cached,
  output logic                 head_tag_write,
  output logic [7:0]           head_set,
  output logic [1:0]           head_way,
  output logic [63:0]          head_tags,
  output logic [111:0]         head_records
);

  // --------------------------------------------------------------------------
  // Entries, newest first
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_cached;
  logic             entry_tag_write;
  logic [7:0]       entry_set     [DEPTH];
  logic [1:0]       entry_way     [DEPTH];
  logic [63:0]      entry_tags    [DEPTH];
  logic [111:0]     entry_records [DEPTH];
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_cached    <= '0;
      entry_tag_write <= 1'b0;
    end else begin
      entry_valid     <= {entry_valid[DEPTH-2:0], push};
      entry_cached    <= {entry_cached[DEPTH-2:0] & entry_valid[DEPTH-2:0], push & push_cached};
      entry_tag_write <= push & push_tag_write;
    end
  end

  // The first entry loads on any replay or install, a superset of push that
  // leaves the merge's write decision off its clock gate enable (that
  // enable missed setup by 23.7 to 36.6 ps in runs r21, r24 and r26). An
  // entry loaded without a push stays invalid, and its old contents have
  // moved on to the second entry at the same edge.
  assign load = {entry_valid[DEPTH-2:0] & entry_cached[DEPTH-2:0], push_possible};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index]),
      .test_enable (scan_en),
      .gclk        (entry_clock[index])
    );

    logic [7:0]   stored_set;
    logic [1:0]   stored_way;
    logic [63:0]  stored_tags;
    logic [111:0] stored_records;

    if (index == 0) begin : g_first
      always_ff @(posedge entry_clock[index]) begin
        stored_set     <= push_set;
        stored_way     <= push_way;
        stored_tags    <= push_tags;
        stored_records <= push_records;
      end
    end else begin : g_next
      always_ff @(posedge entry_clock[index]) begin
        stored_set     <= entry_set[index-1];
        stored_way     <= entry_way[index-1];
        stored_tags    <= entry_tags[index-1];
        stored_records <= entry_records[index-1];
      end
    end

    assign entry_set[index]     = stored_set;
    assign entry_way[index]     = stored_way;
    assign entry_tags[index]    = stored_tags;
    assign entry_records[index] = stored_records;
  end

  // --------------------------------------------------------------------------
  // Query, the newest match wins
  // --------------------------------------------------------------------------
  // The set and way compares are made against the entries as they will
  // stand in the next cycle and registered, to keep them out of the merge
  // cycle. A push from a replay writes the way that the next replay asks for.
  logic [DEPTH-1:0] next_set_match;
  logic [DEPTH-1:0] next_way_match;
  logic [DEPTH-1:0] set_equal;
  logic [DEPTH-1:0] way_equal;
  logic [DEPTH-1:0] set_match;
  logic [DEPTH-1:0] way_match;

  always_comb begin
    next_set_match[0] = (push_set == next_set);
    next_way_match[0] = push_same_way;
    for (int index = 1; index < DEPTH; index++) begin
      next_set_match[index] = (entry_set[index-1] == next_set);
      next_way_match[index] = (entry_way[index-1] == query_way);
    end
  end

  always_ff @(posedge clk) begin
    set_equal <= next_set_match;
    way_equal <= next_way_match;
  end

  assign set_match = entry_valid & entry_cached & set_equal;
  assign way_match = set_match & way_equal;

  always_comb begin
    tags_hit     = 1'b0;
    tags         = '0;
    data_hit     = 1'b0;
    data_records = '0;
    write_ways   = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (set_match[index]) begin
        tags_hit                        = 1'b1;
        tags                            = entry_tags[index];
        write_ways[entry_way[index]]    = 1'b1;
      end
      if (way_match[index]) begin
        data_hit     = 1'b1;
        data_records = entry_records[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  assign head_valid     = entry_valid[0];
  assign head_cached    = entry_cached[0];
  assign head_tag_write = entry_tag_write;
  assign head_set       = entry_set[0];
  assign head_way       = entry_way[0];
  assign head_tags      = entry_tags[0];
  assign head_records   = entry_records[0];

endmodule
