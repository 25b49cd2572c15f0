// ============================================================================
// l2c_ref_model.sv : reference model of the map and its responses
// ============================================================================

`timescale 1ns/1ps

package l2c_ref_model;

  import l2c_pkg::*;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_ECC  = 1;
  localparam int FAULT_WALK = 2;

  // --------------------------------------------------------------------------
  // One window of 16 blocks, the content of one leaf line
  // --------------------------------------------------------------------------
  class l2c_window;
    bit          leaf;
    logic [39:0] address;
    bit          mapped [16];
    logic [39:0] chunk  [16];
    logic [7:0]  flags  [16];
    int          fault;
    bit          walk_error_allowed;
    bit          written;
    bit          skip_compare;

    function new();
      leaf               = 1'b0;
      address            = '0;
      fault              = FAULT_NONE;
      walk_error_allowed = 1'b0;
      written            = 1'b0;
      skip_compare       = 1'b0;
      for (int i = 0; i < 16; i++) begin
        mapped[i] = 1'b0;
        chunk[i]  = '0;
        flags[i]  = '0;
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Expected response of one request
  // --------------------------------------------------------------------------
  typedef struct {
    logic [127:0] word;
    logic [127:0] mask;
    bit           walk_error_allowed;
    bit           wrote;
  } expectation_t;

  // --------------------------------------------------------------------------
  // Map model
  // --------------------------------------------------------------------------
  class map_model;
    l2c_window   windows [logic [23:0]];
    logic [63:0] journal_records [$];
    int          update_count;
    int          overflow_count;

    function new();
      update_count   = 0;
      overflow_count = 0;
    endfunction

    function l2c_window window(input logic [23:0] line);
      if (!windows.exists(line)) begin
        windows[line] = new();
      end
      return windows[line];
    endfunction

    // Block i continues the extent of block i - 1
    static function bit continues(input l2c_window w, input int i);
      return i > 0 && w.mapped[i] && w.mapped[i - 1] &&
             w.chunk[i] == w.chunk[i - 1] + 40'd1 && w.flags[i] == w.flags[i - 1];
    endfunction

    static function int extent_count(input l2c_window w);
      int count;
      count = 0;
      for (int i = 0; i < 16; i++) begin
        if (w.mapped[i] && !continues(w, i)) begin
          count++;
        end
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Line encoding
    // ------------------------------------------------------------------------
    static function logic [63:0] encode_record(input logic [13:0] tag, input logic [55:0] data);
      return {ecc_encode({tag, data}), data};
    endfunction

    static function logic [127:0] encode_window(input logic [23:0] line, input l2c_window w);
      logic [55:0] data [2];
      int          count;
      int          start;
      count   = 0;
      data[0] = '0;
      data[1] = '0;
      for (int i = 0; i < 16; i++) begin
        if (w.mapped[i] && !continues(w, i)) begin
          start = i;
          while (i < 15 && continues(w, i + 1)) begin
            i++;
          end
          if (count < 2) begin
            data[count] = {w.flags[start], w.chunk[start], 4'(i - start), 4'(start)};
          end
          count++;
        end
      end
      return {encode_record(line[23:10], data[1]), encode_record(line[23:10], data[0])};
    endfunction

    function logic [127:0] encode(input logic [23:0] line);
      return encode_window(line, window(line));
    endfunction

    // Takes a clean line as stored in DRAM
    function void load(input logic [23:0] line, input logic [39:0] address, input logic [127:0] bits);
      l2c_window w;
      logic [63:0] record;
      int          start;
      int          length;
      w         = window(line);
      w.leaf    = 1'b1;
      w.address = address;
      for (int i = 0; i < 16; i++) begin
        w.mapped[i] = 1'b0;
        w.chunk[i]  = '0;
        w.flags[i]  = '0;
      end
      for (int r = 0; r < 2; r++) begin
        record = bits[64 * r +: 64];
        if (record[48 + FLAG_MAPPED]) begin
          start  = record[3:0];
          length = record[7:4];
          for (int i = 0; i <= length && start + i < 16; i++) begin
            w.mapped[start + i] = 1'b1;
            w.chunk[start + i]  = record[47:8] + 40'(i);
            w.flags[start + i]  = record[55:48];
          end
        end
      end
    endfunction

    // Map or trim blocks directly, as the testbench builds the map
    function void place(input logic [23:0] line, input int start, input int last,
                        input logic [39:0] chunk, input logic [7:0] flags);
      l2c_window w;
      w = window(line);
      for (int i = start; i <= last && i < 16; i++) begin
        w.mapped[i] = flags[FLAG_MAPPED];
        w.chunk[i]  = flags[FLAG_MAPPED] ? chunk + 40'(i - start) : '0;
        w.flags[i]  = flags[FLAG_MAPPED] ? flags : '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Response of one block
    // ------------------------------------------------------------------------
    static function void describe(input l2c_window w, input int offset, inout logic [127:0] word);
      int last;
      if (w.mapped[offset]) begin
        last = offset;
        while (last < 15 && continues(w, last + 1)) begin
          last++;
        end
        word[RSP_STATUS_LSB +: 3]       = ST_HIT;
        word[RSP_LEFT_LSB +: 4]         = 4'(last - offset);
        word[RSP_CHUNK_LSB +: CHUNK_W]  = w.chunk[offset];
        word[RSP_FLAGS_LSB +: FLAGS_W]  = w.flags[offset];
      end else begin
        last = offset;
        while (last < 15 && !w.mapped[last + 1]) begin
          last++;
        end
        word[RSP_STATUS_LSB +: 3]       = ST_UNMAPPED;
        word[RSP_LEFT_LSB +: 4]         = 4'(last - offset);
        word[RSP_CHUNK_LSB +: CHUNK_W]  = '0;
        word[RSP_FLAGS_LSB +: FLAGS_W]  = '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Apply one accepted request and predict its response
    // ------------------------------------------------------------------------
    function expectation_t apply(input logic [127:0] request);
      expectation_t expected;
      l2c_window    w;
      l2c_window    after;
      logic [27:0]  lbn;
      logic [23:0]  line;
      int           offset;
      int           last;
      logic         op;
      logic [39:0]  chunk;
      logic [7:0]   flags;

      op     = request[REQ_OP_BIT];
      lbn    = request[REQ_LBN_LSB +: LBN_W];
      line   = lbn[27:4];
      offset = lbn[3:0];
      last   = offset + request[REQ_LEN_LSB +: 4];
      chunk  = request[REQ_CHUNK_LSB +: CHUNK_W];
      flags  = request[REQ_FLAGS_LSB +: FLAGS_W];
      if (last > 15) begin
        last = 15;
      end
      w = window(line);

      expected.word                          = '0;
      expected.word[RSP_TAG_LSB +: REQ_TAG_W] = request[REQ_TAG_LSB +: REQ_TAG_W];
      expected.word[RSP_OP_BIT]              = op;
      expected.word[RSP_LBN_LSB +: LBN_W]    = lbn;
      expected.mask                          = '1;
      expected.walk_error_allowed            = w.walk_error_allowed;
      expected.wrote                         = 1'b0;

      // Errors and missing leaves. The walk refuses every UPDATE of a line
      // whose write-through failed, while a LOOKUP may still hit the cached
      // copy.
      if (w.fault == FAULT_ECC || w.fault == FAULT_WALK) begin
        expected.word[RSP_STATUS_LSB +: 3] = (w.fault == FAULT_ECC) ? ST_ECC_ERROR : ST_WALK_ERROR;
        return expected;
      end
      if (w.walk_error_allowed && op == OP_UPDATE) begin
        expected.word[RSP_STATUS_LSB +: 3] = ST_WALK_ERROR;
        return expected;
      end
      if (!w.leaf) begin
        expected.word[RSP_STATUS_LSB +: 3] = ST_UNMAPPED;
        expected.word[RSP_LEFT_LSB +: 4]   = 4'(15 - offset);
        return expected;
      end
      if (op == OP_LOOKUP) begin
        describe(w, offset, expected.word);
        return expected;
      end

      // Update on a copy, refused when it needs a third extent
      update_count++;
      after = new();
      after.leaf    = 1'b1;
      after.address = w.address;
      after.mapped  = w.mapped;
      after.chunk   = w.chunk;
      after.flags   = w.flags;
      for (int i = offset; i <= last; i++) begin
        after.mapped[i] = flags[FLAG_MAPPED];
        after.chunk[i]  = flags[FLAG_MAPPED] ? chunk + 40'(i - offset) : '0;
        after.flags[i]  = flags[FLAG_MAPPED] ? flags : '0;
      end
      if (extent_count(after) > 2) begin
        overflow_count++;
        expected.word[RSP_STATUS_LSB +: 3] = ST_OVERFLOW;
        return expected;
      end
      w.mapped  = after.mapped;
      w.chunk   = after.chunk;
      w.flags   = after.flags;
      w.written = 1'b1;
      expected.wrote = 1'b1;
      journal_records.push_back({line, w.address});
      describe(w, offset, expected.word);
      return expected;
    endfunction

  endclass

endpackage
