// ============================================================================
// sfrm_plhdr.sv    PL header bit for one symbol
// ============================================================================

module sfrm_plhdr (
  input  logic [6:0] index,
  input  logic [6:0] code,
  output logic       header_bit
);

  localparam int          SOF_BITS = 26;
  localparam logic [25:0] SOF      = 26'h18D2E82;
  localparam logic [63:0] PLS_MASK = 64'h719D83C953422DFA;

  // PLS code b1 to b7, b1 the MODCOD's most significant bit
  logic [4:0] modcod;
  logic       short_bit;
  logic       pilot_bit;

  assign modcod    = code[6:2];
  assign short_bit = code[1];
  assign pilot_bit = code[0];

  // Reed-Muller (32,6) codeword bit. b1 multiplies bit 0 of the word index,
  // so the MODCOD enters bit-reversed.
  logic [5:0] pls_index;
  logic [4:0] word_index;
  logic       codeword_bit;
  logic       pls_bit;

  assign pls_index    = 6'(index - 7'(SOF_BITS));
  assign word_index   = pls_index[5:1];
  assign codeword_bit = ^(word_index & {modcod[0], modcod[1], modcod[2], modcod[3], modcod[4]}) ^ short_bit;
  assign pls_bit      = codeword_bit ^ (pls_index[0] & pilot_bit) ^ PLS_MASK[6'd63 - pls_index];

  assign header_bit = (index < 7'(SOF_BITS)) ? SOF[5'(SOF_BITS - 1) - index[4:0]] : pls_bit;

endmodule
