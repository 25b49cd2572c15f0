// ============================================================================
// l2c_walk_waiters.sv : parked waiter records, keys, links and free map
// ============================================================================

module l2c_walk_waiters (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Arrival
  output logic                 built,
  output logic [6:0]           spare_index,
  input  logic                 write_valid,
  input  logic [19:0]          write_record,
  input  logic [21:0]          write_group,

  // Record read, data one cycle after the grant. The sender may read only
  // in cycles that it marks from its own state registers.
  input  logic                 read_window,
  input  logic                 read_valid,
  input  logic [6:0]           read_index,
  output logic                 read_granted,
  output logic [19:0]          read_record,
  output logic [7:0]           read_group_low,

  // Record release
  input  logic                 release_valid,
  input  logic [6:0]           release_index,

  // Link write, one a cycle
  input  logic                 link_valid,
  input  logic [6:0]           link_index,
  input  logic [6:0]           link_value,

  // Link and key reads. The sender owns the link port in the cycle after its
  // record read, and a key read takes a macro only outside the sender's read
  // window and without a write to that macro.
  input  logic                 link_sender,
  input  logic [6:0]           cursor,
  output logic [6:0]           cursor_link,
  input  logic                 key_read,
  input  logic [6:0]           key_cursor,
  output logic                 key_granted,
  output logic [13:0]          cursor_group_high
);

  localparam int RECORDS = 128;
  localparam int HALF    = 64;

  // --------------------------------------------------------------------------
  // Free map
  // --------------------------------------------------------------------------
  logic [RECORDS-1:0]  free;
  logic [5:0]          lower_index;
  logic                lower_found;
  logic [5:0]          upper_index;
  logic                upper_found;
  logic                read_upper;
  logic                write_upper;
  logic                read_upper_q;

  always_comb begin
    lower_found = 1'b0;
    lower_index = '0;
    upper_found = 1'b0;
    upper_index = '0;
    for (int i = HALF - 1; i >= 0; i--) begin
      if (free[i]) begin
        lower_found = 1'b1;
        lower_index = 6'(i);
      end
      if (free[HALF + i]) begin
        upper_found = 1'b1;
        upper_index = 6'(i);
      end
    end
  end

  // A write takes the macro that the read leaves idle when it can, because
  // a clash holds the read for a cycle.
  assign read_upper   = read_index[6];
  assign write_upper  = read_window ? (read_upper ? !lower_found : upper_found)
                                    : !lower_found;
  assign spare_index  = write_upper ? {1'b1, upper_index} : {1'b0, lower_index};
  assign read_granted = read_valid && !(write_valid && (write_upper == read_upper));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free  <= '1;
      built <= 1'b0;
    end else begin
      built <= 1'b1;
      if (write_valid) begin
        free[spare_index] <= 1'b0;
      end
      if (release_valid) begin
        free[release_index] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record macros
  // --------------------------------------------------------------------------
  // A word holds the record and the low eight bits of its waiter's group.
  logic        write_lower_macro;
  logic        write_upper_macro;
  logic        read_lower_macro;
  logic        read_upper_macro;
  logic [5:0]  read_address;
  logic [27:0] write_word;
  logic [27:0] read_data0;
  logic [27:0] read_data1;
  logic [27:0] read_word;

  // The sender's macro is read through its whole window, so that its late
  // request reaches no macro pin.
  assign key_granted       = key_read && !read_window
                          && !(write_valid && (write_upper == key_cursor[6]));
  assign write_lower_macro = write_valid && !write_upper;
  assign write_upper_macro = write_valid && write_upper;
  assign read_lower_macro  = (read_window && !read_upper) || (key_granted && !key_cursor[6]);
  assign read_upper_macro  = (read_window && read_upper) || (key_granted && key_cursor[6]);
  assign read_address      = read_window ? read_index[5:0] : key_cursor[5:0];
  assign write_word        = {write_group[7:0], write_record};

  l2c_sram_64x28 u_waiters0 (
    .clk   (clk),
    .ce    (write_lower_macro || read_lower_macro),
    .we    (write_lower_macro),
    .addr  (write_lower_macro ? spare_index[5:0] : read_address),
    .wdata (write_word),
    .rdata (read_data0)
  );

  l2c_sram_64x28 u_waiters1 (
    .clk   (clk),
    .ce    (write_upper_macro || read_upper_macro),
    .we    (write_upper_macro),
    .addr  (write_upper_macro ? spare_index[5:0] : read_address),
    .wdata (write_word),
    .rdata (read_data1)
  );

  always_ff @(posedge clk) begin
    if (read_granted) begin
      read_upper_q <= read_upper;
    end else if (key_granted) begin
      read_upper_q <= key_cursor[6];
    end
  end

  assign read_word      = read_upper_q ? read_data1 : read_data0;
  assign read_record    = read_word[19:0];
  assign read_group_low = read_word[27:20];

  // --------------------------------------------------------------------------
  // Keys and links
  // --------------------------------------------------------------------------
  // The allocation list needs the group of every listed waiter, whose low
  // bits fill the macro word. A list append would need a read-modify-write
  // of the tail record in the macro, so links and the high group bits sit
  // in flops.
  logic [6:0]          link [RECORDS];
  logic [13:0]         key [RECORDS];

  for (genvar row = 0; row < RECORDS; row++) begin : g_row
    logic       link_write;
    logic       link_clock;
    logic [6:0] link_row;

    assign link_write = link_valid && (link_index == 7'(row));

    l2c_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_write),
      .test_enable (scan_en),
      .gclk        (link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_row <= link_value;
    end

    assign link[row] = link_row;

    logic        key_clock;
    logic [13:0] key_row;

    l2c_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (write_valid && (spare_index == 7'(row))),
      .test_enable (scan_en),
      .gclk        (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_row <= write_group[21:8];
    end

    assign key[row] = key_row;
  end

  assign cursor_link = link[link_sender ? read_index : cursor];
  assign cursor_group_high = key[key_cursor];

endmodule
