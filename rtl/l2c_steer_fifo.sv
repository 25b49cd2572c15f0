// ============================================================================
// l2c_steer_fifo.sv : credit-managed queue with gated entry clocks
// ============================================================================

// The sender holds DEPTH credits, so a push never finds the queue full.
module l2c_steer_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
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

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W:0]   write_pointer;
  logic [POINTER_W:0]   read_pointer;
  logic [DEPTH-1:0]     entry_clock;
  logic [WIDTH-1:0]     entry_data [DEPTH];

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_data  = entry_data[read_pointer[POINTER_W-1:0]];

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write_enable;
    logic [WIDTH-1:0] stored;

    assign write_enable = push && (write_pointer[POINTER_W-1:0] == POINTER_W'(entry));

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= push_data;
    end

    assign entry_data[entry] = stored;
  end

endmodule
