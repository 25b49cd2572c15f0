// ============================================================================
// l2c_merge.sv : bank responses onto the east link
// ============================================================================

module l2c_merge
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Responses of the four banks
  input  logic [3:0]           rsp_valid,
  input  logic [3:0]           rsp_op,
  input  logic [3:0][7:0]      rsp_tag,
  input  logic [3:0][2:0]      rsp_status,
  input  logic [3:0][27:0]     rsp_lbn,
  input  logic [3:0][3:0]      rsp_left,
  input  logic [3:0][39:0]     rsp_chunk,
  input  logic [3:0][7:0]      rsp_flags,
  input  logic [3:0][3:0]      rsp_slot,
  output logic [3:0]           rsp_credit,

  // Slot and credit returns
  output logic [15:0]          release_slots,
  output logic                 waiter_return,

  // East link
  output logic                 ext_valid,
  input  logic                 ext_ready,
  output logic [127:0]         ext_data
);

  localparam int ENTRY_W = 1 + REQ_TAG_W + 3 + LBN_W + 4 + CHUNK_W + FLAGS_W;

  logic [3:0]               head_valid;
  logic [3:0][ENTRY_W-1:0]  head_data;
  logic [3:0]               pop;
  logic                     grant_valid;
  logic [1:0]               grant_index;
  logic [3:0]               grant;
  logic [ENTRY_W-1:0]       granted_data;
  logic                     send;
  logic                     spine_valid;
  logic [ENTRY_W-1:0]       spine_data;
  logic                     spine_clock;
  logic                     spine_free;

  // East port slots
  logic                     taken;
  logic                     read_pointer;
  logic                     write_pointer;
  logic                     head;
  logic [1:0]               slot_full;
  logic [1:0]               slot_free;
  logic [1:0]               slot_clock;
  logic [ENTRY_W-1:0]       slot_data [2];
  logic                     east_ready;
  logic                     east_write;
  logic [ENTRY_W-1:0]       east_data;
  logic                     east_op;
  logic [7:0]               east_tag;
  logic [2:0]               east_status;
  logic [27:0]              east_lbn;
  logic [3:0]               east_left;
  logic [39:0]              east_chunk;
  logic [7:0]               east_flags;

  // --------------------------------------------------------------------------
  // Slot release
  // --------------------------------------------------------------------------
  // The response of an UPDATE means its merge has written the line, so the
  // slot is freed as the response lands rather than as it leaves east.
  always_comb begin
    release_slots = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rsp_valid[bank] && rsp_op[bank] == OP_UPDATE) begin
        release_slots[rsp_slot[bank]] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    l2c_steer_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (RSP_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (rsp_valid[bank]),
      .push_data  ({rsp_op[bank],
                    rsp_tag[bank],
                    rsp_status[bank],
                    rsp_lbn[bank],
                    rsp_left[bank],
                    rsp_chunk[bank],
                    rsp_flags[bank]}),
      .pop        (pop[bank]),
      .head_valid (head_valid[bank]),
      .head_data  (head_data[bank])
    );

    assign pop[bank] = send && grant[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
    end else begin
      rsp_credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter and spine register
  // --------------------------------------------------------------------------
  assign spine_free = !spine_valid || east_ready;
  assign send       = grant_valid && spine_free;

  l2c_steer_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (spine_free),
    .grant_valid (grant_valid),
    .grant_index (grant_index),
    .grant       (grant)
  );

  always_comb begin
    granted_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_data = granted_data | ({ENTRY_W{grant[bank]}} & head_data[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else if (spine_free) begin
      spine_valid <= grant_valid;
    end
  end

  l2c_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (spine_clock)
  );

  always_ff @(posedge spine_clock) begin
    spine_data <= granted_data;
  end

  // --------------------------------------------------------------------------
  // East port slots
  // --------------------------------------------------------------------------
  // ext_ready reaches one flop only (taken, the handshake of the last edge),
  // because the 590 ps spent outside leaves too little of the cycle for the
  // slot enables. A slot taken at the last edge counts as free in this
  // cycle. The port moves to the other slot only once that slot holds a
  // word, so ext_data keeps its last word while ext_valid is low.
  assign head = read_pointer ^ (slot_free[read_pointer] && slot_full[!read_pointer]);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [ENTRY_W-1:0] stored;

    assign slot_free[slot] = !slot_full[slot] || (taken && read_pointer == 1'(slot));

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      ((east_write && write_pointer == 1'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clock[slot])
    );

    // Held as the complement, so that the port multiplexer takes the
    // flops' inverted outputs without an inverter. A core reset clears both
    // slots, which is ext_data's reset value.
    always_ff @(posedge slot_clock[slot]) begin
      if (!rst_n) begin
        stored <= '1;
      end else begin
        stored <= ~spine_data;
      end
    end

    assign slot_data[slot] = ~stored;
  end

  assign east_ready = slot_free[write_pointer];
  assign east_write = spine_valid && east_ready;
  assign ext_valid  = !slot_free[head];
  assign east_data  = slot_data[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken         <= 1'b0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      slot_full     <= '0;
    end else begin
      taken         <= ext_valid && ext_ready;
      read_pointer  <= head;
      write_pointer <= write_pointer ^ east_write;
      for (int slot = 0; slot < 2; slot++) begin
        slot_full[slot] <= !slot_free[slot] || (east_write && write_pointer == 1'(slot));
      end
    end
  end

  assign {east_op, east_tag, east_status, east_lbn, east_left, east_chunk, east_flags} = east_data;

  always_comb begin
    ext_data                                  = '0;
    ext_data[RSP_TAG_LSB    +: REQ_TAG_W]     = east_tag;
    ext_data[RSP_OP_BIT]                      = east_op;
    ext_data[RSP_STATUS_LSB +: 3]             = east_status;
    ext_data[RSP_LBN_LSB    +: LBN_W]         = east_lbn;
    ext_data[RSP_LEFT_LSB   +: 4]             = east_left;
    ext_data[RSP_CHUNK_LSB  +: CHUNK_W]       = east_chunk;
    ext_data[RSP_FLAGS_LSB  +: FLAGS_W]       = east_flags;
  end

  // --------------------------------------------------------------------------
  // Waiter credit return
  // --------------------------------------------------------------------------
  assign waiter_return = taken;

endmodule
