// ============================================================================
// l2c_pkg.sv : shared widths, formats and message codes
// ============================================================================

package l2c_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LBN_W          = 28;
  localparam int LINE_W         = 24;    // lbn[27:4]
  localparam int GROUP_W        = 22;    // lbn[27:6]
  localparam int TAG_W          = 14;    // lbn[27:14]
  localparam int SET_W          = 8;     // lbn[13:6]
  localparam int ADDR_W         = 40;    // DRAM byte address
  localparam int CHUNK_W        = 40;
  localparam int FLAGS_W        = 8;
  localparam int REQ_TAG_W      = 8;
  localparam int SLOT_W         = 4;     // hazard slot index
  localparam int HAZARD_SLOTS   = 16;
  localparam int WAITERS        = 128;
  localparam int BANKS          = 4;
  localparam int WAYS           = 4;

  // Credit depths of the registered partition interfaces
  localparam int ACC_CREDITS    = 6;     // bank access queue
  localparam int FILL_CREDITS   = 8;     // bank fill queue
  localparam int RSP_CREDITS    = 4;     // top response queue, per bank
  localparam int MISS_CREDITS   = 4;     // top miss queue, per bank
  localparam int WT_CREDITS     = 1;     // top write-through queue, per bank
  localparam int WR_CREDITS     = 2;     // walk write queue

  // --------------------------------------------------------------------------
  // Operations and statuses
  // --------------------------------------------------------------------------
  localparam logic OP_LOOKUP    = 1'b0;
  localparam logic OP_UPDATE    = 1'b1;

  localparam logic [2:0] ST_HIT        = 3'd0;
  localparam logic [2:0] ST_UNMAPPED   = 3'd1;
  localparam logic [2:0] ST_OVERFLOW   = 3'd2;
  localparam logic [2:0] ST_ECC_ERROR  = 3'd3;
  localparam logic [2:0] ST_WALK_ERROR = 3'd4;

  // --------------------------------------------------------------------------
  // Request word (west link)
  // --------------------------------------------------------------------------
  localparam int REQ_TAG_LSB    = 0;     // [7:0]
  localparam int REQ_OP_BIT     = 8;
  localparam int REQ_LBN_LSB    = 16;    // [43:16]
  localparam int REQ_LEN_LSB    = 44;    // [47:44] length minus one
  localparam int REQ_CHUNK_LSB  = 48;    // [87:48]
  localparam int REQ_FLAGS_LSB  = 88;    // [95:88]

  // --------------------------------------------------------------------------
  // Response word (east link)
  // --------------------------------------------------------------------------
  localparam int RSP_TAG_LSB    = 0;     // [7:0]
  localparam int RSP_OP_BIT     = 8;
  localparam int RSP_STATUS_LSB = 9;     // [11:9]
  localparam int RSP_LBN_LSB    = 16;    // [43:16]
  localparam int RSP_LEFT_LSB   = 44;    // [47:44] blocks left minus one
  localparam int RSP_CHUNK_LSB  = 48;    // [87:48]
  localparam int RSP_FLAGS_LSB  = 88;    // [95:88]

  // --------------------------------------------------------------------------
  // Extent record, 64 bits, in the cache and in DRAM
  // --------------------------------------------------------------------------
  // [3:0] start, [7:4] length minus one, [47:8] chunk, [55:48] flags,
  // [63:56] check bits over {tag, data}.  flags[0] set means mapped.
  localparam int REC_W          = 64;
  localparam int REC_DATA_W     = 56;
  localparam int REC_CHECK_W    = 8;
  localparam int ECC_COVER_W    = REC_DATA_W + TAG_W;   // 70
  localparam int FLAG_MAPPED    = 0;

  // Pointer record of an interior node: [39:9] next node address, [55] valid,
  // [63:56] check bits over {14'b0, data}
  localparam int PTR_VALID_BIT  = 55;

  // --------------------------------------------------------------------------
  // Message kinds
  // --------------------------------------------------------------------------
  // miss_: bank to walk
  localparam logic MISS_ACCESS  = 1'b0;
  localparam logic MISS_MARKER  = 1'b1;

  // fill_: walk to bank, through the top
  localparam logic [2:0] FILL_LINE   = 3'd0;   // install line data, then replays
  localparam logic [2:0] FILL_ADDR   = 3'd1;   // line already cached, address only
  localparam logic [2:0] FILL_NOLINE = 3'd2;   // no line: replays end with fill_status
  localparam logic [2:0] FILL_REPLAY = 3'd3;   // one waiter; fill_last ends the sequence
  localparam logic [2:0] FILL_CLOSE  = 3'd4;   // answer to a marker

  // wt_ and wr_: writes toward DRAM
  localparam logic [1:0] WR_LINE     = 2'd0;   // one 16-byte line, write-through
  localparam logic [1:0] WR_NONE     = 2'd1;   // a replayed UPDATE that wrote nothing
  localparam logic [1:0] WR_JOURNAL  = 2'd2;   // one beat of a journal batch

  // --------------------------------------------------------------------------
  // SEC-DED over 70 covered bits: Hamming positions 1..77 less the powers of
  // two carry data, check bit 7 is overall parity
  // --------------------------------------------------------------------------
  function automatic logic [REC_CHECK_W-1:0] ecc_encode(input logic [ECC_COVER_W-1:0] covered);
    logic [6:0] hamming;
    logic       overall;
    int         position;
    int         index;
    hamming  = '0;
    overall  = 1'b0;
    index    = 0;
    for (position = 1; position < 78; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (covered[index]) begin
          hamming = hamming ^ position[6:0];
          overall = ~overall;
        end
        index++;
      end
    end
    overall = overall ^ (^hamming);
    return {overall, hamming};
  endfunction

endpackage
