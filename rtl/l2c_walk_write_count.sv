// ============================================================================
// l2c_walk_write_count.sv : outstanding write-throughs counted by group
// ============================================================================

module l2c_walk_write_count #(
  parameter int ENTRIES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    logic        valid_q;
    logic [21:0] group_q;
    logic [7:0]  count_q;
    logic        up;
    logic        down;
    logic        claim;
    logic [7:0]  next_count;

    assign up         = increment && send_hit[i];
    assign down       = retire && retire_hit[i];
    assign claim      = increment && !(|send_hit) && spare_found && (spare == INDEX_W'(i));
    assign next_count = count_q + {7'd0, up} - {7'd0, down};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        if (valid_q && (next_count == 8'd0)) begin
          valid_q <= 1'b0;
        end
        if (claim) begin
          valid_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid_q) begin
        count_q <= next_count;
      end
      if (claim) begin
        count_q <= 8'd1;
      end
    end

    logic group_clock;

    l2c_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (claim),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_q <= send_group;
    end

    assign valid[i] = valid_q;
    assign group[i] = group_q;
    assign count[i] = count_q;
  end

endmodule
