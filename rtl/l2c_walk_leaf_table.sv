// ============================================================================
// l2c_walk_leaf_table.sv : recently used leaf node addresses
// ============================================================================

module l2c_walk_leaf_table #(
  parameter int ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,

  // Lookup by lbn[27:10], and insert under the same key after a level 1
  // pointer
  input  logic [17:0]          lookup_key,
  output logic                 lookup_hit,
  output logic [29:0]          lookup_leaf,
  input  logic                 insert_valid,
  input  logic [29:0]          insert_leaf
);

  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0]  valid;
  logic [17:0]         key [ENTRIES];
  logic [29:0]         leaf [ENTRIES];
  logic [ENTRIES-1:0]  row_clock;
  logic [INDEX_W-1:0]  victim;
  logic                present;
  logic [INDEX_W-1:0]  present_index;
  logic [INDEX_W-1:0]  insert_index;

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------
  always_comb begin
    lookup_hit    = 1'b0;
    lookup_leaf   = '0;
    present_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && (key[i] == lookup_key)) begin
        lookup_hit    = 1'b1;
        lookup_leaf   = leaf[i];
        present_index = INDEX_W'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Insert, replacing in turn
  // --------------------------------------------------------------------------
  assign present = lookup_hit;

  assign insert_index = present ? present_index : victim;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid  <= '0;
      victim <= '0;
    end else if (insert_valid) begin
      valid[insert_index] <= 1'b1;
      if (!present) begin
        victim <= victim + 1'b1;
      end
    end
  end

  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    l2c_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (insert_valid && (insert_index == INDEX_W'(row))),
      .test_enable (scan_en),
      .gclk        (row_clock[row])
    );

    logic [17:0] key_row;
    logic [29:0] leaf_row;

    always_ff @(posedge row_clock[row]) begin
      key_row  <= lookup_key;
      leaf_row <= insert_leaf;
    end

    assign key[row]  = key_row;
    assign leaf[row] = leaf_row;
  end

endmodule
