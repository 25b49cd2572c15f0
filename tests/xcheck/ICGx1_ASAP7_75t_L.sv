// =============================================================================
// ICGx1_ASAP7_75t_L.sv : behavioural clock gate for the four-state run
// =============================================================================
`timescale 1ps/1ps

// The enable is latched while the clock is low, so a glitch on ENA or SE in
// the high phase never reaches GCLK.
module ICGx1_ASAP7_75t_L (
  input  logic                 CLK,
  input  logic                 ENA,
  input  logic                 SE,
  output logic                 GCLK
);

  logic enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
