// ============================================================================
// l2c_bank_sweep.sv : tag sweep and initial access credits after reset
// ============================================================================

module l2c_bank_sweep
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 sweep_write,
  output logic [7:0]           sweep_set,
  output logic                 initial_credit
);

  localparam int CREDIT_W = $clog2(ACC_CREDITS + 1);

  logic                sweeping;
  logic [CREDIT_W-1:0] credits_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping     <= 1'b1;
      sweep_set    <= '0;
      credits_left <= CREDIT_W'(ACC_CREDITS);
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        sweeping <= 1'b0;
      end
    end else if (credits_left != '0) begin
      credits_left <= credits_left - 1'b1;
    end
  end

  assign sweep_write    = sweeping;
  assign initial_credit = !sweeping & (credits_left != '0);

endmodule
