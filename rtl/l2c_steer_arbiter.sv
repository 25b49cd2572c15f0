// ============================================================================
// l2c_steer_arbiter.sv : four-way round-robin arbiter
// ============================================================================

module l2c_steer_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           request,
  input  logic                 advance,
  output logic                 grant_valid,
  output logic [1:0]           grant_index,
  output logic [3:0]           grant
);

  logic [1:0] first_choice;
  logic [1:0] candidate;
  logic       found;

  // --------------------------------------------------------------------------
  // Search from the requester after the last winner
  // --------------------------------------------------------------------------
  always_comb begin
    found       = 1'b0;
    grant_index = first_choice;
    for (int step = 0; step < 4; step++) begin
      candidate = first_choice + 2'(step);
      if (!found && request[candidate]) begin
        found       = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign grant_valid = found;

  always_comb begin
    grant              = '0;
    grant[grant_index] = found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_choice <= 2'd0;
    end else if (advance && grant_valid) begin
      first_choice <= grant_index + 2'd1;
    end
  end

endmodule
