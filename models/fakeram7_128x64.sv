// ============================================================================
// fakeram7_128x64.sv : behavioural model of the 128 x 64 macro
// ============================================================================

// Reads return the old word during a write. Read data is unknown after a
// cycle without chip enable, as the kit's own models make it.
module fakeram7_128x64 (
  input  logic                 clk,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [6:0]           addr_in,
  input  logic [63:0]          wd_in,
  output logic [63:0]          rd_out
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
