// ============================================================================
// l2c_steer.sv : bank access register, credits, miss and fill paths
// ============================================================================

module l2c_steer
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Issued request
  input  logic                 issue_valid,
  input  logic [3:0]           issue_slot,
  input  logic                 request_op,
  input  logic [7:0]           request_tag,
  input  logic [27:0]          request_lbn,
  input  logic [3:0]           request_len,
  input  logic [39:0]          request_chunk,
  input  logic [7:0]           request_flags,

  // Credit state
  output logic                 waiter_available,
  output logic [3:0]           bank_available,
  input  logic                 waiter_return,
  output logic                 core_ready,

  // Access toward the banks
  output logic [3:0]           acc_valid,
  output logic                 acc_op,
  output logic [7:0]           acc_tag,
  output logic [27:0]          acc_lbn,
  output logic [3:0]           acc_len,
  output logic [39:0]          acc_chunk,
  output logic [7:0]           acc_flags,
  output logic [3:0]           acc_slot,
  input  logic [3:0]           acc_credit,

  // Misses from the banks
  input  logic [3:0]           bank_miss_valid,
  input  logic [3:0]           bank_miss_kind,
  input  logic [3:0]           bank_miss_hit,
  input  logic [3:0]           bank_miss_op,
  input  logic [3:0][7:0]      bank_miss_tag,
  input  logic [3:0][23:0]     bank_miss_line,
  input  logic [3:0][3:0]      bank_miss_offset,
  input  logic [3:0][3:0]      bank_miss_len,
  input  logic [3:0][3:0]      bank_miss_slot,
  output logic [3:0]           bank_miss_credit,

  // Miss port of the walk
  output logic                 walk_miss_valid,
  output logic [1:0]           walk_miss_bank,
  output logic                 walk_miss_kind,
  output logic                 walk_miss_hit,
  output logic                 walk_miss_op,
  output logic [7:0]           walk_miss_tag,
  output logic [23:0]          walk_miss_line,
  output logic [3:0]           walk_miss_offset,
  output logic [3:0]           walk_miss_len,
  output logic [3:0]           walk_miss_slot,
  input  logic                 walk_miss_ready,

  // Parking
  output logic                 park_valid,
  output logic [3:0]           park_slot,
  output logic                 access_parked,

  // Fill bus of the walk
  input  logic [3:0]           walk_fill_valid,
  input  logic [2:0]           walk_fill_kind,
  input  logic                 walk_fill_last,
  input  logic [2:0]           walk_fill_status,
  input  logic [23:0]          walk_fill_line,
  input  logic [35:0]          walk_fill_addr,
  input  logic [127:0]         walk_fill_data,
  input  logic                 walk_fill_op,
  input  logic [7:0]           walk_fill_tag,
  input  logic [3:0]           walk_fill_offset,
  input  logic [3:0]           walk_fill_len,
  input  logic [3:0]           walk_fill_slot,
  output logic [3:0]           walk_fill_credit,

  // Hazard slot payload
  output logic [3:0]           payload_slot,
  input  logic [3:0]           payload_offset,
  input  logic [3:0]           payload_len,
  input  logic [39:0]          payload_chunk,
  input  logic [7:0]           payload_flags,

  // Fill bus of the banks
  output logic [3:0]           fill_valid,
  output logic [2:0]           fill_kind,
  output logic                 fill_last,
  output logic [2:0]           fill_status,
  output logic [23:0]          fill_line,
  output logic [35:0]          fill_addr,
  output logic [127:0]         fill_data,
  output logic                 fill_op,
  output logic [7:0]           fill_tag,
  output logic [3:0]           fill_offset,
  output logic [3:0]           fill_len,
  output logic [3:0]           fill_slot,
  output logic [39:0]          fill_chunk,
  output logic [7:0]           fill_flags,
  input  logic [3:0]           fill_credit
);

  logic [1:0]   issue_bank;
  logic [3:0]   issue_mask;
  logic [3:0]   bank_started;
  logic [7:0]   waiter_count;

  assign issue_bank = request_lbn[5:4];

  always_comb begin
    issue_mask             = '0;
    issue_mask[issue_bank] = issue_valid;
  end

  // --------------------------------------------------------------------------
  // Access register
  // --------------------------------------------------------------------------
  // One field register serves all four banks, since each bank captures the
  // fields only with its own acc_valid. It loads every cycle to keep the
  // issue decision off a 93-bit enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= '0;
    end else begin
      acc_valid <= issue_mask;
    end
  end

  always_ff @(posedge clk) begin
    acc_op    <= request_op;
    acc_tag   <= request_tag;
    acc_lbn   <= request_lbn;
    acc_len   <= request_len;
    acc_chunk <= request_chunk;
    acc_flags <= request_flags;
    acc_slot  <= issue_slot;
  end

  // --------------------------------------------------------------------------
  // Access credits
  // --------------------------------------------------------------------------
  // A bank returns its initial credits only after its tag sweep, so the
  // counters start at zero and a full count marks the bank as started.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    logic [2:0] acc_count;
    logic       started;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc_count <= '0;
        started   <= 1'b0;
      end else begin
        acc_count <= acc_count + 3'(acc_credit[bank]) - 3'(issue_mask[bank]);
        if (acc_count == 3'(ACC_CREDITS)) begin
          started <= 1'b1;
        end
      end
    end

    assign bank_available[bank] = acc_count != '0;
    assign bank_started[bank]   = started;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= (&bank_started) && walk_miss_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Waiter credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_count <= 8'(WAITERS);
    end else begin
      waiter_count <= waiter_count + 8'(waiter_return) - 8'(issue_valid);
    end
  end

  assign waiter_available = waiter_count != '0;

  // --------------------------------------------------------------------------
  // Miss path
  // --------------------------------------------------------------------------
  l2c_steer_miss_arbiter u_miss_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bank_miss_valid  (bank_miss_valid),
    .bank_miss_kind   (bank_miss_kind),
    .bank_miss_hit    (bank_miss_hit),
    .bank_miss_op     (bank_miss_op),
    .bank_miss_tag    (bank_miss_tag),
    .bank_miss_line   (bank_miss_line),
    .bank_miss_offset (bank_miss_offset),
    .bank_miss_len    (bank_miss_len),
    .bank_miss_slot   (bank_miss_slot),
    .bank_miss_credit (bank_miss_credit),
    .walk_miss_valid  (walk_miss_valid),
    .walk_miss_bank   (walk_miss_bank),
    .walk_miss_kind   (walk_miss_kind),
    .walk_miss_hit    (walk_miss_hit),
    .walk_miss_op     (walk_miss_op),
    .walk_miss_tag    (walk_miss_tag),
    .walk_miss_line   (walk_miss_line),
    .walk_miss_offset (walk_miss_offset),
    .walk_miss_len    (walk_miss_len),
    .walk_miss_slot   (walk_miss_slot),
    .walk_miss_ready  (walk_miss_ready),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .access_parked    (access_parked)
  );

  // --------------------------------------------------------------------------
  // Fill path
  // --------------------------------------------------------------------------
  l2c_steer_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .walk_fill_valid  (walk_fill_valid),
    .walk_fill_kind   (walk_fill_kind),
    .walk_fill_last   (walk_fill_last),
    .walk_fill_status (walk_fill_status),
    .walk_fill_line   (walk_fill_line),
    .walk_fill_addr   (walk_fill_addr),
    .walk_fill_data   (walk_fill_data),
    .walk_fill_op     (walk_fill_op),
    .walk_fill_tag    (walk_fill_tag),
    .walk_fill_offset (walk_fill_offset),
    .walk_fill_len    (walk_fill_len),
    .walk_fill_slot   (walk_fill_slot),
    .walk_fill_credit (walk_fill_credit),
    .payload_slot     (payload_slot),
    .payload_offset   (payload_offset),
    .payload_len      (payload_len),
    .payload_chunk    (payload_chunk),
    .payload_flags    (payload_flags),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_last        (fill_last),
    .fill_status      (fill_status),
    .fill_line        (fill_line),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_op          (fill_op),
    .fill_tag         (fill_tag),
    .fill_offset      (fill_offset),
    .fill_len         (fill_len),
    .fill_slot        (fill_slot),
    .fill_chunk       (fill_chunk),
    .fill_flags       (fill_flags),
    .fill_credit      (fill_credit)
  );

endmodule
