// ============================================================================
// l2c_bank_queue.sv : message queue with clock-gated entries
// ============================================================================

module l2c_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic                 empty,
  output logic [WIDTH-1:0]     head_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0]   count;
  logic [WIDTH-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]   entry_clock;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == INDEX_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == INDEX_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty     = (count == '0);
  assign head_data = entry[head];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == INDEX_W'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clock[index])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

endmodule
