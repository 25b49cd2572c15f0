// ============================================================================
// l2c_ingress_skid.sv : two-entry skid buffer with registered ready
// ============================================================================

module l2c_ingress_skid #(
  parameter int WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 accept_enable,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WIDTH-1:0]     in_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [WIDTH-1:0]     out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_input;
  logic             out_free;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             load_from_input;
  logic             load_from_skid;
  logic             load_skid;
  logic             out_clock;
  logic             skid_clock;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  assign take_input = in_valid && in_ready;
  assign out_free   = out_ready || !out_valid;

  always_comb begin
    out_valid_next  = out_valid;
    skid_valid_next = skid_valid;
    load_from_input = 1'b0;
    load_from_skid  = 1'b0;
    load_skid       = 1'b0;

    if (out_free) begin
      if (skid_valid) begin
        load_from_skid  = 1'b1;
        out_valid_next  = 1'b1;
        skid_valid_next = 1'b0;
      end else begin
        load_from_input = take_input;
        out_valid_next  = take_input;
      end
    end else if (take_input) begin
      load_skid       = 1'b1;
      skid_valid_next = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= accept_enable && !skid_valid_next;
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  l2c_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!rst_n || load_from_skid || load_from_input),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= load_from_skid ? skid_data : in_data;
    end
  end

  l2c_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
