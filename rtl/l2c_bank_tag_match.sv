// ============================================================================
// l2c_bank_tag_match.sv : tag compare of the four ways of a set
// ============================================================================

module l2c_bank_tag_match
  import l2c_pkg::*;
(
  input  logic [63:0]          tags,
  input  logic [13:0]          tag,
  output logic [3:0]           usable,
  output logic                 hit,
  output logic [1:0]           hit_way
);

  logic [3:0] hit_ways;

  // Way field {parity, valid, tag}, even parity over all 16 bits
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      usable[way]   = tags[way*16 + 14] & !(^tags[way*16 +: 16]);
      hit_ways[way] = usable[way] & (tags[way*16 +: TAG_W] == tag);
    end
  end

  assign hit = |hit_ways;

  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit_ways[way]) begin
        hit_way = 2'(way);
      end
    end
  end

endmodule
