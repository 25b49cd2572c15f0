// ============================================================================
// l2c_ecc_decode.sv : SEC-DED check and correction of one record
// ============================================================================

module l2c_ecc_decode
  import l2c_pkg::*;
(
  input  logic [69:0]          covered,
  input  logic [7:0]           check,
  output logic [69:0]          corrected,
  output logic                 single_error,
  output logic                 double_error
);

  // --------------------------------------------------------------------------
  // Hamming position of each covered bit
  // --------------------------------------------------------------------------
  function automatic logic [6:0] cover_position(input int cover_index);
    int position;
    int index;
    position = 1;
    index    = -1;
    while (index < cover_index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        index++;
      end
    end
    return position[6:0];
  endfunction

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------
  logic [7:0]  recomputed;
  logic [6:0]  syndrome;
  logic        parity_error;
  logic        syndrome_zero;
  logic        syndrome_check_bit;
  logic        syndrome_in_range;

  assign recomputed         = ecc_encode(covered);
  assign syndrome           = recomputed[6:0] ^ check[6:0];
  assign parity_error       = recomputed[7] ^ check[7] ^ (^syndrome);
  assign syndrome_zero      = (syndrome == 7'd0);
  assign syndrome_check_bit = ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign syndrome_in_range  = (syndrome < 7'd78);

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  // An odd error count whose syndrome points past the last position is three
  // or more flipped bits, so it is reported as uncorrectable.
  assign single_error = parity_error & (syndrome_check_bit | syndrome_in_range);
  assign double_error = (!parity_error & !syndrome_zero)
                      | (parity_error & !syndrome_check_bit & !syndrome_in_range);

  for (genvar bit_index = 0; bit_index < ECC_COVER_W; bit_index++) begin : g_correct
    localparam logic [6:0] POSITION = cover_position(bit_index);
    assign corrected[bit_index] = covered[bit_index] ^ (parity_error & (syndrome == POSITION));
  end

endmodule
