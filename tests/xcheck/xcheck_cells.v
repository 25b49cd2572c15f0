// =============================================================================
// xcheck_cells.v : four-state flop models for the netlist run
// =============================================================================
`timescale 1ps/1ps

// An edge from an unknown clock, as a gated clock with an unknown enable
// gives, keeps Q only where D equals it and makes the rest unknown. Icarus
// starts every Q unknown, as a flop powers up. At the testbench's census
// each flop that is still unknown counts itself and writes its name. Yosys
// reads the ports alone.
module xcheck_dff (
  input  wire C,
  input  wire D,
  output reg  Q
);

  always @(posedge C) begin
    if (C === 1'b1) begin
      Q <= D;
    end else begin
      Q <= (Q === D) ? Q : 1'bx;
    end
  end

`ifndef SYNTHESIS
  always @(l2c_xcheck_tb.census) begin
    if (Q !== 1'b0 && Q !== 1'b1) begin
      l2c_xcheck_tb.unknown_flops = l2c_xcheck_tb.unknown_flops + 1;
      $fdisplay(l2c_xcheck_tb.census_file, "%m");
    end
  end
`endif

endmodule

module xcheck_dff_rn0 (
  input  wire C,
  input  wire D,
  input  wire RN,
  output reg  Q
);

  always @(posedge C or negedge RN) begin
    if (RN === 1'b0) begin
      Q <= 1'b0;
    end else if (RN === 1'b1 && C === 1'b1) begin
      Q <= D;
    end else begin
      Q <= (Q === 1'b0 && D === 1'b0) ? 1'b0 : 1'bx;
    end
  end

`ifndef SYNTHESIS
  always @(l2c_xcheck_tb.census) begin
    if (Q !== 1'b0 && Q !== 1'b1) begin
      l2c_xcheck_tb.unknown_flops = l2c_xcheck_tb.unknown_flops + 1;
      $fdisplay(l2c_xcheck_tb.census_file, "%m");
    end
  end
`endif

endmodule

module xcheck_dff_rn1 (
  input  wire C,
  input  wire D,
  input  wire RN,
  output reg  Q
);

  always @(posedge C or negedge RN) begin
    if (RN === 1'b0) begin
      Q <= 1'b1;
    end else if (RN === 1'b1 && C === 1'b1) begin
      Q <= D;
    end else begin
      Q <= (Q === 1'b1 && D === 1'b1) ? 1'b1 : 1'bx;
    end
  end

`ifndef SYNTHESIS
  always @(l2c_xcheck_tb.census) begin
    if (Q !== 1'b0 && Q !== 1'b1) begin
      l2c_xcheck_tb.unknown_flops = l2c_xcheck_tb.unknown_flops + 1;
      $fdisplay(l2c_xcheck_tb.census_file, "%m");
    end
  end
`endif

endmodule
