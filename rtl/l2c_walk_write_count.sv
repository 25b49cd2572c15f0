// ============================================================================
// l2c_walk_write_count.sv : outstanding write-throughs counted by group
// ============================================================================

module l2c_walk_write_count #(
  parameter int ENTRIES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Replayed UPDATE sent
  input  logic [21:0]          send_group,
  output logic                 accept,
  input  logic                 increment,

  // Write response of a WR_LINE, or a WR_NONE
  input  logic                 retire,
  input  logic [21:0]          retire_group,

  // Fetch check
  input  logic [21:0]          check_group,
  output logic                 check_busy
);

  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0]  valid;
  logic [21:0]         group [ENTRIES];
  logic [7:0]          count [ENTRIES];
  logic [ENTRIES-1:0]  send_hit;
  logic [ENTRIES-1:0]  retire_hit;
  logic [ENTRIES-1:0]  check_hit;
  logic                spare_found;
  logic [INDEX_W-1:0]  spare;
  logic                second_free;

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------
  always_comb begin
    spare_found = 1'b0;
    spare       = '0;
    second_free = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      send_hit[i]   = valid[i] && (group[i] == send_group);
      retire_hit[i] = valid[i] && (group[i] == retire_group);
      check_hit[i]  = valid[i] && (group[i] == check_group);
      if (!valid[i]) begin
        second_free = second_free || spare_found;
        spare_found = 1'b1;
        spare       = INDEX_W'(i);
      end
    end
  end

  // Two free rows are asked for, because the previous replay of the same
  // group may take a row in this cycle.
  assign accept     = (|send_hit) || second_free;
  assign check_busy = |check_hit;

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic       up;
        logic       down;
        logic [7:0] next_count;
        up         = increment && send_hit[i];
        down       = retire && retire_hit[i];
        next_count = count[i] + {7'd0, up} - {7'd0, down};
        if (valid[i]) begin
          count[i] <= next_count;
          if (next_count == 8'd0) begin
            valid[i] <= 1'b0;
          end
        end
      end
      if (increment && !(|send_hit) && spare_found) begin
        valid[spare] <= 1'b1;
        group[spare] <= send_group;
        count[spare] <= 8'd1;
      end
    end
  end

endmodule
