// ============================================================================
// l2c_bank_rmw.sv : extent select and one-cycle extent merge
// ============================================================================

module l2c_bank_rmw
  import l2c_pkg::*;
(
  input  logic                 op,
  input  logic [3:0]           offset,
  input  logic [3:0]           len,
  input  logic [39:0]          chunk,
  input  logic [7:0]           flags,
  input  logic [39:0]          base,
  input  logic [111:0]         line,
  input  logic                 line_bad,

  output logic [2:0]           status,
  output logic [3:0]           left,
  output logic [39:0]          result_chunk,
  output logic [7:0]           result_flags,
  output logic                 write,
  output logic [111:0]         merged
);

  localparam int PIECES = 5;

  // --------------------------------------------------------------------------
  // Chunk plus a block count
  // --------------------------------------------------------------------------
  // The upper bits take an incrementer built from AND reductions in place
  // of a carry chain, because the count arrives late in the merge cycle.
  function automatic logic [39:0] add_blocks(input logic [39:0] value, input logic [4:0] count);
    logic [5:0]  low;
    logic [34:0] upper;
    logic        ones_below;
    low = {1'b0, value[4:0]} + {1'b0, count};
    for (int index = 0; index < 35; index++) begin
      ones_below = 1'b1;
      for (int lower = 0; lower < index; lower++) begin
        ones_below = ones_below & value[5 + lower];
      end
      upper[index] = value[5 + index] ^ (low[5] & ones_below);
    end
    return {upper, low[4:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Records of the line
  // --------------------------------------------------------------------------
  logic [4:0]  record_start  [2];
  logic [4:0]  record_end    [2];
  logic [39:0] record_chunk  [2];
  logic [7:0]  record_flags  [2];
  logic        record_mapped [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      record_start[index]  = {1'b0, line[index*REC_DATA_W +: 4]};
      record_end[index]    = record_start[index] + {1'b0, line[index*REC_DATA_W+4 +: 4]};
      record_chunk[index]  = line[index*REC_DATA_W+8 +: CHUNK_W];
      record_flags[index]  = line[index*REC_DATA_W+48 +: FLAGS_W];
      record_mapped[index] = record_flags[index][FLAG_MAPPED];
    end
  end

  // --------------------------------------------------------------------------
  // Lookup of one block
  // --------------------------------------------------------------------------
  logic [4:0]  block;
  logic        contains [2];
  logic        lookup_hit;
  logic        lookup_select;
  logic [4:0]  next_start;
  logic [39:0] lookup_chunk;
  logic [3:0]  lookup_left;

  assign block = {1'b0, offset};

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      contains[index] = record_mapped[index]
                      & (record_start[index] <= block)
                      & (block <= record_end[index]);
    end
  end

  assign lookup_hit    = contains[0] | contains[1];
  assign lookup_select = !contains[0];

  always_comb begin
    if (record_mapped[0] && record_start[0] > block) begin
      next_start = record_start[0];
    end else if (record_mapped[1] && record_start[1] > block) begin
      next_start = record_start[1];
    end else begin
      next_start = 5'd16;
    end
  end

  assign lookup_chunk = add_blocks(record_chunk[lookup_select], block - record_start[lookup_select]);

  always_comb begin
    if (lookup_hit) begin
      lookup_left = 4'(record_end[lookup_select] - block);
    end else begin
      lookup_left = 4'(next_start - block - 5'd1);
    end
  end

  // --------------------------------------------------------------------------
  // New range of an update
  // --------------------------------------------------------------------------
  logic [4:0]  range_first;
  logic [4:0]  range_sum;
  logic [4:0]  range_last;
  logic        new_mapped;

  assign range_first = block;
  assign range_sum   = block + {1'b0, len};
  assign range_last  = (range_sum > 5'd15) ? 5'd15 : range_sum;
  assign new_mapped  = flags[FLAG_MAPPED];

  // --------------------------------------------------------------------------
  // Pieces left of and right of the range
  // --------------------------------------------------------------------------
  logic        left_valid    [2];
  logic [4:0]  left_end      [2];
  logic        right_valid   [2];
  logic [4:0]  right_start   [2];
  logic [39:0] right_chunk   [2];
  logic        continues     [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      left_valid[index]  = record_mapped[index] & (record_start[index] < range_first);
      left_end[index]    = (record_end[index] < range_first) ? record_end[index]
                                                             : range_first - 5'd1;
      right_valid[index] = record_mapped[index] & (record_end[index] > range_last);
      right_start[index] = (record_start[index] > range_last) ? record_start[index]
                                                              : range_last + 5'd1;
      right_chunk[index] = add_blocks(record_chunk[index], right_start[index] - record_start[index]);
      continues[index]   = (record_chunk[index] == add_blocks(base, record_start[index]))
                         & (record_flags[index] == flags);
    end
  end

  // --------------------------------------------------------------------------
  // Joins with the neighbours
  // --------------------------------------------------------------------------
  logic        near_left;
  logic        near_right;
  logic        join_left;
  logic        join_right;

  assign near_left  = left_valid[1];
  assign near_right = !right_valid[0];

  assign join_left  = new_mapped
                    & (left_valid[0] | left_valid[1])
                    & (left_end[near_left] == range_first - 5'd1)
                    & continues[near_left];
  assign join_right = new_mapped
                    & (right_valid[0] | right_valid[1])
                    & (right_start[near_right] == range_last + 5'd1)
                    & continues[near_right];

  // --------------------------------------------------------------------------
  // Ordered pieces: left 0, left 1, new extent, right 0, right 1
  // --------------------------------------------------------------------------
  logic [PIECES-1:0]     keep;
  logic [REC_DATA_W-1:0] piece [PIECES];
  logic [4:0]            joined_start;
  logic [4:0]            joined_end;
  logic [39:0]           joined_chunk;

  assign joined_start = join_left  ? record_start[near_left] : range_first;
  assign joined_end   = join_right ? record_end[near_right]   : range_last;
  assign joined_chunk = join_left  ? record_chunk[near_left] : chunk;

  assign keep[0] = left_valid[0]  & !(join_left & !left_valid[1]);
  assign keep[1] = left_valid[1]  & !join_left;
  assign keep[2] = new_mapped;
  assign keep[3] = right_valid[0] & !join_right;
  assign keep[4] = right_valid[1] & !(join_right & !right_valid[0]);

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      piece[index]     = {record_flags[index],
                          record_chunk[index],
                          4'(left_end[index] - record_start[index]),
                          record_start[index][3:0]};
      piece[index + 3] = {record_flags[index],
                          right_chunk[index],
                          4'(record_end[index] - right_start[index]),
                          right_start[index][3:0]};
    end
    piece[2] = {flags, joined_chunk, 4'(joined_end - joined_start), joined_start[3:0]};
  end

  // --------------------------------------------------------------------------
  // Compress to two records
  // --------------------------------------------------------------------------
  logic [2:0]            kept;
  logic                  overflow;
  logic [REC_DATA_W-1:0] first_record;
  logic [REC_DATA_W-1:0] second_record;

  always_comb begin
    kept = '0;
    for (int index = 0; index < PIECES; index++) begin
      kept = kept + {2'd0, keep[index]};
    end
  end

  assign overflow = (kept > 3'd2);

  // First and second kept piece, chosen by the pieces kept before each one
  logic [PIECES-1:0] first_select;
  logic [PIECES-1:0] second_select;

  always_comb begin
    logic none_before;
    logic one_before;
    none_before = 1'b1;
    one_before  = 1'b0;
    for (int index = 0; index < PIECES; index++) begin
      first_select[index]  = keep[index] & none_before;
      second_select[index] = keep[index] & one_before;
      one_before           = (one_before & !keep[index]) | (none_before & keep[index]);
      none_before          = none_before & !keep[index];
    end
  end

  always_comb begin
    first_record  = '0;
    second_record = '0;
    for (int index = 0; index < PIECES; index++) begin
      first_record  = first_record  | ({REC_DATA_W{first_select[index]}}  & piece[index]);
      second_record = second_record | ({REC_DATA_W{second_select[index]}} & piece[index]);
    end
  end

  assign merged = {second_record, first_record};

  // --------------------------------------------------------------------------
  // Response fields
  // --------------------------------------------------------------------------
  logic [4:0]  trim_next;

  assign trim_next = (right_valid[0] | right_valid[1]) ? right_start[near_right] : 5'd16;

  always_comb begin
    status       = ST_HIT;
    left         = '0;
    result_chunk = '0;
    result_flags = '0;
    write        = 1'b0;
    if (line_bad) begin
      status = ST_ECC_ERROR;
    end else if (op == OP_LOOKUP) begin
      left = lookup_left;
      if (lookup_hit) begin
        result_chunk = lookup_chunk;
        result_flags = record_flags[lookup_select];
      end else begin
        status = ST_UNMAPPED;
      end
    end else if (overflow) begin
      status = ST_OVERFLOW;
    end else begin
      write = 1'b1;
      if (new_mapped) begin
        left         = 4'(joined_end - range_first);
        result_chunk = chunk;
        result_flags = flags;
      end else begin
        status = ST_UNMAPPED;
        left   = 4'(trim_next - range_first - 5'd1);
      end
    end
  end

endmodule
