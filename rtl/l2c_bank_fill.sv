// ============================================================================
// l2c_bank_fill.sv : fill head decision, victim choice, replay source
// ============================================================================

module l2c_bank_fill
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Head of a sequence at the merge stage
  input  logic                 head_valid,
  input  logic [2:0]           head_kind,
  input  logic [2:0]           head_status,
  input  logic [13:0]          head_tag,
  input  logic [63:0]          head_tags,
  input  logic [111:0]         head_records,
  input  logic                 head_bad,
  input  logic [3:0]           blocked_ways,
  output logic                 install,
  output logic [1:0]           install_way,
  output logic [63:0]          install_tags,
  output logic                 head_present,
  output logic [1:0]           head_way,

  // Source of the replays that follow
  output logic                 replay_cached,
  output logic                 replay_held,
  output logic [1:0]           replay_way,
  output logic [2:0]           replay_status,
  output logic [111:0]         held_records,
  output logic                 held_bad,
  input  logic                 held_write,
  input  logic                 held_write_possible,
  input  logic [111:0]         held_merged
);

  // --------------------------------------------------------------------------
  // Tag check of the set
  // --------------------------------------------------------------------------
  logic [3:0]  usable;
  logic        present;
  logic [1:0]  present_way;

  l2c_bank_tag_match u_tag_match (
    .tags     (head_tags),
    .tag      (head_tag),
    .usable   (usable),
    .hit      (present),
    .hit_way  (present_way)
  );

  // --------------------------------------------------------------------------
  // Victim choice
  // --------------------------------------------------------------------------
  logic [7:0]  lfsr;
  logic [3:0]  eligible;
  logic [3:0]  empty_ways;
  logic [1:0]  victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 8'h01;
    end else begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

  assign eligible   = ~blocked_ways;
  assign empty_ways = eligible & ~usable;

  // An empty or parity-failed way goes first, else the first eligible way
  // at or after the LFSR's pick
  always_comb begin
    logic [1:0] candidate;
    victim = lfsr[1:0];
    for (int step = 3; step >= 0; step--) begin
      candidate = lfsr[1:0] + 2'(step);
      if (eligible[candidate]) begin
        victim = candidate;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (empty_ways[way]) begin
        victim = 2'(way);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head decision
  // --------------------------------------------------------------------------
  logic        line_head;
  logic        addr_head;
  logic        hold_line;

  assign line_head = head_valid & (head_kind == FILL_LINE);
  assign addr_head = head_valid & (head_kind == FILL_ADDR);

  // A fill line with an uncorrectable record is not installed. Its replays
  // run on the held copy and answer ST_ECC_ERROR.
  assign install   = line_head & !present & !head_bad & (eligible != 4'd0);
  assign hold_line = line_head & !present & !install;

  assign install_way  = victim;
  assign head_present = (line_head | addr_head) & present;
  assign head_way     = present ? present_way : victim;

  // Write the victim's field through constant slices. Yosys writes an indexed
  // store back as a part-select with a negative base, which Verilator reads
  // as an unshifted value.
  always_comb begin
    install_tags = head_tags;
    for (int way = 0; way < WAYS; way++) begin
      if (victim == 2'(way)) begin
        install_tags[way*16 +: 16] = {^{1'b1, head_tag}, 1'b1, head_tag};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay source
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_cached <= 1'b0;
      replay_held   <= 1'b0;
      replay_way    <= '0;
      replay_status <= ST_WALK_ERROR;
    end else if (head_valid) begin
      replay_cached <= install | head_present;
      replay_held   <= hold_line;
      replay_way    <= head_way;
      replay_status <= (head_kind == FILL_NOLINE) ? head_status : ST_WALK_ERROR;
    end
  end

  // Held line
  logic        held_clock;
  logic        held_load;

  // The gate opens on every replay of a held line, a superset of the write,
  // so that the merge's write decision stays off its enable (that enable
  // missed setup by 33.8 ps at r26 sign-off). Without a write or a head the
  // register reloads its own value.
  assign held_load = line_head | held_write_possible;

  l2c_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (held_write) begin
      held_records <= held_merged;
      held_bad     <= 1'b0;
    end else if (line_head) begin
      held_records <= head_records;
      held_bad     <= head_bad;
    end
  end

endmodule
