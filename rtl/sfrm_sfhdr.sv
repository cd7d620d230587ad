// ============================================================================
// sfrm_sfhdr.sv    superframe header bit for one symbol
// ============================================================================

module sfrm_sfhdr (
  input  logic [2:0] unit,
  input  logic [6:0] index,
  input  logic [7:0] row,
  input  logic [3:0] format,
  output logic       header_bit
);

  // Units 0 to 2 are the 270-symbol start of superframe, units 3 to 7 the
  // format field counted from symbol 270. The offset of each unit within its
  // part is kept modulo 256, which is all that the Walsh index needs.
  logic [7:0] unit_offset;
  logic       format_part;
  logic [7:0] walsh_index;
  logic       walsh_bit;

  always_comb begin
    case (unit)
      3'd0:    unit_offset = 8'd0;
      3'd1:    unit_offset = 8'd90;
      3'd2:    unit_offset = 8'd180;
      3'd3:    unit_offset = 8'd0;
      3'd4:    unit_offset = 8'd90;
      3'd5:    unit_offset = 8'd180;
      3'd6:    unit_offset = 8'd14;
      default: unit_offset = 8'd104;
    endcase
  end

  assign format_part = unit >= 3'd3;
  assign walsh_index = unit_offset + 8'(index);
  assign walsh_bit   = ^(row & walsh_index);
  assign header_bit  = walsh_bit ^ (format_part & format[walsh_index[1:0]]);

endmodule
