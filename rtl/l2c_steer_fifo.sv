// ============================================================================
// l2c_steer_fifo.sv : credit-managed queue with gated entry clocks
// ============================================================================

// The sender holds DEPTH credits, so a push never finds the queue full.
module l2c_steer_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data
);

  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [DEPTH-1:0]     occupied;
  logic [DEPTH-1:0]     entry_clock;
  logic [WIDTH-1:0]     entry_data [DEPTH];

  // --------------------------------------------------------------------------
  // One-hot pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= (write_select << 1) | (write_select >> (DEPTH - 1));
      end
      if (pop) begin
        read_select <= (read_select << 1) | (read_select >> (DEPTH - 1));
      end
    end
  end

  assign head_valid = |(occupied & read_select);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // Entries hold the complement of the data. The kit's flops have only an
  // inverted output, so the read gates then take it without an inverter.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write_enable;
    logic             filled;
    logic [WIDTH-1:0] stored;

    assign write_enable = push && write_select[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= 1'b0;
      end else if (write_enable) begin
        filled <= 1'b1;
      end else if (pop && read_select[entry]) begin
        filled <= 1'b0;
      end
    end

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= ~push_data;
    end

    assign occupied[entry]   = filled;
    assign entry_data[entry] = ~stored;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | ({WIDTH{read_select[entry]}} & entry_data[entry]);
    end
  end

endmodule
