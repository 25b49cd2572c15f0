// ============================================================================
// l2c_bank_pending.sv : lines sent to the walk and not yet closed
// ============================================================================

module l2c_bank_pending
  import l2c_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int RESERVE = 4,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Check and update in cycle 7
  input  logic [21:0]          check_line,
  output logic                 check_hit,
  output logic [INDEX_W-1:0]    check_index,
  output logic [INDEX_W-1:0]    free_index,
  input  logic                 allocate,
  input  logic                 allocate_cached,
  input  logic [1:0]           allocate_way,
  input  logic                 mark,
  input  logic                 resend,
  input  logic                 close,

  // Cached way, settled in cycle 9
  input  logic                 update,
  input  logic [INDEX_W-1:0]    update_index,
  input  logic                 update_cached,
  input  logic [1:0]           update_way,

  // Pending ways of one set, for the victim choice
  input  logic [7:0]           query_set,
  output logic [3:0]           query_ways,

  output logic                 room
);

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_reopen;
  logic [ENTRIES-1:0] entry_cached;
  logic [21:0]        entry_line [ENTRIES];
  logic [1:0]         entry_way  [ENTRIES];
  logic [INDEX_W:0]   used;

  // --------------------------------------------------------------------------
  // Match and free entry
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] match;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = entry_valid[index] & (entry_line[index] == check_line);
    end
  end

  always_comb begin
    check_index = '0;
    free_index  = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (match[index]) begin
        check_index = INDEX_W'(index);
      end
      if (!entry_valid[index]) begin
        free_index = INDEX_W'(index);
      end
    end
  end

  assign check_hit = |match;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Each entry is a register of its own name, so the netlist's flops pair
  // with the RTL's by name in the equivalence check.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        allocate_here;
    logic        update_here;
    logic        valid;
    logic        marked;
    logic        reopen;
    logic        cached;
    logic [21:0] line;
    logic [1:0]  way;

    assign allocate_here = allocate & (free_index == INDEX_W'(index));
    assign update_here   = update & (update_index == INDEX_W'(index));

    // State bits
    // The reopen bit notes an access sent after the latest marker, so a new
    // marker clears it. A close that finds it keeps the line pending, because
    // the walk serves that access in a sequence of its own. Mark, resend and
    // close come from the one message in cycle 7, so they never coincide.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        marked <= 1'b0;
        reopen <= 1'b0;
      end else if (allocate_here) begin
        valid  <= 1'b1;
        marked <= 1'b0;
        reopen <= 1'b0;
      end else if (match[index]) begin
        if (mark) begin
          marked <= 1'b1;
          reopen <= 1'b0;
        end
        if (resend && marked) begin
          reopen <= 1'b1;
        end
        if (close) begin
          if (reopen) begin
            marked <= 1'b0;
            reopen <= 1'b0;
          end else begin
            valid <= 1'b0;
          end
        end
      end
    end

    // Line and cached way
    always_ff @(posedge clk) begin
      if (allocate_here) begin
        line <= check_line;
      end
      if (update_here) begin
        cached <= update_cached;
        way    <= update_way;
      end else if (allocate_here) begin
        cached <= allocate_cached;
        way    <= allocate_way;
      end
    end

    assign entry_valid[index]  = valid;
    assign entry_reopen[index] = reopen;
    assign entry_cached[index] = cached;
    assign entry_line[index]   = line;
    assign entry_way[index]    = way;
  end

  // Occupancy
  logic release_entry;

  assign release_entry = close & check_hit & !entry_reopen[check_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (allocate && !release_entry) begin
      used <= used + 1'b1;
    end else if (release_entry && !allocate) begin
      used <= used - 1'b1;
    end
  end

  assign room = (used <= (INDEX_W+1)'(ENTRIES - RESERVE));

  // --------------------------------------------------------------------------
  // Pending ways of a set
  // --------------------------------------------------------------------------
  always_comb begin
    query_ways = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_cached[index] && entry_line[index][7:0] == query_set) begin
        query_ways[entry_way[index]] = 1'b1;
      end
    end
  end

endmodule
