// ============================================================================
// l2c_reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

// The two flops keep their asynchronous clear and stay off the scan chains.
// In test mode the pin drives the reset directly, so that shift and capture
// control every register's reset.
module l2c_reset_sync (
  input  logic                 clk,
  input  logic                 rst_pin_n,
  input  logic                 test_mode,
  output logic                 rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = test_mode ? rst_pin_n : second_stage;

endmodule
