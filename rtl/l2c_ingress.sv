// ============================================================================
// l2c_ingress.sv : west port register, length clip and spine register
// ============================================================================

module l2c_ingress
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_ready,

  // West link
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_data,
  output logic                 request_accepted,

  // Spine register toward the hazard stage
  output logic                 request_valid,
  input  logic                 request_issue,
  output logic                 request_op,
  output logic [7:0]           request_tag,
  output logic [27:0]          request_lbn,
  output logic [3:0]           request_len,
  output logic [3:0]           request_last,
  output logic [39:0]          request_chunk,
  output logic [7:0]           request_flags
);

  localparam int WEST_W  = 1 + REQ_TAG_W + LBN_W + 4 + CHUNK_W + FLAGS_W;
  localparam int SPINE_W = WEST_W + 4;

  logic [WEST_W-1:0]  west_in;
  logic               west_valid;
  logic               west_ready;
  logic [WEST_W-1:0]  west_data;
  logic               west_op;
  logic [7:0]         west_tag;
  logic [27:0]        west_lbn;
  logic [3:0]         west_len;
  logic [39:0]        west_chunk;
  logic [7:0]         west_flags;
  logic [4:0]         window_sum;
  logic [3:0]         clipped_len;
  logic [3:0]         clipped_last;
  logic [SPINE_W-1:0] spine_in;
  logic [SPINE_W-1:0] spine_data;

  // --------------------------------------------------------------------------
  // West port register
  // --------------------------------------------------------------------------
  assign west_in = {req_data[REQ_OP_BIT],
                    req_data[REQ_TAG_LSB   +: REQ_TAG_W],
                    req_data[REQ_LBN_LSB   +: LBN_W],
                    req_data[REQ_LEN_LSB   +: 4],
                    req_data[REQ_CHUNK_LSB +: CHUNK_W],
                    req_data[REQ_FLAGS_LSB +: FLAGS_W]};

  l2c_ingress_skid #(
    .WIDTH (WEST_W)
  ) u_west (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (core_ready),
    .in_valid      (req_valid),
    .in_ready      (req_ready),
    .in_data       (west_in),
    .out_valid     (west_valid),
    .out_ready     (west_ready),
    .out_data      (west_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_accepted <= 1'b0;
    end else begin
      request_accepted <= req_valid && req_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Clip to the window end
  // --------------------------------------------------------------------------
  assign {west_op, west_tag, west_lbn, west_len, west_chunk, west_flags} = west_data;

  assign window_sum = {1'b0, west_lbn[3:0]} + {1'b0, west_len};

  always_comb begin
    if (window_sum[4]) begin
      clipped_len  = ~west_lbn[3:0];
      clipped_last = 4'd15;
    end else begin
      clipped_len  = west_len;
      clipped_last = window_sum[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Spine register
  // --------------------------------------------------------------------------
  assign spine_in = {west_op, west_tag, west_lbn, clipped_len, clipped_last, west_chunk, west_flags};

  l2c_ingress_skid #(
    .WIDTH (SPINE_W)
  ) u_spine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (1'b1),
    .in_valid      (west_valid),
    .in_ready      (west_ready),
    .in_data       (spine_in),
    .out_valid     (request_valid),
    .out_ready     (request_issue),
    .out_data      (spine_data)
  );

  assign {request_op,
          request_tag,
          request_lbn,
          request_len,
          request_last,
          request_chunk,
          request_flags} = spine_data;

endmodule
