// ============================================================================
// l2c_bank_lookup.sv : raw read data, tag compare, way select, ECC decode
// ============================================================================

module l2c_bank_lookup
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // Macro read data, cycle 6
  input  logic                 read_valid,
  input  logic                 read_fill,
  input  logic [127:0]         fill_data,
  input  logic [63:0]          tag_rdata,
  input  logic [127:0]         data0_rdata,
  input  logic [127:0]         data1_rdata,
  input  logic [127:0]         data2_rdata,
  input  logic [127:0]         data3_rdata,

  // Tag compare and way select, cycle 7
  input  logic                 select_valid,
  input  logic [13:0]          select_tag,
  input  logic                 select_fill,
  input  logic                 select_replay,
  input  logic [1:0]           replay_way,
  output logic                 select_hit,
  output logic [1:0]           select_hit_way,

  // Correction, cycle 8
  input  logic                 correct_valid,
  input  logic [13:0]          correct_tag,

  // Line for the merge stage, cycle 9
  output logic [111:0]         line_records,
  output logic                 line_bad,
  output logic [63:0]          line_tags
);

  // --------------------------------------------------------------------------
  // Raw read register, 576 bits
  // --------------------------------------------------------------------------
  // A LINE head reads only the tag macro, so its fill data takes the slot of
  // way 0 and passes the same decoders as cached data.
  logic         raw_clock;
  logic [63:0]  raw_tags;
  logic [127:0] read_data [WAYS];
  logic [127:0] raw_data  [WAYS];

  l2c_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (raw_clock)
  );

  assign read_data[0] = read_fill ? fill_data : data0_rdata;
  assign read_data[1] = data1_rdata;
  assign read_data[2] = data2_rdata;
  assign read_data[3] = data3_rdata;

  always_ff @(posedge raw_clock) begin
    raw_tags <= tag_rdata;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_raw
    logic [127:0] stored;

    always_ff @(posedge raw_clock) begin
      stored <= read_data[way];
    end

    assign raw_data[way] = stored;
  end

  // --------------------------------------------------------------------------
  // Tag compare and way select
  // --------------------------------------------------------------------------
  logic [1:0]   select_way;

  l2c_bank_tag_match u_tag_match (
    .tags     (raw_tags),
    .tag      (select_tag),
    .usable   (),
    .hit      (select_hit),
    .hit_way  (select_hit_way)
  );

  always_comb begin
    if (select_fill) begin
      select_way = 2'd0;
    end else if (select_replay) begin
      select_way = replay_way;
    end else begin
      select_way = select_hit_way;
    end
  end

  logic         select_clock;
  logic [127:0] selected_line;
  logic [63:0]  selected_tags;

  l2c_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gclk        (select_clock)
  );

  always_ff @(posedge select_clock) begin
    selected_line <= raw_data[select_way];
    selected_tags <= raw_tags;
  end

  // --------------------------------------------------------------------------
  // ECC decode of the two records
  // --------------------------------------------------------------------------
  logic [69:0]  corrected    [2];
  logic [1:0]   double_error;
  logic [1:0]   tag_mismatch;

  for (genvar record = 0; record < 2; record++) begin : g_decode
    l2c_ecc_decode u_decode (
      .covered      ({correct_tag, selected_line[record*REC_W +: REC_DATA_W]}),
      .check        (selected_line[record*REC_W+REC_DATA_W +: REC_CHECK_W]),
      .corrected    (corrected[record]),
      .single_error (),
      .double_error (double_error[record])
    );

    assign tag_mismatch[record] = (corrected[record][ECC_COVER_W-1:REC_DATA_W] != correct_tag);
  end

  logic         line_clock;

  l2c_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (correct_valid),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_records <= {corrected[1][REC_DATA_W-1:0], corrected[0][REC_DATA_W-1:0]};
    line_bad     <= |(double_error | tag_mismatch);
    line_tags    <= selected_tags;
  end

endmodule
